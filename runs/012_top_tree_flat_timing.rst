==========================================================
Run 012: a top tree cell every 60 um closes flat timing
==========================================================

Record 011 signed off every level of both revisions in one ``make signoff``,
with two of the project's checks listed in ``signoff/pending``: flat timing
of the whole hierarchy, which failed func setup in the second revision by
1.7 ps at ``cmd_data[52]``, and the clock-tree specification. Three changes
tried in record 010 had not closed flat timing. This record finds the cause
in the top's clock tree, fixes it in the flow (``d308472``), writes the
tops' figures again, and runs ``make signoff RELEASE=1`` in one piece on a
clean checkout of the result. It also covers CI's schedule, after the CI
service reported 1,847 s for the last run against the aim of 30 minutes.

1. The failing path
===================

Flat timing (``make check-flat``, record 011's layouts):

.. code-block:: text

   FAIL  func slow setup   -1.7 ps  cmd_data[52] -> u_command_split.port_data[52]$_DFF_P_/D

The path is the command input's port buffer and six hold buffers (198 ps
at the slow corner) into its capture register at the north edge. The hold
buffers serve the zero minimum input delay at the fast corner, where the
budget's reference register took its clock at 261.6 ps (early) and the
capture register at 330.6 ps (late): 69 ps apart, plus 8 ps of uncertainty
and 7.6 ps of hold time.

The top's timer with one corner loaded at a time (a scratch session on the
routed top of the second revision) traced the capture clock through 13
tree cells. One stage took 87.0 ps at the slow corner and 62.4 to 69.9 ps
at the fast one: ``clkbuf_8_4_0_clk_core`` at (303.0, 110.7) um drives
``clkbuf_9_6_0_clk_core`` at (296.6, 211.7) um over 101 um of wire, 37 fF.
Its fast delay is 0.72 of its slow one, where the tree's other stages keep
0.55 to 0.6: the wire gains less than the buffers at the fast corner, so
the registers behind it come late there. The trees of both tops held 21
and 30 such wires longer than 50 um between two tree cells, up to 124 um in
the first revision and 135 um in the second.

2. The fix
==========

``flow/cts.tcl`` passes a level's ``clock_buffer_distance`` to the tree
builder as ``-distance_between_buffers``, and ``flow/rhone_corr.tcl`` sets
60 um for the top alone. The partitions' settings don't set it, and their
layouts came out byte for byte the same (database, DEF, netlist, SPEF,
views and GDS of all four compared by checksum).

The new trees have 15 to 16 levels with no stage over about 40 ps at the
slow corner. At the fast corner the command capture register now takes its
clock 32.5 ps after the reference register (was 69.0 ps), its input
carries three hold buffers (was six), and its setup slack in the top's own
timing rose from +21.2 to +79.4 ps at the slow corner.

3. Before and after
===================

Before: record 011's layouts (F24, F25 and the release runs S31, S32).
After: the layouts of ``d308472`` (F29, F30) and the sign-off command's
record runs on them (R17, R18). Flat timing and the clock-tree check are
``make check-flat`` and ``make check-clock-tree`` on the same layouts.

=====================================  ====================  ====================
Figure                                 REV 1 before / after  REV 2 before / after
=====================================  ====================  ====================
flat func setup, slow                  +2.5 / +9.4 ps        -1.7 / +1.8 ps
flat func hold, fast                   +6.3 / +6.2 ps        +3.5 / +2.7 ps
flat shift setup, slow                 +258.1 / +258.2 ps    +273.1 / +269.7 ps
flat shift hold, fast                  +6.3 / +6.2 ps        +3.5 / +2.7 ps
flow final setup / hold (F rows)       +20.1 / +10.1 ps,     +21.2 / +7.6 ps,
                                       +22.5 / +6.2 ps       +21.5 / +10.0 ps
top cells placed                       22,845 / 21,757       22,890 / 21,520
sign-off setup (S31, S32 / R17, R18)   +19.0 / +26.0 ps      +9.0 / +17.1 ps
sign-off hold (S31, S32 / R17, R18)    +10.1 / +6.1 ps       +9.3 / +9.6 ps
top cell area, sign-off                2,968 / 2,864 um2     2,971 / 2,872 um2
top power, sign-off                    352.3 / 352.4 mW      351.3 / 351.5 mW
partition pin spread (limit 10 ps)     34.1 / 36.4 ps        30.8 / 34.6 ps
registers at partitions (limit 30)     -36.1 / -46.4 ps      +50.2 / -39.7 ps
other top registers (limit 30)         -38.0 / -43.3 ps      +39.9 / -42.5 ps
=====================================  ====================  ====================

The flat func setup of the second revision now ends at a sample input
(``smp_in_data[56]``, +1.8 ps); the command inputs have more to spare. The
first revision's hold at the top fell from +10.1 to +6.1 ps at sign-off,
since the repair now stops nearer its margin; it stays positive. The
clock-tree check still fails as before on the partitions' insertion delay,
the partition pin spread and the top registers' spread, and its top figures
moved by 2 to 10 ps; ``signoff/pending`` carries the new figures. The
global route of each top ended with one track of overflow, as before, and
the detailed route with no violation.

The flow's own check of the layouts (``make final``) passed at both
revisions, and scan shift through every chain and the SLVT share (12.7%
and 12.8% at the top) passed on the new tops.

4. Records
==========

The top's cell area moved by 3.5%, past the ``record`` check's 2%, so the
tops' figures were written again by ``--record`` runs of the checks that
give them (``--only placement,routing,power,slack,constrained,
exceptions``, R17 and R18, 13 minutes each side by side at 7 cores), with
the partitions' passing runs of record 011 in place, since their layouts are
unchanged. Committed as ``cee0977``, which also takes flat timing off the
pending list.

5. ``make signoff`` in one piece
================================

``make signoff RELEASE=1`` ran on a clean checkout of ``cee0977`` beside
the work tree, with ``build/`` a link to an empty folder, as in record 011.
It built the six layouts three at a time at 4 threads (18 minutes);
every layout equals the work tree's, F18 to F21 for the partitions and F29,
F30 for the tops (their DEF files compared by checksum). The six whole runs
went two at a time on 7 cores each, and the project's checks last.

==============  ===  ====  =====  ===============================================
Level           REV  Run   Wall   Verdict
==============  ===  ====  =====  ===============================================
``rc_cluster``  1    S33   66 m   SIGNOFF PASS with ``--release``, 29 checks
``rc_engine``   1    S34   35 m   SIGNOFF PASS with ``--release``, 29 checks
``rc_cluster``  2    S35   64 m   SIGNOFF PASS with ``--release``, 29 checks
``rc_engine``   2    S36   31 m   SIGNOFF PASS with ``--release``, 29 checks
``rhone_corr``  1    S37   89 m   SIGNOFF PASS with ``--release``, 30 checks
``rhone_corr``  2    S38   85 m   SIGNOFF PASS with ``--release``, 30 checks
==============  ===  ====  =====  ===============================================

The whole command took 211 minutes, from 15:24 to 18:56: 18 for the
layouts, 185 for the six runs and 9 for the project's checks, and ended
with status 0. The partitions' runs gave record 011's figures exactly
(setup +0.5, +7.0, +3.0 and +15.2 ps, hold +5.0, +6.8, +8.2 and +7.4 ps,
mutants 28 and 29 of 30), and the tops' runs those of R17 and R18: setup
+26.0 and +17.1 ps, hold +6.1 and +9.6 ps, power 352.4 and 351.5 mW,
static drop 1.27% on VSS and 1.21% on VDD, and 1.34% and 1.04%, register
clock pin slew 25.6 and 27.2 ps at the typical corner, and 26 of 30
mutants. Each ``record`` check found every figure within 2% of
``signoff.csv``. Each top's DRC judged the fifth of the die's windows that
the command draws (360 of 1,800 and 330 of 1,650); the other windows were
not run.

The first top's run started at 17:18, after the second revision's engine
run, although its partitions had passed at 16:47, since make takes up a
waiting step only after the end of its list (section 6). Both slots stayed
busy, and the two tops ended two minutes apart.

The project's checks:

.. code-block:: text

   PASS  check-reset-x
   PASS  check-scan
   PASS  check-slvt
   PASS  check-channels
   PASS  check-pins
   PASS  check-estimator-loop
   PASS  check-flat
   PENDING  check-clock-tree, listed in signoff/pending

6. CI's schedule
================

The CI service reported 1,847 s for commit ``dd5062e`` against 1,419 s for
``2d79fde``, on the same steps. CI's result lines now give each step's
start and duration (``1ac1b8e``). A ``.ci/run`` of ``1ac1b8e`` on a clean
checkout on this machine took 1,728 s, while the first layouts of this
record ran beside it for about 15 minutes, so its durations are high. Its
longest chain was the top's bench step (lock, design, bench, coverage and
mutants; 1,098 s, of which the mutants 1,095 s), which only started at
592 s, once a slot was free, and each top's layout streamed both
partitions' GDS (about 170 s) before its floorplan.

The schedule now starts the top's bench step first, with the four
partition layouts, and each top as soon as its partitions are routed: the
partitions' bench steps wait for their second layout, and each revision's
checks for its top, since make comes back to a step whose prerequisites
were still running only after the end of its list (``37529d7``,
``4aca27a``). The top's stages wait for the partitions' views, not their
GDS (``173f6dd``). Sign-off steps run at 4 cores each. A model of the
schedule, each step a pause of its duration in the last CI and the recipes
run by a stand-in shell, ended at 1,590 s against 1,790 s for the schedule
before; the model counts no contention between the steps.

A ``.ci/run`` of ``7d2637a`` on a clean checkout on this machine, with
nothing beside it, took 1,611 s (``make ci`` 1,603 s), 29 of 29 steps
passing. The layouts ended sooner (the tops at 724 and 783 s, against
1,335 and 1,383 s), but the top's bench step at 4 cores took 1,516 s, its
mutants 1,511 s against 1,095 s when the step could take every core, and
set the wall time; the machine's cores were 10.7 busy on average. The top's
bench step therefore runs at 6 cores (``5eff1cc``).

A ``.ci/run`` on a clean checkout whose ``ci.mk`` equals ``5eff1cc``'s
then took 1,436 s (``make ci`` 1,432 s), 29 of 29 steps passing: the top's
bench step took 1,085 s and the last checks ended at 1,432 s, after the
cluster's bench step (450 to 1,324 s) and the second revision's early
sign-off of the cluster (1,181 to 1,432 s). The machine's cores were 11.4
busy on average.

=====================================  ==========  ==========  ==========
CI on this machine                     1ac1b8e     7d2637a     5eff1cc
=====================================  ==========  ==========  ==========
wall time (``make ci``)                1,728 s     1,603 s     1,432 s
tops routed                            1,383 s     783 s       755 s
top's bench step                       1,098 s     1,516 s     1,085 s
steps passing                          29 of 29    29 of 29    29 of 29
=====================================  ==========  ==========  ==========

The first column ran with two top layouts and flat timing beside it for
15 minutes.
