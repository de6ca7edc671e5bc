# =============================================================================
# rhone_corr.tcl : top level layout settings
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# 702 um by 234 um. The partitions stand 45 rows (12.15 um) above the south
# edge, and the north channel is 45 rows in both revisions.
set die_sites       13000
set die_rows        [expr {$revision == 1 ? 867 : 815}]

# Edge gap: (702 - 4 x 128.034 - 121.5 - 4 x 11.988) / 2 in the first
# revision, and (702 - 4 x 130.68 - 117.018 - 4 x 11.988) / 2 in the second.
set partition_y     12.15
set edge_gap        [expr {$revision == 1 ? 10.206 : 7.155}]
set partition_gap   11.988
set macro_halo      0.54

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# West and east pins lie below 176 um, 80% of the second revision's height.
set pin_groups {
    left     20.0 170.0  M4  {smp_in_valid smp_in_data*}
    right    20.0 170.0  M4  {smp_out_valid smp_out_data*}
    bottom  100.0 150.0  M5  {scan_in* scan_out* scan_en test_mode}
    bottom  170.0 240.0  M5  {ring_in_* ring_out_*}
    bottom  340.0 362.0  M5  {clk_core clk_ring rst_core_n rst_ring_n}
    bottom  460.0 540.0  M5  {chip_req_* chip_fill_*}
    top     290.0 350.0  M5  {cmd_*}
    top     352.0 412.0  M5  {meas_*}
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
set m5_pitch        2.7
set m6_pitch        5.4
set bump_pitch      50.0

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------
set place_density   0.55
set scan_chains     16
set signal_layers   M2-M7
