=====================================================
Run 001: engine placement, multiplier depth and reset
=====================================================

The first placement of ``rc_engine`` (REV 1) missed the slow corner by
48.4 ps, with 8,290 ps of total negative slack. Synthesis had estimated a
miss of 40 ps on the same RTL.

The failing paths fell into three groups. The first stage of each shared
multiplier formed a whole 20 x 9 bit product and took about 630 ps after
placement. The discriminator's operand select fed its multiplier directly.
The partition reset went from the pin through a buffer tree to every flip-flop
with only 208.8 ps of the port budget left inside, and 168 endpoints failed
on it::

    Startpoint: u_discriminator.operand_b[17]
    Endpoint:   u_discriminator.u_product.part[3][26]
    slack (VIOLATED)                                  -48.4

Each multiplier became three stages (slice products, their sum, then the
user's subtraction and saturation) with registered operands, the shape-table
interpolation got three stages after a local capture of the table word, the
smoother's variable shift and its add got a stage each, and ``rst_n`` was
registered at the edge like every other port. The estimator's iteration
stays at 11 cycles from state read to write-back, and a full block of 512
records still passes without a drop.

The table below gives the figures before and after, from the flow's placement
report at the slow corner with an ideal clock.

============================  =============  =============
Figure                        Before         After
============================  =============  =============
synthesized cells             28,691         29,402
registers                     6,698          7,246
placed cells                  30,684         31,206
worst setup slack             -48.4 ps       +8.1 ps
total negative slack          -8,290 ps      0 ps
worst hold slack (no tree)    -7.9 ps        -8.2 ps
SLVT share                    9.1%           8.9%
============================  =============  =============

A placement of the same RTL with the clock 60 ps tighter gave +17.3 ps, and
runs of functionally equal RTL varied by about 5 ps. Hold was not repaired at
this stage.
