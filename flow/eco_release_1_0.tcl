# =============================================================================
# eco_release_1_0.tcl : routed swaps of the 1.0 layouts, not sourced
# =============================================================================
# Each list names instances of the layouts that commit 37f40c7 builds, where
# these lines stood in flow/rc_cluster.tcl and flow/rhone_corr.tcl and the
# final stage applied them. Later layouts have other instance names and need
# none of them, so no stage reads this file.

# -----------------------------------------------------------------------------
# rc_cluster
# -----------------------------------------------------------------------------
# Routed ECO of the second revision: the sign-off timer puts cmd_data[29]
# 0.45 ps short at its capture register, where this flow's timer gives
# +6.0 ps, because its extraction loads the port buffer's 21 fF wire more. The
# buffer takes the SLVT cell of the same footprint (+37.8 ps here, hold
# +24.0 ps at the fast corner).
if {$revision == 2} {
    set routed_swaps {rebuffer7843 BUFx4_ASAP7_75t_SL}
}

# -----------------------------------------------------------------------------
# rhone_corr
# -----------------------------------------------------------------------------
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
