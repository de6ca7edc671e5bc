==========================================
Rhone-CORR tracking correlator array: plan
==========================================

1. Design
=========

Rhone-CORR is the tracking correlator and discriminator array of the survey
receiver baseband. It correlates 512 L1/E1 channels against one complex sample
stream of 61.38 Msamples/s with 4-bit I and Q, and forms discriminators and
multipath estimates for the tracking processor to the north. It is built in
ASAP7 with a core clock of 1473.12 MHz (678.8 ps), which is 144 times the
10.23 MHz chip rate and 24 times the sample rate.

The design has one top level and two hardened partitions. The table below
lists the levels with the planned cell counts and the counts of the first
synthesis at full size (run record 003), which replace the plan's figures.

=========  ==============  ================================  ===========  ===========  ======
Level      Module          Instances                         Planned      Synthesized  SRAMs
=========  ==============  ================================  ===========  ===========  ======
top        ``rhone_corr``  1                                 25,000       10,906       0
cluster    ``rc_cluster``  ``u_cluster0`` to ``u_cluster3``  58,000 each  51,967 each  9 each
engine     ``rc_engine``   ``u_engine``                      40,000       29,384       7
=========  ==============  ================================  ===========  ===========  ======

The sizing parameter ``LANES`` (package ``rc_pkg``) sets the lanes of a
cluster. It is 4, the top of its range, which gives 32 channels a lane and
512 channels in all. Every level synthesizes below its planned size with
``LANES`` at 4, so the planned sizes above are corrected to the synthesized
ones. The clock tree, the hold buffers and repair bring the placed cells of
the final layouts to about 61,000 a cluster, 33,500 in the engine and
300,000 over the whole array.

Channel ``c`` (0 to 511) lives in cluster ``c[8:7]``, lane ``c[6:5]`` and
slot ``c[4:0]`` of that lane.

The RTL was frozen at commit ``7d17cfa``, from which the outline of section
7.1 was derived. A later change of the RTL needs a reason from a report, a
review finding or a failing test, and is recorded with it. Two such changes
followed before release 1.0. Gate-level simulation from random starts (run record 007) showed
RTL assertions firing before reset, so each module's assertions now wait
until its reset has acted (commit ``a7df53a``). It changes no logic. Review
finding T5 (design review record, section 2) showed that a late chip fill
could be written into the window of a new satellite. A SETUP now clears the
refill-pending flags of its channel, and the cluster drops a fill for a half
that is not pending (section 4.4). The cluster keeps its ports, and
synthesis gives it 2 more flip-flops and 305 more cells (49,917 with the
macros).

Release 1.0 was followed by one change of the RTL for four faults that bench
runs showed, each with its run (section 11.1). The refill unit dropped a
request that found its 4-entry queue full, so a channel whose requests waited
while ``chip_req_ready`` was low lost them and read stale chips until a CHIPS
or SETUP (run ``request_hold``). It now counts each channel's outstanding
requests and keeps their list per channel (section 4.4). A ring write that
its owner performed just before a core reset was answered with error status
(run ``ring_reset_write``). The top now records a performed write at each
partition's ring output in registers that the core reset leaves alone, and
the ring node answers from that record (section 2). After an overrun the
lanes waited on a half that no block was filling, and a block that arrived
at the legal rate was never started (run ``overrun_recovery``). The sample
buffer now drops the two blocks that an overrun spoils and offers the
sequencer the next complete block (section 3.3). A SETUP that met a ring
access of the estimator state or the shape table in the engine cleared
another channel's tap history (run ``setup_collision``). The engine's
command and register node now chooses between the held packet and the
command once a round, and its state and table merges are written as cases
on the quarter and the half. No port changes. Synthesis gives the cluster
51,967 cells with 12,726 flip-flops and the engine 29,384 cells with 7,247
flip-flops (commits ``78b2d69``, ``2f811e1``, ``6cf298b`` and ``01bc3f9``).

A second change followed for a fault that the bench run ``refill_slot_edge``
showed (section 11.1). The lane compared the trailing tap's half at samples
0 and 511, so a half that the tap left between sample 511 and the first
sample of the channel's next slot was never requested. The lane read its
stale chips without a flag, and a refill source that answers in order fell
one request behind. The lane now takes the second half from the phase that
the write-back stores (section 4.4). No port changes. Synthesis gives the
cluster 52,591 cells with 12,726 flip-flops (commit ``e7a411a``).

2. Clocks, resets and modes
===========================

``clk_core`` (678.8 ps) clocks all logic but the register ring node, which
runs on ``clk_ring`` (10 ns, asynchronous to ``clk_core``). The partitions
have ``clk_core`` only.

``rst_core_n`` and ``rst_ring_n`` are asynchronous active-low inputs. Each is
synchronized in the top to its own clock by a two-stage synchronizer. All
other flip-flops reset synchronously. The synchronized core reset is
stretched to at least 32 core cycles (more than two ring cycles) and reaches
every partition as ``rst_n`` through two pipeline registers, so that all
partitions leave reset in the same cycle.

Reset of the core domain alone:

* every core flip-flop returns to its reset value, and every partition runs
  its reset sweep (section 3.4) before it takes commands;
* every channel stops, and must be set up again;
* the ring node answers an access that arrives while the core is in reset
  with error status, and performs nothing. An outstanding access is answered
  with error status only if it was not performed, or if it was a read whose
  value was lost, and a performed write is answered with done (section 6.4).

Reset of the ring domain alone:

* the ring node returns to idle and forwards nothing until the reset ends;
* the core side finishes or drops an access that it has accepted, whole, and
  the ring node ignores its acknowledge (section 6.4);
* correlation, commands and measurements go on undisturbed.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 10 ns. Every flip-flop but the
first stage of each synchronizer is on a scan chain. Clock gates are
integrated clock-gating cells behind a wrapper, with the test enable tied to
``test_mode``.

3. Schedule
===========

3.1 Blocks and slots
--------------------

One input word holds 8 samples. A block is 512 samples (64 words), and
arrives in 12,288 core cycles at the nominal sample rate. All lanes of the
array work in lockstep on the same block.

A lane gives each of its 32 channels one slot per block. A slot is a 64-cycle
swap window followed by 256 compute cycles, in which the lane takes two
samples a cycle. In the swap window of slot ``s`` the lane writes back the
state of the channel of slot ``s-1`` and reads the state of the channel of
slot ``s``. A final 64-cycle window after slot 31 writes back the channel of
slot 31. A block therefore takes 32 x 320 + 64 = 10,304 cycles, which leaves
1,984 cycles (16.1%) for rate offset between the front end and the core
clock. A swap-in that waits for a read-modify-write of its channel lengthens
its slot by the wait, at most a few cycles.

The lanes start the slots of a block once all 64 of its words are in the
sample buffer and the previous block's slots have ended. Their clocks are
gated while they wait.

3.2 Block numbering
-------------------

The top marks the first valid word after a core reset, and every 64th valid
word after it, with ``smp_block_start``. A block's index is the number of
block starts seen before its first word, so the first block is block 0.
Cluster and engine count block starts on their own ``smp_block_start``.

3.3 Overrun
-----------

Block ``n`` is written into buffer half ``n mod 2``. A complete block waits
in its half until the lanes start its first slot, and the lanes take the
waiting blocks oldest first. The slots of a block end when slot 31 has read
its last samples, 10,179 cycles after its first slot starts.

The overrun counter of a cluster counts two events. One is the arrival of
the first word of block ``n+2`` while block ``n`` waits, or while the lanes
are still in the slots of block ``n`` or of an earlier block. The other is a
word that finds the sample buffer's write queue full. Each word counts once,
whatever it drops and also when both events meet in it. The cluster repairs
nothing.

An overrun at the first word of block ``n+2`` loses blocks ``n`` and ``n+1``,
those of them that an earlier overrun has not lost already. A lost block
gives no records, except block ``n`` when it is in its slots. Its later slots
then read the samples of block ``n+2``, so its records are formed partly from
them. Block ``n`` is processed in the same way when the first word arrives in
the few cycles between the sequencer's choice of block ``n`` and the start of
its first slot. Block ``n+1`` is dropped also when its last word is still in
the write queue at that first word. The lanes then take block ``n+2`` as soon
as they are free and it is complete. No block waits behind it, so the lanes
are back in step with the input.

A word that finds the queue full is dropped, so its block is processed with a
stale word, or never if the word was its last. No other block is lost. Every
other complete block is processed once, in block order and with its own
samples. When the first word of every block after block ``m`` comes at least
10,304 cycles (one block of slots, section 3.1) after that of the block
before it, no first word after that of block ``m`` is an overrun. For
example, block 0 at one word in 192 cycles and blocks 1 and 2 at one word in
7 count one overrun, at the first word of block 2. Blocks 0 and 1 are lost.
Block 2 and every later block are processed when each later first word comes
10,304 cycles or more after the one before.

3.4 Reset sweep
---------------

After a core reset each cluster writes every channel word as 0 and every
accumulator word with a block count of 0 (128 writes to the
channel bank, 64 to each accumulator bank), and clears the refill-pending
flags. The engine writes every tap-history and estimator-state word to zero
(256 writes to each of its six 256x128 macros). ``cmd_ready`` stays low until
every partition has finished its sweep. The shape table is not cleared.

4. Cluster
==========

4.1 Units
---------

The table below lists the cluster's units.

==============  ==========================================================
Unit            Function
==============  ==========================================================
sample buffer   writes each broadcast word as two 32-bit words into one half
                of the double buffer, and reads one word (4 samples) every
                second cycle for all lanes
sequencer       owns every bank port, runs the slot schedule, and arbitrates
                swaps, commands, register accesses and chip refills
lane            carrier NCO and wipe-off, code NCO, replicas for six taps,
                24 accumulators
dump buffer     holds one record for each lane and sends each record as 5
                beats of 128 bits
refill unit     counts each channel's outstanding refill requests, keeps
                and sends those not yet sent, and writes each fill into
                the chip bank or drops it
command node    takes commands and register accesses for the cluster
==============  ==========================================================

4.2 Memories
------------

Every memory is a single-port macro without write mask, behind a wrapper.
The table below gives each memory and its word layout. Bit ranges are
inclusive, and unlisted bits are written as 0.

================  ==================  =====  ====================================
Memory            Macro               Count  Word layout
================  ==================  =====  ====================================
sample buffer     fakeram7_256x32     1      4 samples, sample ``k`` at
                                             ``[8k+7:8k]``; address
                                             ``{half, word[6:0]}``
accumulator bank  fakeram7_64x256     1 per  word 0 at address ``2*slot``,
                                      lane   word 1 at ``2*slot+1``
phase bank        fakeram7_128x64     1      ``[31:0]`` carrier phase,
                                             ``[63:32]`` code phase fraction
rate bank         fakeram7_128x64     1      ``[31:0]`` carrier frequency,
                                             ``[63:32]`` code rate
channel bank      fakeram7_128x64     1      see 4.3
chip bank         fakeram7_128x64     1      ``[31:0]`` half A (window
                                             positions 0 to 31), ``[63:32]``
                                             half B (positions 32 to 63)
================  ==================  =====  ====================================

Accumulator word 0 holds accumulators 0 to 11 (accumulator ``k`` at
``[20k+19:20k]``), the block count at ``[251:240]``, the chip-underrun flag
at ``[252]`` and the overflow flags of taps 0 to 2 at ``[255:253]`` (tap ``t`` at bit
``253+t``).
Accumulator word 1 holds accumulators 12 to 23 (accumulator ``k`` at
``[20(k-12)+19:20(k-12)]``), the overflow flags of taps 3 to 5 at
``[242:240]`` (tap ``t`` at bit ``237+t``) and the integration length at ``[254:243]``.

4.3 Channel word
----------------

The table below gives the channel word.

=========  ======================  =============================================
Bits       Field                   Meaning
=========  ======================  =============================================
[5:0]      window position         prompt chip position in the 64-chip window
[11:6]     segment position        prompt chip position in its 33-chip segment
[19:12]    narrow offset           current, in 1/64 chip
[27:20]    wide offset             current, in 1/64 chip
[35:28]    reflected offset        current, in 1/64 chip
[43:36]    next narrow offset      applied at the next integration start
[51:44]    next wide offset        applied at the next integration start
[59:52]    next reflected offset   applied at the next integration start
[61:60]    signal type             0 E1-B, 1 E1-C, 2 L1C data, 3 L1C pilot
[62]       enable                  the channel is correlated
[63]       reserved                written as 0
=========  ======================  =============================================

4.4 Lane function
-----------------

The lane computes the following for each channel slot, in this order of
definition. All values are two's complement unless called unsigned, and
every sum wraps at its stated width unless it saturates.

Samples. Sample ``n`` (0 to 511) of a block is bit field ``[8j+7:8j]`` of the
``(n div 8)``-th word of the block, with ``j = n mod 8``. Its I is bits
``[7:4]`` and its Q bits ``[3:0]``, each a 4-bit signed value.

Carrier. With carrier phase ``phi`` and frequency ``f`` (32 bits unsigned)
read at swap-in, sample ``n`` has phase ``theta = phi + n*f mod 2^32`` and
table index ``k = theta[31:28]``. The wipe-off table is

====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
k     0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
COS   7   6   5   3   0   -3  -5  -6  -7  -6  -5  -3  0   3   5   6
SIN   0   3   5   6   7   6   5   3   0   -3  -5  -6  -7  -6  -5  -3
====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

and the wiped-off sample is ``WI = I*COS[k] + Q*SIN[k]`` and
``WQ = Q*COS[k] - I*SIN[k]`` (each within -112 to 112).

Code. The code phase is the 38-bit value ``Phi = {window position, code
phase fraction}`` in units of 2^-32 chip. With code rate ``r`` (32 bits
unsigned, at most 2^28, one window half a block; a higher rate is not
allowed), sample ``n`` has ``Phi_n = Phi + n*r mod 2^38``.
Tap ``t`` has the offset ``o_t`` in 1/64 chip: +wide (tap 0), +narrow
(tap 1), 0 (tap 2), -narrow (tap 3), -wide (tap 4) and -reflected (tap 5).
Its phase is ``Phi_nt = Phi_n + o_t*2^26 mod 2^38``, its window position
``p = Phi_nt[37:32]`` and its fraction ``g = Phi_nt[31:0]``.

Replicas. The chip sign is +1 where window bit ``p`` is 0 and -1 where it is
1. The BOC(1,1) replica is the chip sign, inverted where ``g[31]`` is 1. The
BOC(6,1) replica is the chip sign, inverted where
``q = (g[31:20] * 12) >> 12`` is odd.

Segments. With segment position ``sigma`` read at swap-in, the prompt of
sample ``n`` lies in segment position
``sigma_n = (sigma + floor((fraction + n*r) / 2^32)) mod 33``. Tap ``t``
lies ``d = Phi_nt[37:32] - Phi_n[37:32]`` chips from it (taken as a signed
6-bit value), at segment position ``(sigma_n + d) mod 33``. For an L1C pilot
channel, a tap whose segment position is 0, 4, 6 or 29 has a BOC(1,1)
replica of 0, and any other tap has a BOC(6,1) replica of 0. The other
signal types use both replicas everywhere.

Accumulation. Accumulator ``4t + 2b + c`` belongs to tap ``t``, replica
``b`` (0 BOC(1,1), 1 BOC(6,1)) and component ``c`` (0 I, 1 Q). In compute
cycle ``i`` the lane adds ``R_2i * W_2i + R_2i+1 * W_2i+1`` to each
accumulator, where ``R`` is the replica and ``W`` the wiped-off component,
and saturates the sum to -2^19 to 2^19-1. A tap's overflow flag is set when
any of its four accumulators saturates, and stays set until the record is
dumped.

Underrun. The refill-pending flags of the channel are captured at swap-in. A
sample whose tap reads a window half that is pending sets the chip-underrun
flag. The lane uses the chips in the window.

State update. At the end of the slot the carrier phase becomes
``phi + 512*f``, the code phase ``Phi + 512*r`` (fraction and window
position), and the segment position
``(sigma + floor((fraction + 512*r) / 2^32)) mod 33``.

Integration. At swap-in the lane reads block count ``m`` and integration
length ``L``. If ``m`` is 0, the accumulators and flags start at 0 and the
next offsets are copied into the current ones, which the write-back stores.
At the end of the slot the count becomes ``m+1``. If ``m+1 >= L`` (a length
of 0 acts as 1), the lane sends a dump record and writes back both
accumulator words with accumulators, flags and count at 0 and the length
kept. Otherwise it writes back the accumulators, flags and count ``m+1``.

A disabled channel's slot changes nothing: no accumulation, no state update,
no write-back, no refill request and no record.

Refill request. Let ``M`` be the largest of the current narrow, wide and
reflected offsets. The trailing tap lies at ``Phi_n - M*2^26``. If bit 37 of
that value differs between sample 0 and sample 512, the first sample of the
channel's next slot, whose phase the write-back stores, the trailing tap has
left the half it started in, and the refill unit requests that half. The
request is made with the slot's write-back. Each half that the trailing tap
leaves is thus requested exactly once.

Outstanding requests. For each channel the refill unit counts the requests
that no written fill or CHIPS command has answered yet (``O``, 0 to 3), and
holds the half of the oldest of them (``H``). A channel requests its halves in
turn, so ``O`` and ``H`` give every outstanding half. The pending flag of a
half is set when ``O`` is 2 or 3, when ``O`` is 1 and ``H`` is that half, and
when the channel has lost a request. The table below gives the effect of each
event on a channel's count.

======================  =================================  =======================================
Event                   Condition                          Effect
======================  =================================  =======================================
request for half ``h``  ``O`` = 0                          ``O`` = 1, ``H`` = ``h``
request for half ``h``  ``O`` = 1 and ``h`` is not ``H``,  ``O`` + 1
                        or ``O`` = 2 and ``h`` is ``H``
request for half ``h``  ``O`` = 1 or 2, any other ``h``    ``O`` = 1, ``H`` = ``h``
request for half ``h``  ``O`` = 3, or a lost request       the request is lost, and the channel
                                                           has lost a request until a SETUP
fill for half ``h``     ``O`` >= 1 and ``h`` is ``H``      written, ``O`` - 1, ``H`` toggles
fill for half ``h``     any other case                     dropped
CHIPS for half ``h``    ``O`` >= 1 and ``h`` is ``H``      chips written, ``O`` - 1, ``H`` toggles
CHIPS for half ``h``    any other case                     chips written
SETUP                   always                             ``O`` = 0, no lost request
core reset              always                             ``O`` = 0 and no lost request in every
                                                           channel
register write to the   always                             no change
chip bank
======================  =================================  =======================================

A request for the half of the newest outstanding one follows only a move of
the window or of the trailing tap by a command or register write, and the
count then starts again from it. A channel that has lost a request keeps both
flags set and drops every fill, so its records carry the chip-underrun flag
until a SETUP, because the refill source never took the lost request and
would from then on answer the channel with chips 64 behind its window. A
request is outstanding from its write-back until its fill is written, in the
cluster, in the top's queue and at the refill source alike. At the highest
code rate a channel makes one request a block, so ``chip_req_ready`` can
stay low for 3 blocks without a loss. At the GPS L1C and Galileo E1 code rate
(near 2^32 x 1.023/61.38) a channel makes one request in about 3.75 blocks,
and ``chip_req_ready`` can stay low for about 11 blocks.

Request lists. The refill unit keeps each channel's requests that are not
lost and have not yet left the cluster, at most 3, and sends them in the
order made, each once. The lists of the 128 channels pass one window in
turn, once in 128 cycles. There a list takes the channel's newest request
and, if the top's queue has room, sends its oldest. A request that finds no
older one waiting and room in the top's queue therefore leaves within 132
cycles of its write-back, and requests of different channels leave in any
order. A request of the half of the newest waiting one replaces the waiting
requests of its channel. A list that holds 3 requests takes no further one,
which can happen only after a CHIPS answered a request that had not yet
left, and the half of the request not taken stays pending until a CHIPS
answers it. A request that a CHIPS answered still leaves, and its fill is
dropped. A SETUP discards the channel's requests that are still in the
cluster, because the refill source would take them after it gave the
channel a new satellite and answer them with the new satellite's chips. A
core reset empties every list.

Chip fill. Fills, commands and register accesses reach the banks through one
update engine, one at a time, and a waiting fill goes ahead of the others.
The engine waits during write-back and for 3 cycles after it, while the
refill unit counts that write-back's requests. A fill is written into its
half only if it answers the channel's oldest outstanding request when its
turn comes. A dropped fill changes no memory, flag, counter or record, and it
frees its place in the fill queue and returns its credit as a written fill
does, so the fill link never stalls.

The cluster takes a fill for the half of the channel's oldest outstanding
request as the answer to that request. The chip's refill source must
therefore answer the requests of each channel in order, and drop the
requests that it took before it gave the channel a new satellite.

4.5 Dump record
---------------

A record is 640 bits, sent as 5 beats of 128 bits, beat 0 holding bits
``[127:0]``. The table below gives its fields.

==========  =====================================================
Bits        Field
==========  =====================================================
[479:0]     accumulator ``k`` at ``[20k+19:20k]``
[485:480]   tap overflow flags, tap ``t`` at bit ``480+t``
[486]       chip underrun
[487]       an earlier record of this lane was dropped
[496:488]   channel number (9 bits)
[503:497]   block index, low 7 bits (the block that ended the integration)
[511:504]   reserved, 0
[519:512]   narrow offset used
[527:520]   wide offset used
[535:528]   reflected offset used
[537:536]   signal type
[639:538]   reserved, 0
==========  =====================================================

The dump buffer holds one record for each lane. A lane whose record is still
held when it dumps again drops the new record, counts it in its drop counter
and sets bit 487 of its next record that is kept.

5. Engine
=========

5.1 Units
---------

The table below lists the engine's units.

=============  ===========================================================
Unit           Function
=============  ===========================================================
dump queue     holds up to 4 records from the top's merged dump stream
combiner       forms rho times the BOC(1,1) value minus beta times the
               BOC(6,1) value for each tap and component
smoother       updates the tap history by a first-order filter
estimator      estimates the direct and reflected amplitudes, tracks the
               reflected delay, and corrects the taps
discriminator  double-delta code discriminator, prompt power and direct
               delay update
formatter      builds one measurement record of 2 beats of 128 bits
=============  ===========================================================

5.2 Memories
------------

Channel ``c`` uses the macros selected by ``c[8]``, at address ``c[7:0]``.
The table below gives each memory.

===============  ===============  =====  =====================================
Memory           Macro            Count  Word layout
===============  ===============  =====  =====================================
tap history      fakeram_256x128  4      256 bits a channel over a pair:
                                         value ``v = 2t + c`` at
                                         ``[20v+19:20v]``, valid flag at
                                         ``[240]``
estimator state  fakeram_256x128  2      see the state table
shape table      fakeram_256x64   1      address ``{signal type, step}``;
                                         ``[15:0]`` shape ``S`` and
                                         ``[31:16]`` slope ``D``, both signed
===============  ===============  =====  =====================================

The table below gives the estimator state word.

==========  ================  ============================================
Bits        Field             Meaning
==========  ================  ============================================
[19:0]      a_I               reflected amplitude, I
[39:20]     a_Q               reflected amplitude, Q
[51:40]     tau               reflected delay behind the prompt, 1/1024 chip,
                              unsigned
[67:52]     d                 direct delay estimate, signed
[83:68]     rho               BOC(1,1) weight, unsigned, 1.0 = 16384
[99:84]     beta              BOC(6,1) weight, unsigned, 1.0 = 16384
[103:100]   shift             smoother shift
[105:104]   iterations        estimator iterations minus 1
[127:106]   reserved          0
==========  ================  ============================================

5.3 Engine function
-------------------

``sat_N(x)`` clamps ``x`` to the signed ``N``-bit range, and ``>>>`` is an
arithmetic shift right (rounding toward minus infinity). ``B11_v`` and
``B61_v`` are the record's BOC(1,1) and BOC(6,1) accumulators of value
``v = 2t + c``.

Combiner. ``C_v = sat_20((rho*B11_v - beta*B61_v) >>> 14)``.

Smoother. If the history's valid flag is 0, ``H_v = C_v``. Otherwise
``H_v = sat_20(H_v + ((C_v - H_v) >>> shift))``. The history is written back
with the valid flag at 1.

Shape lookup. For a delay ``x`` in 1/1024 chip, let ``x' = min(x, 4095)``,
``step = x'[11:6]`` and ``frac = x'[5:0]``. The table word at
``{signal type, step}`` gives ``S`` and ``D``, and
``R(x) = sat_16(S + ((D*frac) >>> 6))``, with 1.0 at 16384.

Estimator. With prompt ``P = (H_4, H_5)`` and reflected tap
``Y = (H_10, H_11)``, the estimator runs ``iterations + 1`` iterations. Each
reads ``a`` and ``tau`` from the state, reads ``R = R(tau)``, and forms two
complex products::

    D = sat_20(P - ((a * R) >>> 14))      each component
    a = sat_20(Y - ((D * R) >>> 14))      each component

and writes ``a`` back. After the last iteration the reflected delay moves
toward the reflected tap::

    e   = 16 * reflected offset - tau
    tau = min(max(tau + min(max(e >>> 2, -64), 64), 0), 4095)

Correction. Taps 0, 1, 3 and 4 sit ``delta_t = 16 * o_t`` from the prompt
(``o_t`` as in 4.4). Each tap ``T_t = (H_2t, H_2t+1)`` is corrected by the
modeled reflection, ``T'_t = sat_20(T_t - ((a * R(|delta_t + tau|)) >>> 14))``,
with ``tau`` after its update and ``|x|`` taken before ``min``. The corrected
prompt is ``D``.

Discriminator. ``E = 2(T'_1 - T'_3) - (T'_0 - T'_4)`` (complex, exact),
``disc = sat_24((E_I * D_I + E_Q * D_Q) >>> 20)``,
``power = D_I^2 + D_Q^2`` (40 bits unsigned), and
``d = sat_16(d + (disc >>> 8))``, written back to the state.

5.4 Order
---------

A record waits at the head of the dump queue while an earlier record of its
channel is in the combiner, smoother or estimator, until the last write-back
of that record is done. Measurement records of one channel leave in the order
of their dumps. Records of different channels may leave in another order.

5.5 Measurement record
----------------------

The record is 2 beats of 128 bits, beat 0 first. The table below gives the
fields.

======  =========  ===========================================================
Beat    Bits       Field
======  =========  ===========================================================
0       [8:0]      channel number
0       [24:9]     block index (the dump's 7 bits, completed from the engine's
                   own block count)
0       [30:25]    tap overflow flags
0       [31]       chip underrun
0       [32]       an earlier record was dropped
0       [33]       history restarted (the valid flag was 0)
0       [35:34]    signal type
0       [63:36]    reserved, 0
0       [87:64]    disc
0       [127:88]   power
1       [19:0]     corrected prompt I (D_I)
1       [39:20]    corrected prompt Q (D_Q)
1       [55:40]    d
1       [67:56]    tau
1       [87:68]    a_I
1       [107:88]   a_Q
1       [115:108]  reflected offset used
1       [127:116]  reserved, 0
======  =========  ===========================================================

The full block index is the largest value not above the engine's block count
minus 1 whose low 7 bits are the record's.

6. Top
======

6.1 Sample path
---------------

The sample path has five registers from the west pins to the east pins: the
west port register, three stages about 175 um apart in the south channel,
and the east port register, so a word leaves 5 cycles after it enters. Each
cluster gets every word 3 cycles after the west port register, through branch
registers that make the four taps equal in depth, and registers it again at
its own edge. ``smp_block_start`` travels with each word to the clusters and,
alone of the sample path, to the engine.

6.2 Partition links
-------------------

Every partition port is registered at the partition edge, and every link
between top and partition is pipelined in the top's channels. Flow control
uses credits or grants, never a combinational ready.

=============  ===============================  ==========================================
Link           Ports at the partition           Protocol
=============  ===============================  ==========================================
dump           cluster ``dmp_request``,         The cluster holds ``dmp_request`` at 1
               ``dmp_grant``, ``dmp_valid``,    while it has a record that no grant has
               ``dmp_data``                     claimed. A one-cycle ``dmp_grant`` makes it
                                                send its oldest record as 5 consecutive
                                                beats. Request and data leave through the
                                                same number of registers, and the top grants
                                                a cluster again only after that cluster's
                                                fifth beat.
dump           engine ``dmp_valid``,            The top merges records whole, round robin
               ``dmp_data``, ``dmp_credit``     over the clusters, and grants only with an
                                                engine credit. It starts with 4 credits, and
                                                the engine returns one with each record that
                                                leaves its queue.
command        ``cmd_valid``, ``cmd_data``,     One beat a command. The top starts with 4
               ``cmd_credit``, ``cmd_ready``    credits for each partition, and each
                                                partition returns one as it takes a command
                                                out of its queue. ``cmd_ready`` is 1 once the
                                                partition's reset sweep is done.
chip request   cluster ``chip_req_valid``,      Requests ``{channel[6:0], half}``, with 4
               ``chip_req_data``,               credits that the top returns as its request
               ``chip_req_credit``              queue frees. The top adds the cluster number.
chip fill      cluster ``chip_fill_valid``,     Fills ``{channel[6:0], half, chips[31:0]}``
               ``chip_fill_data``,              at ``[39:33]``, ``[32]`` and ``[31:0]``, with
               ``chip_fill_credit``             4 credits that the cluster returns as its fill
                                                queue frees.
measurement    engine ``meas_valid``,           Two consecutive beats a record, sent only
               ``meas_data``, ``meas_credit``   with 2 credits. The engine starts with 8
                                                credits, and the top returns one with each
                                                beat that leaves at ``meas_*``.
register ring  ``reg_in_valid``,                One 51-bit packet at a time travels the ring
               ``reg_in_data``,                 top, ``u_cluster0``, ``u_cluster1``,
               ``reg_out_valid``,               ``u_engine``, ``u_cluster2``, ``u_cluster3``
               ``reg_out_data``                 and back to the top. A partition that owns
                                                the address holds the packet until the
                                                access is done, then passes it on with the
                                                done bit set.
=============  ===============================  ==========================================

The internal register packet holds the write data or read data at
``[31:0]``, the address at ``[47:32]``, the write flag at ``[48]``, the done
flag at ``[49]`` and the error flag at ``[50]``. A packet that returns to the
top with done at 0 is answered with error status.

6.3 Commands
------------

The top takes commands into a queue, and sends each to the cluster of its
channel, to the engine, or to both (SETUP), once every destination has a
credit. Commands leave in the order they arrived. ``cmd_ready`` is 0 while the
core is in reset and until every partition reports its sweep done.

6.4 Register ring node
----------------------

The ring node runs on ``clk_ring``. It passes foreign packets on and answers
those for this block. Each access crosses to ``clk_core`` through one request
and acknowledge handshake. The request carries a toggle tag that the
acknowledge echoes, and the ring node ignores an acknowledge whose tag does
not match. The core side drives a busy level from the cycle it accepts a
request until its acknowledge ends, and after a ring reset the ring node sends
no request until it sees busy low through a synchronizer that resets to busy.
After its own reset the core side takes a request only once it has seen the
request low.

A write is performed in the same cycle in which its owner passes the packet on
with done set, and a partition performs no register write once its reset has
reached it. A flag in the top, taken from each partition's ring output, marks
a write passed on as done without error. The core side keeps, in a register
that no reset clears, whether the access it accepted was such a write. This
record is cleared while the request is low, and it is settled three core
cycles after a core reset, long before the ring node sees that reset through
its synchronizer. When the ring node sees the core reset while it waits for an
acknowledge, it answers from the acknowledge if one came, and otherwise from
the record: done for a performed write, and error status for any other access.
While the core-reset flag is set, the ring node answers every new access with
error status.


7. Floorplan
============

7.1 Outline
-----------

Each partition is sized for 60% utilization, counting macros and cells
together, at a height of 209.79 um (777 rows of 0.27 um). Macro sizes come
from the platform abstracts, and cell areas are estimates. The table below
gives the derivation.

=========  ==========================  ==========  ==========  ===========  =========
Partition  Macros                      Macro area  Cell area   Area at 60%  Width
=========  ==========================  ==========  ==========  ===========  =========
cluster    1 x ``fakeram7_256x32``,    8,020 um2   8,100 um2   26,870 um2   128.03 um
           4 x ``fakeram7_64x256``,
           4 x ``fakeram7_128x64``
engine     6 x ``fakeram_256x128``,    9,129 um2   5,600 um2   24,550 um2   121.50 um
           1 x ``fakeram_256x64``
=========  ==========================  ==========  ==========  ===========  =========

The macro sizes used are 8.36 x 42.0 um (``fakeram7_256x32``), 33.25 x 46.8 um
(``fakeram7_64x256``), 16.72 x 21.6 um (``fakeram7_128x64``), 16.72 x 84.0 um
(``fakeram_256x128``) and 16.72 x 42.0 um (``fakeram_256x64``).

Divided by the height, the areas give 128.07 um for the cluster, which is set
to 2,371 sites of 0.054 um (128.03 um), and 117.0 um for the engine. The
engine is set 4.5 um wider, at 2,250 sites (121.50 um). Its three macro
columns and the shape table take 66.9 um of its width at the foot, and each
pin edge needs a 5.4 um pin channel (section 7.4), so at 117 um only about
8 um of clear rows would remain between the shape table and the east column.
For this reason the engine may be up to about 10 um wider than its area
figure.

The outline was fixed again at RTL freeze by the same rule, from the cells of
the routed first revision, which include the clock tree and the hold buffers
at the SRAM inputs. The table below gives the derivation. The width is the
area at 60% divided by the height, rounded up to whole sites, and stays
within the outline's die area (29,200 um2 and 24,400 um2).

=========  ==========  ==========  ===========  ============  ==========
Partition  Cell area   Macro area  Area at 60%  Sites         Width
=========  ==========  ==========  ===========  ============  ==========
cluster    9,397 um2   8,020 um2   29,028 um2   2,563, 2,577  139.158 um
engine     5,430 um2   9,129 um2   24,265 um2   2,142, 2,153  116.262 um
=========  ==========  ==========  ===========  ============  ==========

Each sites column gives the figure at 60% and the figure used. At 116.262 um
the engine's foot holds its three macro columns, the shape table and a pin
channel beside each pin edge, with the middle column 21.8 um east of the
west one and 18 um between the shape table and the east column. The table
below gives the outline of both revisions and the utilization measured on
the final layouts of the flow (runs F12 to F15 of the runs table).

=========  ==========  ==================  ===========  ===========
Partition  Width       Height, REV 1 / 2   Final REV 1  Final REV 2
=========  ==========  ==================  ===========  ===========
cluster    139.158 um  209.79 / 195.75 um  60.3%        64.9%
engine     116.262 um  209.79 / 195.75 um  60.5%        65.2%
=========  ==========  ==================  ===========  ===========

7.2 Die and partitions
----------------------

The five partitions stand in one row along the long axis. ``u_cluster2`` and
``u_cluster3`` are mirrored about the vertical axis. The dump and command
pins of all four clusters then face the engine. A channel of 44 rows
(11.88 um) runs along the south and north sides of the row. Note that 12 um
is not a whole number of rows, and 45 rows (12.15 um) would break the 12 um
limit. The gaps between partitions and the margins at the west and east ends
are 11.988 um (222 sites). With the partition widths of RTL freeze the die
is 744.822 x 233.55 um (173,953 um2, 3.19 to 1) in the first revision and
744.822 x 219.51 um (163,496 um2, 3.39 to 1) in the second.

The table below gives the placement of the partitions. The second revision
keeps the same origins.

==============  ===========  =========  ========  ===================
Instance        Orientation  x (um)     y (um)    Size, REV 1 (um)
==============  ===========  =========  ========  ===================
``u_cluster0``  R0           11.988     11.88     139.158 x 209.79
``u_cluster1``  R0           163.134    11.88     139.158 x 209.79
``u_engine``    R0           314.280    11.88     116.262 x 209.79
``u_cluster2``  MY           442.530    11.88     139.158 x 209.79
``u_cluster3``  MY           593.676    11.88     139.158 x 209.79
==============  ===========  =========  ========  ===================

7.3 Layers and channels
-----------------------

The partitions route signals on M2 to M6 and carry supply straps up to M6.
The top routes signals on M2 to M7 and carries its supply mesh on M7 to M9.
Over a partition only M7 is free to the top, and M7 is vertical. East-west
signals of the top therefore run in the north or the south channel.

A channel of 11.88 um holds 247 M4 tracks and 185 M6 tracks. The M6 supply
straps in the channel take about 15% of M6, which leaves about 400 tracks. M2
and M3 serve the cells in the channel and short connections. To leave the
router room, at most 280 signals (70% of those tracks) may cross any cut of a
channel. The busiest cuts are the two beside the engine. The table below
counts the signals across the cut between ``u_cluster1`` and ``u_engine``. The
cut on the east side of the engine is its mirror image.

=================  =========================================  =====  ========
Signals            Makeup                                     North  South
=================  =========================================  =====  ========
dump bus           128 data, valid, 2 requests, 2 grants      133
command bus        64 data, 2 valids, 2 credits, 2 readies    70
sample trunk       64 data, valid, block start                       66
register ring      two links of 52                                   104
chip requests      two links of 10                                   20
chip fill bus      40 data, 2 valids, 2 credits                      44
test and clock     scan, scan enable, clock and reset                about 30
total                                                         203    264
=================  =========================================  =====  ========

These counts hold only with the following arrangement in the top:

* The dump streams of the two clusters on each side of the engine join into
  one 128-bit bus in the gap between them. The merge admits one record at a
  time, and only the granted cluster drives the bus.
* Fills travel on one 40-bit bus with a valid and a credit for each cluster.
* Commands travel on one 64-bit bus with a valid for each partition.
* The branch of the sample path to ``u_cluster0`` and ``u_cluster1`` leaves
  the trunk at stage 1 and takes its remaining registers west of the cut.
  Only the trunk then crosses it.

With a separate bus for each cluster, the same cut would carry 332 signals in
the north channel and about 370 in the south channel.

7.4 Macro placement
-------------------

Only R0, R180, MX and MY are allowed for a macro. All gates of the FinFET
process run one way, and a macro turned a quarter turn would put its gates
across them. The fakeram macros have their pins on the west edge on M4 when
placed in R0, and the orientation decides which way the pins face.

Each macro has a halo of 2.16 um (8 rows) on all sides. Beside its pin edge
a pin channel 5.4 um wide is held at 40% placement density for escape routes
and hold buffers. The hold buffers are needed because the macro views give a
hold time of 50 ps at all corners. At the fast corner the macro inputs (1,390
pins in a cluster, 902 in the engine) need added delay.

The table below gives the placement of the macros.

=========  ==============================  ======================================  ===========
Partition  Macros                          Place                                   Orientation
=========  ==============================  ======================================  ===========
cluster    4 x ``fakeram7_64x256``         two columns of two (93.6 um), at the    west MY,
           (accumulator banks)             west and east edges, each bank beside   east R0
                                           its lane
cluster    ``fakeram7_256x32`` (sample     a band near the south edge, where       R0
           buffer), 4 x                    samples and refills enter, the sample
           ``fakeram7_128x64`` (state      buffer in the middle with two state
           banks)                          banks on each side
engine     4 x ``fakeram_256x128`` (tap    west and middle columns of two (168     west MY,
           history)                        um) on the south edge, one pair in      middle R0
                                           each, pins facing the west bay
engine     2 x ``fakeram_256x128``         east column of two on the south edge,   R0
           (estimator state)               pins facing the east bay
engine     ``fakeram_256x64`` (shape       upright beside the foot of the middle   MY
           table)                          column on its east side, back to back
                                           with it, pins facing the east bay
=========  ==============================  ======================================  ===========

The combiner and smoother are placed in the west bay, beside the tap history.
The estimator, correction and discriminator are placed in the east bay,
between the shape table and the estimator state.

A column of two ``fakeram_256x128`` with its halos is 172.3 um tall and a
column of two banks 97.9 um, both below the 195.75 um of the second revision.
The shape table below the middle column would make it 168 + 42 = 210 um tall,
over the height of both revisions. The macros are placed below 193.6 um
(195.75 um less the halo) in the first revision as well, and the second
revision moves none of them.

7.5 Pins
--------

The table below gives the pin sides of the three levels. Buses are placed in
bit order along their edge, bit 0 first, west to east or south to north.

=========  =====  =====  ========================================================
Level      Edge   Layer  Ports
=========  =====  =====  ========================================================
top        west   M4     ``smp_in_*``, between 20 and 170 um from the south edge
top        east   M4     ``smp_out_*``, between 20 and 170 um from the south edge
top        north  M5     ``cmd_*`` and ``meas_*``, above the engine
top        south  M5     ``scan_*`` and ``test_mode``, ``ring_*``, the clocks and
                         resets near the middle of the edge, ``chip_*``
cluster    south  M5     ``scan_*`` and ``test_mode``, ``smp_*``, ``clk_core``,
                         ``rst_n``, ``cluster_id``, ``chip_*``, ``reg_in_*`` and
                         ``reg_out_*``
cluster    north  M5     ``dmp_*`` and ``cmd_*``, in the half toward the engine
engine     south  M5     ``clk_core``, ``rst_n``, ``smp_block_start``,
                         ``reg_in_*``, ``reg_out_*``, ``scan_*`` and
                         ``test_mode``
engine     north  M5     ``dmp_*``, ``meas_*`` and ``cmd_*``
=========  =====  =====  ========================================================

No partition has pins on its west or east edge. The cluster pins are placed
once, in the frame of the cluster, and appear mirrored in ``u_cluster2`` and
``u_cluster3``.

7.6 Second revision
-------------------

The tracking-processor subsystem to the north takes 6% of the die height
(14.01 um) along the north edge. The second revision gives up the
northernmost 52 rows (14.04 um). The die becomes 744.822 x 219.51 um and each
partition 195.75 um tall, with its width, origin and south edge unchanged.
The north channel moves down with the partitions' north edges and stays
11.88 um wide.

The top's west, east and south pins keep their exact coordinates. The north
pins keep their order and their x, and move down 14.04 um with the edge. The
west and east pins lie below 170 um and stay on the shorter edge. Each
partition keeps the coordinates of its south pins, and its north pins move
down with its north edge.

The table below gives the utilization of both revisions at the estimates.

=========  ================  ================  =======
Partition  First revision    Second revision   Limit
=========  ================  ================  =======
cluster    60.0%             64.3%             66%
engine     57.8%             61.9%             66%
=========  ================  ================  =======

The second revision scales utilization by 209.79 / 195.75. A partition may
therefore stand at no more than 61.6% in the routed first revision, counting
the clock tree and the hold buffers added after placement, for the second to
stay within 66%.

8. Clock tree specification
===========================

This section is frozen for the second revision, whose layouts rebuild the
trees to the same targets. The figures in it are targets, since no tree has
been built yet.

8.1 Trees
---------

Each partition has a ``clk_core`` tree rooted at the ``clk_core`` pin on its
south edge. The ``clk_core`` tree of the top runs from the pin in the middle
of the south edge to the five partition clock pins and to the registers of
the top. ``clk_ring`` has a small separate tree for the ring node. The
table below gives the targets.

==================  =============================  ======================  ==============
Tree                Insertion delay (target)       Skew (target)           Clock pin slew
==================  =============================  ======================  ==============
cluster             250 to 300 ps                  30 ps about the mean    50 ps at TT
engine              250 to 300 ps                  30 ps about the mean    50 ps at TT
top, to partitions  equal at the five pins,        10 ps between the pins  50 ps at TT
                    within 10 ps
top registers       delay to the partition pins    30 ps against the       50 ps at TT
                    plus the partition's           partition edge
                    insertion delay                registers
ring                not balanced to ``clk_core``   30 ps                   50 ps at TT
==================  =============================  ======================  ==============

The insertion target follows from a block of about 52,000 cells in this kit,
which had about 300 ps of insertion delay with an LVT tree. A cluster has
about 58,000 cells in 26,860 um2 and the engine about 40,000 in 25,490 um2.
The skew at the registers of port paths is held to 30 ps about the mean. The
sign-off limit in ASAP7 is given as 5% of the period (33.9 ps) or 30 ps, and
30 ps meets it either way. The slew limit at sign-off is 60 ps at the typical
corner.

8.2 Cells, layers and rules
---------------------------

The tree buffers are LVT cells: ``BUFx12_ASAP7_75t_L`` at the root and along
the trunk, and ``BUFx6f_ASAP7_75t_L`` and ``BUFx4_ASAP7_75t_L`` at the
leaves. The clock gates are the RVT cell behind ``rc_clock_gate``. In a partition the trunk runs on M5
and M6 and the leaves on M3 and M4. The top's trunk runs on M6 along the
south channel to the partition pins, and climbs to the north channel in the
gaps on M5 and M7. Trunk wires have double width and double spacing, and
leaf wires use the default rule.

8.3 Sinks
---------

SRAM clock pins are ordinary sinks of the register tree, balanced with the
registers around them and given no offset. The register beside each macro
captures the read data 240 ps after the clock edge at the macro (section
10.2), which leaves ample time without useful skew.

The lane clock gates stand below the partition trunk, and their clock
arrives about 100 to 150 ps before that of the lane registers. An enable path
into a gate has that much less time, and the enable of each gate must come
from a register placed next to it.

8.4 Balancing the top against the partitions
--------------------------------------------

A path across a partition edge runs from a register in a channel of the top
to a register at the partition edge, or back. The port and channel registers
of the top are therefore given a latency equal to the delay to the partition
pins plus the insertion delay of the partition, which its timing model
carries. On such a path the two clock branches share only the top's trunk,
so 5% on-chip variation costs about 28 ps on their 550 ps of unshared clock
path. Section 10 counts this.

8.5 Shift mode
--------------

In ``shift`` both clocks run in phase at 10 ns, and the ring tree is about
300 ps shorter than the clock path to the core registers of the top. The ring
registers stand in the middle of the top segment of chain 15, and the chain
returns to ``clk_core`` after them. A lockup latch stands at each change of
clock. The latch on ``clk_ring`` passes its bit at the falling edge, half a
ring period before the next core register samples, which meets hold without
added delay. Both hops are timed in ``shift`` as they stand.

In ``shift`` the paths from ``clk_ring`` to the D pins of core registers keep
the crossing bound of ``func`` (one core period) and are not checked for
hold. Hold repair would otherwise give the ring crossings into those pins
about 300 ps of buffers, which would break their bound in ``func``. The scan
flip-flops take their scan input in ``shift``, but the cells' timing arcs
check D whatever the scan enable holds.

9. Power
========

9.1 Grids
---------

The table below gives the supply grid of each level.

=========  =====  =========  =========  =================================
Level      Layer  Width      Pitch      Role
=========  =====  =========  =========  =================================
partition  M1     0.018 um   0.54 um    cell rails, on each row
partition  M2     0.018 um   0.54 um    over the M1 rails
partition  M5     0.120 um   1.35 um    vertical straps, joined to the
                                        macros' M4 supply pins
partition  M6     0.288 um   2.7 um     horizontal straps, the partition's
                                        supply pins
top        M5     0.120 um   2.7 um     vertical straps in the channels
top        M6     0.288 um   5.4 um     horizontal straps in the channels
top        M7     0.544 um   10.8 um    vertical, joins each partition's
                                        M6 straps
top        M8     1.6 um     10 um      horizontal mesh
top        M9     1.6 um     10 um      vertical mesh, under the bumps
=========  =====  =========  =========  =================================

Most of the drop at the kit's stock strap pitch sat in the M1 and M2 rails
between straps, so the partitions' M5 and M6 straps stand four times closer
than the stock pitch. The top's M8 and M9 straps stand every 10 um, so that
each bump on the 50 um array lands on straps of its own rail. A pitch of
1.35 um on M5 at the top gave 622 router faults in the channels, so the top
keeps 2.7 um there.

The pitch is that of each rail, and VDD and VSS straps alternate. The mesh is
fed from bumps on a 50 um array that land on M9. The chip supplies the bump
positions, and the static analysis places its sources there.

9.2 IR drop
-----------

A cell in a partition sees the drop of the top at the M6 pins of the
partition plus the drop inside it. The 2% limit per rail is therefore shared
between the levels. The table below gives the shares, at 0.63 V.

=========  =====  =========
Level      Share  Drop
=========  =====  =========
partition  0.5%   3.15 mV
top        1.5%   9.45 mV
total      2.0%   12.6 mV
=========  =====  =========

Each partition is analysed with its supply at its M6 pins.

9.3 Power
---------

Each SRAM macro is taken at 1.0 mW, an estimate from the abstracts. The 43
macros give 43 mW: 9 mW in each cluster and 7 mW in the engine. The power of
the cells comes from the activity of the workload run (section 11.1) and has
not been measured yet.

10. Timing budget
=================

10.1 Stage
----------

All setup budgets hold at the slow corner (SS, 0.63 V, 100 C) with 5%
on-chip variation. The table below gives the budget of one register stage.
Register figures are those of an LVT flip-flop at typical slews and loads.

=====================================  =================  ===============
Item                                   Inside partition   Across an edge
=====================================  =================  ===============
period                                 678.8 ps           678.8 ps
setup uncertainty                      20 ps              20 ps
clock variation on unshared branches   about 10 ps        about 28 ps
skew between the two registers         in the tree        up to 30 ps
clock to output and setup              about 105 ps       about 105 ps
logic and wire, before the 5% derate   about 520 ps       about 470 ps
=====================================  =================  ===============

Synthesis aims at a positive estimate with about 60 ps to spare, which
placement, scan and the clock tree then use up.

10.2 SRAM
---------

A fakeram read takes 218 ps in its typical-only view, plus the 10% derate
that such a view gets, or 240 ps. Each macro's read data is therefore
registered beside the macro, and read data appear 2 cycles after the request.
The setup time of 50 ps (55 ps derated) is counted on each path into a
macro, and the hold time of 50 ps applies at all corners (section 7.4).

10.3 Arithmetic
---------------

Every multiplier has registered operands and three stages: products of
narrow slices of one operand, their sum, and the user's own subtraction and
saturation. The shape-table interpolation takes three stages after a local
capture of the table word. In placement at the slow corner the nearest
engine path, the discriminator's upper slice product, had 8 ps to spare.

10.4 Partition ports
--------------------

Partition ports are registered on both sides of each edge, so the flat path
across an edge runs from one register to one register through the channel.
Of the 658.8 ps left after setup uncertainty, the partition keeps 208.8 ps for
its edge register's clock to output and its edge buffer, or for the edge
buffer and the register's setup. The top keeps 450 ps for its link register
and the channel wire. The minimum delay outside a partition port is 0 ps, and
hold across an edge is closed in the flat timing.

10.5 Top ports
--------------

The budgets at the top's ports count from the mean clock arrival at the
registers. The table below gives what each budget leaves inside the block,
after the setup uncertainty, for the path between the pin and its port
register.

================  ==========  ==========  ========  ===============================
Interface         Clock       Budget      Inside    Port register
================  ==========  ==========  ========  ===============================
sample input      678.8 ps    270 ps      388.8 ps  west margin, beside the pins
sample forward    678.8 ps    270 ps      388.8 ps  east margin, beside the pins
north links       678.8 ps    340 ps      318.8 ps  north channel, under the pins
chip links        678.8 ps    305 ps      353.8 ps  south channel, over the pins
register ring     10 ns       5 ns        4.98 ns   south channel
scan (shift)      10 ns       5 ns        4.98 ns   first or last register of the
                                                    chain
================  ==========  ==========  ========  ===============================

10.6 Fixed latencies
--------------------

The sample path has five registers, which gives a forward latency of 5
cycles against the limit of 6. The table below gives them.

=====  ========================  ========================================
Depth  Register                  Place
=====  ========================  ========================================
1      west port register        west margin, beside the pins
2      stage 1                   south channel, about 175 um east
3      stage 2                   south channel, about 350 um east
4      stage 3                   south channel, about 525 um east, which
                                 also feeds ``u_cluster2`` and
                                 ``u_cluster3``
5      east port register        east margin, beside the pins
=====  ========================  ========================================

The west branch leaves stage 1 and reaches ``u_cluster0`` and ``u_cluster1``
through two registers. Each cluster then gets a word from a register of
depth 4, 3 cycles after the west port register.

One estimator iteration of a channel must take at most 12 cycles, since the
next iteration of the same channel starts in the following cycle. The table
below gives the cycles of each step.

=======================================================  ======
Step                                                     Cycles
=======================================================  ======
read of the estimator state (``a``, ``tau``)             2
operand register                                         1
first complex product, subtraction and saturation (D)    3
operand register                                         1
second complex product, subtraction and saturation (a)   3
write-back of ``a``                                      1
total                                                    11
=======================================================  ======

The shape-table read (2 cycles) and the interpolation (3 cycles) run
alongside the state read, from a pass that starts 3 cycles earlier. Each
estimator context owns a 12-cycle pass on a phase wheel, context ``k``
starting at phase ``3k``. The memories keep every phase that is a multiple
of 3 free of the estimator: the history read for a new record uses phase 0,
the history clear of a SETUP phase 3 and the smoother's write phase 6. An
assertion in the estimator holds every iteration to 11 cycles from its state
read to its write-back.

10.7 Throughput
---------------

At one record per lane and slot, the engine must take 16 records in 320
cycles, or one in 20 cycles. At 4 iterations a record spends 44 cycles in
the estimator, so at least 3 records must be in the estimator at once. The
estimator holds up to 4, and their iterations interleave on the state and
shape-table macros. The merged dump link then carries 80 beats in 320
cycles.

10.8 Threshold voltages
-----------------------

SLVT cells stay at or below 35% of the cells in each level, and LVT is
unrestricted. The clock trees use no SLVT cells.

11. Verification
================

11.1 Testbench
--------------

The self-checking testbench runs at the top against the reference model, and
the partitions are tested where they stand. It runs in Verilator and in the
four-state simulator. The workload run enables all 512 channels with an
integration of one block and feeds one word in 192 cycles. The table below
gives the figures that it prints.

====================================  =====================================  =========
Figure                                Definition                             Limit
====================================  =====================================  =========
``channel_samples_per_kcycle``        correlated channel samples, counted    21,333 or
                                      from the measurement records, per      more
                                      1,000 cycles over whole blocks
``forward_latency_cycles``            cycles from a word at the west pins    6 or less
                                      to the same word at the east pins
====================================  =====================================  =========

The first limit is 512 channels x 512 samples per block of 12,288 cycles. The
workload runs four estimator iterations on every channel, which is the
engine's heaviest load. The other runs are those named in the design review
table, ``overruns``, which feeds three bursts of 30 blocks at one word in 5
cycles and reads every cluster's overrun counter after each (28, 56 and 84),
and ``t5``. In ``t5`` three channels ask for half A in block 0, and their
fills are held. One channel is then given a new satellite (CODE_PHASE, two
CHIPS and SETUP), one is disabled by SETUP, and the third goes through a core
reset, all before their fills arrive. Every late fill must be dropped, so each
window holds the chips last commanded, in the design and in the model, and the
new satellite's next record matches the model.

Five runs hold the faults repaired after release 1.0. ``request_hold`` holds
``chip_req_ready`` low for three blocks while 155 channels over the four
clusters request a half in every block, and checks that every request comes
out once and in order and that the windows end with the last fill of each
half. It then holds the link for a fourth request in one lane, which must be
lost with the chip-underrun flag set until a SETUP. ``overrun_recovery`` feeds
the overrun of review finding T9, a pause and three blocks at the legal rate,
then a second burst followed by first words exactly 10,304 cycles apart, and
checks the blocks that plan section 3.3 gives up, every other record and
each overrun counter. ``ring_reset_write`` cuts 128 ring writes to a shape
table word, a cluster bank word and a read-only register by a core reset 1
to 162 cycles after the header, and reads each word back: an error answer
must leave the old value and a done answer the new one. ``setup_collision``
meets 96 ring accesses of the estimator state and the shape table with a
SETUP of another channel, and 12 with LOOP or WEIGHTS, and checks every
record against the model. ``refill_slot_edge`` gives channel 37 the L1/E1
code rate (0x0444_4444) and a trailing tap that leaves half A between
samples 511 and 512 of block 0, and checks at the pins that its only
requests are half A with block 0's write-back and half B in block 4, and
that half A then reads the fill and not the chips last commanded. The
cluster's own list holds ``refill_slot_edge``, and its configuration runs
``t5``, ``overruns``, ``request_hold`` and ``overrun_recovery`` as extra
runs of the same testbench; the engine's runs ``ring_reset_write`` and
``setup_collision``, and the top's ``t5`` and ``refill_slot_edge``. The
top's own list holds ``ring_reset_write``, ``setup_collision`` and
``request_hold``, since a release counts only that list for the mutant
check, and the sign-off command takes at most twelve runs there.

Some runs also hold cases that the mutant check showed to be untested. The
refill run feeds its words in pairs on consecutive cycles, so that each
cluster's sample queue holds two, and releases the held fills of every cluster,
seven back to back for each. The backpressure run stalls the measurement link
until a record waits in the engine's front slot while its queue slot takes a
record of a later block and another signal type. The commands run sends a
command in the compute phase of the slot before its channel's, and SETUP
commands that meet the swap-in of a channel with another integration length. The integrations run has an L1C pilot
whose narrow early tap leaves a BOC(6,1) chip between the two samples of a
pair, with a prompt large enough that the discriminator shows that tap.

At each level the mutant check draws 30 mutants from all modules and 20 from
control logic. The mutants in the table below survive because no input
sequence can tell them from the design.

=======  ======================================  ==========================================
Level    Mutant                                  Reason
=======  ======================================  ==========================================
cluster  reset of ``prime`` and ``prime_1`` in   both follow ``load``, which the sequencer
         the lane lost                           resets, within two cycles of a reset that
                                                 lasts at least two ring cycles, and the
                                                 registers they steer are reset or loaded
                                                 again before their next use
cluster  ``in_block`` of the sample buffer       the top counts words from its own reset,
         stuck at 1                              which ends two cycles before the
                                                 cluster's, so the first word that a
                                                 cluster takes is always a block start
engine   reset of ``value_valid`` in the         it follows ``select_active``, which is
         combiner lost                           reset, one cycle later, and every stage
                                                 behind it is reset
engine   reset of ``shape_ready`` in the         the stages follow ``table_read``, which is
         estimator lost                          reset, within four cycles
engine   the estimator's ``result_i`` and        passes start at least 3 cycles apart, so
         ``result_q`` loaded in every cycle      the history term and the product hold from
                                                 offset 14 to the state write at offset 16
top      claim of a cluster's dump buffer        the record merge grants a cluster only on
         taken with no record waiting            a request that already reflects its last
                                                 claim
top      bit 6 of ``around`` stuck at 1 in the   for window bit 7, ``around`` is at least
         ``>= 33`` compare of the code NCO       36, so the compare holds either way
top      ``request_tag`` of the ring node, two   the bridge copies the tag on each accept,
         mutants                                 and a performed write needs the accept of
                                                 the request still up, so the tags agree
                                                 wherever they are compared, and the busy
                                                 level keeps every late acknowledge out
                                                 (review finding S6)
top      test enable of a lane clock gate        a lane changes only on a load or a
         stuck at 1                              sample, so its clock running while it
                                                 waits changes nothing
top      entry 7 of the measurement queue        entry 7 holds a beat only while the queue
         loaded in every cycle                   is full, when the engine has no credit
                                                 and its data stays at that beat
=======  ======================================  ==========================================

11.2 Project checks
-------------------

Short scripts of the project cover what the sign-off command does not. The
table below lists them.

==========================  ====================================================
Check                       Passes when
==========================  ====================================================
scan shift                  a pattern shifts through each chain (16 at the top,
                            8 in each partition) in ``shift`` on the netlist
four-state reset            no valid, ready, credit, request or grant at any
                            port is unknown once the reset sweep is done
flat timing                 setup and hold are met across the whole hierarchy
                            in both modes, at the slow and fast corners, on
                            the routed netlists and parasitics of all levels
utilization                 each partition is at most 60% in the first
                            revision and 66% in the second
channel widths              each channel, gap and margin of the top is at most
                            12 um wide
SLVT share                  at most 35% of the cells of each level are SLVT
pin sides, kept pins        each pin is on its side (section 7.5), and the
                            second revision's west, east and south pins match
                            the first revision's coordinates and its north pins
                            their order
estimator loop              each iteration takes at most 12 cycles from its
                            state read to its write-back in the workload run
==========================  ====================================================

A CI script also holds each placed level to the floorplan: macro orientation
(R0, R180, MX or MY), macro column heights in both revisions, keep-outs, pin
sides, scan chains and routing layers.

11.3 Status
-----------

The table below gives what has run and what has not. Figures name the run
record or the check that gave them.

==========================  ===================================================
Check                       Result
==========================  ===================================================
testbench, Verilator        passes at every level in the sign-off tool's
                            build, with the late-fill run ``t5`` and
                            ``refill_slot_edge``; workload figures 21,333
                            and 5 (run record 015)
coverage                    100% of lines at every level
mutants                     at or above the limit at every level (run
                            record 015 and section 11.1)
equivalence                 sign-off's check passes on the routed netlist of
                            every level of both revisions (run record 015)
four-state reset            passes
scan shift                  passes on every chain of every level and
                            revision, on the routed netlists
SLVT share                  within 35% at every level
channel widths, kept pins   pass in both revisions
estimator loop              passes
flat timing                 passes in both revisions and modes (func
                            setup +11.0 and +4.0 ps, hold +5.7 and +5.6
                            ps), with the second revision's threshold
                            swaps (run record 015)
clock trees                 miss the targets of section 8 in both revisions;
                            partition skew and SRAM pin slew meet them
                            (run records 010 to 012 and 015)
whole sign-off runs         SIGNOFF PASS with the release bars at every
                            level of both revisions, run level by level
                            (run record 015)
==========================  ===================================================
