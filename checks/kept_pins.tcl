#!/usr/bin/env tclsh
# =============================================================================
# kept_pins.tcl : pins of the second revision against the first
# =============================================================================

set level    [expr {[info exists env(LEVEL)] ? $env(LEVEL) : ""}]
set first    [expr {[info exists env(PINS_DEF_1)] ? $env(PINS_DEF_1) : "build/${level}_r1/7_placed.def"}]
set second   [expr {[info exists env(PINS_DEF_2)] ? $env(PINS_DEF_2) : "build/${level}_r2/7_placed.def"}]

proc def_fail {text} {
    global level
    puts [format "%-5s %-6s %s" FAIL inputs $text]
    puts "kept_pins: $level: FAIL"
    exit 2
}

source [file join [file dirname [info script]] def_read.tcl]

set failures 0

proc result {ok name text} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-5s %-6s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

proc um {value} {
    global units
    format %.3f [expr {double($value) / $units}]
}

proc some {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} {
        lappend shown "and [expr {[llength $items] - 5}] more"
    }
    return [join $shown ", "]
}

# -----------------------------------------------------------------------------
# Both revisions
# -----------------------------------------------------------------------------
set text_1  [def_text $first]
set text_2  [def_text $second]
set units   [def_units $text_1 $first]
if {[def_units $text_2 $second] != $units} {
    def_fail "the two DEF files use different units"
}
set die_1   [def_die $text_1 $first]
set die_2   [def_die $text_2 $second]
set pins_1  [def_pins $text_1 $first]
set pins_2  [def_pins $text_2 $second]
unset text_1 text_2
puts [format "%-5s %-6s %s" note inputs "revision 1 $first, revision 2 $second"]

foreach name [dict keys $pins_2] {
    if {![dict exists $pins_1 $name]} {
        result 0 added "$name is not in revision 1"
    }
}

# -----------------------------------------------------------------------------
# West, east and south pins keep layer and coordinates
# -----------------------------------------------------------------------------
set kept  {west 0 east 0 south 0}
set moved {west 0 east 0 south 0}
set north {}
dict for {name pin} $pins_1 {
    set side [def_edge [def_pin_box $pin] $die_1]
    if {$side in {none outside}} {
        result 0 edge "$name is on no edge of revision 1"
        continue
    }
    if {![dict exists $pins_2 $name]} {
        result 0 $side "$name is missing in revision 2"
        if {$side ne "north"} {
            dict incr moved $side
        }
        continue
    }
    set pin_2 [dict get $pins_2 $name]
    if {$side eq "north"} {
        lappend north $name
        continue
    }
    if {$pin_2 eq $pin} {
        dict incr kept $side
        continue
    }
    dict incr moved $side
    lassign [def_pin_box $pin] x1 y1
    lassign [def_pin_box $pin_2] x2 y2
    result 0 $side [format "%s moved from %s %s (%s) to %s %s (%s)" $name \
        [um $x1] [um $y1] [lindex $pin 0] [um $x2] [um $y2] [lindex $pin_2 0]]
}
dict for {side count} $kept {
    set changed [dict get $moved $side]
    result [expr {!$changed}] $side [expr {$changed ? "$count pins kept, $changed moved or missing" \
        : "$count pins kept at the same layer and coordinates"}]
}

# -----------------------------------------------------------------------------
# North pins keep their order and follow the edge
# -----------------------------------------------------------------------------
# Order is west to east by the pin's lower left corner, with the name as the
# tie-break, in both revisions.
proc along_edge {names pins} {
    set keyed {}
    foreach name $names {
        lappend keyed [list [lindex [def_pin_box [dict get $pins $name]] 0] $name]
    }
    return [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $item 1}]
}

set off_edge {}
set shifted 0
foreach name $north {
    set pin_1 [dict get $pins_1 $name]
    set pin_2 [dict get $pins_2 $name]
    lassign [def_pin_box $pin_1] x1 y1
    lassign [def_pin_box $pin_2] x2 y2
    set edge [def_edge [def_pin_box $pin_2] $die_2]
    if {$edge ne "north"} {
        lappend off_edge "$name on [expr {$edge eq "none" ? "no edge" : $edge}] at [um $y2]"
    }
    if {$x1 != $x2} {
        incr shifted
    }
    if {$pin_1 ne $pin_2} {
        puts [format "%-5s %-6s %s moved from %s %s to %s %s (%s)" moved north $name \
            [um $x1] [um $y1] [um $x2] [um $y2] [lindex $pin_2 0]]
    }
}
result [expr {![llength $off_edge]}] north \
    [expr {[llength $off_edge] ? "off the new north edge: [some $off_edge]" \
        : "[llength $north] pins on the north edge at [um [lindex $die_2 3]]"}]

puts [format "%-5s %-6s %d pins changed x" note north $shifted]

set order_1 [along_edge $north $pins_1]
set order_2 [along_edge $north $pins_2]
set swapped {}
foreach name_1 $order_1 name_2 $order_2 {
    if {$name_1 ne $name_2} {
        lappend swapped "$name_2 where $name_1 was"
    }
}
result [expr {![llength $swapped]}] north \
    [expr {[llength $swapped] ? "order changed: [some $swapped]" : "order along the edge kept"}]

puts "kept_pins: $level: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
