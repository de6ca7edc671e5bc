=================================================
Run 007: whole sign-off of every level, REV 1
=================================================

The three levels of the first revision went through whole runs of the
sign-off command, partitions first. Each run holds both modes (func and
shift) at the slow, typical and fast corners. The first runs showed five
causes of failure, each fixed in the design's flow, constraints, bench or
sign-off configuration before the runs were repeated. The layouts come
from the flow at 4 threads.

1. First runs
=============

The first whole runs failed on these items::

    rc_cluster   FAIL  gatesim      0 of 16 items passed, 2568 s
                       MISMATCH [cycle 1] smp_out_valid with no word in flight
    rc_engine    FAIL  gatesim      16 of 17 items passed (pending row only)
    rhone_corr   FAIL  crossings    3 of 5 items passed
                 FAIL  equiv        5 of 6 items passed
                       16 of 1220 macro inputs differ: u_engine/scan_in[0] ...
                 FAIL  rtl          5 of 6 items passed (the same 16 pins)

Gate simulation starts from random register states. The partitions'
synchronous reset takes a few cycles to arrive, so the RTL assertions of
the partitions simulated as RTL fired before reset (run 006), and the bench
judged ``smp_out_valid`` in cycles 1 and 2, before the reset had reached the
top's forward stages. Each module with assertions now keeps a flag, set by
its reset, that its assertions wait for, and the bench judges a forwarded
valid with no word in flight only outside core reset. Synthesis writes the
same netlists as before.

The top's crossing entries named every signal, which made each input port
an asynchronous source (964 crossings failed the qualified scheme). They
now name the ring node's and the bridge's registers, with the core domain's
synchronized reset under ``gated_by``.

Scan stitching at the top had put the top's own segments between the
scan_in ports and the first partition of each chain, so the scan_in pins of
``u_cluster0`` and ``u_engine`` differed from the RTL. The segments now
follow the partition chains and end on the scan_out ports. The ring-clock
flops stand in the middle of the last chain, because at its end they put
the shift path to ``scan_out[15]`` under the ring-to-core crossing bound
(-4,450 ps in the flow's shift timing). The top's func constraints drop
paths through the partitions' scan_out pins, whose func clock-to-output
the partitions leave untimed (827 ps at ``u_cluster3/scan_out[3]``), and
which feed only scan inputs.

The top run of this round was stopped by the machine's memory limit while
three whole runs went side by side. Later runs went one or two at a time.

A second top run failed three more checks. LVS found the mirrored clusters
a width west of their places in the GDS: the merge read the partitions'
LEFs by a path relative to the DEF's folder, missed them, and mirrored the
clusters about their left edge. The func false path from the scan_in
ports matched no path (``exceptions``), since those ports now reach only
the partitions' untimed scan_in pins, and ``sdc`` asked for a func budget
on them. The merge now reads every LEF by absolute path, the false path is
gone, and the configuration gives scan_in its 5 ns in func.

2. Electrical fixes
===================

Before the whole runs, ``--only electrical,slack`` runs on the rebuilt
layouts closed the electrical misses of run 005:

============  ==============================  ==============================
Level         Before                          After
============  ==============================  ==============================
rc_engine     12 pins over 320 ps slew on     pass; ``repair_design``
              the scan_en tree                also takes case-analysis nets
rhone_corr    16 pins over 320 ps slew on     pass; a buffer beside each
              the clusters' scan_out wires    partition scan_out pin
rhone_corr    11 input ports, then the two    pass; every top input gets a
              resets, without a buffer        fixed buffer
============  ==============================  ==============================

3. Results
==========

The table below gives the whole runs on the final layouts.

============  ===========  ========  ========  ========  ========  =========
Level         Verdict      Setup     Hold      IR drop   Power     Run time
============  ===========  ========  ========  ========  ========  =========
rc_cluster    SIGNOFF      +5.5 ps   +6.4 ps   0.18%     71.7 mW   47 min
              PASS
rc_engine     SIGNOFF      +14.7 ps  +7.9 ps   0.23%     56.6 mW   27 min
              PASS
rhone_corr    SIGNOFF      +8.7 ps   +9.6 ps   1.18%     354 mW    62 min
              PASS
============  ===========  ========  ========  ========  ========  =========

The cluster's run, with every check, ended::

    PASS  gatesim      16 of 16 items passed, 2523 s
    PASS  drc          3 of 3 items passed, 2526 s
    PASS  mutants      2 of 2 items passed, 2536 s
    PASS  ir           2 of 2 items passed, 2819 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rc_cluster: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

The top's run ended::

    PASS  lvs          7 of 7 items passed, 2246 s
    PASS  drc          3 of 3 items passed, 3748 s
            note: the deck ran on 370 of the die's 1848 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rhone_corr: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Its DRC ran on a sample of the die's windows, so the top's GDS has not been
checked whole. Its record was written by this run, not compared.

Flat timing of the whole hierarchy (the project's own check) passes in
both revisions::

    PASS  func slow setup     +9.4 ps  cmd_data[39] -> u_command_split.port_data[39]
    PASS  func fast hold      +6.4 ps  u_cluster0/dmp_grant_q -> u_cluster0/u_dump_buffer.stored[1417]/SI
    PASS  shift slow setup  +115.3 ps
    PASS  shift fast hold     +6.4 ps
    flat_timing: revision 1: PASS
    PASS  func slow setup    +12.7 ps
    PASS  func fast hold      +6.5 ps
    PASS  shift slow setup   +74.8 ps
    PASS  shift fast hold     +6.5 ps
    flat_timing: revision 2: PASS

4. Not run
==========

The second revision went through the flow, the scan shift check, flat
timing and equivalence. Of the sign-off command, only ``electrical`` and
``slack`` ran on its partitions, and both passed; no whole run was made.
