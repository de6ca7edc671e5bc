# =============================================================================
# detail_route.tcl : detailed route
# =============================================================================

source flow/common.tcl
open_stage $out/9_groute.odb 1

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $out/reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

close_stage 10_route
