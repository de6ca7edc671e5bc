==============================================
Run 011: ``make signoff`` in one piece
==============================================

Record 010 signed off every level of both revisions, but ran ``make
signoff`` as its steps: the tops' recorded figures had to be written between
the partitions' runs and the tops', since a top's power counts each
partition's power from the partition's own passing run. With those figures
committed (``37e7623``) and the layouts built the same at 4 threads, the
target can run in one piece. This record covers that run: ``make signoff
RELEASE=1`` on a clean checkout of ``2d79fde``, whose changes since
``37e7623`` are documents only. Nothing of the design, the flow or the
sign-off configurations changed, so the record holds no fix and no
before-and-after table of the design; the table in section 4 compares the
run with record 010.

1. How it ran
=============

The checkout stood beside the project's work tree, so that the sign-off
command found the locked limits and its ``lock`` check ran (it read "not
applicable" in the clean checkouts of record 010). ``build/`` was a link to
an empty folder. The one command ran, in this order:

1. the six layouts, three at a time at 4 threads: 17 minutes, 10:28 to
   10:45;
2. the six whole sign-off runs with the release bars, two at a time on 7
   cores each, each top once its revision's partitions had passed;
3. the project's own checks (``make signoff-checks``).

Every layout equals that of record 010: the flow's final summaries give the
same cells (59,240, 59,950, 33,771, 33,296, 22,845 and 22,890), slack and
areas as F18 to F21, F24 and F25, and each whole run's ``record`` check
found every figure equal to ``signoff.csv``.

2. Verdicts
===========

==============  ===  ====  =====  ===============================================
Level           REV  Run   Wall   Verdict
==============  ===  ====  =====  ===============================================
``rc_cluster``  1    S27   60 m   SIGNOFF PASS with ``--release``, 29 checks
``rc_engine``   1    S28   32 m   SIGNOFF PASS with ``--release``, 29 checks
``rc_cluster``  2    S29   58 m   SIGNOFF PASS with ``--release``, 29 checks
``rc_engine``   2    S30   29 m   SIGNOFF PASS with ``--release``, 29 checks
``rhone_corr``  1    S31   94 m   SIGNOFF PASS with ``--release``, 30 checks
``rhone_corr``  2    S32   90 m   SIGNOFF PASS with ``--release``, 30 checks
==============  ===  ====  =====  ===============================================

The whole command took 212 minutes, from 10:28 to 14:01: 17 for the
layouts, 185 for the six runs and 10 for the project's checks. Each run
passed one check more than in record 010, the ``lock`` check, which now
compared the configurations' limits with the locked ones. Every other
figure equals record 010's: setup +0.5, +7.0, +3.0, +15.2, +19.0 and +9.0
ps and hold +5.0, +6.8, +8.2, +7.4, +10.1 and +9.3 ps in the order of the
table, the tops' power 352.3 and 351.3 mW, and mutants 28, 29 and 26 of 30
at the cluster, engine and top. The DRC of a top again judged a fifth of the
die's windows as the command draws them (360 of 1,800 and 330 of 1,650);
the other windows were not run.

Excerpts of the runs' logs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 717 s
    PASS  mutants      2 of 2 items passed, 3623 s
    SIGNOFF PASS rc_cluster-r1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 745 s
    PASS  drc          3 of 3 items passed, 5646 s
            note: the deck ran on 360 of the die's 1800 windows; --seed draws others
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rhone_corr-r1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rhone_corr-r2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3. Project checks
=================

The target's own checks ran on the same layouts, with this verdict list::

    PASS  check-reset-x
    PASS  check-scan
    PASS  check-slvt
    PASS  check-channels
    PASS  check-pins
    PASS  check-estimator-loop
    PENDING  check-flat, listed in signoff/pending
    PENDING  check-clock-tree, listed in signoff/pending

Flat timing gave the figures of record 010: func setup +2.5 ps in the first
revision and -1.7 ps at ``cmd_data[52]`` in the second, hold +6.3 and
+3.5 ps, shift setup +258.1 and +273.1 ps. The clock-tree check gave the
same misses: insertion 216.8 and 213.8 ps in the cluster and 177.2 and
178.4 ps in the engine against 250 to 300 ps, the top's partition pin
spread 34.1 and 30.8 ps against 10 ps, its registers at the partitions
-36.1 and +50.2 ps and its other registers -38.0 and +39.9 ps against 30
ps, and 53.0 ps of clock pin slew in the second revision's cluster against
50 ps. Both stay in ``signoff/pending``; no new attempt was made on them in
this record. ``make`` ended with status 0, since each failing check has its
row. Both hand-offs (``make handoff REV=1`` and ``REV=2``) were then built
on the same checkout from the same layouts.

4. Against record 010
=====================

===============================  ======================  ======================
Item                             Record 010              Record 011
===============================  ======================  ======================
``make signoff``                 run as its steps, on    one command,
                                 ``ca4bd4f`` and         ``RELEASE=1``, on
                                 ``37e7623``             ``2d79fde``
``lock`` check                   not applicable          passes at every level
verdicts                         SIGNOFF PASS, six       SIGNOFF PASS, six
                                 (S19 to S22, S25, S26)  (S27 to S32)
wall time of the six runs        partitions 111 min,     185 min, two at a time
                                 three at a time on 4    on 7 cores
                                 cores; tops 83 min,
                                 two on 7 cores
project checks                   6 pass, 2 pending       6 pass, 2 pending
===============================  ======================  ======================
