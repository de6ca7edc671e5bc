# =============================================================================
# rc_cluster.tcl : cluster partition layout settings
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Rows of 0.27 um and sites of 0.054 um. The second revision gives up the
# northernmost 52 rows (14.04 um) and keeps the origin. It grows 2.6 um to the
# east to stay under 66%: the first placement held 16,825 um2 of cells and
# macros, which is 67.1% of 128.0 by 195.75 um.
set die_sites       [expr {$revision == 1 ? 2371 : 2420}]
set die_rows        [expr {$revision == 1 ? 777 : 725}]

set macro_halo      2.16
set pin_channel     5.4

# South band: sample buffer and state banks, bottom edge at 60 rows
set band_y          16.2
set band_gap        6.48

# Accumulator columns at the west and east edges
set column_y        63.72

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# M5 straps at half the kit's pitch: the drop lies mostly in the M1 and M2
# rails between straps, and each halving of the pitch about halved it.
set m5_pitch        2.7
set m6_pitch        5.4

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# edge  from  to  layer  ports, in order along the edge (west to east, south
# to north); every bus runs from bit 0
set pin_groups {
    bottom   2.0  11.0  M5  {scan_in* scan_out* scan_en test_mode}
    bottom  12.0  44.0  M5  {smp_valid smp_block_start smp_data*}
    bottom  46.0  52.0  M5  {clk_core rst_n cluster_id*}
    bottom  54.0  80.0  M5  {chip_req_* chip_fill_*}
    bottom  82.0 126.0  M5  {reg_in_* reg_out_*}
    top     40.0 126.0  M5  {dmp_* cmd_*}
}

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------
set place_density   0.62
set scan_chains     8
set signal_layers   M2-M6
