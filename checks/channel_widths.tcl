#!/usr/bin/env tclsh
# =============================================================================
# channel_widths.tcl : channels, gaps and margins of the top
# =============================================================================

set rev      [expr {[info exists env(REV)] ? $env(REV) : ""}]
set def_file [expr {[info exists env(CHANNEL_DEF)] ? $env(CHANNEL_DEF) : "build/rhone_corr_r$rev/7_placed.def"}]

set limit_um   12.0
set partitions {rc_cluster rc_engine}

proc def_fail {text} {
    global rev
    puts [format "%-5s %-28s %s" FAIL inputs $text]
    puts "channel_widths: rhone_corr revision $rev: FAIL"
    exit 2
}

source [file join [file dirname [info script]] def_read.tcl]

# -----------------------------------------------------------------------------
# Partition sizes from their abstracts
# -----------------------------------------------------------------------------
# CHANNEL_LEFS names other abstracts, as in "rc_engine=tests/a.lef".
set abstracts {}
foreach partition $partitions {
    dict set abstracts $partition build/${partition}_r$rev/7_placed.lef
}
if {[info exists env(CHANNEL_LEFS)]} {
    foreach pair $env(CHANNEL_LEFS) {
        lassign [split $pair =] partition file
        dict set abstracts $partition $file
    }
}
foreach partition $partitions {
    set file [dict get $abstracts $partition]
    set lef [def_text $file]
    if {![regexp "MACRO $partition\\s.*?SIZE (\[0-9.\]+) BY (\[0-9.\]+) ;" $lef -> width height]} {
        def_fail "$file gives no size for $partition"
    }
    set size($partition) [list $width $height]
}

# -----------------------------------------------------------------------------
# Partition boxes in the top
# -----------------------------------------------------------------------------
set text  [def_text $def_file]
set units [def_units $text $def_file]
set core  [def_core $text $def_file]
lassign $core core_x1 core_y1 core_x2 core_y2

set boxes {}
foreach component [def_components $text $def_file] {
    lassign $component name master status x y orient
    if {![info exists size($master)]} continue
    if {$status eq "UNPLACED"} {
        def_fail "$name is not placed"
    }
    lassign $size($master) width height
    if {$orient in {E W FE FW}} {
        lassign [list $width $height] height width
    }
    set x1 [expr {double($x) / $units}]
    set y1 [expr {double($y) / $units}]
    lappend boxes [list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}] $name]
}
if {[llength $boxes] != 5} {
    def_fail "[llength $boxes] partitions in $def_file, 5 planned"
}
set boxes [lsort -real -index 0 $boxes]

# -----------------------------------------------------------------------------
# Widths
# -----------------------------------------------------------------------------
# Channels are measured to the core, which is the extent of the rows.
set core_x1 [expr {double($core_x1) / $units}]
set core_y1 [expr {double($core_y1) / $units}]
set core_x2 [expr {double($core_x2) / $units}]
set core_y2 [expr {double($core_y2) / $units}]
puts [format "%-5s %-28s %.3f %.3f to %.3f %.3f um" note core $core_x1 $core_y1 $core_x2 $core_y2]

set widths {}
set previous_x $core_x1
set previous   "west margin"
foreach box $boxes {
    lassign $box x1 y1 x2 y2 name
    lappend widths [list [expr {$previous eq "west margin" ? $previous : "gap $previous to $name"}] \
        [expr {$x1 - $previous_x}]]
    lappend widths [list "south channel at $name" [expr {$y1 - $core_y1}]]
    lappend widths [list "north channel at $name" [expr {$core_y2 - $y2}]]
    set previous_x $x2
    set previous   $name
}
lappend widths [list "east margin" [expr {$core_x2 - $previous_x}]]

set failures 0
foreach item $widths {
    lassign $item where width
    set ok [expr {$width <= $limit_um + 1e-6 && $width >= -1e-6}]
    if {!$ok} {
        incr failures
    }
    puts [format "%-5s %-28s %7.3f um" [expr {$ok ? "PASS" : "FAIL"}] $where $width]
}

puts "channel_widths: rhone_corr revision $rev: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
