# =============================================================================
# rc_engine.tcl : engine partition layout settings
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# 121.5 um wide: 117 um from 60% utilization, and room for the middle column.
# The second revision narrows to 117 um (61.5% at the first placement) to
# give the clusters their extra width.
set die_sites       [expr {$revision == 1 ? 2250 : 2167}]
set die_rows        [expr {$revision == 1 ? 777 : 725}]

set macro_halo      2.16
set pin_channel     5.4

# The middle column stands 27 um east of the west column, and the shape table
# beside its foot faces the east channel.
set middle_x        43.74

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
# South pins keep to the two channels, since every column stands on the
# south edge. All spans fit the narrower second revision (117 um), whose
# east column starts at 100.3 um.
set pin_groups {
    bottom  19.5  41.0  M5  {clk_core rst_n smp_block_start reg_in_* scan_in* scan_out* scan_en test_mode}
    bottom  84.0  97.0  M5  {reg_out_*}
    top      2.0  50.0  M5  {dmp_*}
    top     52.0 100.0  M5  {meas_*}
    top    102.0 115.0  M5  {cmd_*}
}

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------
set place_density   0.62
set scan_chains     8
set signal_layers   M2-M6
