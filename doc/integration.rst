===============================
Rhone-CORR integration notes
===============================

1. Block
========

Rhone-CORR is delivered to the chip as one hard block, ``rhone_corr``. It
holds four cluster partitions (``u_cluster0`` to ``u_cluster3``, module
``rc_cluster``) and one engine partition (``u_engine``, module ``rc_engine``),
hardened inside it. The chip instantiates the top alone. The table below
gives the block in each revision.

=====================  ======================  ======================
Item                   First revision          Second revision
=====================  ======================  ======================
outline                744.82 x 233.55 um      744.82 x 219.51 um
signal pins            486                     486
signal layers          M2 to M7                M2 to M7
supply mesh            M7 to M9                M7 to M9
SRAM macros            43                      43
placed cells           305,521                 310,276
=====================  ======================  ======================

The cell count adds the final layouts of every level (runs F12 to F17),
taps and fillers left out. The block is placed in R0, or in MY where the chip wants
the sample input on the east side. Its north edge must face the
tracking-processor subsystem, so R180 and MX are not used. The abstract
blocks every layer from M1 to M9 over the whole outline, so no chip wire may
cross the block.

The SRAMs are the platform's fakeram macros, which have abstracts and
typical-only timing views but no layout. The GDS holds an empty cell for each
of them, and every figure that rests on them is an estimate (section 9).

2. Hand-off views
=================

``make handoff REV=1`` and ``make handoff REV=2`` build the views of one
revision from a clean checkout, with the layouts of all three levels, into
``build/handoff_r1`` or ``build/handoff_r2``, one folder a level. The chip
needs the top's views. The partitions' views serve checks of the block's own
hierarchy, such as flat timing with the parasitics of each instance. The
table below lists the files of a level ``L``.

==============================  ==========================================================
File                            Contents
==============================  ==========================================================
``L.gds``                       routed layout, the top merged with its partitions and the
                                standard cells
``L.lef``                       abstract with signal and supply pins
``L_slow.lib``,                 timing model, one corner a file
``L_typical.lib``,
``L_fast.lib``
``L.v``                         routed netlist
``L_supply.v``                  routed netlist with the supply connections of every cell
``L_slow.spef``,                parasitics of the routed layout
``L_fast.spef``
``L_func.sdc``,                 constraints of each mode, written by the timer from the
``L_shift.sdc``                 project's constraints
``L_pins.rpt``                  port, direction, edge, layer and centre of each signal
                                pin, from the routed database
``L_scan.rpt``                  length and polarity of each scan chain of the level
``L_pins_r2_r1.rpt``            pins of the second revision against the first (second
                                revision only)
==============================  ==========================================================

``manifest.txt`` lists every file of the set with its size and checksum, the
run that made it and the layout file it came from, and ends with the
checksums of those layout files. The ``work`` folder beside it holds the
logs of the hand-off sessions and is no part of the set. The run records
are kept in ``runs/``.

The timing models and the constraints cover the corners below.

=========  =====  ======  ===========  ==========================
Corner     Cells  Supply  Temperature  Checks
=========  =====  ======  ===========  ==========================
slow       SS     0.63 V  100 C        setup, hold
typical    TT     0.70 V  25 C         clock pin slew
fast       FF     0.77 V  0 C          hold
=========  =====  ======  ===========  ==========================

The kit has a single set of extraction rules, so the slow and the fast
parasitics come from one extraction and the two files are equal. Sign-off
applies the same set at both corners. Each timing model is written in a
session of its own corner, from constraints without the input driving cells,
because a model would otherwise count the clock port's driver into every arc.
The models carry the clock insertion delay of the level. The SRAMs' typical
view stands in at the slow and fast corners, with a 10% derate on its delays.

The SDC files are written with propagated clocks. Each port delay names a
register clock pin of the block as its reference, which places the delay at
the mean clock arrival of the registers (section 4).

3. Clocks
=========

The chip supplies two clocks at the south edge. The table below gives them.

============  ========  ========  ======================================
Port          func      shift     Relation
============  ========  ========  ======================================
``clk_core``  678.8 ps  10 ns     1473.12 MHz, 144 times the chip rate
``clk_ring``  10 ns     10 ns     asynchronous to ``clk_core``
============  ========  ========  ======================================

The block was closed with 20 ps of setup and 8 ps of hold uncertainty on each
clock, and with 5% early and late derate on every cell and net. The chip's
jitter must fit within that uncertainty. Each clock has a tree of its own,
and the two are not balanced against each other. In ``func`` every path
between them is a synchronized crossing, bounded to one core period.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. A chip register that exchanges data with the block
must therefore see its clock edge together with the block's registers, one
insertion delay after the block's clock pin, as the timing models give it at
each corner.

4. Ports and budgets
====================

The table below gives the port groups of the top, the time that each leaves
to the chip in ``func``, and the time that the block keeps inside after the
setup uncertainty. In ``shift`` every port has 5 ns. The minimum delay
outside every port is 0 ps.

================  ===============================  =====  =====  ==========  ========  ========
Interface         Ports                            Edge   Layer  Clock       Outside   Inside
================  ===============================  =====  =====  ==========  ========  ========
sample input      ``smp_in_valid``,                west   M4     clk_core    270 ps    388.8 ps
                  ``smp_in_data[63:0]``
sample forward    ``smp_out_valid``,               east   M4     clk_core    270 ps    388.8 ps
                  ``smp_out_data[63:0]``
command           ``cmd_*``                        north  M5     clk_core    340 ps    318.8 ps
measurement       ``meas_*``                       north  M5     clk_core    340 ps    318.8 ps
chip request      ``chip_req_*``                   south  M5     clk_core    305 ps    353.8 ps
chip fill         ``chip_fill_*``                  south  M5     clk_core    305 ps    353.8 ps
register ring     ``ring_in_*``, ``ring_out_*``    south  M5     clk_ring    5 ns      4.98 ns
test              ``scan_*``, ``test_mode``        south  M5     both        5 ns in   4.98 ns
                                                                             shift
clocks, resets    ``clk_core``, ``clk_ring``,      south  M5     none        see
                  ``rst_core_n``, ``rst_ring_n``                             below
================  ===============================  =====  =====  ==========  ========  ========

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output
with a 10 fF load. The west and east pins lie between 20 and 170 um from the
south edge, and the north pins stand over the engine. The exact place of each
pin is given in ``rhone_corr_pins.rpt``. The resets are asynchronous, and
the wire from each reset pin to the first stage of its synchronizer is
bounded to 678.8 ps with no hold check.

The protocols at these ports are given in the interface specification,
section 1. The block is node 5 of the chip's register ring.

The chip's code-chip refill source must answer the requests of each channel
in order. It must drop the requests taken before the channel is given a new
satellite and those taken before a core reset. The block drops a fill that
does not answer the channel's oldest outstanding request (interface
specification, section 4), but once the channel has requested the same
half again a late fill would be written into the new window.

5. Resets
=========

``rst_core_n`` and ``rst_ring_n`` are active low. Each must be held low for
at least 3 cycles of its own clock while that clock runs, and either may be
asserted alone or together with the other. The table below gives what each
reset does and the first access that the block takes after it.

==============  ==============================================  ============================================
Reset           Effect                                          First access after the rising edge
==============  ==============================================  ============================================
``rst_core_n``  within 8 core cycles every valid and ready       sample words are taken once the core leaves
                that the block drives is 0. Every channel        reset, 37 core cycles after the edge, and
                stops and must be set up again. A ring access    the first word taken starts block 0. The
                that arrives in the reset is answered with       first command is taken two cycles after
                error status and not performed. An outstanding   ``cmd_ready`` rises, once every partition
                one is answered with error status only if it     has cleared its channels (about 300 core
                was not performed, or was a read whose value     cycles later).
                was lost.
``rst_ring_n``  the ring node returns to idle and forwards       the ring node takes packets from its third
                nothing. An access that the core side has        ``clk_ring`` edge on, and the first access
                accepted is finished or dropped whole, and its   is performed as any other.
                answer is not returned. Correlation, commands
                and measurements go on.
==============  ==============================================  ============================================

The upstream ring must be idle around a ring reset, because a reset in the
middle of a packet leaves the node out of step with its words. No reset
clears the shape table.

6. Scan
=======

The block has 16 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``.
Each partition has 8 chains, which the top links in its RTL, and the top
adds a segment of its own registers at the end of each chain. The table
below gives the order of each chain from its ``scan_in`` pin.

==========  ==================================================================
Chains      Order from ``scan_in[k]``
==========  ==================================================================
0 to 7      ``u_cluster0`` chain k, ``u_cluster1`` chain k, top segment k
8 to 15     ``u_engine`` chain k-8, ``u_cluster2`` chain k-8, ``u_cluster3``
            chain k-8, top segment k
==========  ==================================================================

In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. In ``func`` both must be held at 0, which the constraints assume.
The ``clk_ring`` registers stand in the top segment of chain 15, behind a
lockup latch at each change of clock. The first stage of each synchronizer
is on no chain. Each scan flip-flop stores the complement of its scan input,
so a segment of odd length inverts. The ``L_scan.rpt`` file of each level
gives the length and polarity of its chains.

7. Power
========

The block has one supply, ``VDD`` and ``VSS``, at the voltages of section 2.
The top's mesh is listed below.

=====  ========  ===================  ==========================================
Layer  Width     Pitch of each rail   Role
=====  ========  ===================  ==========================================
M7     0.544 um  10.8 um, vertical    joins each partition's M6 straps
M8     1.6 um    10 um, horizontal    mesh
M9     1.6 um    10 um, vertical      mesh, under the bumps
=====  ========  ===================  ==========================================

The chip connects the block at M9. The straps run north to south over the
core, with ``VSS`` centred at x = 4.2 + 10n um and ``VDD`` at
x = 9.2 + 10n um from the block's origin in R0, so the rails alternate every
5 um. Bumps on a 50 um array must land on straps of their own rail. The
sign-off drop analysis feeds ``VDD`` from 16 um bumps centred at
(29.2 + 50i, 25 + 50j) um and ``VSS`` at (54.2 + 50i, 50 + 50j) um, each on
a strap of its rail and at heights that both revisions have. A bump map
that differs must be analysed again. The M9 straps are the block's supply
pins in its abstract, and M9 is blocked between them.

A cell in a partition sees the drop of the top at the partition's M6 pins
plus the drop inside the partition. The 2% limit per rail is therefore
shared between the levels as the table below gives, at 0.63 V. The chip's
own drop up to the bumps is outside it.

=========  =====  ========  ==========================================
Level      Share  Drop      Estimate, first revision (runs S33, S34, S37)
=========  =====  ========  ==========================================
partition  0.5%   3.15 mV   cluster 0.24%, engine 0.18%
top        1.5%   9.45 mV   1.27% (VSS; VDD 1.21%)
total      2.0%   12.6 mV
=========  =====  ========  ==========================================

The whole block drew an estimated 352 mW in the workload run of the tops'
record (run R17), each partition counted with its own run's power. The
drop analysis takes each SRAM at 1.0 mW, 43 mW in all. In the second
revision the cluster dropped 0.20% and the engine 0.17% (S35, S36), and
the top 1.34% on VSS and 1.04% on VDD (S38).

8. Second revision
==================

The tracking-processor subsystem to the north takes 6% of the block's height
(14.01 um). The second revision gives up the northernmost 52 rows (14.04 um)
and is otherwise the same design. The table below lists what changes and
what is kept.

==================================  ==========================================
Changes in the second revision      Kept from the first revision
==================================  ==========================================
height 219.51 um, partitions        width, partition origins and widths,
195.75 um tall                      macro places
north pins 14.04 um lower, with     west, east and south pins, at the same
the same order and x                layer and coordinates
layouts, netlists, timing models    RTL and clock-tree specification, each
and parasitics                      netlist equivalent to that RTL
                                    port budgets, the 5-cycle sample forward
                                    latency and the estimator loop
==================================  ==========================================

Each revision's views belong to its own layouts, and the chip must use the
set of the revision that it builds. ``make handoff REV=2`` compares the pins
of every level with the first revision's routed layouts and fails unless
every west, east and south pin keeps its layer and coordinates and the north
pins keep their order on the new edge. Its report is
``L_pins_r2_r1.rpt`` in each level's folder.

9. Estimates
============

The figures below rest on the typical-only SRAM views or on other estimates,
and are marked as such wherever they are quoted.

* Every timing figure of a path into or out of an SRAM at the slow and fast
  corners, which take the typical read of 218 ps with the 10% derate, and
  the 50 ps hold time at every corner.
* The SRAM power of 1.0 mW a macro, and with it the power and the IR drop of
  section 7.
* The cell count of section 1.
* DRC and LVS of the GDS, which hold no SRAM layout. The chip must place the
  real memories' layout in the empty cells and check them there.
