# =============================================================================
# handoff.tcl : supply netlist, mode constraints and pin table
# =============================================================================

set corners {slow fast}
source flow/common.tcl
set layout  build/${level}_r$revision
set handoff $::env(HANDOFF_DIR)

open_stage $layout/11_final.odb 1
add_shift_mode

# -----------------------------------------------------------------------------
# Constraints of each mode as read
# -----------------------------------------------------------------------------
foreach mode {func shift} {
    set_mode $mode
    write_sdc $handoff/${level}_$mode.sdc
}
set_mode func

# -----------------------------------------------------------------------------
# Netlist with supply connections
# -----------------------------------------------------------------------------
write_verilog -include_pwr_gnd $handoff/${level}_supply.v

# -----------------------------------------------------------------------------
# Pin table
# -----------------------------------------------------------------------------
proc def_fail {text} {
    error $text
}
source checks/def_read.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Edges in the order west, south, east, north, each pin by its place along
# the edge, so that a bus reads in bit order
set edge_rank {west 0 south 1 east 2 north 3}
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "pin [$bterm getName] has not exactly one shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set edge [def_edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $die_box]
    if {$edge in {none outside}} {
        error "pin [$bterm getName] is on no edge of the die"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend rows [list [dict get $edge_rank $edge] $along [$bterm getName] \
        [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] $x $y]
}
set rows [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]
set rows [lsort -integer -index 0 $rows]

set table [open $handoff/${level}_pins.rpt w]
puts $table [format "%s, revision %d: %d signal pins on a die of %.3f x %.3f um" \
    $level $revision [llength $rows] \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $table "x and y give the centre of each pin shape, from the routed database."
puts $table ""
puts $table [format "%-26s %-9s %-6s %-5s %10s %10s" port direction edge layer "x (um)" "y (um)"]
foreach row $rows {
    lassign $row rank along name direction edge layer x y
    puts $table [format "%-26s %-9s %-6s %-5s %10.3f %10.3f" $name $direction $edge $layer $x $y]
}
close $table
