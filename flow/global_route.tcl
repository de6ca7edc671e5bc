# =============================================================================
# global_route.tcl : global route, repair on routed estimates, antennas
# =============================================================================

set corners {slow fast}
source flow/common.tcl
open_stage $out/8_cts.odb 1
add_shift_mode

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_reserve {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out/reports/groute_congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Repair on routed estimates
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
# Scan enable and test mode are held by case analysis in each mode, yet they
# switch between modes and sign-off holds their trees to the slew limit, so
# their nets are repaired too.
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/groute_congestion.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
repair_antennas
check_antennas -report_file $out/reports/groute_antenna.rpt

estimate_parasitics -global_routing
report_stage_timing groute
close_stage 9_groute
