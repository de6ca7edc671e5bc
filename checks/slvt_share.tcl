#!/usr/bin/env tclsh
# =============================================================================
# slvt_share.tcl : share of SLVT cells in a level's layout
# =============================================================================

set level [expr {[info exists env(LEVEL)] ? $env(LEVEL) : ""}]
set rev   [expr {[info exists env(REV)] ? $env(REV) : ""}]

# The final layout where the flow has reached it, else the placed one
if {[info exists env(SLVT_DEF)]} {
    set def_file $env(SLVT_DEF)
} elseif {[file exists build/${level}_r$rev/11_final.def]} {
    set def_file build/${level}_r$rev/11_final.def
} else {
    set def_file build/${level}_r$rev/7_placed.def
}

set limit_pct 35.0

proc def_fail {text} {
    global level rev
    puts [format "%-5s %-8s %s" FAIL inputs $text]
    puts "slvt_share: $level revision $rev: FAIL"
    exit 2
}

source [file join [file dirname [info script]] def_read.tcl]

# -----------------------------------------------------------------------------
# Cells by threshold
# -----------------------------------------------------------------------------
# Taps, fillers and decaps carry no logic and are left out, and so are
# macros and partitions, which have no threshold suffix.
set text [def_text $def_file]
set counts {LVT 0 RVT 0 SLVT 0}
set others 0
foreach component [def_components $text $def_file] {
    set master [lindex $component 1]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    switch -regexp -- $master {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$}  { dict incr counts LVT }
        {_ASAP7_75t_R$}  { dict incr counts RVT }
        default          { incr others }
    }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
if {!$cells} {
    def_fail "$def_file holds no standard cells"
}

# -----------------------------------------------------------------------------
# Share
# -----------------------------------------------------------------------------
puts [format "%-5s %-8s %s" note def $def_file]
foreach vt {LVT RVT} {
    puts [format "%-5s %-8s %6d cells, %5.1f%%" note $vt [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
puts [format "%-5s %-8s %d macros or partitions left out" note others $others]

set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set ok [expr {$share <= $limit_pct}]
puts [format "%-5s %-8s %6d of %d cells, %5.1f%% (at most %.0f%%)" \
    [expr {$ok ? "PASS" : "FAIL"}] SLVT [dict get $counts SLVT] $cells $share $limit_pct]
puts "slvt_share: $level revision $rev: [expr {$ok ? "PASS" : "FAIL"}]"
exit [expr {$ok ? 0 : 1}]
