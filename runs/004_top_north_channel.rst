==========================================
Run 004: top global route, north channel
==========================================

The first global route of the top (REV 1) overflowed by 26,929 edges in all,
and the router judged it unlikely to close::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can
    fill, up to 153% near (430.9, 220.0) um.
    Total          6530650        890322   13.63%   16 /  9 / 26929

The overflow lay in the north channel between x = 400 and 450 um, beside the
engine, where the record buses of ``u_cluster2`` and ``u_cluster3`` (two of
128 bits), the measurement pins and the command bus met the merge logic
above the engine. The congestion report named ``meas_data`` and the merge's
nets in every crowded cell. Over the partitions only M7 is free, and it is
vertical, so no east-west wire could leave the channel.

Three changes followed. Global placement of the top became
routability-driven with a routing reserve of 5% (at 25%, 10% and 0% the
overflow was about 26,000, 6,000 and 554 in trial runs of that step alone).
The engine's north pins were reordered to commands, then records in the
middle, then measurements, and the top's command and measurement pins were
put over them, which brought the overflow to 3,635. In the RTL, the sending
cluster's valid now selects between the two clusters of each side ahead of
the merge register, so one record bus a side crosses the cut beside the
engine instead of two. The overflow then fell to 55 edges, all with free
tracks.

The table below gives the global route before and after.

===========================  ===============  ===============
Figure                       First run        After the fixes
===========================  ===============  ===============
total overflow (edges)       26,929           55
worst crowding               153%             under 100%
setup at global route (SS)   n/a              +21.8 ps
===========================  ===============  ===============

Detailed routing then left 689 violations in REV 1 and 269 in REV 2, most of
them against VSS on M5 in the south channel, where the top's pins stood on
M5 under the supply straps. Extraction refused that layout, so this run
produced no final top layout.
