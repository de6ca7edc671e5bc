=================================================
Run 008: outline of RTL freeze, both revisions
=================================================

The locked limits gained the outline of RTL freeze as die-area goals
(``rc_cluster`` 29,200 um2, ``rc_engine`` 24,400 um2, ``rhone_corr``
174,200 um2), which the layouts of record 007 missed at 30,021, 25,490 and
178,859 um2. This record covers the new outline, the late-fill change of
review finding T5, timing of the lockup-latch hops in ``shift``, the
clock-tree check, and the whole sign-off runs of both revisions. The
layouts come from the flow at 4 threads.

1. Outline
==========

The partition widths of record 007 did not follow the plan's own rule.
Both are now derived from the routed cells of the first revision and the
macros at 60% (plan, section 7.1). The engine's middle macro column moves
5.24 um west into the west bay, which held only a thin strip of cells, so
that the east bay keeps its width. Its south pin group moves inside the
narrower foot, and the top's north links and clock pins follow the engine
and the middle of the die.

==============  ================  ================  ==========================
Level           Record 007        Now               Goal
==============  ================  ================  ==========================
rc_cluster      143.100 x 209.79  139.158 x 209.79  29,200 um2 (now 29,194)
rc_engine       121.500 x 209.79  116.262 x 209.79  24,400 um2 (now 24,391)
rhone_corr      765.830 x 233.55  744.822 x 233.55  174,200 um2 (now 173,953)
==============  ================  ================  ==========================

The table below gives the final layouts of the flow (runs F12 to F17).
Utilization counts cells and macros in the core. The first layouts of the
new outline were judged at placement (cluster 57.6% at +1.8 ps, engine
58.9% at +6.8 ps) and at global route before any detailed route.

==========  ===  ==========  ===========  ==========  ===========  ==========
Level       REV  Setup (SS)  Hold (FF)    Shift       Utilization  Overflow
                                          setup (SS)               at GR
==========  ===  ==========  ===========  ==========  ===========  ==========
rc_cluster  1    +8.7 ps     +6.7 ps      +4,419 ps   60.3%        1,842
rc_engine   1    +14.1 ps    +5.0 ps      +4,553 ps   60.5%        9
rc_cluster  2    +0.5 ps     +6.7 ps      +4,433 ps   64.9%        372
rc_engine   2    +15.0 ps    +7.7 ps      +4,506 ps   65.2%        35
rhone_corr  1    +11.2 ps    +10.5 ps     +624 ps     n/a          1
rhone_corr  2    +13.5 ps    +10.2 ps     +624 ps     n/a          1
==========  ===  ==========  ===========  ==========  ===========  ==========

The top rows are the final layouts with the M9 supply pins and the shift
constraints of section 2. The second revision stays within 66%. Every
detailed route closed with no router violation.

2. Shift across the clocks
==========================

The top kept the func crossing bounds in ``shift``, and with them the hold
false path from ``clk_ring`` to ``clk_core`` that also covered chain 15's
step from the ring flops back to the core flops. Without any exception in
``shift``, the first top layout failed at global route::

    Startpoint: u_ring_node.request_address[9]$_DFFE_PP_ (clk_ring)
    Endpoint: u_ring_bridge.launch_address[9]$_DFFE_PP_ (clk_core)
      12 x BUFx2 hold buffers ...                 max_delay 678.8
                             -51.7   slack (VIOLATED)      func, slow

Every scan flop takes SI in ``shift``, but the cells' timing arcs check D
whatever SE holds, so the crossings' own paths into D pins of core
registers asked for about 300 ps of hold delay, the difference between the
two trees. Hold repair in ``shift`` then broke the func crossing bound. A
false path in ``shift`` from ``clk_ring`` to the D pins of ``clk_core``
registers cured the layout, but sign-off's ``constrained`` check then found
51 crossing paths without a bound in ``shift``::

    FAIL  constrained  18 of 19 items passed
          fail crossings/shift: clk_ring to clk_core: no bound on the paths
          to u_ring_bridge.acknowledge_tag$_DFFE_PP_/D, ... and 49 more

Those D pins now keep the func crossing bound in ``shift`` and drop only
hold. The hops through the lockup latches end on SI pins and are timed as
they stand: the only ``clk_ring`` to ``clk_core`` hold path in ``shift`` is
the latch ``scan_lockup_1`` into ``u_sample_path.smp_out_valid``, with
4,997 ps of hold, and the bounded D-pin paths keep at least 309 ps.

3. Clock trees
==============

The new clock-tree check (``make check-clock-tree``) measures every tree at
the typical corner on the flow's parasitics. Both revisions miss the
specification of plan section 8. The table gives the first revision.

================================  =========  ======  ======  ==========
Tree                              Insertion  Skew    Slew    Target met
================================  =========  ======  ======  ==========
rc_cluster clk_core               216.0 ps   26.9    67.5    no
rc_engine clk_core                176.5 ps   35.1    95.5    no
rhone_corr, five partition pins   173.0 ps   37.5    15.0    no
rhone_corr clk_core registers     370.4 ps   17.3    28.2    yes
rhone_corr clk_ring               103.8 ps   5.2     20.5    yes
================================  =========  ======  ======  ==========

The partition trees come out shorter than 250 ps, and by different amounts,
so the top clocks the engine's pin up to 37.5 ps after a cluster's. The
skew column of the partition pins gives their full spread. The
slew and skew misses are at the SRAM clock pins (25 fF each), which hang at
the far end of the leaf net of their capture registers.

Three changes were tried on the first revision's partitions and left out:

* Trunk buffers ahead of each partition's tree (3 in the cluster, 5 in the
  engine) brought the insertion to 246.7 and 254.7 ps, within 8 ps of each
  other. The 5% derate on the longer clock path then took the port paths'
  margin: the cluster's final setup fell from +8.7 ps to -0.2 ps at
  ``chip_fill_data[28]``, and the engine's from +14.1 ps to +1.0 ps.
* With nine trunk buffers in the engine, an SRAM clock buffer of its own
  beside each SRAM, driven from the net above the capture leaf, arrived
  90 ps after the capture registers at the slow corner, and hold at the
  fast corner fell to -11.6 ps after the tree.
* The same buffer on the capture leaf arrived 60 ps after them at the slow
  corner (a BUFx12 driving the 25 fF pin takes 61 ps there).

The check stands in ``signoff/pending``. Equal partition insertion alone
(two trunk buffers in the engine, none in the cluster) would be the next
attempt at the partition pin spread, at about 5 ps of the engine's port
margin.

4. Records and whole runs
=========================

The first ``make signoff RELEASE=1 RECORD=1`` built all six layouts from a
clean checkout in 14 minutes and then stopped at every run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it
    in a run of your own

The figures of each level and revision were therefore written first, by
runs of the checks that give them (``--record --only bench,size,placement,
routing,power,slack,constrained,exceptions``), and the whole runs were made
after them with the release bars. Four such runs side by side, with the
bench runs that ran alongside them, took the machine's 47 GB: the kernel
stopped one whole run and two tile jobs of the routing check. Later runs went two or three at
a time on 5 to 7 cores each.

The first whole runs of the second revision's engine failed two checks::

    FAIL  clocks   slew/func/TT: 61.19 ps (at most 60),
                   g_state[1].u_state.read_data[82]$_DFF_P_/CLK; 1 of 7246 pins over
    FAIL  gatesim  final/test=registers: fails from seed1, seed2, seed3, ones:
                   read of 0c50 gave d63f34f1, expected 00000000

Since the late-fill change every fill of the registers run's burst is
dropped, so the words that the run then checked kept the SRAMs' starting
state, which is zero only in RTL simulation. The run now writes those words
over the ring before the burst. The slew miss is at the register beside the
state SRAM, on the leaf that also drives the SRAM's clock pin. A BUFx24 in
place of the BUFx16f on that leaf left it at 62.5 ps at the typical corner
in the clock-tree check and was left out. The first revision's engine has
55.5 ps there.

The table below gives the verdicts. The runs of the first revision read the
bench with the fix above.

===========  ===  ======  ================  ==========  =========  ==========  ==========
Level        REV  Run     Verdict           Setup (SS)  Hold (FF)  Clock slew  IR drop
===========  ===  ======  ================  ==========  =========  ==========  ==========
rc_engine    1    S8      PASS, release     +13.8 ps    +6.0 ps    55.5 ps     0.18%
rc_cluster   1    S10     PASS, release     +3.8 ps     +4.4 ps    41.0 ps     0.23%
rhone_corr   1    S11     PASS, record      +13.8 ps    +10.3 ps   27.2 ps     1.28%
rc_engine    2    S9      FAIL, release     +16.5 ps    +7.7 ps    61.19 ps    0.20%
rc_cluster   2    S12     FAIL, release     +1.8 ps     +6.4 ps    61.78 ps    0.21%
rhone_corr   2    none    not run           n/a         n/a        n/a         n/a
===========  ===  ======  ================  ==========  =========  ==========  ==========

The partitions' runs passed 28 checks each with the release bars, DRC,
LVS, equivalence, gate simulation from random starts and the record among
them. The first revision's engine run took 37 minutes and the cluster's 71,
two and three runs side by side. The top's run wrote its figures (``--record``), so it ran without the
release bars, and took 60 minutes beside the second revision's cluster. Its
DRC ran on 360 of the die's 1,800 windows. It drew an estimated 353 mW in
the workload.

The before-and-after table of the outline is in section 1; the second
revision is open with the clock slew above.

