====================================================================
Run 015: refill request at the slot edge, laid out and signed off
====================================================================

A channel did not request the window half that its trailing tap left
between sample 511 of one slot and sample 0 of its next slot. The half was
never refilled, the lane read its stale chips without a flag, and a refill
source that answers each channel's requests in order fell one request out
of step. At the L1/E1 code rate one half-boundary crossing in 512 falls in
that step, about once in 4 blocks over the array. This record covers the
bench run that shows it, the repair, the layouts of every level of both
revisions from the repaired RTL and their whole runs with the release bars.

1. Fault and run
================

The lane registered the trailing tap's half at the first and at the last
sample of the slot and requested when the two differed (plan section 4.4
stated the same rule). The phase that the write-back stores, sample 0 of
the channel's next slot, was never looked at. The new bench run
``refill_slot_edge`` gives channel 37 the code rate 0x0444_4444, the code
phase 23 + 0xF999_9A22 / 2^32, taps 8, 32 and 16 and the chips
0xC8F4_69E2 in half A. Its trailing tap starts block 0 at window position
23.475 and reaches 32 between samples 511 and 512. The run checks at the
pins, apart from the model, that the channel's only requests are half A
with block 0's write-back and half B in block 4, and that half A reads the
fill after block 5. On the RTL before the repair (``29d8ba6``) it fails:

.. code-block:: text

   channel 37 refill request 1 for half B in block 4 (cycle 67918), expected half A in block 0
   channel 37 refill request 2 (half B, block 4) never came
   channel 37 chip bank half A after block 5 still holds the commanded chips c8f469e2, expected the fill a4eada49

The lane now compares the half at sample 0 with bit 11 of
{window position, fraction[31:26]} - M, the trailing tap at the phase that
the code NCO holds from the last sample's second stage on, which is the
written-back phase (``e7a411a``). Each half that the tap leaves is thus
requested once for any rate up to 2^28, the bound of plan section 4.4. The
reference model and plan section 4.4 take the same rule. On the repaired
RTL ``refill_slot_edge`` passes, with half A requested about 300 cycles
after block 0's slot of the channel starts, and so do the other fourteen
runs of the bench in the four-state simulator. The cluster's own list of runs now
holds it, and the top runs it as an extra run (plan section 11.1).

2. Layouts
==========

The six layouts were built by the flow at 4 threads from the repaired RTL.
Synthesis gives the cluster 52,591 cells against 51,967 (12,726 flip-flops,
unchanged). The engine's inputs did not change, and its layouts equal
those of record 014. The first build stopped in the final stage of the
second revision's cluster and of the first revision's top, whose routed
swaps named instances that the new netlists do not hold (``rebuffer7843``,
``hold13635``). Those lists stand in ``flow/eco_release_1_0.tcl``, which no
stage reads, and they run at ``37f40c7``. The table below gives the flow's
final figures (F43 to F47, and F49 for the second revision's top with the
swaps of section 3; F48 is that top without them).

==============  ===========================  ===========================
Figure          REV 1 before / after         REV 2 before / after
==============  ===========================  ===========================
cluster setup   +4.5 / +4.6 ps               +2.0 / +13.7 ps
cluster hold    +5.9 / +8.1 ps               +7.7 / +6.8 ps
cluster cells   60,871 / 62,381              61,391 / 61,583
engine setup    +11.4 / +11.4 ps             +12.0 / +12.0 ps
engine hold     +5.8 / +5.8 ps               +7.0 / +7.0 ps
top setup       +24.9 / +21.6 ps             +21.6 / +23.2 ps
top hold        +9.9 / +6.8 ps               +10.3 / +9.8 ps
==============  ===========================  ===========================

The cluster's global route ends with 3,037 and 383 congested edges against
1,855 and 259, and every detailed route closed with no violation. Neither
cluster needs a routed swap: the sign-off command's slack check alone gave
them setup +9.9 and +9.3 ps and hold +7.9 and +6.6 ps (K6, K7).

3. Flat timing of the second revision
=====================================

Flat timing of the first revision passed without a swap (setup +11.0 ps,
hold +5.7 ps). In the second revision it found 89 input paths of the top
short, by up to 22.7 ps:

.. code-block:: text

   FAIL  func slow setup           -22.7 ps  cmd_data[51] -> u_command_split.port_data[51]$_DFF_P_/D

The flat view counts the port budget from the mean clock arrival of every
register, the partitions' included (524.9 ps against 423.4 ps at the
capture register), about 41 ps later than the top alone, where the same
path has +18.2 ps of setup and +36.0 ps of hold. Each such path runs
through a chain of hold buffers. The new ``make flat-swaps`` loads the
flat timing session and moves the top's RVT buffers of each func path with
less than 4 ps of setup, the last first, to the LVT cell of the same
footprint until the path reaches 4 ps; it skips the port buffers, which
are kept as placed. A first list that held port buffers stopped the final
stage, since a port buffer is a dont-touch instance. The list kept has 194 swaps on
105 paths, in the second revision's settings (``c3387e4``), found by a
working copy of the same procedure on the top without swaps. A probe with
the sign-off timer on the top alone, on the database and parasitics of K12
(F49), gave those paths at least +23.6 ps of hold at the fast corner and
+45.1 ps of setup at the slow one.
Flat timing then passed with setup +4.0 ps and hold +5.6 ps, and the top's
slack check alone gave setup +19.4 ps and hold +9.4 ps (K12, against
+18.0 ps and +9.4 ps on F48 in K11).

4. Records and whole runs
=========================

The figures of the new layouts were written to ``signoff.csv`` before the
whole runs: the slack and electrical checks at every level (K6 to K12),
the size, placement, routing, power, exception and constraint checks of
both clusters (R26, R27) and the same checks but power of both tops (R28,
R29). The tops' power figure, which counts each partition's power from its
passing whole run, was not recorded again; the clusters' power moved by
less than 0.2 mW.

The table below gives the whole runs with the release bars, in the order
they were started. Each wall time runs from the start of the run to the
last write of its log, to the minute.

==============  ===  ====  ===========  ======  ==========================================
Level           REV  Run   Commit       Wall    Verdict
==============  ===  ====  ===========  ======  ==========================================
``rc_engine``   1    S57   ``c3387e4``  36 m    SIGNOFF PASS, 29 checks; folder lost
``rc_engine``   2    S58   ``c3387e4``  36 m    SIGNOFF PASS, 29 checks
``rc_cluster``  1    S59   ``0838310``  71 m    SIGNOFF PASS, 29 checks; folder lost
``rc_cluster``  2    S60   ``0838310``  51 m    SIGNOFF PASS, 29 checks
``rc_cluster``  1    S61   ``95b2a0e``  70 m    SIGNOFF PASS, 29 checks
``rc_engine``   1    S62   ``95b2a0e``  50 m    SIGNOFF PASS, 29 checks
``rhone_corr``  2    S63   ``95b2a0e``  101 m   SIGNOFF PASS, 30 checks
``rhone_corr``  1    S64   ``95b2a0e``  63 m    SIGNOFF PASS, 30 checks
==============  ===  ====  ===========  ======  ==========================================

The engines' runs started before the recorded figures were committed, with
the work tree's ``signoff.csv`` equal to that of ``0838310`` in the
engines' rows. The later commits change the plan, the tops' recorded
figures, the clock-tree row of ``signoff/pending`` and the ``flat-swaps``
target, none of them an input of the layouts. S57 and S59 passed, but a
second ``make`` call for the tops alone started the partitions' runs again
as its prerequisites, which emptied the folders of S57 and S59 before the
call was stopped. S61 and S62 are those runs made again, since a top's
``levels`` and power checks read the partitions' reports, and the tops
then ran by the sign-off command alone. A start of the second revision's
cluster that met S60 in the same folder was refused by the sign-off
command (``another run is using ...``) and left S60 alone.

==============  ==========  =========  ========  ============  ==============
Run             Setup       Hold       Power     Mutants all   Mutants control
==============  ==========  =========  ========  ============  ==============
S61 cluster 1   +9.9 ps     +7.9 ps    72.6 mW   27 of 30      19 of 20
S62 engine 1    +13.1 ps    +5.7 ps    56.7 mW   29 of 30      18 of 20
S60 cluster 2   +9.3 ps     +6.6 ps    72.6 mW   27 of 30      19 of 20
S58 engine 2    +21.5 ps    +6.3 ps    56.8 mW   29 of 30      18 of 20
S64 top 1       +31.2 ps    +4.9 ps    358.0 mW  28 of 30      17 of 20
S63 top 2       +19.4 ps    +9.4 ps    358.0 mW  28 of 30      17 of 20
==============  ==========  =========  ========  ============  ==============

Setup is at the slow corner, hold at the fast corner, and the top's power
counts each partition's power from its passing run. The bars are 85% of
all mutants and 70% of the control mutants. Each ``record`` check passed.

The cluster's survivors are 1 (the reset of the lane's ``prime``, a row of
plan section 11.1), 20 (``write_entry`` bit 2 stuck at 0), 28 (the half
compare of ``opening_overrun`` inverted) and 99 (the coinciding first word
of ``slots_overwritten``), in both revisions; no survivor lies in the
repaired request rule. The engine's survivors in S58 and S62 are 13 (the
reset of the combiner's ``value_valid``), 92 (the reset of the estimator's
``shape_ready``) and 97 (the tag-valid condition of the estimator's
``result_q``), all rows of plan section 11.1. S57 caught 17 of 20 control
mutants on the same RTL, bench and configuration as S62, and record 014's
runs 17 of 20 with the survivors 13, 92, 93 and 107, so the engine's draw
or its outcome moved between runs; the cause is not known. The top's
survivors are 4, 5, 100, 104 and 109 in both revisions, as in record 014.

The DRC of every run judged the fifth of the die's windows that the
sign-off command draws: 59 of 294 and 56 of 280 in the cluster, 51 of 252
and 48 of 240 in the engine, and 360 of 1,800 and 330 of 1,650 at the top. The
others were not run. Excerpts of the runs' logs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2155 s
    PASS  drc          3 of 3 items passed, 3785 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rhone_corr-r1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rhone_corr-r2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rc_cluster-r1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rc_engine-r1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5. Project checks and hand-off
==============================

``make signoff-checks`` ran on the layouts of section 2 while the
partitions' whole runs went on, with this verdict list::

    PASS  check-reset-x
    PASS  check-scan
    PASS  check-slvt
    PASS  check-channels
    PASS  check-pins
    PASS  check-estimator-loop
    PASS  check-flat
    PENDING  check-clock-tree, listed in signoff/pending

Flat timing gave func setup +11.0 and +4.0 ps and hold +5.7 and +5.6 ps,
and shift setup +269.3 and +228.1 ps, in the first and second revision.
The clock-tree check gave insertion 211.5 and 197.2 ps in the cluster and
179.8 and 167.9 ps in the engine against 250 to 300 ps, the top's
partition pin spread 34.4 and 24.8 ps against 10 ps, its registers at the
partitions -40.7 and -51.9 ps and its other registers -41.4 and -60.4 ps
against 30 ps; the row of ``signoff/pending`` now gives these figures. The
floorplan check gives the placed cluster 59.0% and 63.3% (at most 60% and
66%). ``make handoff REV=1`` and ``REV=2`` then built 39 and 42 files, and
the pin comparison of the second revision passed at every level (the top's
65 west, 65 east and 160 south pins kept at the same layer and coordinates,
and its 196 north pins in the same order on the moved edge).

6. Not run and weaknesses
=========================

* The partitions' whole runs S57 and S59 passed, but their folders were
  emptied by a stopped ``make`` call; their rows rest on the verdict lines
  and the figures read during the runs, and S61 and S62 repeat them.
* The whole runs were made level by level on the commits of section 4,
  not by one ``make signoff RELEASE=1`` on a clean checkout.
* The tops' power figure was not recorded again before S63 and S64; their
  ``record`` checks compared it with the figures of record 014.
* CI's script (``.ci/run``) ran on a clean checkout of ``95b2a0e`` with an
  empty HOME after the whole runs: 29 of 29 steps passed in 1,629 s
  (``make ci`` 1,610 s).
* The threshold swaps of the second revision's top are found on flat
  timing of the func mode at the slow corner with a target of 4 ps, which
  is the flat setup margin left; the top alone keeps at least 23.6 ps of
  hold on the swapped paths by the probe of section 3, and its whole run
  S63 judges the whole top.
* The weaknesses of record 014, section 5 stand, but for the engine's
  mutant figure, which section 4 gives again.
