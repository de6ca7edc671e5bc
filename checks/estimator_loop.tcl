#!/usr/bin/env tclsh
# =============================================================================
# estimator_loop.tcl : estimator state read to write-back in simulation
# =============================================================================

set work       [expr {[info exists env(CHECK_OUT)] ? $env(CHECK_OUT) : "build/checks/loop"}]
set time_limit [expr {[info exists env(SIM_TIMEOUT)] ? $env(SIM_TIMEOUT) : 900}]
set harness    tests/cases/estimator_loop_harness.sv

set limit_cycles 12

set check_name       estimator_loop
set name_width       11
set replace_variable LOOP_REPLACE
source checks/rtl_sim.tcl

set done 0
set assertions {}
foreach line [split [read_text $work/run.log] \n] {
    if {[regexp {^records (\d+) sent, (\d+) measured$} $line -> sent measured]} {
        continue
    } elseif {[regexp {^iterations (\d+) read, (\d+) written back, (\d+) expected, (\d+) without a read$} \
            $line -> reads writes expected unmatched]} {
        continue
    } elseif {[regexp {^longest read to write-back (\d+) cycles on channel (\d+)$} $line -> longest channel]} {
        continue
    } elseif {[regexp {^harness: (done|timed out) after (\d+) cycles$} $line -> ending cycles]} {
        set done 1
    } elseif {[regexp {^ERROR: (\S+): \[ProcAssertFail\]} $line -> where]} {
        lappend assertions $where
    } elseif {[regexp {^\s+Time: } $line] || [regexp {: warning: } $line] || $line eq ""} {
        continue
    } else {
        give_up "unexpected line in $work/run.log: $line"
    }
}
if {!$done || ![info exists longest] || ![info exists reads] || ![info exists sent]} {
    give_up "the harness did not report, see $work/run.log"
}
if {$status && ![llength $assertions]} {
    give_up "the simulator failed without a failed assertion, see $work/run.log"
}

# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------
set failures 0

proc result {ok name text} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-5s %-11s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

result [expr {$ending eq "done" && $measured == $sent}] records \
    "$measured of $sent measurement records in $cycles cycles"
result [expr {$writes == $expected && $reads == $expected && $unmatched == 0}] iterations \
    "$reads state reads and $writes write-backs, $expected expected, $unmatched without a read"
result [expr {$longest > 0 && $longest <= $limit_cycles}] loop \
    "longest read to write-back $longest cycles on channel $channel (at most $limit_cycles)"
result [expr {![llength $assertions]}] assertions \
    [expr {[llength $assertions] ? "[llength $assertions] failed, first at [lindex $assertions 0]" : "none failed"}]

puts "estimator_loop: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
