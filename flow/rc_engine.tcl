# =============================================================================
# rc_engine.tcl : engine partition layout settings
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The routed cells of the first revision and the macros, 5,430 and 9,129 um2,
# fill 60% of a core 777 rows high at 2,142 sites, rounded up to the
# outline's 24,400 um2. Both revisions keep the width.
set die_sites       2153
set die_rows        [expr {$revision == 1 ? 777 : 725}]

set macro_halo      2.16
set stack_gap       1.08
set pin_channel     5.4

# The middle column stands 21.8 um east of the west column. At 27 um the
# west bay held only a thin strip of cells, while the east bay between the
# shape table and the east column keeps its 18 um.
set middle_x        38.502

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The estimator bay draws about 4 mW in 1,000 um2 at the default activity.
# At the kit's strap pitches it dropped 6.4 mV (1.0%), with M5 at 1.35 um
# 3.8 mV, and with M6 at 2.7 um as well 2.8 mV.
set m5_pitch        1.35
set m6_pitch        2.7

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# South pins keep to the two channels, since every column stands on the
# south edge. The east column starts at 99.5 um. On the north edge the dump
# pins stand in the middle, where the top merges the streams from the west
# and east clusters, and the measurement pins under the top's own. With the
# dump pins at the west end the east stream crossed the whole engine, and the
# north channel over it overflowed by 5,300 tracks.
set pin_groups {
    bottom  19.0  36.3  M5  {clk_core rst_n smp_block_start reg_in_* scan_in* scan_out* scan_en test_mode}
    bottom  84.0  97.0  M5  {reg_out_*}
    top      2.0  20.0  M5  {cmd_*}
    top     22.0  70.0  M5  {dmp_*}
    top     72.0 114.0  M5  {meas_*}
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
