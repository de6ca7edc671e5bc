===============
Rhone-CORR runs
===============

1. Table of runs
================

The table below lists the runs that decided something, failed ones too, in
the order they were made. Setup and hold are the worst slack at the slow and
fast corners from the flow's own timing on the stage named; overflow is the
global router's, and DRC the detailed router's count. Area is the cell area
without macros. A record, where one was written, gives the cause and the
fix.

====  ===========  ====  ===========  =========  =========  =========  ========  =====  ==========  ======
Run   Level        REV   Stage        WNS        TNS        Hold       Overflow  DRC    Area (um2)  Record
====  ===========  ====  ===========  =========  =========  =========  ========  =====  ==========  ======
P1    rc_cluster   1     placement    +4.7 ps    0          -7.8 ps    n/a       n/a    8,811       none
P2    rc_engine    1     placement    -48.4 ps   -8,290 ps  -7.9 ps    n/a       n/a    4,967       001
P3    rhone_corr   1     placement    +55.4 ps   0          -8.1 ps    n/a       n/a    2,706       none
P4    rc_engine    1     placement    +8.1 ps    0          -8.2 ps    n/a       n/a    5,030       001
B1    rhone_corr   n/a   bench        n/a        n/a        n/a        n/a       n/a    n/a         002
F1    rc_cluster   1     final        +3.5 ps    0          +4.0 ps    679       0      9,563       003
F2    rc_cluster   2     final        +12.2 ps   0          +7.6 ps    223       0      9,569       003
F3    rc_engine    1     final        +11.6 ps   0          +6.6 ps    2         0      5,524       003
F4    rc_engine    2     final        +12.2 ps   0          +7.8 ps    10        0      5,511       003
G1    rhone_corr   1     global rt.   +21.8 ps   0          +10.3 ps   26,929    n/a    n/a         004
D1    rhone_corr   1     detail rt.   n/a        n/a        n/a        55        689    n/a         004
D2    rhone_corr   2     detail rt.   n/a        n/a        n/a        n/a       269    n/a         004
F5    rc_cluster   1     final        +7.8 ps    0          +7.2 ps    1,302     0      9,579       005
F6    rhone_corr   1     final        +14.4 ps   0          +9.4 ps    1         0      3,183       005
F7    rhone_corr   2     final        +10.6 ps   0          +10.5 ps   39        0      3,509       005
S1    rc_engine    1     sign-off     +10.6 ps   0          +7.4 ps    n/a       0      5,426       006
F8    rc_cluster   1     final        +0.1 ps    0          +6.4 ps    n/a       0      9,397       007
F9    rc_engine    1     final        +16.2 ps   0          +7.0 ps    n/a       0      5,527       007
S2    rc_cluster   1     sign-off     +5.5 ps    0          +6.4 ps    n/a       0      9,397       007
S3    rc_engine    1     sign-off     +14.7 ps   0          +7.9 ps    n/a       0      5,430       007
S4    rhone_corr   1     sign-off     n/a        n/a        n/a        n/a       0      n/a         007
F10   rhone_corr   1     final        +12.1 ps   0          +9.7 ps    n/a       0      n/a         007
F11   rhone_corr   2     final        +14.9 ps   0          +9.9 ps    n/a       0      n/a         007
S5    rc_cluster   1     sign-off     +5.5 ps    0          +6.4 ps    n/a       0      9,397       007
S6    rc_engine    1     sign-off     +14.7 ps   0          +7.9 ps    n/a       0      5,430       007
S7    rhone_corr   1     sign-off     +8.7 ps    0          +9.6 ps    n/a       0      2,946       007
G2    rhone_corr   1     global rt.   -51.7 ps   -816 ps    +9.2 ps    9         n/a    n/a         008
F12   rc_cluster   1     final        +8.7 ps    0          +6.7 ps    1,842     0      9,538       008
F13   rc_engine    1     final        +14.1 ps   0          +5.0 ps    9         0      5,596       008
F14   rc_cluster   2     final        +0.5 ps    0          +6.7 ps    372       0      9,609       008
F15   rc_engine    2     final        +15.0 ps   0          +7.7 ps    35        0      5,659       008
F16   rhone_corr   1     final        +11.2 ps   0          +10.5 ps   1         0      3,235       008
F17   rhone_corr   2     final        +13.5 ps   0          +10.2 ps   1         0      3,204       008
X1    rc_cluster   1     final        -0.2 ps    -0.2 ps    n/a        n/a       0      n/a         008
R1    rc_cluster   1     record       +3.8 ps    0          +4.4 ps    n/a       n/a    9,427       008
R2    rc_engine    1     record       +13.8 ps   0          +6.0 ps    n/a       n/a    5,499       008
R3    rc_engine    2     record       +16.5 ps   0          +7.7 ps    n/a       n/a    5,567       008
R4    rc_cluster   2     record       +1.8 ps    0          +6.4 ps    n/a       n/a    9,505       008
R5    rhone_corr   1     record       n/a        n/a        n/a        n/a       n/a    n/a         008
R6    rhone_corr   2     record       +8.5 ps    0          +9.4 ps    n/a       n/a    2,902       008
S8    rc_engine    1     sign-off     +13.8 ps   0          +6.0 ps    n/a       0      5,499       008
S9    rc_engine    2     sign-off     +16.5 ps   0          +7.7 ps    n/a       0      5,567       008
S10   rc_cluster   1     sign-off     +3.8 ps    0          +4.4 ps    n/a       0      9,427       008
S11   rhone_corr   1     sign-off     +13.8 ps   0          +10.3 ps   n/a       0      2,920       008
S12   rc_cluster   2     sign-off     +1.8 ps    0          +6.4 ps    n/a       0      9,505       008
F18   rc_cluster   1     final        +1.5 ps    0          +6.3 ps    1,210     0      9,326       009
F19   rc_engine    1     final        +3.0 ps    0          +6.9 ps    7         0      5,432       009
F20   rc_cluster   2     final        +1.9 ps    0          +6.3 ps    212       0      9,349       009
F21   rc_engine    2     final        +17.1 ps   0          +7.5 ps    1         0      5,392       009
F22   rhone_corr   1     final        +14.6 ps   0          +10.1 ps   1         0      3,282       009
F23   rhone_corr   2     final        +10.5 ps   0          +7.6 ps    1         0      3,268       009
K1    rc_cluster   1     clocks       +0.5 ps    0          +5.0 ps    n/a       n/a    n/a         009
K2    rc_cluster   2     clocks       +3.0 ps    0          +8.2 ps    n/a       n/a    n/a         009
K3    rc_engine    1     clocks       +7.0 ps    0          +6.8 ps    n/a       n/a    n/a         009
K4    rc_engine    2     clocks       +15.2 ps   0          +7.4 ps    n/a       n/a    n/a         009
R7    rc_engine    1     record       +7.0 ps    0          +6.8 ps    n/a       n/a    5,335       009
R8    rc_engine    2     record       +15.2 ps   0          +7.4 ps    n/a       n/a    5,300       009
R9    rc_cluster   1     record       +0.5 ps    0          +5.0 ps    n/a       n/a    9,215       009
R10   rc_cluster   2     record       +3.0 ps    0          +8.2 ps    n/a       n/a    9,246       009
R11   rhone_corr   1     record       +8.0 ps    0          +9.6 ps    n/a       n/a    2,911       009
R12   rhone_corr   2     record       +7.9 ps    0          +9.6 ps    n/a       n/a    2,851       009
S13   rc_engine    1     sign-off     +7.0 ps    0          +6.8 ps    n/a       0      5,335       009
S14   rc_cluster   1     sign-off     +0.5 ps    0          +5.0 ps    n/a       0      9,215       009
S15   rc_engine    2     sign-off     +15.2 ps   0          +7.4 ps    n/a       0      5,300       009
S16   rc_cluster   2     sign-off     +3.0 ps    0          +8.2 ps    n/a       0      9,246       009
R13   rhone_corr   1     record       +16.4 ps   0          +10.1 ps   n/a       n/a    2,968       009
R14   rhone_corr   2     record       -1.0 ps    -2.4 ps    +9.3 ps    n/a       n/a    2,972       009
S17   rhone_corr   1     sign-off     n/a        n/a        n/a        n/a       n/a    n/a         009
S18   rhone_corr   2     sign-off     -1.0 ps    -2.4 ps    n/a        n/a       n/a    n/a         009
F24   rhone_corr   1     final        +20.1 ps   0          +10.1 ps   1         0      3,282       009
F25   rhone_corr   2     final        +21.2 ps   0          +7.6 ps    1         0      3,267       009
K5    rhone_corr   2     slack        +9.0 ps    0          +9.3 ps    n/a       n/a    n/a         009
F26   rhone_corr   2     final        +21.7 ps   0          +7.5 ps    n/a       0      3,268       010
F27   rhone_corr   2     final        +6.5 ps    0          +0.6 ps    n/a       0      3,407       010
F28   rhone_corr   2     final        +3.6 ps    0          -2.8 ps    n/a       0      3,486       010
S19   rc_engine    1     sign-off     +7.0 ps    0          +6.8 ps    n/a       0      5,335       010
S20   rc_cluster   1     sign-off     +0.5 ps    0          +5.0 ps    n/a       0      9,215       010
S21   rc_cluster   2     sign-off     +3.0 ps    0          +8.2 ps    n/a       0      9,246       010
S22   rc_engine    2     sign-off     +15.2 ps   0          +7.4 ps    n/a       0      5,300       010
R15   rhone_corr   1     record       +19.0 ps   0          +10.1 ps   n/a       n/a    2,968       010
R16   rhone_corr   2     record       +9.0 ps    0          +9.3 ps    n/a       n/a    2,971       010
S23   rhone_corr   1     sign-off     +19.0 ps   0          +10.1 ps   n/a       n/a    2,968       010
S24   rhone_corr   2     sign-off     +9.0 ps    0          +9.3 ps    n/a       n/a    2,971       010
S25   rhone_corr   1     sign-off     +19.0 ps   0          +10.1 ps   n/a       0      2,968       010
S26   rhone_corr   2     sign-off     +9.0 ps    0          +9.3 ps    n/a       0      2,971       010
S27   rc_cluster   1     sign-off     +0.5 ps    0          +5.0 ps    n/a       0      9,215       011
S28   rc_engine    1     sign-off     +7.0 ps    0          +6.8 ps    n/a       0      5,335       011
S29   rc_cluster   2     sign-off     +3.0 ps    0          +8.2 ps    n/a       0      9,246       011
S30   rc_engine    2     sign-off     +15.2 ps   0          +7.4 ps    n/a       0      5,300       011
S31   rhone_corr   1     sign-off     +19.0 ps   0          +10.1 ps   n/a       0      2,968       011
S32   rhone_corr   2     sign-off     +9.0 ps    0          +9.3 ps    n/a       0      2,971       011
F29   rhone_corr   1     final        +22.5 ps   0          +6.2 ps    1         0      3,179       012
F30   rhone_corr   2     final        +21.5 ps   0          +10.0 ps   1         0      3,169       012
R17   rhone_corr   1     record       +26.0 ps   0          +6.1 ps    n/a       n/a    2,864       012
R18   rhone_corr   2     record       +17.1 ps   0          +9.6 ps    n/a       n/a    2,872       012
S33   rc_cluster   1     sign-off     +0.5 ps    0          +5.0 ps    n/a       0      9,215       012
S34   rc_engine    1     sign-off     +7.0 ps    0          +6.8 ps    n/a       0      5,335       012
S35   rc_cluster   2     sign-off     +3.0 ps    0          +8.2 ps    n/a       0      9,246       012
S36   rc_engine    2     sign-off     +15.2 ps   0          +7.4 ps    n/a       0      5,300       012
S37   rhone_corr   1     sign-off     +26.0 ps   0          +6.1 ps    n/a       0      2,864       012
S38   rhone_corr   2     sign-off     +17.1 ps   0          +9.6 ps    n/a       0      2,872       012
F31   rc_cluster   1     final        +4.5 ps    0          +5.9 ps    1,855     0      9,567       013
F32   rc_engine    1     final        +11.4 ps   0          +5.8 ps    1         0      5,391       013
F33   rc_cluster   2     final        +2.0 ps    0          +7.7 ps    259       0      9,621       013
F34   rc_engine    2     final        +12.0 ps   0          +7.0 ps    8         0      5,371       013
F35   rhone_corr   1     final        +23.2 ps   0          +8.0 ps    1         0      3,161       013
F36   rhone_corr   2     final        +25.0 ps   0          +9.8 ps    15        0      3,220       013
R19   rc_engine    1     record       +13.1 ps   0          +5.7 ps    n/a       n/a    5,293       013
R20   rc_engine    2     record       +21.5 ps   0          +6.3 ps    n/a       n/a    5,279       013
R21   rc_cluster   1     record       +6.7 ps    0          +4.5 ps    n/a       n/a    9,457       013
R22   rc_cluster   2     record       -0.45 ps   -0.45 ps   +7.2 ps    n/a       n/a    9,517       013
S39   rc_engine    1     sign-off     +13.1 ps   0          +5.7 ps    n/a       0      5,293       013
S40   rc_engine    2     sign-off     +21.5 ps   0          +6.3 ps    n/a       0      5,279       013
F37   rc_cluster   2     final        +2.0 ps    0          +7.7 ps    259       0      9,621       013
R23   rc_cluster   2     record       +3.9 ps    0          +7.2 ps    n/a       n/a    9,517       013
F38   rhone_corr   2     final        +21.6 ps   0          +10.3 ps   9         0      3,114       013
S41   rc_cluster   1     sign-off     n/a        n/a        n/a        n/a       0      9,457       013
S42   rc_cluster   2     sign-off     +3.9 ps    0          +7.2 ps    n/a       0      9,517       013
F39   rc_cluster   1     final        +4.5 ps    0          +5.9 ps    1,855     0      9,568       013
F40   rhone_corr   2     final        +21.6 ps   0          +10.3 ps   9         0      3,114       013
F41   rhone_corr   1     final        +21.1 ps   0          +9.9 ps    1         0      3,203       013
F42   rhone_corr   1     final        +24.9 ps   0          +9.9 ps    1         0      3,203       013
S43   rc_cluster   1     sign-off     +6.7 ps    0          +4.5 ps    n/a       0      9,457       013
S44   rc_cluster   2     sign-off     +3.9 ps    0          +7.2 ps    n/a       0      9,517       013
S45   rc_engine    1     sign-off     +13.1 ps   0          +5.7 ps    n/a       0      5,294       013
S46   rc_engine    2     sign-off     +21.5 ps   0          +6.3 ps    n/a       0      5,279       013
R24   rhone_corr   2     record       +19.5 ps   0          +10.2 ps   n/a       n/a    2,817       013
R25   rhone_corr   1     record       +22.8 ps   0          +9.2 ps    n/a       n/a    2,889       013
S47   rhone_corr   1     sign-off     +22.8 ps   0          +9.2 ps    n/a       0      2,889       013
S48   rhone_corr   2     sign-off     +19.5 ps   0          +10.2 ps   n/a       0      2,817       013
S49   rhone_corr   1     sign-off     +22.8 ps   0          +9.2 ps    n/a       0      2,889       013
S50   rhone_corr   2     sign-off     +19.5 ps   0          +10.2 ps   n/a       0      2,817       013
S51   rc_cluster   1     sign-off     +6.7 ps    0          +4.5 ps    n/a       0      9,457       014
S52   rc_engine    1     sign-off     +13.1 ps   0          +5.7 ps    n/a       0      5,293       014
S53   rc_cluster   2     sign-off     +3.9 ps    0          +7.2 ps    n/a       0      9,517       014
S54   rc_engine    2     sign-off     +21.5 ps   0          +6.3 ps    n/a       0      5,279       014
S55   rhone_corr   1     sign-off     +22.8 ps   0          +9.2 ps    n/a       0      2,889       014
S56   rhone_corr   2     sign-off     +19.5 ps   0          +10.2 ps   n/a       0      2,817       014
F43   rc_cluster   1     final        +4.6 ps    0          +8.1 ps    3,037     0      9,686       015
F44   rc_cluster   2     final        +13.7 ps   0          +6.8 ps    383       0      9,652       015
F45   rc_engine    1     final        +11.4 ps   0          +5.8 ps    4         0      5,391       015
F46   rc_engine    2     final        +12.0 ps   0          +7.0 ps    12        0      5,371       015
F47   rhone_corr   1     final        +21.6 ps   0          +6.8 ps    10        0      3,181       015
F48   rhone_corr   2     final        +20.9 ps   0          +9.8 ps    8         0      n/a         015
K6    rc_cluster   1     slack        +9.9 ps    0          +7.9 ps    n/a       n/a    n/a         015
K7    rc_cluster   2     slack        +9.3 ps    0          +6.6 ps    n/a       n/a    n/a         015
K8    rc_engine    1     slack        +13.1 ps   0          +5.7 ps    n/a       n/a    n/a         015
K9    rc_engine    2     slack        +21.5 ps   0          +6.3 ps    n/a       n/a    n/a         015
K10   rhone_corr   1     slack        +31.2 ps   0          +4.9 ps    n/a       n/a    n/a         015
K11   rhone_corr   2     slack        +18.0 ps   0          +9.4 ps    n/a       n/a    n/a         015
F49   rhone_corr   2     final        +23.2 ps   0          +9.8 ps    8         0      3,100       015
K12   rhone_corr   2     slack        +19.4 ps   0          +9.4 ps    n/a       n/a    n/a         015
R26   rc_cluster   1     record       n/a        n/a        n/a        n/a       n/a    9,576       015
R27   rc_cluster   2     record       n/a        n/a        n/a        n/a       n/a    9,548       015
S57   rc_engine    1     sign-off     +13.1 ps   0          +5.7 ps    n/a       0      5,293       015
S58   rc_engine    2     sign-off     +21.5 ps   0          +6.3 ps    n/a       0      5,279       015
R28   rhone_corr   1     record       n/a        n/a        n/a        n/a       n/a    2,866       015
R29   rhone_corr   2     record       n/a        n/a        n/a        n/a       n/a    2,804       015
S59   rc_cluster   1     sign-off     +9.9 ps    0          +7.9 ps    n/a       0      9,576       015
S60   rc_cluster   2     sign-off     +9.3 ps    0          +6.6 ps    n/a       0      9,548       015
S61   rc_cluster   1     sign-off     +9.9 ps    0          +7.9 ps    n/a       0      9,576       015
S62   rc_engine    1     sign-off     +13.1 ps   0          +5.7 ps    n/a       0      5,293       015
S63   rhone_corr   2     sign-off     +19.4 ps   0          +9.4 ps    n/a       0      2,804       015
S64   rhone_corr   1     sign-off     +31.2 ps   0          +4.9 ps    n/a       0      2,866       015
====  ===========  ====  ===========  =========  =========  =========  ========  =====  ==========  ======

Placement runs time the design with an ideal clock and before hold repair,
so their hold column is negative by design. The overflow of a final run is
that of its first global route; every detailed route after it closed. B1
is the first bench run on the full RTL, in which seven of the eight runs
failed. S2 to S4 are the first whole runs of record 007: S2 failed gate
simulation, S3 only its stale pending rows, and S4, the top, failed
crossings, equivalence and the RTL check before the machine's memory limit
stopped it. A second top run after those fixes failed sdc, exceptions and
LVS and was stopped. S5 to S7 are the whole runs after the fixes, each SIGNOFF PASS.
G2 is the first top layout of the new outline, whose shift constraints
timed the crossings' D pins (record 008). F12 to F17 are the layouts of
record 008, built at 4 threads from a clean checkout; F16 and F17 carry the
top's M9 supply pins. X1 is the cluster with trunk buffers ahead of its
clock tree, tried for the clock-tree specification and left out.

R1 to R6 are the sign-off command's runs of the checks that give the
recorded figures. R5 was stopped by the machine's memory limit, and R6 ran
on a top layout that the shift constraints of record 008 then replaced; it
failed the power check, which needs the partitions' verdicts, and the
``constrained`` check that led to that change. S8 to S12 are the whole runs
of record 008: S8, S9, S10 and S12 with the release bars, S11 with
``--record``.

F18 to F23 are the layouts of record 009, in which each SRAM clock pin
hangs on its nearest leaf; the clean checkout of the release built the same
layouts. K1 to K4 are the sign-off command's slack and clocks checks alone
on those partitions. R7 to R12 wrote the figures of every level on them; R11
and R12 ran on tops whose placement predated the partitions' new views and
were written again by R13 and R14 on the clean checkout, after S13 to S16.
S13 to S18 are the release runs of record 009. S17 and S18 were stopped
before their end and wrote no report, so their row gives only what their
logs print; the same layouts' figures are those of R13 and R14. F24 and F25 are the tops
after the release, whose repair on extracted wires aims 20 ps of setup, and
K5 is sign-off's slack check alone on F25.

F26 to F28 are the second revision's top with three changes tried for flat
timing (record 010): the repair on extracted wires aiming 30 ps, and each
partition clock pin one tree stage earlier with its leaf buffer taken out
(F27) or moved one level up (F28); none was kept, and their overflow was not
read. S19 to S22 are the partitions' whole runs with the release bars on the
clean checkout of record 010, whose layouts equal those of S13 to S16, and
which gave the same figures. R15 and R16 wrote the tops' figures on the
layouts of F24 and F25, built again on that checkout. S23 and S24 are the
tops' first whole runs, which ended in errors when the disk filled during
DRC and the mutants, so their DRC column is empty; S25 and S26 are the same
runs again, each SIGNOFF PASS with the release bars.

S27 to S32 are the whole runs of ``make signoff RELEASE=1`` run in one
piece on a clean checkout of ``2d79fde`` (record 011), each SIGNOFF PASS
with the release bars and the ``lock`` check; the layouts and figures equal
those of record 010.

F29 and F30 are the tops with a clock tree cell at least every 60 um
(record 012), built in the work tree against record 011's partitions, which
the same flow built again byte for byte. R17 and R18 wrote the tops'
figures on them.
S33 to S38 are the whole runs of ``make signoff RELEASE=1`` in one piece
on a clean checkout of ``cee0977`` (record 012), each SIGNOFF PASS with the
release bars and the ``lock`` check; the partitions' figures equal record
011's and the tops' those of R17 and R18.

F31 to F36 are the layouts of the repaired RTL (record 013), built in the
work tree at 4 threads. R19 to R22 are the sign-off command's record runs
of the figure checks on the partitions; R22 failed setup by 0.45 ps at the
cluster's ``cmd_data[29]``, which the routed ECO of F37 mends (a threshold
swap of one port buffer; the routed database before it equals F33's), and
R23 renewed the timing and power figures on F37. F38 is the second
revision's top on F37. S39 and S40 are the engines' whole runs on
``b444f02``. S41, the first revision's cluster on ``7b82ad7``, failed the
electrical check at two unbuffered input ports, and S42, the second
revision's cluster on ``600e0c3``, passed. The machine that held the build
folder of those runs was then shut down and the folder lost. The flow built
every level again at 4 threads: the partitions of F32 to F34 and F37 came
out with the same final figures, F39 is the first revision's cluster with
the port buffers of the final stage, F40 and F42 the tops with their routed
ECOs, and F41 the first revision's top before its ECO. R24 and R25 wrote the
tops' figures. S43 to S50 are the whole runs with the release bars and the
``lock`` check: the partitions on ``1a5d2a8``, each SIGNOFF PASS, the tops
on ``1939c73`` (S47, S48), which failed only the mutant check, and on
``fab035f`` (S49, S50), each SIGNOFF PASS with 30 checks.
S51 to S56 are the whole runs of ``make signoff RELEASE=1`` in one piece
on a clean checkout of ``37f40c7`` (record 014), each SIGNOFF PASS with the
release bars and the ``lock`` check; the layouts equal those of record 013,
and the figures those of S43 to S46, S49 and S50.

F43 to F47 are the layouts of the RTL with the refill request at the slot
edge (record 015), built in the work tree at 4 threads; F48 is the second
revision's top before its routed swaps, whose row gives the figures of the
repair on extracted wires, since its final report was written over by F49,
the same top with the swaps. K6 to K12 are the sign-off command's slack and
electrical checks alone, each with ``--record``. R26 to R29 wrote the
size, area, wire, exception and constraint figures, and power in the
clusters only. S57 to S64 are the whole runs with the release bars and the
``lock`` check. S57 and S59 passed, but a second ``make`` call for the
tops started the partitions' runs again as its prerequisites before it was
stopped, which emptied their folders; S61 and S62 are the same runs made
again, and S63 and S64 are the tops, whose ``levels`` check reads the
partitions' verdicts.

``signoff.csv`` holds the main figures of each level and revision under the
names ``LEVEL-rREV``, written by the sign-off command's ``--record`` option
in runs of the checks that give them (record 008), and the whole runs are
compared with it.

2. CI wall time
===============

The table below gives the wall time of CI runs on a clean checkout. CI's
time counts from its first step to its verdict, package installation
included.

=============================  ==========  =============================================
CI run                         Wall time   Steps
=============================  ==========  =============================================
last CI of record 007          4,769 s     every step one after another
layouts of record 008          14 min      six layouts to GDS, three at a time at 4
                                           threads (the layout part of ``make
                                           signoff``), measured on the clean checkout
CI of commit c7b9501           1,290 s     the steps side by side in four slots
                                           (``ci.mk``), as reported by the CI service
``make ci`` of commit 71805c3  1,453 s     the same on a clean checkout on this
                                           machine, 29 of 29 steps passing
CI of commit ca4bd4f           1,476 s     the same, as reported by the CI service
``.ci/run`` of commit 3c2b2b3  1,501 s     the CI script with an empty HOME on a
                                           clean checkout on this machine, 29 of 29
                                           steps passing
CI of commit 2d79fde           1,419 s     the same steps, as reported by the CI
                                           service
CI of commit dd5062e           1,847 s     the same steps, as reported by the CI
                                           service
``.ci/run`` of commit 1ac1b8e  1,728 s     the same steps on a clean checkout on
                                           this machine, with two top layouts and
                                           flat timing beside it for 15 minutes
                                           (record 012, section 6)
``.ci/run`` of commit 7d2637a  1,611 s     the new order, sign-off steps at 4 cores,
                                           on a clean checkout on this machine with
                                           nothing beside it, 29 of 29 steps passing
                                           (``make ci`` 1,603 s)
``.ci/run`` of commit 5eff1cc  1,436 s     the same with the top's bench step at 6
                                           cores, on a clean checkout on this
                                           machine with nothing beside it, 29 of 29
                                           steps passing (``make ci`` 1,432 s)
CI of commit 067e4d7           1,072 s     the same steps with the top's bench list
                                           of 12 runs, as reported by the CI service
``.ci/run`` of commit 7479e05  1,469 s     the same steps on a clean checkout on
                                           this machine with an empty HOME and
                                           nothing beside it, 29 of 29 steps passing
``.ci/run`` of commit 95b2a0e  1,629 s     the same steps with the cluster's bench
                                           list of 9 runs, on a clean checkout on
                                           this machine with an empty HOME and
                                           nothing beside it, 29 of 29 steps passing
                                           (``make ci`` 1,610 s)
=============================  ==========  =============================================

CI runs its steps side by side in four slots (``ci.mk``): since
``4aca27a`` the top's bench step and the four partition layouts first, each
top as soon as its partitions are routed, the partitions' bench steps after
their second layout, and each revision's equivalence, early sign-off and
floorplan checks once its top is routed. Layouts run at 4 threads,
sign-off steps at 4 cores and the top's bench step at 6 (since
``5eff1cc``). Its own wall time is printed at its end, and
each result line gives the step's start and duration (since ``1ac1b8e``).
The first CI of the side-by-side schedule took 1,290 s (21.5 minutes),
within the aim of 30 minutes; its 90 minute time-out stays as a bound on a
stalled step. The CI service's run of ``dd5062e`` took 1,847 s on the same
steps as the 1,419 s before it, past the aim; the new order took 1,436 s
on this machine (record 012, section 6).
