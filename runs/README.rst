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
B1    rhone_corr   n/a   bench        7 of 8 runs fail                                             002
F1    rc_cluster   1     final        +3.5 ps    0          +4.0 ps    0         0      9,563       003
F2    rc_cluster   2     final        +12.2 ps   0          +7.6 ps    0         0      9,569       003
F3    rc_engine    1     final        +11.6 ps   0          +6.6 ps    0         0      5,524       003
F4    rc_engine    2     final        +12.2 ps   0          +7.8 ps    0         0      5,511       003
G1    rhone_corr   1     global rt.   +21.8 ps   0          +10.3 ps   26,929    n/a    n/a         004
====  ===========  ====  ===========  =========  =========  =========  ========  =====  ==========  ======

Placement runs time the design with an ideal clock and before hold repair,
so their hold column is negative by design.
