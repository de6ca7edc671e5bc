# =============================================================================
# macros_rc_engine.tcl : engine macro placement
# =============================================================================

# -----------------------------------------------------------------------------
# History and state columns
# -----------------------------------------------------------------------------
# Three columns of two on the south edge of the core: the west one mirrored
# to face in, the middle and east ones facing west. Abutted, the upper
# macro's lowest pin lay too close to the lower one's top obstruction for
# the router, so the two stand a stack gap apart.
set memories [macros_of fakeram_256x128]
lassign [master_size fakeram_256x128] memory_width memory_height
set column_x [list 0 $middle_x [expr {$die_width - $memory_width}]]
set column_orient {MY R0 R0}

foreach name $memories index {0 1 2 3 4 5} {
    set column [expr {$index / 2}]
    set y [expr {$row_height + ($index % 2) * ($memory_height + $stack_gap)}]
    place_macro -macro_name $name -location [list [lindex $column_x $column] $y] \
        -orientation [lindex $column_orient $column]
    pin_channel $name
}

# -----------------------------------------------------------------------------
# Shape table
# -----------------------------------------------------------------------------
# Upright beside the foot of the middle column, pins toward the east channel.
set table [macros_of fakeram_256x64]
set table_x [expr {$middle_x + $memory_width + 2 * $macro_halo}]
set table_x [expr {ceil($table_x / 0.054) * 0.054}]
place_macro -macro_name $table -location [list $table_x $row_height] -orientation MY
pin_channel $table
