# =============================================================================
# scan_stitch.tcl : scan chains by location and the scan_en tree
# =============================================================================

source flow/common.tcl
open_stage $out/5_global.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                 [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port behind a clock pin, through any clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
            return ""
        }
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}

# Groups of at most $limit items {x y object}, split across the longer side.
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set count [llength $sorted]
    set parts [expr {($count + $limit - 1) / $limit}]
    set cut [expr {($parts / 2) * $count / $parts}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                   [split_groups [lrange $sorted $cut end] $limit]]
}

# Lockup latch where a chain changes clock: it holds the last flop's data
# through the high phase of that flop's clock, so the flop that follows on
# the other clock cannot take the next bit early.
proc lockup {net flop} {
    global lockups
    set block [ord::get_db_block]
    set name  "scan_lockup_[llength $lockups]"
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    set box [$flop getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    set out_net [new_net "${name}_q"]
    [$latch findITerm Q] connect $out_net
    lappend lockups $name
    return $out_net
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# Flops are cut into vertical stripes of equal count, one a chain, and each
# stripe is walked from south to north. Flops of a second clock (the ring
# clock at the top) go into the middle of the last chain, behind a lockup
# latch at each change of clock. They must neither open nor close it: its
# ends are timed on the core clock, and a path between them and the ring
# clock would fall under the crossing bound instead of the shift budget.
set flops {}
set other_clock {}
set clock_count {}
set roots {}
set lockups {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set root [clock_root $inst]
        dict set roots $inst $root
        dict incr clock_count $root
        lappend flops [concat [centre $inst] [list $inst $root]]
    }
}
set main_clock ""
dict for {root count} $clock_count {
    if {$main_clock eq "" || $count > [dict get $clock_count $main_clock]} {
        set main_clock $root
    }
}
set core_flops {}
foreach flop $flops {
    if {[lindex $flop 3] eq $main_clock} {
        lappend core_flops $flop
    } else {
        lappend other_clock $flop
    }
}

set core_flops [lsort -integer -index 0 $core_flops]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set stripe [lsort -integer -index 1 [lrange $core_flops $first $last]]
    if {$chain == $scan_chains - 1} {
        set middle [expr {[llength $stripe] / 2}]
        set stripe [concat [lrange $stripe 0 [expr {$middle - 1}]] \
            [lsort -integer -index 1 $other_clock] [lrange $stripe $middle end]]
    }
    lappend chains [lmap flop $stripe {lindex $flop 2}]
}

# At the top each segment goes in right ahead of its scan_out port, behind the
# partition chains that the RTL already links from scan_in, so every
# partition's scan_in pin keeps the RTL's connection. In a partition the
# segment runs from scan_in to scan_out.
set report [open $out/reports/scan_chains.rpt w]
set order  [open $out/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set head_port [$block findBTerm "scan_in\[$chain\]"]
    set tail_port [$block findBTerm "scan_out\[$chain\]"]
    set head [$head_port getNet]
    set loads [$head getITerms]

    set net $head
    set partition_out ""
    set back [$tail_port getNet]
    while {$back ne "NULL" && $partition_out eq ""} {
        set driver ""
        foreach iterm [$back getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set back NULL
        if {$driver eq ""} {
            break
        }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} {
            set partition_out $driver
        } elseif {[string match BUF* [$master getName]]} {
            set back [[[$driver getInst] findITerm A] getNet]
        }
    }
    if {$partition_out ne ""} {
        set net [$tail_port getNet]
        set loads {}
    }
    set previous $main_clock
    foreach inst $members {
        set root [dict get $roots $inst]
        if {$root ne $previous && [info exists previous_inst]} {
            set net [lockup $net $previous_inst]
        }
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        puts $order "$chain [$inst getName]"
        set previous $root
        set previous_inst $inst
    }
    if {$previous ne $main_clock} {
        set net [lockup $net $previous_inst]
    }

    if {$partition_out ne ""} {
        # The old port net now feeds the segment, and loses the port's name,
        # which would else stand twice in the netlist.
        set old [$tail_port getNet]
        $tail_port disconnect
        $tail_port connect $net
        $old rename "scan_partition_out_$chain"
        set ending "follows [[$partition_out getInst] getName]/[[$partition_out getMTerm] getName]"
    } elseif {[llength $loads]} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        set ending "moved [llength $loads] loads"
    } else {
        # The RTL ties scan_out low, through a tie cell and at times a
        # buffer. Both go, with their nets, because the old net keeps the
        # port's name and would drive the port again in the netlist.
        set old [$tail_port getNet]
        $tail_port disconnect
        $tail_port connect $net
        set doomed_nets [list $old]
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match BUF* $master]} {
                foreach input [$driver getITerms] {
                    if {[$input getSigType] eq "SIGNAL" && [$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend doomed_nets [$input getNet]
                    }
                }
                odb::dbInst_destroy $driver
            } elseif {[string match TIE* $master]} {
                odb::dbInst_destroy $driver
            }
        }
        foreach doomed [lrange $doomed_nets 1 end] {
            set ties {}
            foreach iterm [$doomed getITerms] {
                lappend ties [$iterm getInst]
            }
            set only_ties [expr {![llength [$doomed getBTerms]]}]
            foreach tie $ties {
                if {![string match TIE* [[$tie getMaster] getName]]} {
                    set only_ties 0
                }
            }
            if {$only_ties} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
            }
        }
        foreach doomed $doomed_nets {
            if {![llength [$doomed getITerms]] && ![llength [$doomed getBTerms]]} {
                odb::dbNet_destroy $doomed
            }
        }
        set ending "ends on scan_out\[$chain\]"
    }
    # Every SDFH stores the complement of SI, so a segment of odd length
    # shifts out the complement of what went in.
    set length [llength $members]
    puts $report [format "chain %2d  flops %6d  inverts %-3s  %s" \
        $chain $length [expr {$length % 2 ? "yes" : "no"}] $ending]
}
close $order

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
# Leaves of at most 24 enables, then buffers of at most 8 buffers each, up to
# the port. Buffers start at the centre of what they drive and are legalized
# in detailed placement.
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set items {}
foreach flop $flops {
    set inst [lindex $flop 2]
    lappend items [list [lindex $flop 0] [lindex $flop 1] [$inst findITerm SE]]
}
set root [[$block findBTerm scan_en] getNet]
set limit 24
set level_index 0
set buffers 0
while {[llength $items] > 8} {
    set next {}
    set index 0
    foreach group [split_groups $items $limit] {
        set name "scan_en_buffer_${level_index}_$index"
        set net [new_net "scan_en_net_${level_index}_$index"]
        set inst [odb::dbInst_create $block $buffer $name]
        [$inst findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            [lindex $item 2] connect $net
            incr sum_x [lindex $item 0]
            incr sum_y [lindex $item 1]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend next [list $x $y [$inst findITerm A]]
        incr index
        incr buffers
    }
    set items $next
    set limit 8
    incr level_index
}
foreach item $items {
    [lindex $item 2] connect $root
}
puts $report "lockup latches: [llength $lockups]"
puts $report "scan_en tree: $buffers buffers in $level_index levels, [llength $flops] enables"
close $report

global_connect
close_stage 6_stitched
