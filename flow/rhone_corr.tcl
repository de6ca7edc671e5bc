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

# Routed ECO of the second revision: flat timing of the whole hierarchy
# gives the top's input ports about 41 ps less than the top alone, since the
# port budget counts from the mean clock arrival of every register, the
# partitions' included, and found setup short at 89 command, chip fill and
# sample inputs, by up to 22.7 ps at cmd_data[51]. The RVT buffers of
# each input path with less than 4 ps of flat setup take the LVT cell of the
# same footprint, the last first, until the path has 4 ps (194 cells, found
# with the flat timer). The top alone then keeps at least 23.6 ps of hold and
# 45 ps of setup on those paths.
if {$revision == 2} {
    set routed_swaps {
        hold6887 BUFx2_ASAP7_75t_L  hold6886 BUFx2_ASAP7_75t_L  hold6885 BUFx2_ASAP7_75t_L
        hold6884 BUFx2_ASAP7_75t_L  hold11761 BUFx4_ASAP7_75t_L  hold6682 BUFx4_ASAP7_75t_L
        hold6681 BUFx2_ASAP7_75t_L  hold11766 BUFx4_ASAP7_75t_L  hold6726 BUFx4_ASAP7_75t_L
        hold6725 BUFx2_ASAP7_75t_L  hold11771 BUFx4_ASAP7_75t_L  hold6936 BUFx4_ASAP7_75t_L
        hold6935 BUFx2_ASAP7_75t_L  hold11757 BUFx4_ASAP7_75t_L  hold6690 BUFx4_ASAP7_75t_L
        hold6689 BUFx2_ASAP7_75t_L  hold6742 BUFx4_ASAP7_75t_L  hold6741 BUFx4_ASAP7_75t_L
        hold6740 BUFx2_ASAP7_75t_L  hold11750 BUFx4_ASAP7_75t_L  hold6686 BUFx4_ASAP7_75t_L
        hold6685 BUFx2_ASAP7_75t_L  hold11762 BUFx4_ASAP7_75t_L  hold6751 BUFx4_ASAP7_75t_L
        hold6750 BUFx4_ASAP7_75t_L  hold11759 BUFx4_ASAP7_75t_L  hold6754 BUFx4_ASAP7_75t_L
        hold6753 BUFx4_ASAP7_75t_L  hold12850 BUFx2_ASAP7_75t_L  hold6774 BUFx4_ASAP7_75t_L
        hold6773 BUFx4_ASAP7_75t_L  hold12851 BUFx2_ASAP7_75t_L  hold6771 BUFx4_ASAP7_75t_L
        hold6770 BUFx4_ASAP7_75t_L  hold11745 BUFx4_ASAP7_75t_L  hold6706 BUFx4_ASAP7_75t_L
        hold6705 BUFx2_ASAP7_75t_L  hold12849 BUFx2_ASAP7_75t_L  hold11739 BUFx2_ASAP7_75t_L
        hold6786 BUFx4_ASAP7_75t_L  hold6882 BUFx2_ASAP7_75t_L  hold6881 BUFx2_ASAP7_75t_L
        hold6880 BUFx2_ASAP7_75t_L  hold6879 BUFx2_ASAP7_75t_L  hold12867 BUFx2_ASAP7_75t_L
        hold12094 BUFx2_ASAP7_75t_L  hold6390 BUFx4_ASAP7_75t_L  hold6490 BUFx4_ASAP7_75t_L
        hold6489 BUFx4_ASAP7_75t_L  hold6488 BUFx4_ASAP7_75t_L  hold6522 BUFx4_ASAP7_75t_L
        hold6521 BUFx4_ASAP7_75t_L  hold6520 BUFx4_ASAP7_75t_L  hold6902 BUFx2_ASAP7_75t_L
        hold6901 BUFx2_ASAP7_75t_L  hold6900 BUFx2_ASAP7_75t_L  hold6899 BUFx2_ASAP7_75t_L
        hold12866 BUFx2_ASAP7_75t_L  hold12099 BUFx2_ASAP7_75t_L  hold6435 BUFx4_ASAP7_75t_L
        hold6322 BUFx2_ASAP7_75t_L  hold6321 BUFx2_ASAP7_75t_L  hold6320 BUFx2_ASAP7_75t_L
        hold6316 BUFx2_ASAP7_75t_L  hold6315 BUFx2_ASAP7_75t_L  hold6314 BUFx2_ASAP7_75t_L
        hold11736 BUFx2_ASAP7_75t_L  hold6877 BUFx2_ASAP7_75t_L  hold6876 BUFx2_ASAP7_75t_L
        hold12712 BUFx2_ASAP7_75t_L  hold12111 BUFx2_ASAP7_75t_L  hold6518 BUFx2_ASAP7_75t_L
        hold12692 BUFx2_ASAP7_75t_L  hold12089 BUFx2_ASAP7_75t_L  hold6792 BUFx2_ASAP7_75t_L
        hold12707 BUFx2_ASAP7_75t_L  hold12109 BUFx2_ASAP7_75t_L  hold6498 BUFx2_ASAP7_75t_L
        hold12699 BUFx2_ASAP7_75t_L  hold12095 BUFx2_ASAP7_75t_L  hold6474 BUFx2_ASAP7_75t_L
        hold11752 BUFx4_ASAP7_75t_L  hold6780 BUFx2_ASAP7_75t_L  hold6907 BUFx4_ASAP7_75t_L
        hold6906 BUFx2_ASAP7_75t_L  hold12103 BUFx2_ASAP7_75t_L  hold6765 BUFx4_ASAP7_75t_L
        hold12148 BUFx4_ASAP7_75t_L  hold6380 BUFx4_ASAP7_75t_L  hold11768 BUFx2_ASAP7_75t_L
        hold6730 BUFx4_ASAP7_75t_L  hold11760 BUFx2_ASAP7_75t_L  hold6698 BUFx4_ASAP7_75t_L
        hold11753 BUFx2_ASAP7_75t_L  hold6670 BUFx4_ASAP7_75t_L  hold6758 BUFx4_ASAP7_75t_L
        hold6757 BUFx4_ASAP7_75t_L  hold11756 BUFx2_ASAP7_75t_L  hold6694 BUFx4_ASAP7_75t_L
        hold6440 BUFx4_ASAP7_75t_L  hold6439 BUFx2_ASAP7_75t_L  hold12144 BUFx4_ASAP7_75t_L
        hold6362 BUFx4_ASAP7_75t_L  hold11763 BUFx2_ASAP7_75t_L  hold6714 BUFx4_ASAP7_75t_L
        hold12154 BUFx4_ASAP7_75t_L  hold6342 BUFx4_ASAP7_75t_L  hold11749 BUFx2_ASAP7_75t_L
        hold6666 BUFx4_ASAP7_75t_L  hold12153 BUFx4_ASAP7_75t_L  hold6334 BUFx4_ASAP7_75t_L
        hold12155 BUFx4_ASAP7_75t_L  hold6326 BUFx4_ASAP7_75t_L  hold11767 BUFx2_ASAP7_75t_L
        hold6722 BUFx4_ASAP7_75t_L  hold11758 BUFx2_ASAP7_75t_L  hold6678 BUFx4_ASAP7_75t_L
        hold12152 BUFx4_ASAP7_75t_L  hold6338 BUFx4_ASAP7_75t_L  hold11740 BUFx2_ASAP7_75t_L
        hold6734 BUFx4_ASAP7_75t_L  hold11764 BUFx2_ASAP7_75t_L  hold6702 BUFx4_ASAP7_75t_L
        hold11754 BUFx2_ASAP7_75t_L  hold6718 BUFx4_ASAP7_75t_L  hold6460 BUFx4_ASAP7_75t_L
        hold6459 BUFx2_ASAP7_75t_L  hold11743 BUFx2_ASAP7_75t_L  hold6674 BUFx4_ASAP7_75t_L
        hold12671 BUFx2_ASAP7_75t_L  hold6470 BUFx4_ASAP7_75t_L  hold12139 BUFx4_ASAP7_75t_L
        hold6544 BUFx4_ASAP7_75t_L  hold6912 BUFx4_ASAP7_75t_L  hold6911 BUFx2_ASAP7_75t_L
        hold12668 BUFx2_ASAP7_75t_L  hold6385 BUFx4_ASAP7_75t_L  load_slew12759 BUFx3_ASAP7_75t_L
        hold11769 BUFx2_ASAP7_75t_L  hold6745 BUFx4_ASAP7_75t_L  hold6927 BUFx4_ASAP7_75t_L
        hold6926 BUFx2_ASAP7_75t_L  load_slew11456 BUFx2_ASAP7_75t_L  hold6738 BUFx4_ASAP7_75t_L
        hold12142 BUFx4_ASAP7_75t_L  hold6405 BUFx4_ASAP7_75t_L  hold11755 BUFx2_ASAP7_75t_L
        hold6748 BUFx4_ASAP7_75t_L  hold12663 BUFx2_ASAP7_75t_L  hold6395 BUFx4_ASAP7_75t_L
        hold6897 BUFx2_ASAP7_75t_L  hold6896 BUFx2_ASAP7_75t_L  hold12135 BUFx4_ASAP7_75t_L
        hold12141 BUFx4_ASAP7_75t_L  hold6892 BUFx2_ASAP7_75t_L  hold6891 BUFx2_ASAP7_75t_L
        hold6376 BUFx4_ASAP7_75t_L  hold12098 BUFx4_ASAP7_75t_L  hold12097 BUFx4_ASAP7_75t_L
        hold12116 BUFx4_ASAP7_75t_L  hold12137 BUFx4_ASAP7_75t_L  hold6917 BUFx4_ASAP7_75t_L
        hold6932 BUFx2_ASAP7_75t_L  hold6922 BUFx4_ASAP7_75t_L  hold12124 BUFx4_ASAP7_75t_L
        hold11777 BUFx2_ASAP7_75t_L  hold6565 BUFx2_ASAP7_75t_L  hold12132 BUFx4_ASAP7_75t_L
        hold12129 BUFx4_ASAP7_75t_L  hold12136 BUFx4_ASAP7_75t_L  hold11746 BUFx2_ASAP7_75t_L
        hold12163 BUFx2_ASAP7_75t_L  hold12127 BUFx4_ASAP7_75t_L  hold12120 BUFx4_ASAP7_75t_L
        hold11751 BUFx2_ASAP7_75t_L  hold12125 BUFx4_ASAP7_75t_L  hold12119 BUFx4_ASAP7_75t_L
        hold11741 BUFx2_ASAP7_75t_L  hold6539 BUFx2_ASAP7_75t_L  hold12160 BUFx2_ASAP7_75t_L
        hold6662 BUFx2_ASAP7_75t_L  hold6642 BUFx2_ASAP7_75t_L  hold12083 BUFx2_ASAP7_75t_L
        hold12121 BUFx4_ASAP7_75t_L  hold12123 BUFx4_ASAP7_75t_L  hold12162 BUFx2_ASAP7_75t_L
        hold12157 BUFx2_ASAP7_75t_L  hold12159 BUFx2_ASAP7_75t_L  hold12158 BUFx2_ASAP7_75t_L
        hold12130 BUFx4_ASAP7_75t_L  hold12133 BUFx4_ASAP7_75t_L  hold6652 BUFx2_ASAP7_75t_L
        hold6657 BUFx2_ASAP7_75t_L  hold6868 BUFx2_ASAP7_75t_L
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
