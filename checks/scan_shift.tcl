#!/usr/bin/env tclsh
# =============================================================================
# scan_shift.tcl : gate-level shift through every scan chain
# =============================================================================

set level [expr {[info exists env(LEVEL)] ? $env(LEVEL) : ""}]
set rev   [expr {[info exists env(REV)] ? $env(REV) : ""}]

set netlist_root [expr {[info exists env(NETLIST_ROOT)] ? $env(NETLIST_ROOT) : "build/checks"}]
set list_root    [expr {[info exists env(LIST_ROOT)] ? $env(LIST_ROOT) : "build"}]
set work         [expr {[info exists env(CHECK_OUT)] ? $env(CHECK_OUT) : "build/checks/scan_${level}_r$rev"}]
set time_limit   [expr {[info exists env(SIM_TIMEOUT)] ? $env(SIM_TIMEOUT) : 900}]

array set chain_count {rc_cluster 8 rc_engine 8 rhone_corr 16}

# -----------------------------------------------------------------------------
# Reporting
# -----------------------------------------------------------------------------
set failures 0

proc result {ok name text} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-5s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

proc give_up {text} {
    global level rev
    puts [format "%-5s %-10s %s" FAIL inputs $text]
    puts "scan_shift: $level revision $rev: FAIL"
    exit 2
}

proc some {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} {
        lappend shown "and [expr {[llength $items] - 5}] more"
    }
    return [join $shown ", "]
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

if {![info exists chain_count($level)] || $rev ni {1 2}} {
    give_up "LEVEL is rc_cluster, rc_engine or rhone_corr and REV is 1 or 2"
}

# -----------------------------------------------------------------------------
# Chain lists
# -----------------------------------------------------------------------------
# Names in the lists escape brackets, names in the netlist are escaped
# identifiers, so both lose their backslashes.
proc read_chains {master} {
    global list_root rev
    set file $list_root/${master}_r$rev/scan_chains.txt
    set chains {}
    set line_number 0
    foreach line [split [read_text $file] \n] {
        incr line_number
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
            give_up "$file line $line_number unreadable: $line"
        }
        dict lappend chains $chain [string map {\\ ""} $name]
    }
    return $chains
}

proc read_composition {master} {
    global netlist_root rev
    set file $netlist_root/${master}_r$rev/composition.txt
    set composition {}
    set line_number 0
    foreach line [split [read_text $file] \n] {
        incr line_number
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\d+) (\d+)((?: \S+:\S+:\d+)*)\s*$} $line -> chain inverters segments]} {
            give_up "$file line $line_number unreadable: $line"
        }
        dict set composition $chain [list $inverters [string trim $segments]]
    }
    return $composition
}

# -----------------------------------------------------------------------------
# Flip-flops of each netlist against its lists
# -----------------------------------------------------------------------------
# Every flip-flop but a synchronizer's first stage must be a scan flop on a
# chain, and every listed name must be a scan flop of the netlist.
proc netlist_flops {file} {
    set flops {}
    foreach line [split [read_text $file] \n] {
        if {[regexp {^\s*((?:S?DFF|SDF)\w*)\s+(\\\S+|\w+)\s*\(} $line -> master name]} {
            dict set flops [string map {\\ ""} $name] $master
        }
    }
    return $flops
}

set masters [list $level]
if {$level eq "rhone_corr"} {
    lappend masters rc_cluster rc_engine
}
foreach master $masters {
    set lists($master) [read_chains $master]
    set flops [netlist_flops $netlist_root/${master}_r$rev/netlist.v]
    set listed {}
    set problems {}
    dict for {chain names} $lists($master) {
        foreach name $names {
            if {[dict exists $listed $name]} {
                lappend problems "$name listed twice"
            }
            dict set listed $name $chain
            if {![dict exists $flops $name]} {
                lappend problems "$name not in the netlist"
            } elseif {![string match SDF* [dict get $flops $name]]} {
                lappend problems "$name is a [dict get $flops $name]"
            }
        }
    }
    set first_stages 0
    dict for {name cell} $flops {
        if {[string match *.first_stage\$* $name]} {
            incr first_stages
        } elseif {![dict exists $listed $name]} {
            lappend problems "$name on no chain"
        }
    }
    if {![dict size $flops]} {
        lappend problems "no flip-flop in the netlist"
    }
    result [expr {![llength $problems]}] flops \
        [expr {[llength $problems] ? "$master: [some $problems]" \
            : "$master: [dict size $listed] on chains, $first_stages synchronizer first stages off them"}]
}

# -----------------------------------------------------------------------------
# Expected lengths
# -----------------------------------------------------------------------------
# A chain of the top runs through its own segment and the partition chains in
# front of its scan_out port. Each scan flop drives QN, so a chain inverts
# when its flops and inverters add up to an odd number.
set composition [read_composition $level]
set longest 0
for {set chain 0} {$chain < $chain_count($level)} {incr chain} {
    if {![dict exists $composition $chain]} {
        give_up "no composition for chain $chain"
    }
    lassign [dict get $composition $chain] inverters segments
    set length [expr {[dict exists $lists($level) $chain] ? [llength [dict get $lists($level) $chain]] : 0}]
    foreach segment $segments {
        lassign [split $segment :] instance master bit
        if {![info exists lists($master)] || ![dict exists $lists($master) $bit]} {
            give_up "chain $chain passes $instance, whose chain $bit is not listed"
        }
        incr length [llength [dict get $lists($master) $bit]]
    }
    set expected($chain) [list $length [expr {($length + $inverters) % 2}]]
    set longest [expr {max($longest, $length)}]
}

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# The kit's models are typical RVT alone. Every threshold shares the same
# function, so LVT and SLVT copies are made under their names, with each
# primitive table kept once.
if {![info exists env(FLOW_HOME)]} {
    give_up "FLOW_HOME is not set"
}
set model_dir $env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set model_files [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_*.v]]
if {[llength $model_files] < 5} {
    give_up "no cell models in $model_dir"
}
lappend model_files $model_dir/empty.v

file mkdir $work
set models [open $work/cells.v w]
set primitives {}
foreach file $model_files {
    set text [read_text $file]
    foreach vt {R L SL} {
        set skip 0
        foreach line [split $text \n] {
            if {[regexp {^\s*primitive\s+(\w+)} $line -> name]} {
                set skip [expr {$vt ne "R" || [dict exists $primitives $name]}]
                dict set primitives $name 1
            }
            if {!$skip} {
                puts $models [regsub -all {_ASAP7_75t_R\M} $line _ASAP7_75t_$vt]
            }
            if {[regexp {^\s*endprimitive} $line]} {
                set skip 0
            }
        }
    }
}
close $models

set cycles [expr {$longest + 16}]
set sources [list -DLEVEL_$level +limit=$cycles $work/cells.v]
foreach model [lsort [glob -nocomplain sim/fakeram*.sv]] {
    lappend sources $model
}
foreach master $masters {
    lappend sources $netlist_root/${master}_r$rev/netlist.v
}
lappend sources tests/cases/scan_shift_harness.sv
set list [open $work/files.f w]
puts $list [join $sources \n]
close $list

if {![info exists env(SIMULATOR)] || $env(SIMULATOR) eq ""} {
    give_up "SIMULATOR is not set"
}
set status [catch {exec timeout $time_limit {*}$env(SIMULATOR) > $work/run.log 2>@1} message]
if {$status && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
    give_up "the simulation ran past $time_limit s"
} elseif {$status} {
    give_up "the simulation failed: [lindex [split $message \n] 0], see $work/run.log"
}

# -----------------------------------------------------------------------------
# Lengths and polarity
# -----------------------------------------------------------------------------
set done 0
set seen {}
foreach line [split [read_text $work/run.log] \n] {
    if {[regexp {^chain (\d+) length (\d+) inverts ([01]) errors (\d+)$} $line -> chain length inverts errors]} {
        dict set seen $chain [list $length $inverts $errors]
    } elseif {[regexp {^chain (\d+) no output within \d+ cycles$} $line -> chain]} {
        dict set seen $chain {}
    } elseif {$line eq "harness: done"} {
        set done 1
    } elseif {$line ne "" && ![regexp {: warning: } $line]} {
        give_up "unexpected line in $work/run.log: $line"
    }
}
if {!$done} {
    give_up "the simulation did not finish, see $work/run.log"
}

for {set chain 0} {$chain < $chain_count($level)} {incr chain} {
    lassign $expected($chain) length inverts
    set want [format "length %d inverts %s" $length [expr {$inverts ? "yes" : "no"}]]
    if {![dict exists $seen $chain]} {
        result 0 "chain $chain" "not reported, expected $want"
    } elseif {[dict get $seen $chain] eq ""} {
        result 0 "chain $chain" "no pattern at scan_out\[$chain\] within $cycles cycles, expected $want"
    } else {
        lassign [dict get $seen $chain] found_length found_inverts errors
        set got [format "length %d inverts %s" $found_length [expr {$found_inverts ? "yes" : "no"}]]
        if {$found_length == $length && $found_inverts == $inverts && $errors == 0} {
            result 1 "chain $chain" $got
        } elseif {$errors} {
            result 0 "chain $chain" "$got with $errors of 64 pattern bits wrong, expected $want"
        } else {
            result 0 "chain $chain" "$got, expected $want"
        }
    }
}

puts "scan_shift: $level revision $rev: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
