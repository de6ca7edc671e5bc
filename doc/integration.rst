===============================
Rhone-CORR integration notes
===============================

1. Block
========

Rhone-CORR is delivered to the chip as one hard block, ``rhone_corr``, with
its four cluster partitions and its engine partition hardened inside it. The
chip instantiates the top alone. The table below gives the block in each
revision.

=========================  ======================  ======================
Item                       First revision          Second revision
=========================  ======================  ======================
outline                    702.00 x 233.55 um      702.00 x 219.51 um
signal layers              M2 to M7                M2 to M7
supply layers              M7 to M9                M7 to M9
pins                       486                     486
SRAM macros                43                      43
cells (estimate)           about 300,000           about 300,000
=========================  ======================  ======================

The block is placed in R0, or in MY where the chip wants the sample input on
the east side. Its north edge must face the tracking-processor subsystem, so
R180 and MX are not used.

The SRAMs are the platform's fakeram macros, which have abstracts and
typical-only timing views but no layout. The GDS holds no SRAM layout, and
any figure that rests on these macros is an estimate.

2. Hand-off views
=================

Each view is delivered for the three levels and for both revisions. The
table below lists them.

==============  ==========================================================
View            Contents
==============  ==========================================================
GDS             the routed layout of each level, the top merged with its
                partitions and the standard cells
LEF             the abstract of each level, with pins and blockages
Liberty         a timing model of each level at the slow corner (SS,
                0.63 V, 100 C) and at the fast corner
netlist         the routed Verilog netlist of each level, scan included
SPEF            the parasitics of each level at the slow and fast corners
SDC             the constraints of each level in ``func`` and ``shift``
pin placement   the pins of each level with their edge, layer and
                coordinates
run records     the table of runs and a record of each run that decided
                something, in ``runs/``
==============  ==========================================================

The views of a revision are built with ``REV=1`` or ``REV=2``. The
hand-off target of the Makefile is not written yet, and no view has been
built.

3. Partitions
=============

The top instantiates ``rc_cluster`` four times (``u_cluster0`` to
``u_cluster3``) and ``rc_engine`` once (``u_engine``), without parameter
overrides. The number of lanes is the package constant ``LANES``. Each
cluster learns its identity from ``cluster_id``, tied to its instance number
in the top.

The partitions stand in one row, west to east ``u_cluster0``,
``u_cluster1``, ``u_engine``, ``u_cluster2``, ``u_cluster3``. ``u_cluster2``
and ``u_cluster3`` are the same layout as the other two, mirrored about the
vertical axis (MY). Their origins and sizes are given in the plan, section
7.2.

4. Clocks and resets
====================

The chip supplies two clocks and two resets. The table below gives them.

==============  ==========================================================
Port            Requirement
==============  ==========================================================
``clk_core``    1473.12 MHz (678.8 ps) in ``func``, 10 ns in ``shift``
``clk_ring``    100 MHz, asynchronous to ``clk_core``, 10 ns in ``shift``
``rst_core_n``  asynchronous, active low, synchronized in the block to
                ``clk_core``
``rst_ring_n``  asynchronous, active low, synchronized in the block to
                ``clk_ring``
==============  ==========================================================

The block's timing allows 20 ps of setup uncertainty and 8 ps of hold
uncertainty on each clock, which must cover the chip's jitter. Each reset
must be held low for at least 3 cycles of its own clock while that clock
runs. The two resets may be asserted alone or together. What a reset of one
domain alone does is given in the plan, section 2. After ``rst_core_n``
ends, ``cmd_ready`` rises once all partitions have finished their reset sweep.

In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns.

5. Data links
=============

The sample input takes one word in each cycle in which ``smp_in_valid`` is 1.
Words must average no more than one in 161 cycles over a block (one in 192 at
the nominal sample rate). Each word leaves on ``smp_out_*`` 5 cycles after it
enters, and words are dropped while the core is in reset.

The measurement, command, chip-request and chip-fill links are valid/ready
links with a ready latency of 2 cycles. A source may set valid in cycle ``t``
only if ready was 1 in cycle ``t-2``, and one word is transferred in each
cycle in which valid is 1. While the core is in reset, each ready and valid
that the block drives is 0.

The table below gives the time that each interface leaves to the chip,
counted from the mean clock arrival at the block's registers.

================  =====  ==========  =======================================
Interface         Edge   Clock       Input and output delay for the chip
================  =====  ==========  =======================================
sample input      west   clk_core    270 ps
sample forward    east   clk_core    270 ps
measurement       north  clk_core    340 ps
command           north  clk_core    340 ps
chip request      south  clk_core    305 ps
chip fill         south  clk_core    305 ps
register ring     south  clk_ring    5 ns
scan              south  both        5 ns in ``shift``
================  =====  ==========  =======================================

The chip's code-chip refill source must answer the requests of each channel in
order. It must drop the requests taken before the channel is given a new
satellite and those taken before a core reset. The block drops a fill for a
half that is no longer pending, but once the channel has requested the same
half again a late fill would be written into the new window.

6. Register ring
================

The block is node 5 of the chip's 32-bit register ring on ``clk_ring``. A
packet is a header and a data word on consecutive valid cycles, in the format
of the interface specification, section 1.3. The block answers one access at
a time and returns a second packet for itself at once with error status. A
write of part of a bank word is performed as a read followed by a write, and
an access to a channel in use waits until the channel leaves use.

The shape table must be written only while no channel of the signal type
that it serves is enabled. A record in flight can otherwise use a table word
whose shape and slope come from different writes.

7. Scan
=======

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``.
Each partition has 8 chains, which the top joins into its own. The table
below gives the order of each chain from its ``scan_in``.

==========  ==================================================================
Chains      Order
==========  ==================================================================
0 to 7      top segment, ``u_cluster0`` chain k, ``u_cluster1`` chain k,
            ``u_engine`` chain k
8 to 15     top segment, ``u_cluster2`` chain k-8, ``u_cluster3`` chain k-8
==========  ==================================================================

The top segments take the top's own registers and even out the chain lengths.
The ``clk_ring`` registers stand at the end of chain 15, after all
``clk_core`` registers. The first stage of each synchronizer is on no chain.
The kit's scan flip-flops have only an inverted output, so a chain of odd
length shifts out the complement of what went in. The scan report of each
level gives the length and polarity of each chain.

8. Power
========

The block has one supply, VDD and VSS, at 0.63 V in the slow corner. The mesh
is fed from the chip's bumps on a 50 um array, which must land on the block's
M9 straps (1.6 um wide, one of each rail every 50 um). The top's abstract
carries these straps as its supply pins. The block holds its static IR drop
within 2% of the supply per rail from the bumps down, and the chip's drop up
to the bumps is outside that budget.

The SRAMs are taken at 1.0 mW each, 43 mW in all (an estimate). The power of
the cells comes from the workload run and has not been measured yet.

9. Second revision
==================

The second revision gives the northernmost 14.04 um of the block to the
tracking-processor subsystem. The west, east and south pins keep their exact
coordinates. The north pins keep their order and their x, and move down
14.04 um with the edge. No macro moves, and the partitions keep their
origins and widths. The RTL and the clock-tree specification are those of
the first revision, each netlist is equivalent to that RTL, and the forward
latency of 5 cycles and the estimator loop are unchanged.

The pin placement views of both revisions are compared in the hand-off, and
the comparison must show the west, east and south edges unchanged.
