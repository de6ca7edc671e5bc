# =============================================================================
# rhone_corr.tcl : top level layout settings
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Four clusters of 2,577 sites and the engine of 2,153 stand in one row with
# gaps and end margins of 222 sites (11.988 um), 13,793 sites (744.82 um) in
# all. The north and south channels are 44 rows (11.88 um), so the die is 865
# rows high in the first revision and 813 in the second.
set die_sites       13793
set die_rows        [expr {$revision == 1 ? 865 : 813}]

set partition_y     11.88
set edge_gap        11.988
set partition_gap   11.988
set macro_halo      0.54

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# West and east pins lie below 175 um, 80% of the second revision's height.
# The north links stand over the engine (314.3 um to 430.5 um), each above
# the engine's own pins, and the clocks at the middle of the south edge.
set pin_groups {
    left     20.0 170.0  M4  {smp_in_valid smp_in_data*}
    right    20.0 170.0  M4  {smp_out_valid smp_out_data*}
    bottom  100.0 150.0  M5  {scan_in* scan_out* scan_en test_mode}
    bottom  170.0 240.0  M5  {ring_in_* ring_out_*}
    bottom  361.5 383.5  M5  {clk_core clk_ring rst_core_n rst_ring_n}
    bottom  480.0 560.0  M5  {chip_req_* chip_fill_*}
    top     318.1 337.1  M5  {cmd_*}
    top     386.1 428.1  M5  {meas_*}
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# M8 and M9 straps of each rail every 10 um: at the 50 um bump pitch alone
# the channels lay up to 50 um of thin M9 from a bump and dropped 2.5%. M5
# keeps 2.7 um, since at 1.35 um the router left 622 spacing faults against
# the straps in the south channel, where the pins stand on M5.
set m5_pitch        2.7
set m6_pitch        5.4
set mesh_pitch      10.0

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# Skew bound of the clock-tree specification, and the repair margins in ps
set clock_skew      30

# The trunk wires ran up to 135 um between two tree cells. Such a wire is as
# slow as its buffer at the slow corner, and gains less than the buffers at
# the fast one, so a register behind it came 69 ps after the ports' reference
# register at the fast corner and its inputs needed six hold buffers. The
# tree puts a cell at least every 60 um.
set clock_buffer_distance 60
set setup_margin    10
set hold_margin     10

# The sign-off timer read the command input ports of the second revision
# 11.5 ps below this tool (cmd_data[12] at +11.5 ps here, -1.0 ps there),
# since it finds the budgets' mean clock arrival 14 ps later. The repair on
# extracted wires therefore aims 20 ps above it.
set routed_setup_margin 20

# Routed ECO of the first revision: flat timing of the whole hierarchy
# gives the top's input ports 27 ps less than the top alone, since the port
# budget counts from the mean clock arrival of every register, the
# partitions' included, and found setup 6.1 ps short at chip_fill_data[24]
# and cmd_data[43]. The last one or two hold buffers of each input path with
# less than 36 ps of setup in the top take the LVT cell of the same
# footprint (43 cells, found with the router's timer on the top alone): each
# such path then keeps at least 36 ps of setup and 26 ps of hold there.
if {$revision == 1} {
    set routed_swaps {
        hold11986 BUFx2_ASAP7_75t_L  hold13635 BUFx2_ASAP7_75t_L  hold13577 BUFx2_ASAP7_75t_L
        hold6658 BUFx4_ASAP7_75t_L  hold11994 BUFx2_ASAP7_75t_L  hold13636 BUFx2_ASAP7_75t_L
        hold13574 BUFx2_ASAP7_75t_L  hold6653 BUFx4_ASAP7_75t_L  hold13576 BUFx2_ASAP7_75t_L
        hold6678 BUFx4_ASAP7_75t_L  hold11977 BUFx2_ASAP7_75t_L  hold13633 BUFx2_ASAP7_75t_L
        hold11983 BUFx2_ASAP7_75t_L  hold13634 BUFx2_ASAP7_75t_L  hold13575 BUFx2_ASAP7_75t_L
        hold6673 BUFx4_ASAP7_75t_L  hold6643 BUFx4_ASAP7_75t_L  hold13573 BUFx2_ASAP7_75t_L
        hold11996 BUFx2_ASAP7_75t_L  hold13637 BUFx2_ASAP7_75t_L  hold6638 BUFx4_ASAP7_75t_L
        hold13572 BUFx2_ASAP7_75t_L  hold6647 BUFx4_ASAP7_75t_L  hold6648 BUFx4_ASAP7_75t_L
        hold6629 BUFx2_ASAP7_75t_L  hold13570 BUFx2_ASAP7_75t_L  hold6633 BUFx2_ASAP7_75t_L
        hold13571 BUFx2_ASAP7_75t_L  hold13591 BUFx4_ASAP7_75t_L  hold13347 BUFx2_ASAP7_75t_L
        hold12956 BUFx4_ASAP7_75t_L  hold13118 BUFx2_ASAP7_75t_L  hold11992 BUFx4_ASAP7_75t_L
        hold12008 BUFx4_ASAP7_75t_L  hold13672 BUFx2_ASAP7_75t_L  hold11974 BUFx2_ASAP7_75t_L
        hold13673 BUFx2_ASAP7_75t_L  hold13663 BUFx2_ASAP7_75t_L  hold13668 BUFx2_ASAP7_75t_L
        hold13664 BUFx2_ASAP7_75t_L  hold12012 BUFx4_ASAP7_75t_L  hold13669 BUFx2_ASAP7_75t_L
        hold13666 BUFx2_ASAP7_75t_L
    }
}

# Routed ECO of the second revision: flat timing of the whole hierarchy
# finds hold 2.1 ps short at meas_data[16], and 1.3, 0.9 and 0.2 ps at bits
# 39, 6 and 43, whose last cells launch early against the partitions' clock.
# Each takes the RVT cell of the same footprint (the top's own hold rises
# 2.5 to 6.1 ps and setup keeps more than 114 ps).
if {$revision == 2} {
    set routed_swaps {
        _11820_ INVx1_ASAP7_75t_R
        _11843_ INVx2_ASAP7_75t_R
        _11810_ INVx2_ASAP7_75t_R
        _11847_ INVx2_ASAP7_75t_R
    }
}

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------
# The north channel over the engine asks for more east-west tracks than it
# has, so global placement inflates cells where routes crowd.
set place_spread      1
set place_density   0.55
set scan_chains     16
set signal_layers   M2-M7
set clock_layers    M3-M7
# With a quarter of every layer held back the north channel overflowed by
# 26,000 tracks, and with a tenth by 6,000. Once the dump streams merged on
# each side of the engine, a tenth left 156 tracks over on edges that all
# had free tracks, so a twentieth is held back.
set route_reserve   {M2-M7 0.05}
