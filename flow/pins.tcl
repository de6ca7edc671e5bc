# =============================================================================
# pins.tcl : pins by interface, spread evenly along their edge span
# =============================================================================

# Positions follow from the span and the order alone, so west, east and south
# pins keep their coordinates when the north edge moves.
foreach {edge from to layer patterns} $pin_groups {
    set ports {}
    foreach pattern $patterns {
        set names {}
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
        foreach name [lsort -dictionary $names] {
            if {$name ni $ports} {
                lappend ports $name
            }
        }
    }
    set count [llength $ports]
    if {$count == 0} {
        error "pin group $patterns on $edge matches no port"
    }
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set position [expr {$count > 1 ? $from : ($from + $to) / 2.0}]
    foreach port $ports {
        switch $edge {
            bottom { set location [list $position 0] }
            top    { set location [list $position $die_height] }
            left   { set location [list 0 $position] }
            right  { set location [list $die_width $position] }
        }
        place_pin -pin_name $port -layer $layer -location $location \
            -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Every port must have a place.
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}
