# =============================================================================
# check_layout.tcl : routed layout checks that fail the build
# =============================================================================

set level $::env(LEVEL)
set out   $::env(OUT)
set stage $::env(CHECK_STAGE)

read_db $out/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(CHECK_HOOKS)]} {
    source $::env(CHECK_HOOKS)
}

set results {}
proc result {item figure limit failed} {
    lappend ::results [list $item $figure $limit [expr {$failed ? "FAIL" : "PASS"}]]
}

# -----------------------------------------------------------------------------
# Router rules
# -----------------------------------------------------------------------------
drt::check_drc -output_file $out/reports/${stage}_drc.rpt
set violations 0
set report [open $out/reports/${stage}_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $report
result router_drc $violations 0 [expr {$violations > 0}]

# -----------------------------------------------------------------------------
# Unrouted nets
# -----------------------------------------------------------------------------
# A net with two terminals or more and no wire at all. Opens within a wire
# are counted by the router's own check, where the tool has one.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
result unrouted_nets [llength $unrouted] 0 [expr {[llength $unrouted] > 0}]
if {[llength $unrouted]} {
    puts "unrouted: [lrange $unrouted 0 19]"
}

if {[info procs ::hook_wiring_faults] ne ""} {
    set faults [hook_wiring_faults]
    result wiring_opens $faults 0 [expr {$faults > 0}]
}

# -----------------------------------------------------------------------------
# Placement and macros
# -----------------------------------------------------------------------------
set placement_legal [expr {![catch {check_placement -verbose} message]}]
result cell_placement [expr {$placement_legal ? "legal" : "illegal"}] legal [expr {!$placement_legal}]

# Every macro or partition must be fixed, upright or mirrored, inside the
# core and clear of every other one.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]
        || [$inst getOrient] ni {R0 R180 MX MY}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal [$inst getName]
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
            && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[$first getName]/[$second getName]"
        }
    }
}
result illegal_macros [llength $illegal] 0 [expr {[llength $illegal] > 0}]
if {[llength $illegal]} {
    puts "illegal macros: $illegal"
}

# -----------------------------------------------------------------------------
# Supply
# -----------------------------------------------------------------------------
# Supply pins of cells and macros that no supply net reaches, and grid
# shapes cut off from the rest of their net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
result unconnected_supply_pins $loose 0 [expr {$loose > 0}]
foreach net {VDD VSS} {
    set joined [expr {![catch {check_power_grid -net $net} message]}]
    result grid_$net [expr {$joined ? "joined" : "open"}] joined [expr {!$joined}]
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
# Worst slack of every mode and corner on the extracted parasitics, as the
# final stage reported it
if {$stage eq "11_final"} {
    set expected {}
    foreach corner {slow fast} {
        lappend expected setup_wns_${corner}_ps hold_wns_${corner}_ps hold_wns_shift_${corner}_ps
    }
    lappend expected setup_wns_shift_slow_ps
    set summary [open $out/reports/final_summary.rpt]
    while {[gets $summary line] >= 0} {
        lassign $line key value
        if {[string match *_wns_*_ps $key]} {
            result $key $value 0.0 [expr {![string is double -strict $value] || $value < 0}]
            set expected [lsearch -all -inline -not -exact $expected $key]
        }
    }
    close $summary

    # A mode or corner that the final report left out is a failure.
    foreach key $expected {
        result $key missing 0.0 1
    }
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
set failed 0
set report [open $out/reports/${stage}_check.rpt w]
foreach row $results {
    set line [format "%-4s  %-24s %12s %10s" [lindex $row 3] {*}[lrange $row 0 2]]
    puts $line
    puts $report $line
    if {[lindex $row 3] eq "FAIL"} {
        incr failed
    }
}
puts $report "$level revision $::env(REV) $stage: $failed of [llength $results] checks fail"
close $report
exit [expr {$failed > 0}]
