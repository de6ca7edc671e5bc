=============================================================
Run 013: four RTL repairs, laid out again in both revisions
=============================================================

Four faults of release 1.0 broke rules of the interface specification and
the plan. Each was first shown by a new bench run that fails on release 1.0,
then repaired in one change of the RTL (plan section 1), together with the
rewrite of the engine node's quarter merges that lets the mutant check
mutate that node again. Every level of both revisions was then laid out
again from the repaired RTL by the flow, recorded and signed off with the
release bars.

1. Faults and their runs
========================

Each run below was made on the RTL of release 1.0 with the testbench and
model of ``fd89aa7``, and fails there. The lines are the first of each run's
messages.

.. code-block:: text

   request_hold      cluster 0: 8 of 18 refill requests made while chip_req_ready was low came out
                     channel 0 refill request 3 (block 2, half 1) never came: 2 of the channel's 3 requests ...
   overrun_recovery  channel 0 record of block 2 missing (got block 1)
                     cluster 0 overrun counter reads 2 after one overrun, expected 1
   ring_reset_write  write of 5a130037 to 80c5 cut by a core reset 57 cycles after its header:
                     answered with error although performed (read gives the new value 5a130037)
   setup_collision   channel 505 block 2 record mismatch, history restart bit 1, expected 0

The table below gives each fault, its cause and the repair.

================  ===================================  =======================================
Run               Cause                                Repair
================  ===================================  =======================================
request_hold      the refill unit's request queue      per channel, an outstanding count (0 to
                  held 4 entries and dropped a         3) and the half of the oldest request,
                  request that found it full, so a     and a list of the requests not yet sent,
                  channel's fills never came and its   which pass one window in turn (plan
                  flags stayed set                     section 4.4, commits ``845c19f``,
                                                       ``78b2d69``)
overrun_recovery  a block completing into a half in    a half waits from its block's completion
                  its slots set the half's full flag   to its first slot; an overrun drops the
                  again, the release cleared it, and   block in the overrun half and the one
                  the sequencer waited on the other    waiting in the other, so the lanes take
                  half in strict turn                  the overrunning block next (plan section
                                                       3.3, ``55fc832``, ``6cf298b``)
ring_reset_write  the ring node ended a waiting        the top records a performed write at each
                  access with error once it saw the    partition's ring output in registers
                  core reset, and the reset cleared    that the core reset leaves alone, and the
                  the bridge's acknowledge             ring node answers from that record; the
                                                       engine node writes only out of reset
                                                       (``2f811e1``)
setup_collision   the engine node decided the clear    the choice of packet or command is made
                  for the command's channel but the    once a round, at phase 3, and the clear,
                  engine applied it to the channel of  its channel and the completion follow it;
                  a packet that arrived in between     the quarter and half merges are written
                                                       as cases (``01bc3f9``)
================  ===================================  =======================================

The first refill repair kept up to 4 unsent requests a channel but one
pending flag a half. After a hold of more than two blocks, the first fills of
both halves cleared the flags and the later fills, which carry the right
chips, were dropped: a window 64 chips behind the lane with no underrun flag.
The second repair counts the outstanding requests, so every fill that
answers the oldest one is written, and a lost request keeps the channel's
flags set until a SETUP. The first overrun repair processed every waiting
block in turn. At the least legal spacing the lanes then never caught up,
and continuous legal input after a burst counted 9 more overruns in 10
blocks. The second drops the block waiting in the other half as well.

All fourteen runs pass on the repaired RTL in the four-state simulator; the
extra runs of each sign-off configuration are listed in plan section 11.1.

2. Mutants of the engine node
=============================

The engine's and the top's configurations kept every mutant out of
``rc_engine_node`` because the mutant build misread the indexed part-select
of the quarter merge. With the merges written as cases, both keep entries
are gone. The engine's mutant check (``--only mutants``) then left four
survivors, none in the node. Two are the rows of plan section 11.1 for the
combiner and the estimator. The other two (``load_front`` of the combiner
inverted for ``front_signal``, and stuck at 1 for ``front_flags``) were
reached by no run: the backpressure run's front-slot case took a record of
the same signal type. Its crowd channels now change signal type every four
channels, and both mutants fail the run.

=========================  ==============  ==============
Engine mutant check        All modules     Control logic
=========================  ==============  ==============
before the new case        29 of 30        17 of 20
after                      29 of 30        19 of 20
=========================  ==============  ==============

All seven node mutants of that draw were caught. The top's draw is given
with its whole runs in section 5.

3. Layouts
==========

The six layouts were built by the flow at 4 threads from the repaired RTL
(F31 to F36, and F37, F38 for the second revision's cluster and top after
the ECO of section 4). Before: the layouts of release 1.0 (F18 to F21, F29,
F30). The table below gives the flow's final figures.

==============  ===========================  ===========================
Figure          REV 1 before / after         REV 2 before / after
==============  ===========================  ===========================
cluster setup   +1.5 / +4.5 ps               +1.9 / +2.0 ps
cluster hold    +6.3 / +5.9 ps               +6.3 / +7.7 ps
cluster area    9,326 / 9,567 um2            9,349 / 9,621 um2
cluster util.   59.6 / 60.4%                 63.9 / 64.9%
engine setup    +3.0 / +11.4 ps              +17.1 / +12.0 ps
engine hold     +6.9 / +5.8 ps               +7.5 / +7.0 ps
top setup       +22.5 / +23.2 ps             +21.5 / +21.6 ps
top hold        +6.2 / +8.0 ps               +10.0 / +10.3 ps
top cell area   3,179 / 3,161 um2            3,169 / 3,114 um2
==============  ===========================  ===========================

Synthesis gives the cluster 51,967 cells against 49,917 and the engine
29,384 against 29,402. The placed utilization of the floorplan check is
58.8% and 63.2% in the cluster, within 60% and 66%. The cluster's global
route ends with more congested edges than before (1,855 and 259 against
1,210 and 212), and every detailed route closed with no violation.

4. The cluster's routed ECO
===========================

The record run of the cluster's second revision failed setup by 0.45 ps:

.. code-block:: text

   FAIL  slack  fail setup/func/SS: -0.00045 ns (at least 0), cmd_data[29] to cmd_data_q[29]$_DFF_P_/D

The port buffer ``rebuffer7843`` (BUFx4, RVT) drives a 21 fF wire to the
capture register, whose clock arrives 47 ps before the mean arrival that the
port budget counts from. The flow's timer gives the path +6.0 ps; the sign-off
timer loads the wire more (slew 141 ps at the D pin, setup time 54 ps). The
final stage now applies the threshold swaps that a level's settings list
(``routed_swaps``), after the routed repair, and refuses a cell that changes
the footprint, so no wire moves (``5c0223a``). The buffer takes the SLVT
cell: +37.8 ps by the flow's timer, hold +24.0 ps at the fast corner. The
routed database before the swap equals that of F33 byte for byte (F37), and
the second revision's top was laid out again on it (F38).

The first revision's cluster failed the electrical check of its first whole
run: the input ports ``cmd_data[54]`` and ``cmd_data[56]`` drove their
capture registers directly, since the repair at global route had taken out
their buffers where the ports had slack to spare. The final stage now
buffers any input port, other than a clock, whose net reaches a cell other
than a buffer or an inverter (``0b8fabc``), and routes the new nets by an
incremental global route and a detailed route. Of the six layouts only that
cluster has such ports. The first buffer, a BUFx4 at the pin, drove the
whole wire to the register and gave the flow's timer -20.4 ps of setup
there; the same buffer halfway between the pin and the register left half
the wire to the port's weak driver, -28.8 ps. A BUFx12f of LVT at the pin
keeps the cluster at +4.5 ps (``a43855e``), the slack of F31, and the
hold at the fast corner at +5.9 ps (F39).

Flat timing of the second revision's top on F38 found hold 2.1 ps short at
``meas_data[16]``, and 1.3, 0.9 and 0.2 ps at bits 39, 6 and 43: the last
top cells ahead of the output launch early against the partitions' clock.
Its settings now swap those four inverters to RVT of the same footprint
(``19e3544``): the top keeps +21.6 ps of setup and +10.3 ps of hold in the
flow (F40), and flat hold is given in section 6.

Flat timing of the first revision's top on F41 found setup 6.1 ps short at
the input port ``chip_fill_data[24]``, and 5.7 and 5.6 ps at ``cmd_data[43]``
and ``chip_fill_data[15]``. These paths lie in the top alone, where the
router's timer gives them +21.1 ps: the flat view counts the port budget
from the mean clock arrival of every register, the partitions' included,
27 ps later than the top alone does. Each such path runs through a chain of
four to seven hold buffers. The top's settings now swap the last one or two
hold buffers of each input path with less than 36 ps of setup in the top to
LVT of the same footprint, 43 cells on 18 paths (``28bf360``). A probe with
the router's timer on the routed top gave every input path at least +36 ps
of setup and +26 ps of hold at the fast corner after the swaps, and left
the top's worst hold (+9.9 ps, at a scan input) where it was. The top then
has +24.9 ps of setup and +9.9 ps of hold in the flow (F42).

5. Records and whole runs
=========================

The build folder of F31 to F38 was lost with the machine after S42, so the
flow built every level again at 4 threads. The partitions' final figures
equal those of F32 to F34 and F37, and each partition built twice in a row
gave the same databases byte for byte. The partitions' recorded figures
(R19 to R21, R23) stand, and every ``record`` check of the whole runs found
the figures within 2%. R24 and R25 wrote the tops' figures on F40 and F42.

The table below gives the whole runs with the release bars.

==============  ===  ====  ===========  ==========================================
Level           REV  Run   Commit       Verdict
==============  ===  ====  ===========  ==========================================
``rc_cluster``  1    S43   ``1a5d2a8``  SIGNOFF PASS, 29 checks
``rc_cluster``  2    S44   ``1a5d2a8``  SIGNOFF PASS, 29 checks
``rc_engine``   1    S45   ``1a5d2a8``  SIGNOFF PASS, 29 checks
``rc_engine``   2    S46   ``1a5d2a8``  SIGNOFF PASS, 29 checks
``rhone_corr``  1    S47   ``1939c73``  SIGNOFF FAIL, mutants 25 of 30 (at least 85%)
``rhone_corr``  2    S48   ``1939c73``  SIGNOFF FAIL, mutants 25 of 30 (at least 85%)
``rhone_corr``  1    S49   ``fab035f``  SIGNOFF PASS, 30 checks
``rhone_corr``  2    S50   ``fab035f``  SIGNOFF PASS, 30 checks
==============  ===  ====  ===========  ==========================================

At a release the mutant check runs only the design's own bench list, not
the extra runs of a configuration. In S47 and S48 the ring node's
performed-write record (``write_performed`` inverted in ``answer_error``)
and the bridge's ``request_held`` survived, since ``ring_reset_write`` was
an extra run. The top's list now holds ``ring_reset_write``,
``setup_collision`` and ``request_hold`` (``fab035f``), and S49 and S50
caught 28 of 30 and 17 of 20. Their survivors are 4 (``waiting[0]`` of a
dump buffer stuck at 1 in the claim), 5 (bit 6 of ``around`` stuck at 1,
a row of plan section 11.1), 100 (an entry of the measurement queue loaded
on every push), 104 (``request_tag`` of the ring node, a row of plan section
11.1) and 109 (``slot_half`` stuck at 0 in the overwrite flag). The
partitions' lists are unchanged, so ``request_hold`` and
``overrun_recovery`` count for the cluster only outside a release. Run by
hand in the four-state simulator, ``request_hold`` fails on the cluster's
survivor 20 (666 mismatches) and ``overrun_recovery`` on survivor 27 (138
mismatches). Survivor 99 passes both: no run puts a first word on the cycle
that the lanes take a block. The DRC of each run judged a fifth of the
die's windows, as the command draws them: 59 of 294 and 56 of 280 in the
cluster, 51 of 252 and 48 of 240 in the engine, 360 of 1,800 and 330 of
1,650 at the top. The others were not run.

6. Project checks and hand-off
==============================

The project's checks ran one by one on the final layouts, outside ``make
signoff``. Reset X, scan shift, SLVT share (5.7% to 12.7%), channels, kept
pins and the estimator loop pass. Flat timing passes in both revisions:

.. code-block:: text

   REV 1  PASS  func slow setup   +8.8 ps  cmd_data[46] -> u_command_split.port_data[46]$_DFF_P_/D
          PASS  func fast hold    +5.6 ps  u_meas_queue.meas_data[16]$_DFF_P_/QN -> meas_data[16]
   REV 2  PASS  func slow setup   +5.3 ps  meas_ready -> u_meas_queue.ready_q$_DFF_P_/D
          PASS  func fast hold    +0.4 ps  u_meas_queue.meas_data[37]$_DFF_P_/QN -> meas_data[37]

The clock-tree check fails as before and stands in ``signoff/pending`` with
the new figures. ``make handoff REV=1`` built 39 files and ``make handoff
REV=2`` 42, and its pin comparison passes: the south pins kept, the top's
west and east pins at the same layer and coordinates, and the north pins in
the same order.

7. Not run and weaknesses
=========================

* ``make signoff`` did not run in one piece on the repaired RTL, and CI was
  not run on this machine for these commits. The top's bench list now has
  12 runs, which lengthens the top's bench and mutant steps.
* The partitions' whole runs are on ``1a5d2a8`` and the tops' on
  ``fab035f``. The commits between change only the top's ECO list, its
  recorded figures and its bench list, which the partitions' runs do not read.
* Cluster survivor 99 and top survivors 4, 100 and 109 have no better test.
* Flat hold of the second revision is +0.4 ps. The routed ECOs name
  instances of the deterministic layout and stop with an error if a name is
  gone.
* A channel keeps at most 3 outstanding chip requests, and the bench models
  neither a restart of a request list after a move of the window nor an
  overrun between the sequencer's choice of a block and its first slot.
