# =============================================================================
# floorplan.tcl : outline, macros, rows, taps and pins
# =============================================================================

source flow/common.tcl

read_verilog $out/1_synth.v
link_design $level
set ::sdc_mode func
read_sdc $::env(SDC)
source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The core stops one row short of the north and south edges: a supply rail
# on the die edge gets no vias to the straps and starves its row.
set row_height 0.27
set die_width  [expr {$die_sites * 0.054}]
set die_height [expr {$die_rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "outline $die_width x $die_height um"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$cell getWidth] / double($dbu)}] \
                 [expr {[$cell getHeight] / double($dbu)}]]
}

# Pin-side keep-out: a soft blockage beside each macro's pin edge keeps
# global placement out and leaves room for escape routes and for the buffers
# that repair adds. It starts past the halo and the end caps.
proc pin_channel {name} {
    global pin_channel macro_halo
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [$block findInst $name]
    set box   [$inst getBBox]
    set skip  [expr {round(($macro_halo + 0.54) * $dbu)}]
    set width [expr {round($pin_channel * $dbu)}]
    if {[$inst getOrient] in {MY R180}} {
        set x1 [expr {[$box xMax] + $skip}]
        set x2 [expr {$x1 + $width}]
    } else {
        set x2 [expr {[$box xMin] - $skip}]
        set x1 [expr {$x2 - $width}]
    }
    set area [[ord::get_db_block] getDieArea]
    set x1 [expr {max($x1, [$area xMin])}]
    set x2 [expr {min($x2, [$area xMax])}]
    if {$x2 > $x1} {
        set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
        $blockage setSoft
    }
}

source flow/macros_$level.tcl

# Only R0, R180, MX and MY: a FinFET macro is never turned a quarter turn.
# Every macro and its halo must lie inside the outline.
set halo [expr {round($macro_halo * $dbu)}]
set area [$block getDieArea]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        error "[$inst getName] is turned [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box yMax] + $halo > [$area yMax] || [$box xMax] > [$area xMax]
            || [$box xMin] < [$area xMin] || [$box yMin] < [$area yMin]} {
        error "[$inst getName] and its halo leave the outline"
    }
    $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
source flow/pins.tcl

report_design_area
close_stage 2_floorplan
