=====================================================================
Run 014: ``make signoff`` in one piece on the repaired RTL
=====================================================================

Record 013 signed off every level of both revisions after the four repairs
of release 1.0, but as whole runs made one by one: the partitions on
``1a5d2a8`` and the tops on ``fab035f``. This record covers ``make signoff
RELEASE=1`` run as one command on a clean checkout of ``37f40c7``, whose
changes since ``fab035f`` are documents only. Nothing of the design, the
testbench, the flow or the sign-off configurations changed, so the record
holds no fix; section 4 compares the run with record 013.

1. How it ran
=============

The checkout stood beside the project's work tree, so that the sign-off
command found the locked limits and its ``lock`` check ran. ``build/`` was a
link to an empty folder on a machine that held no earlier build. The one
command ran, from 20:13 to 23:19, in this order:

1. the six layouts from synthesis to GDS, three at a time at 4 threads:
   10 minutes, 20:13 to 20:23;
2. the six whole sign-off runs with the release bars, two at a time on 7
   cores each, each top once its revision's partitions had passed: 20:23 to
   23:13;
3. the project's own checks (``make signoff-checks``): 23:13 to 23:19.

Every layout equals that of record 013: the flow's final summaries give the
same cells (60,871, 61,391, 33,476, 33,241, 21,508 and 20,906), the same
slack (setup +4.5, +2.0, +11.4, +12.0, +24.9 and +21.6 ps, hold +5.9, +7.7,
+5.8, +7.0, +9.9 and +10.3 ps) and the same cell areas as F39, F37, F32,
F34, F42 and F40, in the order cluster, engine and top, each level's
first revision before its second. The routed ECOs of record 013, section 4 ran in the final
stage as scripted.

2. Verdicts
===========

==============  ===  ====  ======  ===============================================
Level           REV  Run   Wall    Verdict
==============  ===  ====  ======  ===============================================
``rc_cluster``  1    S51   64 m    SIGNOFF PASS with ``--release``, 29 checks
``rc_engine``   1    S52   37 m    SIGNOFF PASS with ``--release``, 29 checks
``rc_cluster``  2    S53   54 m    SIGNOFF PASS with ``--release``, 29 checks
``rc_engine``   2    S54   27 m    SIGNOFF PASS with ``--release``, 29 checks
``rhone_corr``  1    S55   79 m    SIGNOFF PASS with ``--release``, 30 checks
``rhone_corr``  2    S56   75 m    SIGNOFF PASS with ``--release``, 30 checks
==============  ===  ====  ======  ===============================================

Each wall time runs from the end of the step before it in its slot to the
last write of the run's log, to the minute. The whole command took 186
minutes and ended with status 0. The timing, power, area, drop and
workload figures equal those of S43 to S46, S49 and S50 and of
``signoff.csv``, and each ``record`` check passed:

==============  ==========  =========  ========  ============  ==============
Run             Setup       Hold       Power     Mutants all   Mutants control
==============  ==========  =========  ========  ============  ==============
S51 cluster 1   +6.7 ps     +4.5 ps    72.8 mW   27 of 30      19 of 20
S52 engine 1    +13.1 ps    +5.7 ps    56.7 mW   29 of 30      17 of 20
S53 cluster 2   +3.9 ps     +7.2 ps    72.6 mW   27 of 30      19 of 20
S54 engine 2    +21.5 ps    +6.3 ps    56.8 mW   29 of 30      17 of 20
S55 top 1       +22.8 ps    +9.2 ps    358.7 mW  28 of 30      17 of 20
S56 top 2       +19.5 ps    +10.2 ps   358.0 mW  28 of 30      17 of 20
==============  ==========  =========  ========  ============  ==============

Setup is at the slow corner, hold at the fast corner, and the top's power
counts each partition's power from its passing run. The bars are 85% of
all mutants and 70% of the control mutants.

The engine caught 17 of its 20 control mutants in both revisions, where
README gave 19 and 18 of 20 with the release bars on the same RTL, bench
list and configuration; no record names the runs of those two figures.
Record 013, section 2 gave 19 of 20 from a mutant check outside a release,
in which the extra runs count. The same check outside a release, run after
this record's runs on the first revision's engine (``--only mutants``, 12
cores, 253 s), also caught 29 of 30 and 17 of 20, with the same
survivors, and reported the same shares for the design's own bench alone.
The report folders of S45 and S46 were lost with the machine, so the
difference can't be traced. The survivors of this run are the same
in both revisions and all stand in plan section 11.1: 13 (the reset of the
combiner's ``value_valid``), 92 (the reset of the estimator's
``shape_ready``), and 93 and 107 (the tag-valid conditions of the
estimator's ``result_q`` and ``result_i``). The cluster's survivors are 1,
20, 27 and 99, and the top's 4, 5, 100, 104 and 109, as in record 013.

The DRC of every run judged the fifth of the die's windows that the
sign-off command draws: 59 of 294 and 56 of 280 in the cluster, 51 of 252
and 48 of 240 in the engine, and 360 of 1,800 and 330 of 1,650 at the top.
The others were not run. Excerpts of the runs' logs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2817 s
    PASS  drc          3 of 3 items passed, 4500 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rhone_corr-r2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rhone_corr-r1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3. Project checks and hand-off
==============================

The target's own checks ran on the same layouts, with this verdict list::

    PASS  check-reset-x
    PASS  check-scan
    PASS  check-slvt
    PASS  check-channels
    PASS  check-pins
    PASS  check-estimator-loop
    PASS  check-flat
    PENDING  check-clock-tree, listed in signoff/pending

Flat timing gave the figures of record 013: func setup +8.8 and +5.3 ps,
hold +5.6 and +0.4 ps, shift setup +250.9 and +273.1 ps. The clock-tree
check gave the same misses as the row of ``signoff/pending``: insertion
215.0 and 203.9 ps in the cluster and 179.8 and 167.9 ps in the engine
against 250 to 300 ps, the top's partition pin spread 44.4 and 16.8 ps
against 10 ps, its registers at the partitions -36.9 and -61.3 ps and its
other registers -45.0 and -54.9 ps against 30 ps. ``make`` ended with
status 0, since the failing check has its row. ``make handoff REV=1`` and
``REV=2`` then ran on the same checkout and layouts, built 39 and 42
files, and the pin comparison of the second revision passed at every level
(the top's 65 west, 65 east and 160 south pins kept at the same layer and
coordinates, and its 196 north pins in the same order on the moved
edge).

4. Against record 013
=====================

===============================  ======================  ======================
Item                             Record 013              Record 014
===============================  ======================  ======================
``make signoff``                 whole runs one by one,  one command,
                                 partitions on           ``RELEASE=1``, on
                                 ``1a5d2a8``, tops on    ``37f40c7``
                                 ``fab035f``
verdicts                         SIGNOFF PASS, six       SIGNOFF PASS, six
                                 (S43 to S46, S49, S50)  (S51 to S56)
engine control mutants           19 and 18 of 20         17 of 20 in both
                                                         revisions
project checks                   7 pass, 1 pending       7 pass, 1 pending
===============================  ======================  ======================

5. Not run and weaknesses
=========================

* The engine's control mutant figure is 17 of 20 in this run, against the
  19 and 18 that README gave before with no change of the engine's inputs;
  it stays above the bar of 70%, and the cause of the difference is not
  known.
* CI (``.ci/run``) ran on this machine on a clean checkout of ``7479e05``
  with an empty HOME after this record's runs: 29 of 29 steps passed in
  1,469 s. The CI service's run of ``067e4d7`` passed in 1,072 s.
* The weaknesses of record 013, section 7 stand, but for the two commits
  of the whole runs, which this run replaces with one.
