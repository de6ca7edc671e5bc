#!/usr/bin/env tclsh
# =============================================================================
# reset_x.tcl : four-state reset run of the top-level RTL
# =============================================================================

set work       [expr {[info exists env(CHECK_OUT)] ? $env(CHECK_OUT) : "build/checks/reset"}]
set time_limit [expr {[info exists env(SIM_TIMEOUT)] ? $env(SIM_TIMEOUT) : 900}]
set harness    tests/cases/reset_x_harness.sv

# Every watched control must be known from the cycle in which both resets
# are released. The top drives its valids and readies low while the core is
# in reset, so none may still be unknown then.
set settle_cycles 0

set check_name       reset_x
set name_width       30
set replace_variable RESET_REPLACE
source checks/rtl_sim.tcl

set signals {}
set assertions {}
set done 0
set where ""
foreach line [split [read_text $work/run.log] \n] {
    if {[regexp {^signal (\S+) known from (-?\d+)$} $line -> name cycle]} {
        dict set signals $name $cycle
    } elseif {[regexp {^cmd_ready rose at (-?\d+)$} $line -> ready_cycle]} {
        continue
    } elseif {[regexp {^partition resets known from (\d+) ps$} $line -> reset_known_ps]} {
        continue
    } elseif {[regexp {^harness: done after (\d+) cycles in reset and (\d+) after$} \
            $line -> reset_cycles idle_cycles]} {
        set done 1
    } elseif {[regexp {^ERROR: (\S+): \[ProcAssertFail\]} $line -> where]} {
        continue
    } elseif {[regexp {^\s+Time: (\d+)\s+Scope: (\S+)} $line -> time scope]} {
        lappend assertions [list $time $scope $where]
    } elseif {[regexp {: warning: } $line] || $line eq ""} {
        continue
    } else {
        give_up "unexpected line in $work/run.log: $line"
    }
}
if {!$done || ![dict size $signals] || ![info exists reset_known_ps] || ![info exists ready_cycle]} {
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
    puts [format "%-5s %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

puts [format "%-5s %-30s %d cycles in reset, %d idle cycles after" note run $reset_cycles $idle_cycles]
dict for {name cycle} $signals {
    if {$cycle <= $settle_cycles} {
        result 1 $name "known from cycle $cycle"
    } else {
        result 0 $name "unknown until cycle [expr {$cycle - 1}], at most $settle_cycles allowed"
    }
}

set early 0
set late  {}
foreach assertion $assertions {
    lassign $assertion time scope where
    if {$time < $reset_known_ps} {
        incr early
    } else {
        lappend late "$scope at $time ps"
    }
}
puts [format "%-5s %-30s %d failed before the partition resets were known at %d ps" \
    note "early assertions" $early $reset_known_ps]
result [expr {![llength $late]}] assertions \
    [expr {[llength $late] ? "[llength $late] failed after reset, first [lindex $late 0]" : "none failed after reset"}]
puts [format "%-5s %-30s %s" note cmd_ready \
    [expr {$ready_cycle < 0 ? "never rose" : "rose in cycle $ready_cycle"}]]

puts "reset_x: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
