===========================================
Run 006: first whole sign-off of the engine
===========================================

The first whole run of the sign-off command on the engine (REV 1) passed 24
checks, among them DRC, LVS, equivalence with the synthesized netlist, the
RTL check, crossings, slack, IR drop and mutants. It failed ``gatesim``,
``structure`` and ``record`` and left ``electrical`` open::

    PASS  drc          3 of 3 items passed, 939 s
    PASS  lvs          7 of 7 items passed, 410 s
    FAIL  gatesim      0 of 16 items passed, 894 s
    FAIL  structure    4 of 6 items passed, 78 s
    SIGNOFF FAIL rc_engine (not signed off): 24 passed; failed: gatesim,
    structure, record; open: electrical

``structure`` named 8 nets with drivers that can fight, ``scan_out[0]`` to
``[7]``. The RTL ties each ``scan_out`` low through a tie cell and a buffer.
Scan stitching moved the port to the chain's last flop but left the buffer
driving the old net, which keeps the port's name, so the netlist drove each
``scan_out`` twice. Stitching now removes the buffer and the tie cell with
their nets. A rebuild of the engine from synthesis passed ``structure`` with
the 20 command bits that no engine command reads, and the engine's unused
``test_mode``, listed under ``[[allow]]`` with their reasons. The cluster had
the same fault and the same fix.

``gatesim`` failed every run at time 0 from random starts: the partitions'
reset is still a random 1 for the first cycles, and the RTL assertions of the
partitions simulated as RTL (``one_packet`` in the cluster's node first) fire
before reset reaches them. The netlist runs behind them were not reached.
This is listed as open, with ``record``, which needs a whole run with
``--record`` once the open items close.

This run read the engine's layout from before the stitching change for its
layout and deck checks; its DRC and LVS figures belong to that layout.
