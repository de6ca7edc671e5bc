# =============================================================================
# detail_place.tcl : repair, detailed placement and placement reports
# =============================================================================

source flow/common.tcl
open_stage $out/6_stitched.odb

set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $out/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 \
    > $out/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $out/reports/place_electrical.rpt

file delete $out/reports/place_summary.rpt
report_cells place
summary_line place setup_wns_ps [format %.1f [worst_slack -max]]
summary_line place setup_tns_ps [format %.1f [total_negative_slack -max]]
summary_line place hold_wns_ps  [format %.1f [worst_slack -min]]
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
summary_line place power_mw [format %.1f [expr {1000.0 * $power}]]

report_ir_drop place

close_stage 7_placed
write_def $out/7_placed.def
