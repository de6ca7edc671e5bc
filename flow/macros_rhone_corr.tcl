# =============================================================================
# macros_rhone_corr.tcl : partition placement in the top
# =============================================================================

# One row from west to east: two clusters, the engine, two clusters. The
# eastern clusters are mirrored so that their dump and command pins face the
# engine.
set clusters [macros_of rc_cluster]
set engine   [macros_of rc_engine]
set row [concat [lrange $clusters 0 1] $engine [lrange $clusters 2 end]]

set x $edge_gap
foreach name $row index {0 1 2 3 4} {
    set master [[[$block findInst $name] getMaster] getName]
    lassign [master_size $master] width height
    set orient [expr {$index > 2 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $partition_y] \
        -orientation $orient
    set x [expr {$x + $width + $partition_gap}]
}
