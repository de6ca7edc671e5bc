# =============================================================================
# flat_swaps.tcl : threshold swaps for short flat-timing paths
# =============================================================================

# Run by the flat timer in place of checks/flat_timing.tcl, whose session it
# loads: every path with less than SWAP_TARGET ps of func setup at the slow
# corner has its top-level RVT buffers, the last first, moved to the LVT cell
# of the same footprint until it reaches the target. The swaps go to
# SWAP_OUT as lines of the routed_swaps list of flow/rhone_corr.tcl, each
# path's slack before and after as comments. Port buffers and buffers of the
# final stage's ECO are never swapped, since they are kept as placed.

rename exit session_exit
proc exit {args} {
    return -code return
}
source checks/flat_timing.tcl
rename exit {}
rename session_exit exit

proc worst_to {endpoint} {
    lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1] 0
}

# Top-level RVT buffers of a path, the last first
proc swap_candidates {path} {
    set candidates {}
    foreach point [get_property $path points] {
        set pin  [get_property $point pin]
        set name [get_full_name $pin]
        set inst [file dirname $name]
        if {$inst eq "." || [string first / $inst] >= 0 || [get_property $pin direction] ne "output"} {
            continue
        }
        if {[string match port_in_buffer* $inst] || [string match eco_* $inst]} {
            continue
        }
        set master [get_property [get_cells $inst] ref_name]
        if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_R$} $master]} {
            set candidates [linsert $candidates 0 [list $inst $master]]
        }
    }
    return $candidates
}

set target  $::env(SWAP_TARGET)
set swapped {}
set report  {}
set paths   [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack]

foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set path     [worst_to $endpoint]
    set before   [get_property $path slack]
    set slack    $before
    foreach candidate [swap_candidates $path] {
        if {$slack >= $target} {
            break
        }
        lassign $candidate inst master
        if {[dict exists $swapped $inst]} {
            continue
        }
        set lvt [string map {_R _L} $master]
        replace_cell [get_cells $inst] $lvt
        dict set swapped $inst $lvt
        set slack [get_property [worst_to $endpoint] slack]
    }
    lappend report [format "# %-48s %+7.1f -> %+7.1f ps" $endpoint $before $slack]
}

set out [open $::env(SWAP_OUT) w]
puts $out [join $report \n]
puts $out "# [dict size $swapped] swaps"
dict for {inst lvt} $swapped {
    puts $out "$inst $lvt"
}
close $out
exit 0
