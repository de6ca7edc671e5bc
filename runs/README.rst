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
``signoff.csv`` holds the main figures of S2, S3 and S7, written by the
sign-off command's ``--record`` option, and the later runs are compared
with it.
