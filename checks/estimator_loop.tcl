#!/usr/bin/env tclsh
# =============================================================================
# estimator_loop.tcl : estimator state read to write-back in simulation
# =============================================================================

set work       [expr {[info exists env(CHECK_OUT)] ? $env(CHECK_OUT) : "build/checks/loop"}]
set time_limit [expr {[info exists env(SIM_TIMEOUT)] ? $env(SIM_TIMEOUT) : 900}]
set harness    tests/cases/estimator_loop_harness.sv

set limit_cycles 12

proc give_up {text} {
    puts [format "%-5s %-11s %s" FAIL inputs $text]
    puts "estimator_loop: FAIL"
    exit 2
}

proc read_text {file} {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# LOOP_REPLACE swaps one RTL file for another, as in "rtl/a.sv=tests/b.sv".
if {![info exists env(SIMULATOR)] || $env(SIMULATOR) eq ""} {
    give_up "SIMULATOR is not set"
}
set replace {}
if {[info exists env(LOOP_REPLACE)]} {
    foreach pair $env(LOOP_REPLACE) {
        lassign [split $pair =] from to
        dict set replace $from $to
    }
}

set sources [list rtl/rc_pkg.sv]
foreach file [lsort [glob -nocomplain rtl/*.sv]] {
    if {$file ne "rtl/rc_pkg.sv"} {
        lappend sources $file
    }
}
lappend sources {*}[lsort [glob -nocomplain sim/*.sv]] $harness
set sources [lmap file $sources {
    expr {[dict exists $replace $file] ? [dict get $replace $file] : $file}
}]
foreach file $sources {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}

file mkdir $work
set list [open $work/files.f w]
puts $list [join $sources \n]
close $list

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
# The simulator exits 1 on a failed assertion, and the estimator holds one
# on this loop, so a failed run is read before it is judged.
set status [catch {exec timeout $time_limit {*}$env(SIMULATOR) > $work/run.log 2>@1} message]
if {$status && [lindex $::errorCode 0] ne "CHILDSTATUS"} {
    give_up "the simulator did not run to its end: $message"
}
if {$status && [lindex $::errorCode 2] == 124} {
    give_up "the simulation ran past $time_limit s"
}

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
