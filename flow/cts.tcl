# =============================================================================
# cts.tcl : clock tree, timing repair at two corners
# =============================================================================

set corners {slow fast}
source flow/common.tcl
open_stage $out/7_placed.odb

set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# A port that switches needs a cell of its own between the pin and the logic.
# Each scan_in port drives its first flop directly, and so do the top's
# inputs, some to several cells, so each of these gets a buffer. Each
# scan_out port is driven by its chain's last flop, which may stand far from
# the pin, so the wire gets a buffer set at the pin; the partitions' scan_out
# pins then drive the top's channel wires from a cell beside them. Clock
# ports are left to the tree.
proc pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                 [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_buffered {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getMaster]
        }
    }
    return [expr {[llength $loads] == 1 && [string match {BUF*} [[lindex $loads 0] getName]]}]
}

set port_buffers 0
foreach port [get_ports -quiet *] {
    set name  [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    if {$net eq "NULL" || $name in $::env(CLOCKS)} {
        continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {$input} {
        if {![string match {scan_in*} $name]
            && ($::env(PARTITIONS) eq "" || [port_buffered $net])} {
            continue
        }
        set prefix port_in
    } elseif {[string match {scan_out*} $name]} {
        set prefix port_out
    } else {
        continue
    }
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    lassign [pin_centre $bterm] x y
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
        -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
        -buffer_name ${prefix}_buffer -net_name ${prefix}_net]

    # Timing repair took out the top's buffers on ports with slack to spare,
    # the asynchronous resets among them, so the top keeps them fixed.
    if {$::env(PARTITIONS) ne ""} {
        set_dont_touch $buffer
    }
    incr port_buffers
}
puts "cts: $port_buffers port buffers"

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers around them. Their clock pins leave the net here
# and join the leaf net of the registers that take their read data.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACROS)} {
        continue
    }
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# LVT buffers throughout, BUFx12 at the root and on the trunk. The estimate
# takes M5 for clock wires, where the trunk runs.
# A level may bound the wire between two cells of the tree
# (clock_buffer_distance, in um), where long trunk wires set its skew.
set_wire_rc -clock -layer M5
set tree_options {}
if {[info exists clock_buffer_distance]} {
    lappend tree_options -distance_between_buffers $clock_buffer_distance
}
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew $clock_skew {*}$tree_options

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------
# Each SRAM joins the leaf net whose driver stands nearest its clock pin,
# among the nets that still hang below the SRAM's own clock net through tree
# buffers alone, so that no clock gate is added or lost on the way. The leaf
# of the SRAM's capture registers could stand 70 um from the pin: its wire
# then passed 105 ps of slew to the pin and over 60 ps to registers along it
# at the typical corner.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc tree_root {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                 [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets: driven by a tree buffer, clocking registers and driving no
# further tree buffer, each with the centre of its driver. A net higher in
# the tree may also clock a register or two: an SRAM hung there ran 112 ps
# ahead of the registers' mean.
proc leaf_nets {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {BUF*} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set registers 0
        set buffers 0
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "CLK"} {
                incr registers
            } elseif {[$load isInputSignal]
                      && [string match {BUF*} [[[$load getInst] getMaster] getName]]} {
                incr buffers
            }
        }
        if {$registers > 0 && $buffers == 0} {
            dict set leaves [$net getName] [box_centre [$inst getBBox]]
        }
    }
    return $leaves
}

proc nearest_leaf {inst root leaves} {
    lassign [box_centre [[$inst findITerm clk] getBBox]] x y
    set best ""
    dict for {net centre} $leaves {
        lassign $centre cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {($best eq "" || $distance < $best_distance) && [tree_root $net] eq $root} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# The SRAM's 25 fF clock pin weighs on its leaf, whose registers then passed
# the 60 ps clock slew limit at the typical corner (62 ps, and 60.6 ps behind
# a BUFx12), so the leaf driver becomes a BUFx16f.
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set leaves [leaf_nets]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set hung 0
dict for {name root} $sram_clocks {
    set inst [$block findInst $name]
    lassign [nearest_leaf $inst $root $leaves] leaf distance
    if {$leaf eq ""} {
        set leaf $root
        puts "cts: $name stays on $root"
    } else {
        incr hung
        puts [format "cts: %s on %s, driver %.1f um from the pin" $name $leaf [expr {$distance / $micron}]]
        set driver [net_driver [$block findNet $leaf]]
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            $driver swapMaster $strong
        }
    }
    [$inst findITerm clk] connect [$block findNet $leaf]
}
puts "cts: [dict size $sram_clocks] SRAM clock pins, $hung on register leaf nets"

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC)
add_shift_mode
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/reports/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $out/reports/cts_skew.rpt

# -----------------------------------------------------------------------------
# Repair at the slow and fast corners
# -----------------------------------------------------------------------------
# Hold keeps a margin for the flat timing of the hierarchy, which read a
# block's hold a few picoseconds worse than the block alone, and for routing.
# Scan enable and test mode are held by case analysis in each mode, yet they
# switch between modes and sign-off holds their trees to the slew limit, so
# their nets are repaired too.
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
report_clock_skew -digits 1 >> $out/reports/cts_skew.rpt

close_stage 8_cts
