===================================================
Run 010: whole runs of both revisions on one commit
===================================================

Record 009 left both tops without a passing whole run: the first
revision's release run was stopped during DRC, and the second revision's
failed setup by 1.0 ps at three command inputs, which the next commit
(``29b4ade``, the repair on extracted wires aiming 20 ps at the top) lifted
to +9.0 ps in sign-off's slack check alone. This record covers the whole
runs of all six levels on the layouts of that flow, built from one clean
checkout, and three more attempts at the second revision's flat timing.
The layouts come from the flow at 4 threads.

1. Flat timing of the second revision
=====================================

Flat timing of the whole hierarchy failed func setup by 1.7 ps at
``cmd_data[52]`` in the second revision (record 009, section 6). The
flow's own reports of the top (``final_setup.rpt``, ``final_hold_fast.rpt``)
give the cause in numbers. The command ports' capture registers
(``u_command_split.port_data``) stand at the north edge, 13 tree levels
below the root at the middle of the south edge. Without the derates,
their clock arrives 11 ps after the budgets' reference (the registers' mean
arrival in the flow's timing) at the slow corner and 39 ps after it at the
fast one, where wires weigh more against the faster cells. The zero
minimum input delay then asks for about 80 ps of data delay at the fast
corner, which the repair builds from six hold
buffers, and these cost about 200 ps at the slow corner. Flat timing counts
the budgets from the mean of every register of the hierarchy, most of them
in the partitions, whose registers come about 20 ps after the top's own
at the slow corner; this moves the flat reference about 9 ps later than
the top's.

Three changes were tried on the second revision's top, each judged on the
flow's final stage and on the flat check (``make check-flat``), with the
partitions unchanged:

==============================================  =========  =========  ==============================
Change                                          Flow       Flat       Other effect
                                                setup      setup
==============================================  =========  =========  ==============================
none (``29b4ade``, F25)                         +21.2 ps   -1.7 ps    hold +7.6 ps (flow)
repair on extracted wires aims 30 ps, not 20    +21.7 ps   -1.3 ps    none: the hold buffers bind
each partition clock pin one stage earlier,     +6.5 ps    +7.0 ps    89.1 ps of clock slew at the
its leaf buffer taken out                                              partition pins against 50 ps;
                                                                       top registers up to +72.9 ps
                                                                       from their partition targets
each partition clock pin one stage earlier,     +3.6 ps    not run    hold -2.8 ps in the flow: the
its leaf buffer moved one level up                                     north registers' branch came
                                                                       31 ps later, and 1,915 hold
                                                                       buffers against 1,160
==============================================  =========  =========  ==============================

None is kept. The first passes the flat check but breaks the clock-tree
limits and takes 15 ps from the top's own setup; moving a partition's clock
pin to another tree net loads the branch that also clocks the north port
registers. A fix at the cause would shorten the north registers' clock
wires or balance the tree at the fast corner as well; neither was tried.
The check stays in ``signoff/pending`` with these figures.

2. Whole runs
=============

The runs were made on a clean checkout, in the order that the records
need:

1. The four partition layouts and then the two tops, by the layout
   targets' commands of ``make signoff`` at 4 threads, from commit
   ``ca4bd4f``. The partitions' routed DEF files equal those of the
   release runs of record 009 (S13 to S16) byte for byte, and the first
   revision's top equals F24 of the work tree.
2. The four partitions' whole runs with the release bars, by the run
   targets of ``make signoff``, three side by side on 4 cores each and the
   fourth once the first had ended (S19 to S22): 58 minutes for the first
   engine, 51 for the second, and 110 to 111 for each cluster.
3. The tops' figures, written by ``--record`` runs of the figure checks
   (R15, R16) once the partitions had passed, since the top's power counts
   each partition's power from its own passing run; committed as
   ``37e7623``. The first revision records +19.0 ps of setup (+16.4 ps
   before), the second +9.0 ps (-1.0 ps before).
4. The tops' whole runs with the release bars on ``37e7623`` (S23, S24),
   side by side on 7 cores each, by the sign-off command itself, since the
   run targets of ``make`` would run the partitions again.
5. The project's own checks (``make signoff-checks``) and both hand-offs
   (``make handoff REV=1``, ``REV=2``) on the same layouts.

The clean checkout stands outside the project's work tree, where the
sign-off command found no locked limits to compare (its ``lock`` check
reads "not applicable" in S19 to S24). The ``lock`` check alone, run in the
work tree on the same commit, passed at every level.

3. Verdicts
===========

==============  ===  ====  =====  ==============================================
Level           REV  Run   Wall   Verdict
==============  ===  ====  =====  ==============================================
``rc_engine``   1    S19   58 m   SIGNOFF PASS with ``--release``, 28 checks
``rc_cluster``  1    S20   110 m  SIGNOFF PASS with ``--release``, 28 checks
``rc_cluster``  2    S21   111 m  SIGNOFF PASS with ``--release``, 28 checks
``rc_engine``   2    S22   51 m   SIGNOFF PASS with ``--release``, 28 checks
``rhone_corr``  1    S23   34 m   SIGNOFF FAIL: ``drc`` and ``mutants`` ended in
                                  errors (``No space left on device``), 27
                                  checks passed
``rhone_corr``  2    S24   34 m   SIGNOFF FAIL: ``drc`` ended in an error (the
                                  deck stopped with no output on a full disk),
                                  28 checks passed
``rhone_corr``  1    S25   83 m   SIGNOFF PASS with ``--release``, 29 checks
``rhone_corr``  2    S26   80 m   SIGNOFF PASS with ``--release``, 29 checks
==============  ===  ====  =====  ==============================================

S23 and S24 stopped on the machine's disk, which earlier clean checkouts
had filled; those were removed and the same runs were made again on the
same commit and layouts. Excerpts of S25 and S26::

    PASS  slack        36 of 36 items passed, 782 s
    PASS  mutants      3 of 3 items passed, 2495 s
    PASS  drc          3 of 3 items passed, 4989 s
            note: the deck ran on 360 of the die's 1800 windows; --seed draws others
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rhone_corr-r1: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    ...
    PASS  drc          3 of 3 items passed, 4780 s
            note: the deck ran on 330 of the die's 1650 windows; --seed draws others
    SIGNOFF PASS rhone_corr-r2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The DRC of a top judges a fifth of the die's windows as the sign-off
command draws them (360 of 1,800 in the first revision, 330 of 1,650 in the
second); the other windows were not run. The project's own
checks on the same layouts: reset X, scan shift, SLVT share, channels, kept
pins and estimator loop pass; flat timing and the clock-tree check fail
and stay listed in ``signoff/pending``. Both hand-offs were built on the
same checkout, and the pin comparison of the second revision passes at
every level.

4. Before and after
===================

==============================  ===================  ===================
Figure                          Record 009           Record 010
==============================  ===================  ===================
``rhone_corr`` r1 verdict       none (S17 stopped)   SIGNOFF PASS (S25)
``rhone_corr`` r2 verdict       FAIL, -1.0 ps (S18)  SIGNOFF PASS (S26)
top r1 setup, sign-off          +16.4 ps (R13)       +19.0 ps (S25)
top r2 setup, sign-off          -1.0 ps (S18)        +9.0 ps (S26)
top r1 / r2 hold, sign-off      +10.1 / +9.3 ps      +10.1 / +9.3 ps
top r1 / r2 power               352.3 / 351.3 mW     352.3 / 351.3 mW
top r1 / r2 cell area           2,968 / 2,972 um2    2,968 / 2,971 um2
top r1 / r2 IR drop, VSS        1.28 / 1.34%         1.28 / 1.34%
top mutants                     26 of 30 (rec. 008)  26 of 30 (S25, S26)
flat setup r1 / r2              -3.0 / -11.6 ps      +2.5 / -1.7 ps
partitions                      PASS (S13 to S16)    PASS (S19 to S22)
==============================  ===================  ===================
