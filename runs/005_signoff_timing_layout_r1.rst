===================================================================
Run 005: top detailed route, and sign-off timing and layout, REV 1
===================================================================

Detailed routing of the top left 689 violations in the first revision and 269
in the second, and extraction refused the layout. They lay at y = 11.727 um
on M5, where the top's VSS straps in the south channel ended 0.153 um below
the partitions' M5 pins::

    VSS M5 19.14 0.247 19.26 11.727
    violation type: Corner Spacing ... net:VSS ... on Layer M5

The top's M5 straps now stop 0.54 um short of each partition, at the edge of
the placement halo. Both revisions then routed with no violation (61 s and
77 s of detailed routing), and final and GDS completed.

The cluster's one setup miss of the earlier sign-off run (-0.35 ps from
``chip_fill_valid``, run record 003) came from the repair margin. Routed
repair used 2 ps, but sign-off counts the port budgets from a mean clock
arrival 5.7 ps later than the flow's (283.0 ps against 277.3 ps). With the
level's 10 ps margin the path is +2.97 ps in sign-off.

The route and final stages now end with a layout check that fails the build
on a router violation, an unrouted net, an illegal macro, an unconnected
supply or negative slack at either corner. It was seen to fail on copies of
the cluster with a moved macro, a deleted wire, negative slack and a loose
VDD pin.

The table below gives the sign-off command's timing and layout groups on the
final layouts of the first revision (``--only timing,layout``).

=========  =====================  ==========  =========  ========  ==========  =======
Level      Failing items          Setup SS    Hold FF    IR drop   Clock slew  Time
=========  =====================  ==========  =========  ========  ==========  =======
cluster    none                   +2.97 ps    +7.1 ps    0.359%    51.4 ps     28 min
engine     electrical slew, 12    +10.6 ps    +7.4 ps    0.224%    55.8 ps     18 min
           pins
top        electrical slew, 16    +10.4 ps    +9.2 ps    0.671%    28.0 ps     15 min
           pins; port buffers,
           11 ports
=========  =====================  ==========  =========  ========  ==========  =======

In the engine the slow edges lie on the ``scan_en`` buffer tree, worst
0.3412 ns against 0.32 ns at ``rebuffer2648/A``. The constraints hold
``scan_en`` constant in both modes, so the flow's timer sees no slew there and
repair leaves the tree alone. At the top the clusters' ``scan_out[7]`` and
``[5]`` pins drive long channel wires with no output buffer (0.4907 ns at the
slow corner), and 11 input ports have no buffer. These are listed in the
pending list. The second revision's layouts, DRC, LVS, gate-level simulation,
crossings and the logic group were not run.

The verdict lines of the three runs, as printed:

::

    SIGNOFF PARTIAL rc_cluster (not signed off): 14 passed; not applicable: antenna
    FAIL  electrical   11 of 13 items passed, 351 s
    SIGNOFF FAIL rc_engine (not signed off): 13 passed; failed: electrical; not applicable: antenna
    FAIL  electrical   6 of 13 items passed, 477 s
    SIGNOFF FAIL rhone_corr (not signed off): 13 passed; failed: electrical; not applicable: antenna
