# =============================================================================
# detail_place.tcl : repair, detailed placement and placement reports
# =============================================================================

source flow/common.tcl
open_stage $out/6_stitched.odb

set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $out/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 \
    > $out/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $out/reports/place_electrical.rpt

# Cells, utilization and the SLVT share, taps and fill left out
set cells 0
set slvt 0
set flops 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
    }
}
set die [$block getDieArea]
set die_area [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]
set summary [open $out/reports/place_summary.rpt w]
puts $summary [format "%-22s %12d" cells $cells]
puts $summary [format "%-22s %12d" flops $flops]
puts $summary [format "%-22s %12.1f" slvt_pct [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-22s %12.1f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %12.1f" macro_area_um2 $macro_area]
puts $summary [format "%-22s %12.1f" die_area_um2 $die_area]
puts $summary [format "%-22s %12.1f" utilization_pct \
    [expr {100.0 * ($cell_area + $macro_area) / $die_area}]]
puts $summary [format "%-22s %12.1f" setup_wns_ps [worst_slack -max]]
puts $summary [format "%-22s %12.1f" setup_tns_ps [total_negative_slack -max]]
puts $summary [format "%-22s %12.1f" hold_wns_ps [worst_slack -min]]
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
puts $summary [format "%-22s %12.1f" power_mw [expr {1000.0 * $power}]]
close $summary

# -----------------------------------------------------------------------------
# Static IR drop
# -----------------------------------------------------------------------------
# Default switching activity and each SRAM at 1.0 mW. A partition is fed
# over every strap of its top layer, the top at bumps on a 50 um array. The
# top counts its own cells alone: the analysis would put a partition's whole
# current on one point at its centre.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $::env(PARTITIONS)} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.001
    }
}

# Centres of a supply net's long straps on one layer, in um
proc strap_centres {net layer} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$box getDX] > [$box getDY]} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            } else {
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
            if {$centre ni $centres} {
                lappend centres $centre
            }
        }
    }
    return $centres
}

# The kit gives M8 and M9 no resistance, which the analysis refuses. The
# bumps stand where each rail's own M8 and M9 straps cross.
set supply 0.63
if {[llength $::env(PARTITIONS)]} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    foreach net {VDD VSS} volts [list $supply 0] {
        set bumps [open $out/reports/place_bumps_$net.csv w]
        foreach x [strap_centres $net M9] {
            foreach y [strap_centres $net M8] {
                puts $bumps "$x, $y, 16, $volts"
            }
        }
        close $bumps
        dict set sources $net [list -vsrc $out/reports/place_bumps_$net.csv]
    }
} else {
    dict set sources VDD {-source_type FULL}
    dict set sources VSS {-source_type FULL}
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net {*}[dict get $sources $net] \
        -voltage_file $out/reports/place_ir_$net.csv
    set worst 0.0
    set csv [open $out/reports/place_ir_$net.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $csv
    set summary [open $out/reports/place_summary.rpt a]
    puts $summary [format "%-22s %12.2f" ir_drop_${net}_pct [expr {100.0 * $worst / $supply}]]
    close $summary
}

close_stage 7_placed
write_def $out/7_placed.def
