==============================================================
Run 003: partitions to GDS, outline at RTL freeze, supply grid
==============================================================

The first full runs of the cluster and the engine through the clock tree,
routing and GDS decided the outline and the grid, and showed three faults of
the flow.

Outline. At the plan's 128.03 um the placed cluster used 62.5% of its core,
over the 60% rule, and would have used 67.1% in the second revision, over
66%. The cluster's placed cell area at RTL freeze was 16,780 um2 with its
macros, and the clock tree and the hold buffers at the SRAM inputs added
about 650 um2 after placement, so the cluster became 2,650 sites
(143.10 um) wide in both revisions. The engine keeps 121.50 um.

Supply grid. With the stock strap pitch the drop sat in the M1 and M2 rails
between straps. In the engine's estimator bay the worst drop was 6.4 mV at
the stock pitch, 3.78 mV with M5 at 1.35 um, and 2.79 mV with M6 at 2.7 um as
well, so both partitions now use those pitches. At the top the M8 and M9
straps of each rail stand every 10 um.

Router. Two stacked macros of a column abutted, and the router left three or
four M4 spacing faults between them in every partition::

    Metal Spacing ... u_macro ... on Layer M4

The macros of a column now stand 1.08 um apart, and the partitions route with
no violation.

Hold at the ports. Every input port path needs hold delay, because its 0 ps
minimum counts from the mean clock arrival with 5% variation on both clock
paths. With a 10 ps hold margin the cluster's ``reg_in_data`` paths carried
five hold buffers (146 ps) and ended at -5.3 ps of setup, so the partitions'
hold margin is 5 ps and the top's 10 ps.

Scan. The sign-off tool failed the engine on ``port_buffers`` (8 ``scan_in``
ports without a buffer) and on -50 ps of hold in ``shift``. Each ``scan_in``
now gets a buffer, and shift is timed and repaired with func at both corners.

The table below gives the final layouts, timed by the flow on extracted
parasitics. IR drop is the flow's own estimate at an activity of 0.1.

=============  =========  ==========  =========  =========  ====  ===========  =======
Level          Setup SS   Hold SS/FF  Util       Cells      DRC   IR VDD/VSS   Time
=============  =========  ==========  =========  =========  ====  ===========  =======
cluster REV 1  +3.5 ps    +7.8/+4.0   58.7%      62,420     0     0.42/0.47%   401 s
cluster REV 2  +12.2 ps   +15.7/+7.6  63.0%      62,504     0     0.37/0.40%   425 s
engine REV 1   +11.6 ps   +14.1/+6.6  57.6%      34,817     0     0.32/0.31%   237 s
engine REV 2   +12.2 ps   +22.9/+7.8  61.7%      34,721     0     0.34/0.29%   379 s
=============  =========  ==========  =========  =========  ====  ===========  =======

The sign-off tool's timing and layout groups on the cluster (REV 1) passed 13
checks and failed ``slack`` on one endpoint::

    setup/func/SS  -0.35 ps  chip_fill_valid to chip_fill_valid_q  (1 of 25,620)

It measured 0.359% of static drop, 71.3 mW on the workload, 21.4 ps of clock
skew, 9.8 ps of port skew and 51.4 ps of clock slew. On the engine (REV 1,
before its north pins were reordered) only ``clocks`` failed, with 60.59 ps of
clock slew against 60 ps at one SRAM clock pin, which now hangs on a leaf
driven by a BUFx16f. Neither second-revision layout went through sign-off in
this run.
