===================================
Rhone-CORR interface specification
===================================

1. Ports
========

The top's ports are listed below by interface. Budgets count from the mean
clock arrival at the registers.

==============  ==================================================================================================================  =====  ===========  =============
Interface       Ports                                                                                                               Edge   Clock        Budget
==============  ==================================================================================================================  =====  ===========  =============
sample input    ``smp_in_valid``, ``smp_in_data[63:0]``                                                                             west   clk_core     270 ps in
sample forward  ``smp_out_valid``, ``smp_out_data[63:0]``                                                                           east   clk_core     270 ps out
measurement     ``meas_valid``, ``meas_data[127:0]``, ``meas_ready``                                                                north  clk_core     340 ps
command         ``cmd_valid``, ``cmd_data[63:0]``, ``cmd_ready``                                                                    north  clk_core     340 ps
chip request    ``chip_req_valid``, ``chip_req_channel[8:0]``, ``chip_req_half``, ``chip_req_ready``                                south  clk_core     305 ps
chip fill       ``chip_fill_valid``, ``chip_fill_channel[8:0]``, ``chip_fill_half``, ``chip_fill_data[31:0]``, ``chip_fill_ready``  south  clk_core     305 ps
register ring   ``ring_in_valid``, ``ring_in_data[31:0]``, ``ring_out_valid``, ``ring_out_data[31:0]``                              south  clk_ring     5 ns
clocks, resets  ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``                                                          south  none         asynchronous
test            ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``                                                   south  both, 10 ns  5 ns in shift
==============  ==================================================================================================================  =====  ===========  =============

1.1 Sample input and forward
----------------------------

A word is taken in every cycle in which ``smp_in_valid`` is 1. Sample ``j``
of a word is ``[8j+7:8j]``, with I in its upper and Q in its lower nibble,
and sample 0 is the earliest. Every word taken leaves on ``smp_out_*``
exactly 5 cycles later, with ``smp_out_valid`` at 1. Words come at least 4
cycles apart, and the first words of consecutive blocks at least 10,304
cycles (64 x 161) apart. While the core is in reset, words are dropped and
``smp_out_valid`` is 0.

1.2 Valid/ready links
---------------------

The measurement, command, chip-request and chip-fill links are valid/ready
links with a ready latency of 2 cycles. One word is transferred in every
cycle in which valid is 1, and the source may set valid in cycle ``t`` only
if ready was 1 in cycle ``t-2``. While the core is in reset, every ready and
valid that the top drives is 0.

``chip_req_ready`` may stay low for any time. A channel can have 3 refill
requests outstanding, from their write-back until their fills are written,
and its cluster keeps those that have not yet left it. The top holds up to 4
requests of each cluster. The requests of one channel leave in the order in
which the channel made them, each once, and requests of different channels
leave in any order. A request made while 3 of its channel are outstanding is
lost, and the channel's records then carry the chip-underrun flag until a
SETUP of the channel (plan, section 4.4). A SETUP discards the requests of
its channel that have not yet left the cluster.

1.3 Register ring
-----------------

A ring packet is two words on consecutive valid cycles: a header and a data
word. The table below gives the header.

=========  ========  ===================================================
Bits       Field     Meaning
=========  ========  ===================================================
[31:28]    node      5 for this block
[27]       write     1 write, 0 read
[26]       done      set by the node that answered
[25]       error     set with done when the access was not performed
[24:16]    tag       passed on unchanged
[15:0]     address   register word address (section 3)
=========  ========  ===================================================

A packet whose node is 5 and whose done bit is 0 is taken by this block. It
is returned later on ``ring_out_*`` with done at 1, the error bit set as
section 3 gives, and, for a read, the data word replaced by the register's
value. Every other packet is passed on unchanged, one cycle later, or up to
three cycles later while the node inserts an answer; words keep their order,
and an answer never overtakes a waiting word. The data word is the next
valid word after its header, so idle cycles may stand between them. A packet
for this block that arrives while an earlier one is being answered is
returned at once with done and error at 1 and is not performed. An answer
with error status carries data 0 for a read and the write data for a write.

1.4 Resets at the pins
----------------------

Each reset must be held low for at least 3 cycles of its own clock. The
table below gives what is seen at the pins around each reset.

==========================================  =========================================
Event                                       Seen at the pins
==========================================  =========================================
``rst_core_n`` falls                        within 8 core cycles every valid and
                                            ready that the top drives is 0, and
                                            sample words are dropped
``rst_core_n`` rises                        the core logic leaves reset 37 core
                                            cycles later; ``cmd_ready`` rises once
                                            every partition has finished its reset
                                            sweep, about 300 core cycles after that
``rst_ring_n`` rises                        the ring node takes packets from its
                                            third ``clk_ring`` edge on
==========================================  =========================================

The upstream ring must be idle around a ring reset, because a reset in the
middle of a packet leaves the node out of step with its words. The shape
table is not cleared by any reset, and must be written before a channel of
that signal type is enabled.

2. Commands
===========

A command is one 64-bit word. The table below gives its fields.

=========  =========  ===================================================
Bits       Field      Meaning
=========  =========  ===================================================
[63:60]    opcode     see the opcode table
[59:51]    channel    channel number, 0 to 511
[50:48]    reserved   0
[47:0]     payload    by opcode
=========  =========  ===================================================

The table below lists the opcodes. The cluster and engine columns say which
partition acts on each.

======  =============  ==================================================  =====  ======
Code    Name           Payload                                             Clus.  Engine
======  =============  ==================================================  =====  ======
0x0     NOP            none                                                no     no
0x1     CARRIER_FREQ   [31:0] carrier frequency                            yes    no
0x2     CODE_RATE      [31:0] code rate, at most 2^28                      yes    no
                       (plan, section 4.4)
0x3     CARRIER_PHASE  [31:0] carrier phase                                yes    no
0x4     CODE_PHASE     [31:0] fraction, [37:32] window position,           yes    no
                       [43:38] segment position, 0 to 32
0x5     TAPS           [7:0] narrow, [15:8] wide, [23:16] reflected        yes    no
                       offset
0x6     SETUP          [11:0] integration length, [13:12] signal type,     yes    yes
                       [14] enable
0x7     CHIPS          [31:0] chips, [32] half (0 A, 1 B)                  yes    no
0x8     WEIGHTS        [15:0] beta, [31:16] rho                            no     yes
0x9     LOOP           [3:0] shift, [5:4] iterations minus 1,               no     yes
                       [17:6] initial tau
others  none           ignored, and counted by the top                     no     no
======  =============  ==================================================  =====  ======

Payload bits that an opcode does not list are ignored.

Effects in the cluster:

* CARRIER_FREQ, CODE_RATE and CARRIER_PHASE replace their field.
* CODE_PHASE replaces the code phase fraction, the window position and the
  segment position.
* TAPS writes the next offsets, and the current ones too when the channel is
  disabled. The lane takes the next offsets at the start of the channel's
  next integration.
* SETUP writes the signal type and enable, writes the integration length,
  and clears the block count and flags, so the channel's next slot starts a
  new integration. It also ends the channel's outstanding refill requests.
* CHIPS writes one half of the chip window. It answers the channel's oldest
  outstanding refill request if that request is for the same half.

Effects in the engine:

* SETUP with enable at 1 clears the channel's tap history, so that its next
  record restarts it.
* WEIGHTS replaces rho and beta.
* LOOP replaces the shift and the iteration count, sets tau, and clears
  ``a`` and ``d``.

3. Registers
============

Register addresses are 16-bit word addresses of 32-bit registers. Bits
``[15:13]`` select the unit: 0 to 3 a cluster, 4 the engine, 7 the top. An
access to another unit, to an unmapped address, or a write to a read-only
register, returns error status, performs nothing and reads 0. Reserved bits
must be written as 0.

3.1 Cluster registers
---------------------

================  ==========================================  ====  ==========================
Address [12:0]    Register                                    Mode  Content
================  ==========================================  ====  ==========================
0_bb00_cccc_ccch  bank word half                              RW    bank ``bb`` (0 phase, 1 rate,
                                                                    2 channel, 3 chip), channel
                                                                    ``c``, half ``h`` (0: [31:0])
1_0000_0000_0lll  drop counter of lane ``l``                  RO    16 bits, saturating
1_0000_0000_0100  overrun counter                             RO    16 bits, saturating
1_0000_0000_0101  cluster status                              RO    [1:0] cluster id, [8] sweep
                                                                    done
================  ==========================================  ====  ==========================

3.2 Engine registers
--------------------

================  ==========================================  ====  ==========================
Address [12:0]    Register                                    Mode  Content
================  ==========================================  ====  ==========================
0_000a_aaaa_aaah  shape table word half                       RW    address ``a``, half ``h``
0_1ccc_cccc_ccww  estimator state quarter                     RW    channel ``c``, bits
                                                                    ``[32w+31:32w]``
1_0000_0000_0000  records processed                           RO    32 bits, wrapping
1_0000_0000_0001  records held for an earlier one             RO    32 bits, wrapping
1_0000_0000_0010  engine status                               RO    [8] sweep done
================  ==========================================  ====  ==========================

3.3 Top registers
-----------------

================  ==========================================  ====  ==========================
Address [12:0]    Register                                    Mode  Content
================  ==========================================  ====  ==========================
0_0000_0000_0000  identity                                    RO    0x5243_0001
0_0000_0000_0001  unknown commands                            RO    16 bits, saturating
0_0000_0000_0010  block count                                 RO    blocks started, 32 bits
================  ==========================================  ====  ==========================

4. Collisions
=============

A channel is in use in a cluster from the start of its swap window until its
write-back is done, and in the engine while its record is in the combiner,
smoother or estimator. A command or register write of part of a bank word
is a read followed by a write. The table below gives each case.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - command or register write to a channel in use
     - held until the channel leaves use, then applied, so it takes effect from the channel's next slot (cluster) or next record (engine). Later commands to that partition wait behind it.
       Whether a command taken at the pins less than 100 cycles before its channel's swap window is applied in that slot or held is free.
   * - read-modify-write started, then that channel's swap-in
     - the swap-in waits until the write is done
   * - command or register access and a swap on one bank, other channels
     - the swap goes first, and the other waits for the next free cycle
   * - refill of a half that a tap still uses
     - not requested, because a half is requested only once the trailing tap has left it
   * - refill later than its use
     - the lane uses the chips in the window, and the record's underrun flag is set
   * - refill for a channel in use
     - written at once, and the lane keeps the window it read at swap-in
   * - chip fill that does not answer the channel's oldest outstanding request when the cluster applies it (no request outstanding, the oldest is for the other half, or the channel has lost a request)
     - dropped, with no change to the chip bank, the flags, the counters or the records. It frees its place as a written fill does, so ``chip_fill_ready`` is not held back
   * - CHIPS that answers a request that has not yet left the cluster
     - the request still leaves, and its fill is dropped
   * - SETUP and CHIPS for both halves while a fill of the channel is still on its way
     - a fill that the cluster applies before the CHIPS of its half is overwritten by it, and a later one is dropped, so the window holds the CHIPS data either way unless the channel has requested that half again in between
   * - dump buffer full at a dump
     - the record is dropped and counted, and the lane's next record has bit 487 set
   * - accumulator overflow
     - the accumulator saturates, and the tap's flag is set
   * - record of a channel whose earlier record is still in the engine
     - held at the head of the dump queue until that record's last write-back is done
   * - tap settings changed during an integration
     - the new offsets apply from the next integration start, and each record is formed with one set, which it carries
   * - ring access while the core is in reset
     - error status, and the access is not performed
   * - core reset during a ring access
     - a write that its owner performed before the reset is answered with done, and one that was not performed with error status. A read is answered with its value if that came back before the reset, and otherwise with error status and data 0. The core side, once out of reset, waits for the request to be low before it takes another
   * - register access to a bank word, the shape table or the estimator state during the reset sweep
     - performed once the partition's sweep is done. The counter and status registers answer at once
   * - register read of a channel in use
     - the cluster answers with the bank word as it stands; the engine holds
       a state read until the channel leaves use
   * - register write to the chip bank
     - written as any bank word, and the channel's outstanding refill
       requests are left as they are
   * - register write to a shape-table word that a record in the estimator reads
     - each table read of the record sees the word as it stands at that read, so a record may use the old and the new value
   * - ring reset during a handshake
     - the core side finishes or drops the access whole, and its late acknowledge is ignored

