# =============================================================================
# rc_cluster.tcl : cluster partition layout settings
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Rows of 0.27 um and sites of 0.054 um. The width puts the routed cells of
# the first revision and the macros, 9,397 and 8,020 um2, at 60% of a core
# 777 rows high (29,030 um2, 2,563 sites), rounded up to the outline's
# 29,200 um2. The second revision keeps the width and the origin and gives
# up the northernmost 52 rows (14.04 um).
set die_sites       2577
set die_rows        [expr {$revision == 1 ? 777 : 725}]

set macro_halo      2.16
set stack_gap       1.08
set pin_channel     5.4

# South band: sample buffer and state banks, bottom edge at 60 rows
set band_y          16.2
set band_gap        6.48

# Accumulator columns at the west and east edges
set column_y        63.72

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# M5 straps at 1.35 um, against the kit's 2.16 um, since the drop lies mostly
# in the M1 and M2 rails between straps. With M6 at 5.4 um the dump buffer
# under the north pins still dropped 3.9 mV (0.63%) at the default activity,
# and M6 had two thirds of its tracks free.
set m5_pitch        1.35
set m6_pitch        2.7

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
# Clock tree and repair
# -----------------------------------------------------------------------------
# Skew bound of the clock-tree specification, and the repair margins in ps.
# Every input port path needs hold delay, since its 0 ps minimum counts from
# the mean clock arrival with 5% OCV on both clock paths. Each picosecond of
# hold margin there costs about three of setup at the slow corner, where a
# 10 ps margin left the port paths 5 ps short, so the margin covers only the
# flat timing of the hierarchy.
set clock_skew      30
set setup_margin    10
set hold_margin     5

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------
set place_spread      0
set place_density   0.62
set scan_chains     8
set signal_layers   M2-M6
set clock_layers    M3-M6
set route_reserve   {M2-M6 0.25}
