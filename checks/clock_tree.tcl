#!/usr/bin/env tclsh
# =============================================================================
# clock_tree.tcl : clock trees against the clock-tree specification
# =============================================================================

# Run by tclsh, the script checks its inputs and then runs itself in the
# layout tool (LAYOUT_TOOL), once for each level of the revision. Each
# session writes its figures to a result file, which the first run judges.
# The partitions go first, because the top's register target adds their
# measured insertion delay to its own delay to their clock pins.

set rev    [expr {[info exists env(REV)] ? $env(REV) : 1}]
set out    [expr {[info exists env(CHECK_OUT)] ? $env(CHECK_OUT) : "build/checks/clock_tree_r$rev"}]
set levels [expr {[info exists env(CLOCK_LEVELS)] ? $env(CLOCK_LEVELS) : "rc_cluster rc_engine rhone_corr"}]

set partitions {rc_cluster rc_engine}

# CLOCK_TOP_DB names another top database, read with the flow's parasitics.
proc level_file {level suffix} {
    global rev
    if {$level eq "rhone_corr" && $suffix eq "odb" && [info exists ::env(CLOCK_TOP_DB)]} {
        return $::env(CLOCK_TOP_DB)
    }
    return build/${level}_r$rev/11_final.$suffix
}

# =============================================================================
# Measuring session
# =============================================================================
proc put_record {channel args} {
    puts $channel $args
}

proc mean_of {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

# Sinks are the clock pins of flip-flops, latches and SRAMs. The clock gates
# of the lanes are placed early in the tree by design, so their clock pins
# are reported apart and kept out of the mean and the skew. The registers
# behind a gate are sinks, with the gate's delay in their arrival. A
# partition clock pin is the end of the top's tree, not a sink of it.
proc run_session {} {
    global partitions
    set level  $::env(CLOCK_LEVEL)
    set rev    $::env(REV)
    set nldm   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set file   $::env(CLOCK_RESULT)
    set result [open $file.part w]

    read_db [level_file $level odb]
    set block [ord::get_db_block]

    # Cells, memories and partition models at the typical corner
    foreach vt {LVT RVT SLVT} {
        read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
        foreach family {INVBUF SIMPLE AO OA} {
            set date [expr {$family eq "INVBUF" ? 220122 : 211120}]
            read_liberty $nldm/asap7sc7p5t_${family}_${vt}_TT_nldm_$date.lib.gz
        }
    }
    set blocks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set blocks [$master getName] 1
        }
    }
    foreach name [dict keys $blocks] {
        if {$name in $partitions} {
            read_liberty build/${name}_r$rev/11_final_typical.lib
        } else {
            read_liberty $nldm/$name.lib
        }
    }

    # Arrivals are nominal, without the on-chip variation that the
    # constraints add for sign-off.
    set ::sdc_mode func
    set ::clock_tree_built 1
    read_sdc constraints/$level.sdc
    unset_timing_derate
    read_spef [level_file $level spef]

    # Late arrival and slew of the rising edge, which every sink takes.
    # Arrivals count from the clock port, which leaves out the delay of the
    # driving cell that the constraints put before it.
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set root [get_property [lindex [get_property $clock sources] 0] arrival_max_rise]
        set registers {}
        set memories  {}
        set ends      {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            set inst    [get_cells -of_objects $pin]
            set arrival [expr {[get_property $pin arrival_max_rise] - $root}]
            set slew    [get_property $pin slew_max_rise]
            set figures [list [get_full_name $pin] $arrival $slew]
            set master  [get_property $inst ref_name]
            if {$master in $partitions} {
                lappend ends [linsert $figures end $master]
            } elseif {[get_property $inst is_memory]} {
                lappend memories $figures
            } else {
                dict set registers [get_full_name $inst] $figures
            }
        }
        set gates {}
        foreach inst [get_cells -quiet -filter "is_clock_gate == 1" *] {
            foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
                if {[get_property $pin is_clock] && $name in [lmap each [get_property $pin clocks] {get_name $each}]} {
                    lappend gates [list [get_full_name $pin] \
                        [expr {[get_property $pin arrival_max_rise] - $root}] [get_property $pin slew_max_rise]]
                }
            }
        }
        put_record $result clock $name
        put_record $result registers {*}[dict values $registers]
        put_record $result memories {*}$memories
        put_record $result gates {*}$gates
        put_record $result ends {*}$ends

        # Top registers that exchange data with each partition, through its
        # outputs or into its inputs. The scan pins are left out, since the
        # chains cross the edge only in shift, at 10 ns.
        foreach figures $ends {
            set instance [file dirname [lindex $figures 0]]
            set linked {}
            set outputs [get_pins -filter "direction == output && name !~ scan_*" $instance/*]
            set inputs  [get_pins -filter "direction == input && name !~ scan_*" $instance/*]
            set found [concat \
                [get_fanout -from $outputs -endpoints_only -flat] \
                [get_fanin -to $inputs -startpoints_only -flat]]
            foreach pin $found {
                set owner [file dirname [get_full_name $pin]]
                if {[dict exists $registers $owner] && $owner ni $linked} {
                    lappend linked $owner
                }
            }
            put_record $result linked $instance {*}$linked
        }
    }
    close $result
    file rename -force $file.part $file
}

if {[info commands read_db] ne ""} {
    run_session
    exit 0
}

# =============================================================================
# Judgement
# =============================================================================
# Targets of the clock-tree specification (section 8.1), in ps at the
# typical corner. The ring's insertion delay, the top's delay to the
# partition pins and the lead of the clock gates have no target of their own
# and are reported only.
set insertion_target {250 300}
set skew_limit       30
set pin_spread_limit 10
set offset_limit     30
set slew_limit       50

set failed   0
set unusable 0
set insertion {}
set table {}

proc line {status item text} {
    global failed
    if {$status eq "FAIL"} {
        set failed 1
    }
    puts [format "%-5s %-24s %s" $status $item $text]
}

proc judge {item ok text} {
    line [expr {$ok ? "PASS" : "FAIL"}] $item $text
}

proc cannot_run {item text} {
    global unusable
    set unusable 1
    line FAIL $item $text
}

proc ps {value} {
    format %.1f $value
}

proc read_result {file} {
    set channel [open $file]
    set clocks {}
    while {[gets $channel row] >= 0} {
        set key [lindex $row 0]
        if {$key eq "clock"} {
            set clock [lindex $row 1]
            dict set clocks $clock linked {}
        } elseif {$key eq "linked"} {
            dict set clocks $clock linked [lindex $row 1] [lrange $row 2 end]
        } else {
            dict set clocks $clock $key [lrange $row 1 end]
        }
    }
    close $channel
    return $clocks
}

# Count, earliest, latest and mean arrival, the largest deviation from the
# mean and the worst slew, each with its sink
proc statistics {sinks} {
    set first [lindex $sinks 0]
    set early $first
    set late  $first
    set steep $first
    set arrivals {}
    foreach sink $sinks {
        lassign $sink pin arrival slew
        lappend arrivals $arrival
        if {$arrival < [lindex $early 1]} { set early $sink }
        if {$arrival > [lindex $late 1]}  { set late $sink }
        if {$slew > [lindex $steep 2]}    { set steep $sink }
    }
    set mean [mean_of $arrivals]
    set apart $early
    if {[lindex $late 1] - $mean > $mean - [lindex $early 1]} {
        set apart $late
    }
    dict create count [llength $sinks] early $early late $late mean $mean \
        skew [expr {abs([lindex $apart 1] - $mean)}] apart $apart steep $steep
}

proc judge_slew {item sinks} {
    global slew_limit
    if {![llength $sinks]} {
        return
    }
    lassign [dict get [statistics $sinks] steep] pin -> slew
    judge $item [expr {$slew <= $slew_limit}] "[ps $slew] ps at $pin, limit $slew_limit ps"
}

# Sinks of one clock: insertion delay against a range, or reported only, and
# skew about the mean
proc judge_tree {clock figures range} {
    global skew_limit
    set registers [dict get $figures registers]
    set memories  [dict get $figures memories]
    set gates     [dict get $figures gates]
    set stats [statistics [concat $registers $memories]]
    set mean  [dict get $stats mean]
    line note "$clock sinks" [format "%d: %d registers, %d SRAM clock pins" \
        [dict get $stats count] [llength $registers] [llength $memories]]

    set span "min [ps [lindex [dict get $stats early] 1]], max [ps [lindex [dict get $stats late] 1]] ps"
    if {[llength $range]} {
        lassign $range low high
        judge "$clock insertion" [expr {$mean >= $low && $mean <= $high}] \
            "mean [ps $mean] ps ($span), target $low to $high ps"
    } else {
        line note "$clock insertion" "mean [ps $mean] ps ($span), reported only"
    }
    lassign [dict get $stats apart] pin arrival
    judge "$clock skew" [expr {[dict get $stats skew] <= $skew_limit}] \
        "[ps [dict get $stats skew]] ps about the mean at $pin ([ps $arrival] ps), limit $skew_limit ps"

    if {[llength $gates]} {
        set arrivals [lsort -real [lmap gate $gates {lindex $gate 1}]]
        set first [lindex $arrivals 0]
        set last  [lindex $arrivals end]
        line note "$clock clock gates" [format \
            "%d, arrival %s to %s ps, %s to %s ps ahead of the sinks' mean, reported only" \
            [llength $gates] [ps $first] [ps $last] [ps [expr {$mean - $last}]] [ps [expr {$mean - $first}]]]
    }
    judge_slew "$clock clock pin slew" [concat $registers $memories $gates]
    return $stats
}

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
proc judge_partition {level clocks} {
    global insertion insertion_target table
    if {![dict exists $clocks clk_core] || ![llength [dict get $clocks clk_core registers]]} {
        cannot_run inputs "no clk_core sinks in $level"
        return
    }
    set stats [judge_tree clk_core [dict get $clocks clk_core] $insertion_target]
    dict set insertion $level [dict get $stats mean]
    lappend table [list "$level clk_core" $stats]
}

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
proc judge_top {clocks} {
    global insertion table rev pin_spread_limit offset_limit
    if {![dict exists $clocks clk_core] || ![llength [dict get $clocks clk_core ends]]
        || ![llength [dict get $clocks clk_core registers]]} {
        cannot_run inputs "no partition clock pins or registers on clk_core"
        return
    }
    set core [dict get $clocks clk_core]

    # Partition clock pins
    set ends  [dict get $core ends]
    set stats [statistics $ends]
    lassign [dict get $stats early] early_pin early
    lassign [dict get $stats late] late_pin late
    set spread [expr {$late - $early}]
    line note "clk_core to partitions" "[llength $ends] pins, mean [ps [dict get $stats mean]] ps, reported only"
    judge "partition pin spread" [expr {$spread <= $pin_spread_limit}] \
        "[ps $spread] ps, $early_pin [ps $early] to $late_pin [ps $late] ps, limit $pin_spread_limit ps"
    judge_slew "partition pin slew" $ends
    lappend table [list "rhone_corr clk_core pins" $stats]

    # Top registers
    set registers [dict get $core registers]
    set stats [statistics $registers]
    line note "clk_core registers" [format "%d, mean %s ps (min %s, max %s ps), reported only" \
        [dict get $stats count] [ps [dict get $stats mean]] \
        [ps [lindex [dict get $stats early] 1]] [ps [lindex [dict get $stats late] 1]]]
    lappend table [list "rhone_corr clk_core registers" $stats]

    # The target of a partition is its pin arrival plus its insertion delay.
    set targets {}
    foreach end $ends {
        lassign $end pin arrival slew master
        if {![dict exists $insertion $master]} {
            cannot_run "register target" "no measured insertion delay of $master revision $rev"
            return
        }
        dict set targets [file dirname $pin] [expr {$arrival + [dict get $insertion $master]}]
    }
    set mean_target [mean_of [dict values $targets]]
    line note "register targets" [join [dict values [dict map {instance target} $targets {
        string cat $instance " " [ps $target]
    }]] ", "]

    # A register linked to partitions is held to the target of each, and
    # any other to the mean target of the five.
    set links {}
    dict for {instance names} [dict get $core linked] {
        foreach name $names {
            dict lappend links $name $instance
        }
    }
    set worst  {linked {0.0 {} {}} other {0.0 {} {}}}
    set counts {linked 0 other 0}
    foreach register $registers {
        lassign $register pin arrival
        set name [file dirname $pin]
        set group [expr {[dict exists $links $name] ? "linked" : "other"}]
        dict incr counts $group
        foreach instance [expr {$group eq "linked" ? [dict get $links $name] : "mean"}] {
            set target [expr {$instance eq "mean" ? $mean_target : [dict get $targets $instance]}]
            set offset [expr {$arrival - $target}]
            if {abs($offset) > abs([lindex [dict get $worst $group] 0])} {
                dict set worst $group [list $offset $pin $instance]
            }
        }
    }
    if {![dict get $counts linked]} {
        cannot_run "registers at partitions" "no top register exchanges data with a partition"
    } else {
        lassign [dict get $worst linked] offset pin instance
        judge "registers at partitions" [expr {abs($offset) <= $offset_limit}] [format \
            "%d registers, worst %+.1f ps at %s against %s, limit %d ps" \
            [dict get $counts linked] $offset $pin $instance $offset_limit]
    }
    if {[dict get $counts other]} {
        lassign [dict get $worst other] offset pin
        judge "other top registers" [expr {abs($offset) <= $offset_limit}] [format \
            "%d registers, worst %+.1f ps at %s against the mean target, limit %d ps" \
            [dict get $counts other] $offset $pin $offset_limit]
    }
    judge_slew "clk_core clock pin slew" [concat $registers [dict get $core memories] [dict get $core gates]]

    # Ring tree, not balanced to clk_core
    if {![dict exists $clocks clk_ring] || ![llength [dict get $clocks clk_ring registers]]} {
        cannot_run inputs "no clk_ring sinks"
        return
    }
    lappend table [list "rhone_corr clk_ring" [judge_tree clk_ring [dict get $clocks clk_ring] {}]]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
if {![info exists env(LAYOUT_TOOL)] || $env(LAYOUT_TOOL) eq ""} {
    cannot_run inputs "LAYOUT_TOOL names no layout tool"
    puts "clock_tree: revision $rev: FAIL"
    exit 2
}
file mkdir $out

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
set session_limit_s 1800
foreach level $levels {
    puts "------ $level revision $rev"
    set inputs [list [level_file $level odb] [level_file $level spef] constraints/$level.sdc]
    if {$level eq "rhone_corr"} {
        foreach partition $partitions {
            lappend inputs build/${partition}_r$rev/11_final_typical.lib
        }
    }
    set missing {}
    foreach file $inputs {
        if {![file readable $file]} {
            lappend missing $file
        }
    }
    if {[llength $missing]} {
        cannot_run inputs "missing [join $missing {, }]"
        continue
    }
    set floorplan build/${level}_r$rev/2_floorplan.odb
    if {[file exists $floorplan] && [file mtime $floorplan] > [file mtime [level_file $level odb]]} {
        line note layout "[level_file $level odb] is older than its floorplan, so the layout is being rebuilt"
    }
    if {$level eq "rhone_corr"} {
        foreach partition $partitions {
            set layout [level_file $partition odb]
            if {[file exists $layout] && [file mtime $layout] > [file mtime [level_file $level odb]]} {
                line note $partition "layout is newer than the top's, so the top was built against older views"
            }
        }
    }

    set log  $out/$level.log
    set file $out/$level.result
    file delete $file
    set started [clock seconds]
    set status [catch {
        exec env CLOCK_LEVEL=$level REV=$rev CLOCK_RESULT=$file \
            timeout $session_limit_s {*}$env(LAYOUT_TOOL) [info script] > $log 2>@1
    }]
    set seconds [expr {[clock seconds] - $started}]
    if {$status || ![file readable $file]} {
        cannot_run inputs "session stopped after $seconds s, see $log"
        continue
    }
    line note session "[level_file $level odb], $seconds s"

    if {[catch {
        set clocks [read_result $file]
        if {$level in $partitions} {
            judge_partition $level $clocks
        } else {
            judge_top $clocks
        }
    } message]} {
        cannot_run inputs "$file could not be judged: $message"
    }
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
puts "------ figures of revision $rev at the typical corner, in ps"
puts [format "%-30s %6s %7s %7s %7s %7s %7s" tree sinks min max mean skew slew]
foreach row $table {
    lassign $row name stats
    puts [format "%-30s %6d %7.1f %7.1f %7.1f %7.1f %7.1f" $name [dict get $stats count] \
        [lindex [dict get $stats early] 1] [lindex [dict get $stats late] 1] \
        [dict get $stats mean] [dict get $stats skew] [lindex [dict get $stats steep] 2]]
}

puts "clock_tree: revision $rev: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$unusable ? 2 : $failed}]
