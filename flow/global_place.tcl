# =============================================================================
# global_place.tcl : first global placement
# =============================================================================

source flow/common.tcl
open_stage $out/4_scan.odb

set_routing_layers -signal $signal_layers

if {$place_spread} {
    global_placement -timing_driven -routability_driven -density $place_density
} else {
    global_placement -timing_driven -density $place_density
}

close_stage 5_global
