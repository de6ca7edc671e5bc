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
lists the levels. Cell counts are estimates until the first synthesis.

=========  ==============  ==============================  ===========  ======
Level      Module          Instances                       Cells (est)  SRAMs
=========  ==============  ==============================  ===========  ======
top        ``rhone_corr``  1                               25,000       0
cluster    ``rc_cluster``  ``u_cluster0`` to ``u_cluster3``  58,000 each  9 each
engine     ``rc_engine``   ``u_engine``                    40,000       7
=========  ==============  ==============================  ===========  ======

The sizing parameter ``LANES`` (package ``rc_pkg``) sets the lanes of a
cluster. It is 4, which gives 32 channels a lane and 512 channels in all.

Channel ``c`` (0 to 511) lives in cluster ``c[8:7]``, lane ``c[6:5]`` and
slot ``c[4:0]`` of that lane.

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
* the ring node answers an access that is outstanding, or that arrives while
  the core is in reset, with error status, and performs nothing.

Reset of the ring domain alone:

* the ring node returns to idle and forwards nothing until the reset ends;
* the core side finishes or drops an access that it has accepted, whole, and
  the ring node ignores its acknowledge (section 7.4);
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
clock.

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

Block ``n`` is written into buffer half ``n mod 2``. If the first word of
block ``n+2`` arrives while block ``n`` is still being processed, the samples
of block ``n`` can be overwritten. The cluster counts each such event in its
overrun counter. It does not repair the block.

3.4 Reset sweep
---------------

After a core reset each cluster writes every channel word with its enable at
0 and every accumulator word with a block count of 0 (128 writes to the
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
refill unit     holds two refill-pending flags for each channel, sends
                refill requests and writes refills into the chip bank
command node    takes commands and register accesses for the cluster
==============  ==========================================================

4.2 Memories
------------

Every memory is a single-port macro without write mask, behind a wrapper.
The table below gives each memory and its word layout. Bit ranges are
inclusive, and unlisted bits are written as 0.

===============  ==================  =====  ====================================
Memory           Macro               Count  Word layout
===============  ==================  =====  ====================================
sample buffer    fakeram7_256x32     1      4 samples, sample ``k`` at
                                            ``[8k+7:8k]``; address
                                            ``{half, word[6:0]}``
accumulator      fakeram7_64x256     1 per  word 0 at address ``2*slot``,
bank                                 lane   word 1 at ``2*slot+1``
phase bank       fakeram7_128x64     1      ``[31:0]`` carrier phase,
                                            ``[63:32]`` code phase fraction
rate bank        fakeram7_128x64     1      ``[31:0]`` carrier frequency,
                                            ``[63:32]`` code rate
channel bank     fakeram7_128x64     1      see 4.3
chip bank        fakeram7_128x64     1      ``[31:0]`` half A (window
                                            positions 0 to 31), ``[63:32]``
                                            half B (positions 32 to 63)
===============  ==================  =====  ====================================

Accumulator word 0 holds accumulators 0 to 11 (accumulator ``k`` at
``[20k+19:20k]``), the block count at ``[251:240]``, the chip-underrun flag
at ``[252]`` and the overflow flags of taps 0 to 2 at ``[255:253]``.
Accumulator word 1 holds accumulators 12 to 23 (accumulator ``k`` at
``[20(k-12)+19:20(k-12)]``), the overflow flags of taps 3 to 5 at
``[242:240]`` and the integration length at ``[254:243]``.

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
unsigned, below 2^31), sample ``n`` has ``Phi_n = Phi + n*r mod 2^38``.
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
that value differs between samples 0 and 511 of the slot, the trailing tap has
left the half it started in, and the refill unit requests that half and sets
its pending flag. A refill write clears the flag.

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
                                         ``[15:0]`` shape ``S``,
                                         ``[31:16]`` slope ``D``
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
(``o_t`` as in 4.4). Each is corrected by the modeled reflection,
``T'_t = sat_20(T_t - ((a * R(|delta_t + tau|)) >>> 14))``, with ``|x|``
taken before ``min``. The corrected prompt is ``D``.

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

==========  ===============================  ==========================================
Link        Ports at the partition           Protocol
==========  ===============================  ==========================================
dump        cluster ``dmp_request``,         The cluster holds ``dmp_request`` at 1
            ``dmp_grant``, ``dmp_valid``,    while it has a record that no grant has
            ``dmp_data``                     claimed. A one-cycle ``dmp_grant`` makes it
                                             send its oldest record as 5 consecutive
                                             beats. Request and data leave through the
                                             same number of registers, and the top grants
                                             a cluster again only after that cluster's
                                             fifth beat.
dump        engine ``dmp_valid``,            The top merges records whole, round robin
            ``dmp_data``, ``dmp_credit``     over the clusters, and grants only with an
                                             engine credit. It starts with 4 credits, and
                                             the engine returns one with each record that
                                             leaves its queue.
command     ``cmd_valid``, ``cmd_data``,     One beat a command. The top starts with 4
            ``cmd_credit``, ``cmd_ready``    credits for each partition, and each
                                             partition returns one as it takes a command
                                             out of its queue. ``cmd_ready`` is 1 once the
                                             partition's reset sweep is done.
chip        cluster ``chip_req_valid``,      Requests ``{channel[6:0], half}``, with 4
request     ``chip_req_data``,               credits that the top returns as its request
            ``chip_req_credit``              queue frees. The top adds the cluster number.
chip fill   cluster ``chip_fill_valid``,     Fills ``{channel[6:0], half, chips[31:0]}``
            ``chip_fill_data``,              at ``[39:33]``, ``[32]`` and ``[31:0]``, with
            ``chip_fill_credit``             4 credits that the cluster returns as its fill
                                             queue frees.
measurement engine ``meas_valid``,           Two consecutive beats a record, sent only
            ``meas_data``, ``meas_credit``   with 2 credits. The engine starts with 8
                                             credits, and the top returns one with each
                                             beat that leaves at ``meas_*``.
register    ``reg_in_valid``,                One 51-bit packet at a time travels the ring
ring        ``reg_in_data``,                 top, ``u_cluster0``, ``u_cluster1``,
            ``reg_out_valid``,               ``u_engine``, ``u_cluster2``, ``u_cluster3``
            ``reg_out_data``                 and back to the top. A partition that owns
                                             the address holds the packet until the
                                             access is done, then passes it on with the
                                             done bit set.
==========  ===============================  ==========================================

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
request low. The ring node ends an outstanding access with error status when
its synchronized core-reset flag rises, and answers every access with error
status while that flag is set.
