# =============================================================================
# common.tcl : kit, libraries and level settings for every stage
# =============================================================================

set level    $::env(LEVEL)
set revision $::env(REV)
set out      $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
# The database names a LEF library after its file, so each partition's
# abstract is read from a copy under the partition's name.
if {![info exists partition_view]} {
    set partition_view 11_final
}
foreach partition $::env(PARTITIONS) {
    file mkdir $out/views
    file copy -force build/${partition}_r$revision/$partition_view.lef $out/views/$partition.lef
    read_lef $out/views/$partition.lef
}

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------
# A stage sets corners before it sources this file: the slow corner alone
# through placement, slow and fast from the clock tree on, and one corner a
# session for the partition views. The fakeram macros have a typical view
# only, which stands in at every corner under the SDC's macro derate.
if {![info exists corners]} {
    set corners slow
}
set corner_code   {slow SS fast FF typical TT}
set partition_lib {slow "" fast _fast typical _typical}

proc read_corner_liberty {corner file} {
    dict lappend ::corner_files $corner $file
    if {[llength $::corners] > 1} {
        read_liberty -corner $corner $file
    } else {
        read_liberty $file
    }
}

if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set code [dict get $corner_code $corner]
    foreach vt {LVT RVT SLVT} {
        read_corner_liberty $corner $nldm/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
        foreach family {INVBUF SIMPLE AO OA} {
            set date [expr {$family eq "INVBUF" ? 220122 : 211120}]
            read_corner_liberty $corner $nldm/asap7sc7p5t_${family}_${vt}_${code}_nldm_$date.lib.gz
        }
    }
    foreach macro $::env(MACROS) {
        read_corner_liberty $corner $nldm/$macro.lib
    }
    foreach partition $::env(PARTITIONS) {
        set suffix [dict get $partition_lib $corner]
        read_corner_liberty $corner build/${partition}_r$revision/$partition_view$suffix.lib
    }
}

source flow/$level.tcl

# -----------------------------------------------------------------------------
# Stage entry and exit
# -----------------------------------------------------------------------------
# Repair and placement keep to the cells that synthesis was allowed.
set dont_use [concat \
    {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *x1p*_ASAP7_* *xp*_ASAP7_* ICG*} \
    $::env(SLVT_BARRED)]

# Hooks: steps that only the layout tool in use offers, kept with the tool's
# other settings. A stage calls each by name, and a missing one does nothing.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

proc run_hook {name} {
    if {[info procs ::hook_$name] ne ""} {
        ::hook_$name
    }
}

# Once the tree is built the SDC propagates the clocks and counts port
# budgets from the mean clock arrival, so it is read again with the flag set.
# The first mode named replaces the default one and drops its constraints,
# so func is named before its constraints are read.
proc open_stage {odb {tree_built 0}} {
    global platform
    read_db $odb
    set_mode func
    set ::sdc_mode func
    set ::clock_tree_built $tree_built
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
    run_hook estimates
    set_dont_use $::dont_use
}

# From the clock tree on, shift mode stands beside func at both corners, so
# that hold repair also covers each chain and the scan ports. The scenes of
# shift are named after their corner.
proc add_shift_mode {} {
    set ::sdc_mode shift
    read_sdc -mode shift $::env(SDC)
    foreach corner $::corners {
        define_scene shift_$corner -mode shift -liberty [dict get $::corner_files $corner]
    }
    set ::sdc_mode func
    set_mode func
    set ::shift_mode 1
}

proc close_stage {name} {
    global out
    write_db $out/$name.odb
}

# -----------------------------------------------------------------------------
# Stage reports
# -----------------------------------------------------------------------------
# Setup at the slow corner, hold at every corner, and the stage's summary
# lines, which later stages append to.
proc report_stage_timing {name} {
    global out corners
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 -corner slow > $out/reports/${name}_setup.rpt
    set summary [open $out/reports/${name}_summary.rpt w]
    foreach corner $corners {
        report_checks -path_delay min -group_path_count 5 -digits 1 \
            -corner $corner > $out/reports/${name}_hold_$corner.rpt
        puts $summary [format "%-22s %12.1f" setup_wns_${corner}_ps [worst_slack -max -corner $corner]]
        puts $summary [format "%-22s %12.1f" hold_wns_${corner}_ps [worst_slack -min -corner $corner]]
    }
    puts $summary [format "%-22s %12.1f" setup_tns_ps [total_negative_slack -max]]
    puts $summary [format "%-22s %12.1f" hold_tns_ps [total_negative_slack -min]]
    if {[info exists ::shift_mode]} {
        set_mode shift
        report_checks -path_delay max -group_path_count 5 -digits 1 \
            -corner shift_slow > $out/reports/${name}_setup_shift.rpt
        puts $summary [format "%-22s %12.1f" setup_wns_shift_slow_ps \
            [worst_slack -max -corner shift_slow]]
        foreach corner $corners {
            report_checks -path_delay min -group_path_count 5 -digits 1 \
                -corner shift_$corner > $out/reports/${name}_hold_shift_$corner.rpt
            puts $summary [format "%-22s %12.1f" hold_wns_shift_${corner}_ps \
                [worst_slack -min -corner shift_$corner]]
        }
        set_mode func
    }
    close $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $out/reports/${name}_electrical.rpt
}

# Cells, utilization of the core and the SLVT share, taps and fill left
# out of the counts
proc report_cells {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set flops 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match FILLER* [$master getName]]} {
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
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    summary_line $name cells $cells
    summary_line $name flops $flops
    summary_line $name slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
    summary_line $name cell_area_um2 [format %.1f $cell_area]
    summary_line $name macro_area_um2 [format %.1f $macro_area]
    summary_line $name core_area_um2 [format %.1f $core_area]
    summary_line $name utilization_pct \
        [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

proc summary_line {name key value} {
    global out
    set summary [open $out/reports/${name}_summary.rpt a]
    puts $summary [format "%-22s %12s" $key $value]
    close $summary
}

# -----------------------------------------------------------------------------
# Static IR drop
# -----------------------------------------------------------------------------
# Default switching activity and each SRAM at 1.0 mW. A partition is fed
# over every strap of its top layer. The top is fed at bumps of 16 um on a
# 50 um array for each rail, VDD from (25, 25) um and VSS from (50, 50) um,
# each on the nearest strap of its rail, and counts its own cells alone: the
# analysis would put a partition's whole current on one point at its centre.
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
    return [lsort -real $centres]
}

proc nearest {value candidates} {
    set best [lindex $candidates 0]
    foreach candidate $candidates {
        if {abs($candidate - $value) < abs($best - $value)} {
            set best $candidate
        }
    }
    return $best
}

proc report_ir_drop {name} {
    global out
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ni $::env(PARTITIONS)} {
            set_pdnsim_inst_power -inst [$inst getName] -power 0.001
        }
    }

    # The kit gives M8 and M9 no resistance, which the analysis refuses.
    set supply 0.63
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width  [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    if {[llength $::env(PARTITIONS)]} {
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3
        foreach net {VDD VSS} volts [list $supply 0] first {25.0 50.0} {
            set straps [strap_centres $net M9]
            set bumps [open $out/reports/${name}_bumps_$net.csv w]
            for {set x $first} {$x < $width - 5} {set x [expr {$x + 50}]} {
                for {set y $first} {$y < $height - 5} {set y [expr {$y + 50}]} {
                    puts $bumps "[nearest $x $straps], $y, 16, $volts"
                }
            }
            close $bumps
            dict set sources $net [list -vsrc $out/reports/${name}_bumps_$net.csv]
        }
    } else {
        dict set sources VDD {-source_type FULL}
        dict set sources VSS {-source_type FULL}
    }

    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0
    foreach net {VDD VSS} {
        analyze_power_grid -net $net {*}[dict get $sources $net] \
            -voltage_file $out/reports/${name}_ir_$net.csv
        set worst 0.0
        set csv [open $out/reports/${name}_ir_$net.csv]
        gets $csv
        while {[gets $csv line] >= 0} {
            set volts [lindex [split $line ,] end]
            set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
            set worst [expr {max($worst, $drop)}]
        }
        close $csv
        summary_line $name ir_drop_${net}_pct [format %.2f [expr {100.0 * $worst / $supply}]]
    }
}
