# =============================================================================
# def_read.tcl : DEF outline, rows, components and pins for the checks
# =============================================================================

# Each reader calls def_fail with a message when the file can't be read or a
# statement can't be parsed. The sourcing script defines def_fail.

proc def_text {file} {
    if {![file readable $file]} {
        def_fail "cannot read $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Body of a section, split into statements that each start with '-'
proc def_statements {text section file} {
    set start [string first "\n$section " $text]
    set end   [string first "\nEND $section" $text]
    if {$start < 0 || $end < $start} {
        def_fail "$file has no $section section"
    }
    set body [string range $text [string first "\n" $text [expr {$start + 1}]] $end]
    set statements {}
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {$statement ne ""} {
            lappend statements $statement
        }
    }
    return $statements
}

proc def_units {text file} {
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
        def_fail "$file has no UNITS"
    }
    return $units
}

# {x1 y1 x2 y2} in database units
proc def_die {text file} {
    if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x1 y1 x2 y2]} {
        def_fail "$file has no rectangular DIEAREA"
    }
    return [list $x1 $y1 $x2 $y2]
}

# Bounding box of the rows. The row height is the smallest step between
# row origins, which holds for rows that abut.
proc def_core {text file} {
    set rows [regexp -all -inline -line \
        {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;} $text]
    if {![llength $rows]} {
        def_fail "$file has no rows"
    }
    set ys {}
    set x1 {}
    set x2 {}
    foreach {all x y columns lines step_x step_y} $rows {
        lappend ys $y
        lappend x1 $x
        lappend x2 [expr {$x + $columns * $step_x}]
    }
    set ys [lsort -integer -unique $ys]
    set height {}
    for {set index 1} {$index < [llength $ys]} {incr index} {
        lappend height [expr {[lindex $ys $index] - [lindex $ys [expr {$index - 1}]]}]
    }
    if {![llength $height]} {
        def_fail "$file has a single row, so its height is unknown"
    }
    set height [tcl::mathfunc::min {*}$height]
    return [list [tcl::mathfunc::min {*}$x1] [lindex $ys 0] \
        [tcl::mathfunc::max {*}$x2] [expr {[lindex $ys end] + $height}]]
}

# {name master status x y orient} for each component
proc def_components {text file} {
    set components {}
    foreach statement [def_statements $text COMPONENTS $file] {
        if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} {
            def_fail "$file: unreadable component: [string range $statement 0 80]"
        }
        set status UNPLACED
        set x 0
        set y 0
        set orient N
        regexp {\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement \
            -> status x y orient
        lappend components [list $name $master $status $x $y $orient]
    }
    return $components
}

# Signal pins as a dict: name -> {layer x1 y1 x2 y2 location_x location_y
# orient}, with the shape relative to the location as the DEF gives it
proc def_pins {text file} {
    set pins {}
    foreach statement [def_statements $text PINS $file] {
        if {![regexp {^-\s+(\S+)} $statement -> name]} {
            def_fail "$file: unreadable pin: [string range $statement 0 80]"
        }
        if {[regexp {\+\s+USE\s+(POWER|GROUND)} $statement]} continue
        set shapes [regexp -all -inline \
            {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement]
        set places [regexp -all -inline \
            {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement]
        if {[llength $shapes] != 6 || [llength $places] != 4} {
            def_fail "$file: pin $name has not exactly one placed shape"
        }
        lassign $shapes -> layer x1 y1 x2 y2
        lassign $places -> x y orient
        dict set pins $name [list $layer $x1 $y1 $x2 $y2 $x $y $orient]
    }
    return $pins
}

# Absolute box of a pin, for the orientations that keep the shape upright
proc def_pin_box {pin} {
    lassign $pin layer x1 y1 x2 y2 x y orient
    switch $orient {
        N  { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
        S  { return [list [expr {$x - $x2}] [expr {$y - $y2}] [expr {$x - $x1}] [expr {$y - $y1}]] }
        FN { return [list [expr {$x - $x2}] [expr {$y + $y1}] [expr {$x - $x1}] [expr {$y + $y2}]] }
        FS { return [list [expr {$x + $x1}] [expr {$y - $y2}] [expr {$x + $x2}] [expr {$y - $y1}]] }
    }
    def_fail "pin orientation $orient is not read"
}

# Die edge that a box touches from inside: west, east, south, north, none
# or outside
proc def_edge {box die} {
    lassign $box x1 y1 x2 y2
    lassign $die die_x1 die_y1 die_x2 die_y2
    if {$x1 < $die_x1 || $y1 < $die_y1 || $x2 > $die_x2 || $y2 > $die_y2} { return outside }
    if {$x1 == $die_x1} { return west }
    if {$x2 == $die_x2} { return east }
    if {$y1 == $die_y1} { return south }
    if {$y2 == $die_y2} { return north }
    return none
}
