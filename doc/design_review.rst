===============================
Rhone-CORR design review record
===============================

1. Scope
========

The plan was reviewed against the requirements before design work began. Each
finding below is a fault shown by a concrete case worked through the plan,
with the fix that the specification now carries and the test or run that
covers it. Rows R1 to R9 come from the first review of the architecture and
rows S1 to S6 from the second. Rows T1 to T8 were found while the floorplan,
clock, power and timing sections of the plan were derived, and row T9 by a
bench scenario during sign-off. Their fixes are
in the specification and the design unless the row says that they are
proposed only.

Severity is high where the design gives wrong results or cannot be built,
medium where a target or a stated rate is missed, and low where a limit is
broken by a small margin or an outcome is left unstated.

2. Findings
===========

The table below lists the findings. The last column names the test or run
that covers each. Every bench run named passes, and the column says where a
check has not run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A ``fakeram_256x128`` is 16.72 x 84.0 um, and three stacked at each
       engine edge make 252 um against a partition about 210 um tall (196 um
       in the second revision). Four cluster banks in one column take 187.2 of
       196 um.
     - high
     - The 256x128 macros stand two to a column (168 um) in three columns,
       the cluster banks two to a column (93.6 um), and the engine width is
       derived again (plan, section 7).
     - CI floorplan check of column heights in both revisions. The second
       revision's partition floorplans are built from the start.
   * - R2
     - 480 accumulator bits, 24 overflow flags, the underrun and drop flags
       and a 9-bit channel number need more than a 512-bit record. The bank
       word left 7 bits of block count, and integration stopped at 127 blocks
       (1.06 ms) against 480 blocks for an E1 code period and 1,199 for L1C.
     - medium
     - One overflow flag per tap, a 12-bit block count (1 to 4,095 blocks),
       and a fixed record layout, now 640 bits (plan, section 4.5).
     - Bench run ``integrations`` (2- and 3-block integrations against the
       model), and the lane unit test, which integrates one channel over
       4,095 blocks.
   * - R3
     - A 2-block integration dumps A1+A2 at block 2 without a write-back, so
       at block 3 the lane reloads A1 with count 1 and all later records are
       wrong. After power-up the count is unknown, and so is ``dmp_valid``.
     - high
     - On a dump the lane writes both words back with count and flags at
       zero, a count of zero loads zero accumulators, and the reset sweep
       clears all counts.
     - Bench run ``integrations``, at least three records a channel.
   * - R4
     - A frequency command reads the carrier word at cycle t, the swap-in of
       that channel reads it at t+1 and the command writes at t+2, so the
       lane writes back the old frequency. In the engine a rho command between
       an estimator read and its write-back is lost the same way.
     - high
     - A channel is in use from its swap window to its write-back (cluster)
       or while its record is in the engine. Commands and register writes to
       it are held, a started read-modify-write delays its swap-in, and
       lane-written phases and command-written rates sit in separate banks.
     - Bench run ``commands``, with a sweep over 32 slot phases and writes
       while records are in the engine.
   * - R5
     - The ring node drops a request on a ring reset, the core side finishes
       it later, and its acknowledge is taken for the first access after the
       reset. A core reset shorter than a ring cycle is missed, and the core
       side replays the old request after its reset.
     - high
     - A toggle tag on request and acknowledge, the core side waits for the
       request to fall after its reset, the core reset is stretched to 32 core
       cycles (over two ring cycles), and the ring node ends an outstanding
       access with error status on a core reset.
     - Bench runs ``core_reset`` and ``ring_reset``.
   * - R6
     - Lanes waiting with their clock gated never see the synchronous reset,
       and channel enables, block counts and partial sums stay in SRAM. After
       a core reset channels resume with stale state and no flag.
     - medium
     - Lane clock gates are open while ``rst_n`` is asserted, and the reset
       sweep clears all counts and enables before the first slot, with
       ``cmd_ready`` low until it is done. A core reset stops all channels.
     - Four-state reset check, and bench run ``core_reset``.
   * - R7
     - The estimator places the modeled reflection at each tap, but the
       spacings and the reflected offset lived only in the cluster.
     - medium
     - Each record carries the offsets and signal type it was formed with
       (S3), and the engine needs no copy of them.
     - Bench run ``integrations``.
   * - R8
     - With wide early at +0.5 chip, the leading tap leaves half A while wide
       late and the reflected tap at -1.0 chip still read it. The refill
       overwrites positions 30 and 31 with chips 94 and 95, and no flag shows
       it.
     - medium
     - A half is requested only once the trailing tap (the lowest chip index
       of the six) has left it.
     - Bench runs ``refill`` and ``workload`` (every channel's prompt crosses
       into half B).
   * - R9
     - A west port register, a 5-stage pipeline and an east port register
       make 7 cycles against the limit of 6.
     - low
     - Five registers in all, port registers included, and each cluster gets
       each word 3 cycles after the west port register.
     - Workload figure ``forward_latency_cycles``: 5.
   * - S1
     - A channel given to a new satellite inherited the old block count,
       partial sums and smoothed tap history.
     - high
     - SETUP clears the block count and flags in the cluster and the tap
       history's valid flag in the engine. The reset sweep clears the engine's
       memories.
     - Bench run ``integrations`` (a full hand-over in mid-integration).
   * - S2
     - One correlation shape served four signal types whose shapes differ.
     - medium
     - The shape table holds four shapes of 64 steps, selected by the signal
       type that each record carries, and interpolates by the stored slope.
     - Bench run ``integrations``, with the table written for all four
       types.
   * - S3
     - Tap settings changed in mid-integration, and one record mixed two
       spacings, and the engine modeled it with spacings that the record had
       not used.
     - medium
     - Next offsets apply only at the start of an integration (block count
       0), and each record carries the narrow, wide and reflected offsets and
       the signal type it was formed with. The record grew to 5 beats of 128
       bits, and the engine needs no spacing table.
     - Bench run ``integrations`` (offsets changed during integrations).
   * - S4
     - The shape table stood turned a quarter turn, which a FinFET process
       does not allow.
     - high
     - Only R0, R180, MX and MY for any macro. The shape table stands
       upright beside the foot of the middle engine column.
     - CI floorplan check.
   * - S5
     - Two queued records of one channel overlapped in the estimator, and the
       second read state that the first had not yet written.
     - high
     - The head of the dump queue waits while an earlier record of its
       channel is in the engine, until that record's last write-back.
     - Bench run ``backpressure`` (held records of one channel, chained in
       the model).
   * - S6
     - After a ring reset, a late acknowledge of the access that the core side
       was still finishing could match the tag of the next access.
     - high
     - The core side drives a busy level, synchronized into the ring domain
       with a reset value of busy, and the ring node sends no request until it
       sees busy low.
     - Bench run ``ring_reset``, whose next access reuses the cut access's
       tag. Mutants of the tag survive, because the busy level alone keeps
       every late acknowledge out.
   * - T1
     - The shape-table register (interface specification, section 3.2) has
       address bits ``[7:1]``, 7 bits for a 256-word table. Words 128 to 255,
       the shapes of L1C data and L1C pilot, cannot be written, and L1C
       channels read a table that nothing cleared.
     - high
     - Address ``a`` at ``[8:1]`` (``0_000a_aaaa_aaah``), which stays clear
       of the estimator state at ``[11]`` = 1.
     - Bench runs ``registers`` and ``commands``, which write and read the
       whole table.
   * - T2
     - With both complex products at three stages and the interpolation at
       two (in one stage it met the clock with 13 ps to spare in synthesis),
       an estimator iteration takes 2 + 2 + 2 + 3 + 3 + 1 = 13 cycles,
       against the limit of 12.
     - medium
     - Operand registers ahead of each product let the products take three
       stages and still give 11 cycles (plan, section 10.6).
     - Estimator loop check (11 cycles measured) and the assertion in the
       estimator.
   * - T3
     - With a separate bus for each cluster, the cut between ``u_cluster1``
       and ``u_engine`` carries 332 east-west signals in the north channel and
       about 370 in the south channel, against about 400 M4 and M6 tracks in
       11.88 um. The router has no other way east, since M7 over the
       partitions is vertical.
     - medium
     - One dump bus for each side, selected by the sending cluster's valid
       beside the pair, one fill bus and one command bus for all partitions
       (plan, section 7.3). The west sample branch still leaves the trunk at
       stage 2, in the south channel.
     - Top routing in CI, which fails on an unrouted net or a router DRC
       violation.
   * - T4
     - A 12 um channel is 44.4 rows of 0.27 um. Rounded up to 45 rows it is
       12.15 um, over the limit of 12 um.
     - low
     - Channels of 44 rows (11.88 um) and a die of 233.55 um.
     - Channel width check and the floorplan check in CI.
   * - T5
     - Channel 7 requests half B, and software then gives the channel a new
       satellite with SETUP and two CHIPS commands, which clear the pending
       flags. The fill for the old request arrives later and is written at
       once. The new window then holds 32 chips of the old satellite, and no
       flag is set. A fill for a request made before a core reset does the
       same.
     - medium
     - SETUP clears both pending flags of its channel. The refill unit
       drops a fill for a half that is not pending when its turn comes and
       returns its credit. The chip's refill source answers the requests of
       a channel in order and drops those made before it gives the channel
       a new satellite (plan, section 4.4).
     - Bench run ``t5`` (late fills after a new satellite, a SETUP and a
       core reset), in the model and the design.
   * - T6
     - In the workload with all channels at 4 iterations, 16 records arrive
       in 320 cycles. An estimator with one record at a time spends 44
       cycles a record against 20. The dump queue fills, the top stops
       granting and the lanes drop records.
     - medium
     - The estimator holds up to 4 records at once (plan, section 10.7).
     - Engine unit runs: a full block of 512 records with 4 iterations
       passes without a drop, at 19.2 cycles a record.
   * - T7
     - A ring write to the shape table meets estimator reads on the same
       single-port macro, and the interface specification gives no outcome. A
       record whose iterations read the word between the writes of its two
       halves uses the new shape with the old slope.
     - low
     - Each table read of the record sees the word as it stands at that
       read, so a record may use the old and the new value (interface
       specification, section 4).
     - None. A type's table is written before its channels are enabled
       (interface specification, section 1.4).
   * - T8
     - In ``shift`` both clocks run at 10 ns, and the ring tree is about
       300 ps shorter than the path to the top's core registers. A chain that
       passes from a ring register into a core register misses hold by about
       that much.
     - low
     - The ring registers stand in the middle of the top segment of chain 15,
       with a lockup latch at each change of clock, and both hops are timed
       in ``shift`` (plan, section 8.5).
     - Scan shift check (passes). Flat timing in ``shift`` passes in the
       first revision.
   * - T9
     - Channels 0 and 200 run with an integration of one block. Block 0
       arrives at one word in 164 cycles and blocks 1 and 2 at one word in 9.
       Block 2 is complete at cycle 23,044 while block 0, started at cycle
       21,738, is still in its slots. Records come for blocks 0 and 1, and
       never for block 2, whose words overwrote half 0.
     - low
     - A complete block waits in its half until its first slot, and an
       overrun at the first word of a block drops every block that waits,
       so the lanes take the new block next and are back in step. Block 1
       is dropped, the later slots of block 0 read block 2's samples, and
       block 2 is processed. One overrun is counted, and blocks that follow
       at the spacing of one block of slots or more count none, as the plan
       (section 3.3) states.
     - Bench run ``overruns`` checks the counts, and waits out both readings
       of the lost block. The case itself ran outside the bench.
