#!/usr/bin/env tclsh
# =============================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# =============================================================================

# Run by tclsh, the script checks its inputs and then runs itself in the
# timer (TIMER), once for each mode and corner. Each session writes its
# figures to a result file, which the first run judges.

set rev    [expr {[info exists env(REV)] ? $env(REV) : 1}]
set out    [expr {[info exists env(CHECK_OUT)] ? $env(CHECK_OUT) : "build/checks/flat"}]
set sdc    [expr {[info exists env(FLAT_SDC)] ? $env(FLAT_SDC) : "constraints/rhone_corr.sdc"}]
set macros [expr {[info exists env(FLAT_MACROS)] ? $env(FLAT_MACROS) : ""}]

set top        rhone_corr
set partitions {
    u_cluster0 rc_cluster
    u_cluster1 rc_cluster
    u_cluster2 rc_cluster
    u_cluster3 rc_cluster
    u_engine   rc_engine
}

# Setup at the slow corner and hold at the fast one
set sessions {
    func  slow setup
    func  fast hold
    shift slow setup
    shift fast hold
}

proc level_file {level suffix} {
    global rev
    return build/${level}_r$rev/11_final.$suffix
}

# =============================================================================
# Timing session
# =============================================================================
proc path_fields {path} {
    list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

proc run_session {} {
    global top partitions sdc macros
    set mode     $::env(FLAT_MODE)
    set corner   $::env(FLAT_CORNER)
    set check    $::env(FLAT_CHECK)
    set report   $::env(FLAT_REPORT)
    set platform $::env(FLOW_HOME)/platforms/asap7
    set nldm     $platform/lib/NLDM
    set code     [dict get {slow SS fast FF} $corner]

    # Cells and memories
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    foreach vt {LVT RVT SLVT} {
        read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
        foreach family {INVBUF SIMPLE AO OA} {
            set date [expr {$family eq "INVBUF" ? 220122 : 211120}]
            read_liberty $nldm/asap7sc7p5t_${family}_${vt}_${code}_nldm_$date.lib.gz
        }
    }
    foreach macro $macros {
        read_liberty $nldm/$macro.lib
    }

    # A partition's parasitics reach its ports only through hierarchical
    # pins, so the netlists are linked with their hierarchy.
    read_verilog [level_file $top v]
    foreach level [lsort -unique [dict values $partitions]] {
        read_verilog [level_file $level v]
    }
    link_design -hier $top

    # The flow extracts one set of parasitics for each level, which serves
    # both corners.
    read_spef [level_file $top spef]
    dict for {instance level} $partitions {
        read_spef -path $instance [level_file $level spef]
    }

    set ::sdc_mode $mode
    set ::clock_tree_built 1
    read_sdc $sdc

    # In func every scan flop has scan_en at 0, and the equivalence check
    # proves each level's netlist equal to its RTL, which has no chains, with
    # scan_en held at 0. The chains' hops between partitions, which only the
    # flat view holds, are therefore no func paths.
    if {$mode eq "func"} {
        set_false_path -through [get_pins [lmap instance [dict keys $partitions] {
            string cat $instance /scan_in*
        }]]
    }

    # The partitions' constraints derate the typical-only memory views by
    # twice the design's derate. The top's constraints name no memory, so
    # the same derate is set here.
    set memories [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
    set_timing_derate -early -cell_delay 0.90 $memories
    set_timing_derate -late  -cell_delay 1.10 $memories

    # Worst path overall and worst at a pin other than a scan input
    set delay  [dict get {setup max hold min} $check]
    set result [open $::env(FLAT_RESULT) w]
    set paths  [find_timing_paths -path_delay $delay -group_path_count 20000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts $result [list worst none]
        close $result
        return
    }
    puts $result [concat worst [path_fields [lindex $paths 0]]]
    report_checks -path_delay $delay -group_path_count 3 -digits 1 > $report
    foreach path $paths {
        set end [get_property $path endpoint]
        if {![string match */SI [get_full_name $end]]} {
            puts $result [concat functional [path_fields $path]]
            report_checks -path_delay $delay -to $end -digits 1 >> $report
            break
        }
    }

    # Worst path through each partition's inputs and through its outputs
    foreach instance [dict keys $partitions] {
        foreach direction {input output} {
            set pins [get_pins -filter "direction == $direction" $instance/*]
            set crossing [find_timing_paths -path_delay $delay -through $pins \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $crossing]} {
                puts $result [concat crossing $instance $direction [path_fields [lindex $crossing 0]]]
            } else {
                puts $result [list crossing $instance $direction none]
            }
        }
    }

    # Drivers that no parasitics file covered
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {[regexp {Found (\d+) unannotated} $annotation -> count]} {
        puts $result [list unannotated $count]
    }
    set file [open $report a]
    puts $file $annotation
    close $file
    close $result
}

if {[info commands link_design] ne ""} {
    run_session
    exit 0
}

# =============================================================================
# Judgement
# =============================================================================
proc line {status item text} {
    puts [format "%-5s %-22s %s" $status $item $text]
}

proc give_up {text} {
    global rev
    line FAIL inputs $text
    puts "flat_timing: revision $rev: FAIL"
    exit 2
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set inputs [list $sdc]
foreach level [concat $top [lsort -unique [dict values $partitions]]] {
    lappend inputs [level_file $level v] [level_file $level spef]
}
set missing {}
foreach file $inputs {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    give_up "missing [join $missing {, }]"
}
if {![info exists env(TIMER)] || $env(TIMER) eq ""} {
    give_up "TIMER names no timing command"
}
if {$macros eq ""} {
    give_up "FLAT_MACROS names no memory"
}
file mkdir $out

# A partition routed again after the top's final stage may differ from the
# views that the top was closed against.
foreach level [lsort -unique [dict values $partitions]] {
    if {[file mtime [level_file $level v]] > [file mtime [level_file $top v]]} {
        line note $level "netlist is newer than the top's, so the top was closed against older views"
    }
}

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
set failed 0
foreach {mode corner check} $sessions {
    set name ${mode}_$corner
    set log  $out/$name.log
    set file $out/$name.result
    file delete $file

    set started [clock seconds]
    set status [catch {
        exec env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CHECK=$check \
            FLAT_RESULT=$file FLAT_REPORT=$out/$name.rpt \
            {*}$env(TIMER) [info script] > $log 2>@1
    }]
    set seconds [expr {[clock seconds] - $started}]
    if {$status || ![file readable $file]} {
        give_up "$mode $corner session stopped after $seconds s, see $log"
    }

    set channel [open $file]
    set rows [split [string trim [read $channel]] \n]
    close $channel
    set worst [lindex $rows 0]
    if {[lindex $worst 0] ne "worst" || [lindex $worst 1] eq "none"} {
        give_up "$mode $corner found no timed path, see $log"
    }

    lassign $worst -> slack start end
    set ok [expr {$slack >= 0.0}]
    if {!$ok} {
        set failed 1
    }
    line [expr {$ok ? "PASS" : "FAIL"}] "$mode $corner $check" \
        [format "%+8.1f ps  %s -> %s  (%d s)" $slack $start $end $seconds]

    foreach row [lrange $rows 1 end] {
        switch [lindex $row 0] {
            functional {
                lassign $row -> slack start end
                line note "  not at a scan input" [format "%+8.1f ps  %s -> %s" $slack $start $end]
            }
            crossing {
                lassign $row -> instance direction slack start end
                if {$slack eq "none"} {
                    line note "  $instance ${direction}s" "no timed path"
                } else {
                    line note "  $instance ${direction}s" [format "%+8.1f ps  %s -> %s" $slack $start $end]
                }
            }
            unannotated {
                line note "  parasitics" "[lindex $row 1] drivers without parasitics, see $out/$name.rpt"
            }
        }
    }
}

puts "flat_timing: revision $rev: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
