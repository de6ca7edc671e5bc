# =============================================================================
# macros_rc_cluster.tcl : cluster macro placement
# =============================================================================

# -----------------------------------------------------------------------------
# Accumulator banks
# -----------------------------------------------------------------------------
# Two columns of two at the west and east edges, one bank beside each lane.
# The west column is mirrored so that every bank's pins face the lanes, and
# the two banks of a column stand a stack gap apart for pin access.
set banks [macros_of fakeram7_64x256]
lassign [master_size fakeram7_64x256] bank_width bank_height
set east_x [expr {$die_width - $bank_width}]

foreach name $banks index {0 1 2 3} {
    set column [expr {$index / 2}]
    set y [expr {$column_y + ($index % 2) * ($bank_height + $stack_gap)}]
    if {$column == 0} {
        place_macro -macro_name $name -location [list 0 $y] -orientation MY
    } else {
        place_macro -macro_name $name -location [list $east_x $y] -orientation R0
    }
    pin_channel $name
}

# -----------------------------------------------------------------------------
# South band
# -----------------------------------------------------------------------------
# The sample buffer stands in the middle with two state banks on each side,
# all near the south edge where samples and refills enter.
set buffer [macros_of fakeram7_256x32]
set states [macros_of fakeram7_128x64]
lassign [master_size fakeram7_256x32] buffer_width buffer_height
lassign [master_size fakeram7_128x64] state_width state_height

set band [concat [lrange $states 0 1] $buffer [lrange $states 2 end]]
set band_width [expr {$buffer_width + [llength $states] * $state_width \
    + [llength $states] * $band_gap}]
set x [expr {round(($die_width - $band_width) / 2.0 / 0.054) * 0.054}]

foreach name $band {
    place_macro -macro_name $name -location [list $x $band_y] -orientation R0
    pin_channel $name
    set width [expr {$name eq $buffer ? $buffer_width : $state_width}]
    set x [expr {$x + $width + $band_gap}]
}
