===================================================
Run 010: whole runs of both revisions on one commit
===================================================

Record 009 left both tops without a passing whole run: the first
revision's release run was stopped during DRC, and the second revision's
failed setup by 1.0 ps at three command inputs, which the next commit
(``29b4ade``, the repair on extracted wires aiming 20 ps at the top) lifted
to +9.0 ps in sign-off's slack check alone. This record covers the whole
runs of all six levels on the layouts of that flow, built from one clean
checkout, and three more attempts at the second revision's flat timing.
The layouts come from the flow at 4 threads.

1. Flat timing of the second revision
=====================================

Flat timing of the whole hierarchy failed func setup by 1.7 ps at
``cmd_data[52]`` in the second revision (record 009, section 6). The
flow's own reports of the top (``final_setup.rpt``, ``final_hold_fast.rpt``)
give the cause in numbers. The command ports' capture registers
(``u_command_split.port_data``) stand at the north edge, 13 tree levels
below the root at the middle of the south edge. Without the derates,
their clock arrives 11 ps after the top registers' mean at the slow corner
and 39 ps after it at the fast one, where wires weigh more against the
faster cells. The zero minimum input delay then asks for about 83 ps of
data delay at the fast corner, which the repair builds from six hold
buffers, and these cost about 200 ps at the slow corner. Flat timing counts
the budgets from the mean of every register of the hierarchy, most of them
in the partitions, whose registers come about 20 ps after the top's own
at the slow corner; this moves the flat reference about 9 ps later than
the top's.

Three changes were tried on the second revision's top, each judged on the
flow's final stage and on the flat check (``make check-flat``), with the
partitions unchanged:

==============================================  =========  =========  ==============================
Change                                          Flow       Flat       Other effect
                                                setup      setup
==============================================  =========  =========  ==============================
none (``29b4ade``, F25)                         +21.2 ps   -1.7 ps    hold +7.6 ps (flow)
repair on extracted wires aims 30 ps, not 20    +21.7 ps   -1.3 ps    none: the hold buffers bind
each partition clock pin one stage earlier,     +6.5 ps    +7.0 ps    89.1 ps of clock slew at the
its leaf buffer taken out                                              partition pins against 50 ps;
                                                                       top registers up to +72.9 ps
                                                                       from their partition targets
each partition clock pin one stage earlier,     +3.6 ps    not run    hold -2.8 ps in the flow: the
its leaf buffer moved one level up                                     north registers' branch came
                                                                       31 ps later, and 1,915 hold
                                                                       buffers against 1,160
==============================================  =========  =========  ==============================

None is kept. The first passes the flat check but breaks the clock-tree
limits and takes 15 ps from the top's own setup; moving a partition's clock
pin to another tree net loads the branch that also clocks the north port
registers. A fix at the cause would shorten the north registers' clock
wires or balance the tree at the fast corner as well; neither was tried.
The check stays in ``signoff/pending`` with these figures.
