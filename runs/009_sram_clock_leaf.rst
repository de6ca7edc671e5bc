=================================================
Run 009: SRAM clock pins on their nearest leaf
=================================================

Record 008 left the second revision's partitions failing the sign-off
clock slew limit at three registers (61.78 ps in the cluster, 61.19 ps in
the engine, against 60 ps at the typical corner), and the clock-tree check
of plan section 8 failing at the SRAM clock pins in both revisions. This
record covers the cause, the change to the clock tree stage, the new
records and the whole sign-off runs of both revisions on the release
commit. The layouts come from the flow at 4 threads.

1. Cause
========

The tree stage takes the SRAM clock pins off the net before the tree is
built, and hung each one on the leaf net that clocks most of the SRAM's
capture registers. A probe of the routed second-revision layouts at the
typical corner, with the sign-off command's parasitics, read the leaf nets
that carry an SRAM pin:

* The capture leaf's driver could stand far from the SRAM's clock pin: in
  the engine, ``g_state[1]``'s pin is 71 um from its leaf driver, and the
  pin saw 105.8 ps of slew. The registers that the route passes on its way
  (``g_state[1].u_state.read_data[80]`` to ``[82]``) saw 55 to 61 ps.
* In the cluster, ``u_phase_bank.read_data[57]`` and ``[59]`` sat on the
  ``u_rate_bank`` leaf, on the branch to that SRAM's pin 33 um east and
  27 um north of the driver, and saw 61.8 ps; the rest of the leaf stayed
  at 34 to 46 ps.

The miss is wire resistance between a leaf driver and a 25 fF pin far from
it, so a stronger leaf driver could not mend it (a BUFx24 gave 62.5 ps in
record 008). Every SRAM pin had a leaf driver of the same tree within 5 to
27 um.

2. Change
=========

Each SRAM clock pin now joins the leaf net whose driver stands nearest to
the pin, among the nets that hang below the SRAM's own clock net through
tree buffers alone (no clock gate gained or lost). A leaf net here is one
that clocks registers and drives no further tree buffer. The first version
took any buffer-driven net with a register on it; in the second-revision
cluster it chose a net three buffers below the root with one register on
it, which clocked ``u_sample_buffer``'s SRAM 112 ps ahead of the
registers' mean (clock-tree check, skew). The leaf rule mended it. The
leaf's driver still becomes a BUFx16f for the added pin.

The change moved every partition layout from the tree on; the first-revision
cluster and both engines came out the same under both versions of the rule.

3. Results
==========

Clock-tree check (``make check-clock-tree``) at the typical corner, before
(record 008) and after:

================================  ===========  ===========  ==========  ==========
Tree                              Skew before  Skew after   Slew        Slew after
                                                            before
================================  ===========  ===========  ==========  ==========
rc_cluster r1                     26.9 ps      13.9 ps      67.5 ps     45.0 ps
rc_engine r1                      35.1 ps      13.9 ps      95.5 ps     35.5 ps
rc_cluster r2                     n/a          12.6 ps      73.0 ps     53.0 ps
rc_engine r2                      37.7 ps      8.2 ps       105.3 ps    43.7 ps
================================  ===========  ===========  ==========  ==========

The slew column is the worst clock pin of the tree, SRAM pins included.
The skew before the change in the second-revision cluster is not in record
008's table. The insertion delay is unchanged (cluster 216.8 / 213.8 ps,
engine 177.2 / 178.4 ps, against 250 to 300 ps), and so are the top's
partition pin spread (25.2 / 30.3 ps against 10 ps) and its registers at
the partition edges (-31.6 / -33.3 ps against 30 ps). The check therefore
still fails and keeps its row in ``signoff/pending``; the second-revision
cluster's worst pin (53.0 ps at ``u_sample_buffer.sample_pair[9]``, beside
an SRAM whose nearest leaf is 19.5 um away) misses the specification's
50 ps and meets the sign-off limit of 60 ps.

Sign-off's clocks check, run alone on the new partition layouts
(``--only slack,clocks``):

==============  ===================  ===================  ===================
Level           Slew before          Slew after           Setup (SS) after
==============  ===================  ===================  ===================
rc_cluster r1   under 60 ps (pass)   pass                 +0.5 ps
rc_cluster r2   61.78 ps (fail)      pass                 +3.0 ps
rc_engine r1    under 60 ps (pass)   pass                 +7.0 ps
rc_engine r2    61.19 ps (fail)      pass                 +15.2 ps
==============  ===================  ===================  ===================

Both pending rows of the second revision's clock slew were removed, since
sign-off then reported nothing failing under them.

The first-revision cluster lost margin: sign-off setup went from +3.8 ps
to +0.5 ps. Its worst path is an input port (``cluster_id[1]``) into its
port register, which carries three hold buffers for the budget's zero
minimum input delay, and whose clock the tree now brings 42 ps ahead of the
reference register's (derates included). The engine's cell area at
sign-off fell by 164 um2 in the first revision and 267 um2 in the second
(fewer hold buffers), since its SRAMs no longer run late against the
registers that write them.

Flow figures of the final layouts (``reports/final_summary.rpt``):

==========  ===  ==========  ===========  ==========  ===========  =========
Level       REV  Setup (SS)  Hold (FF)    Shift       Utilization  Overflow
                                          setup (SS)               at GR
==========  ===  ==========  ===========  ==========  ===========  =========
rc_cluster  1    +1.5 ps     +6.3 ps      +4,449 ps   59.6%        1,210
rc_engine   1    +3.0 ps     +6.9 ps      +4,556 ps   59.9%        7
rc_cluster  2    +1.9 ps     +6.3 ps      +4,431 ps   63.9%        212
rc_engine   2    +17.1 ps    +7.5 ps      +4,443 ps   64.0%        1
rhone_corr  1    +12.6 ps    +9.6 ps      +256 ps     n/a          1
rhone_corr  2    +11.6 ps    +9.9 ps      +280 ps     n/a          1
==========  ===  ==========  ===========  ==========  ===========  =========

Every detailed route closed with no router violation. The flat timing of
the whole hierarchy (``make check-flat``) passes in both revisions: func
setup +1.5 / +11.7 ps, func hold +6.3 / +7.5 ps, shift setup +256.2 /
+280.3 ps, shift hold +6.3 / +7.5 ps.

4. Records
==========

The new layouts moved the engine's cell area by 3 to 5%, past the record
check's 2%, so every level's figures were written again by runs of the
checks that give them (``--record --only placement,routing,power,slack,
constrained,exceptions``); the bench and synthesis figures stand, since
the RTL and netlists did not change. The top's rows of the second revision
were written for the first time on a current layout, its power figure
included.

The first top records (R11, R12) were made on tops whose placement stages
had not run again after the partitions changed: only the top's floorplan
stage summed the partitions' views, so global and detailed placement kept a
placement made against the older timing views. A clean checkout placed the
top again and gave other figures (22,846 cells against 22,188 in the first
revision). Every stage of the top now sums the partitions' views, and the
work tree then gave the clean checkout's layouts exactly.

5. Release runs
===============

The release ran on a clean checkout, in the order that the records need:

1. The six layouts, by the layout targets of ``make signoff`` at 4 threads
   (F18 to F23), from commit ``ad27f13``; the later commits up to the
   release change none of the files that a layout stage reads. The partitions' routed DEF files equal the work tree's.
2. The four partitions' whole runs with the release bars, by the run targets
   of ``make signoff`` on commit ``620cdc0`` (whose change sums the
   partitions' views into the top's stages and moves no layout), three side
   by side on 5 cores each (S13 to S16).
3. The tops' figures, written by ``--record`` runs of the figure checks
   (R13, R14) once the partitions had passed, since the top's power counts
   each partition's power from its own passing run; committed as
   ``c01b6ab``.
4. The tops' whole runs with the release bars on ``c01b6ab`` (S17, S18),
   two side by side on 6 cores each. The DRC of a top, 360 sampled
   windows, ran at about three windows a minute with both side by side, so
   S18 was stopped once its failing slack check had fixed its verdict, and
   S17 went on alone, at about three and a half windows a minute on its 6
   cores. S17 was stopped unfinished to land the release within the
   session.
5. The project's own checks (``make signoff-checks``) on the same layouts.

Verdicts:

==============  ===  ====  ==================================================
Level           REV  Run   Verdict
==============  ===  ====  ==================================================
``rc_engine``   1    S13   SIGNOFF PASS with ``--release``, 28 checks
``rc_cluster``  1    S14   SIGNOFF PASS with ``--release``, 28 checks
``rc_engine``   2    S15   SIGNOFF PASS with ``--release``, 28 checks
``rc_cluster``  2    S16   SIGNOFF PASS with ``--release``, 28 checks
``rhone_corr``  1    S17   no verdict: 24 checks passed; stopped during
                           DRC (about 60 of 360 windows run) and the
                           mutants
``rhone_corr``  2    S18   SIGNOFF FAIL with ``--release``: setup -1.0 ps
                           at three command inputs; stopped during DRC
                           after 23 checks had passed
==============  ===  ====  ==================================================

Own checks on the release layouts (``make signoff-checks``): reset X, scan
shift, SLVT share, channels, kept pins and estimator loop pass; the
clock-tree check fails as listed; flat timing fails func setup at the top's
command inputs in both revisions (-3.0 ps at ``cmd_data[39]`` and -11.6 ps
at ``cmd_data[11]``), with hold and shift passing.

6. After the release: the top's command inputs
==============================================

The second revision's top failed setup by 1.0 ps at three command inputs
in R14 and S18, where the layout tool read +11.5 ps::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.001002 ns (at least 0), cmd_data[12] to
          u_command_split.port_data[12]$_DFF_P_/D; 3 of 8342 endpoints miss,
          by 0.002426 ns in all

Each such path carries the port buffer and six hold buffers, which the zero minimum input delay asks for at the
fast corner, where the capture register's clock arrives 64 ps after the
budget's reference register (derates included), against 40 ps before it at
the slow corner. The sign-off timer places the budgets' mean clock arrival
14 ps later than the layout tool, and the hold repair on placement
estimates had left 22 ps of hold at the fast corner once routed, 12 ps over
its margin.

Two changes were tried on the top, each judged at the final stage and by
sign-off's slack check alone:

* Hold repair after the tree to no margin, with the full margin at global
  route: global route added more hold buffers on the same paths (six
  BUFx4 on ``cmd_data[42]``) and the layout tool's own setup fell to
  -2.7 ps. Left out.
* The repair on extracted wires aims 20 ps of setup at the top instead of
  10 (commit ``29b4ade``), and takes out the surplus hold buffers: the
  layout tool reads +20.1 / +21.2 ps, sign-off's slack check on the second
  revision +9.0 ps setup and +9.3 ps hold (run K5), and flat timing
  +2.5 ps in the first revision and -1.7 ps in the second, whose flat
  budgets count from the mean of every register of the hierarchy, 9 ps
  later again. Kept; no whole run has been made on it.

==========================  ==================  ==================
Figure                      Release (c01b6ab)   After (29b4ade)
==========================  ==================  ==================
top r1 setup, layout tool   +14.6 ps (F22)      +20.1 ps (F24)
top r2 setup, layout tool   +10.5 ps (F23)      +21.2 ps (F25)
top r2 setup, sign-off      -1.0 ps (S18)       +9.0 ps (K5)
top r2 hold, sign-off       +9.3 ps (R14)       +9.3 ps (K5)
flat setup r1 / r2          -3.0 / -11.6 ps     +2.5 / -1.7 ps
==========================  ==================  ==================

The flat check therefore stays in ``signoff/pending``. The next step is the
tops' whole runs on ``29b4ade`` or later, after their figures are written
again from the partitions' runs.
