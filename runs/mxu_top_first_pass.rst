mxu_top first pass to GDS
=========================

This run takes the top from its clock tree to GDS with the settings of the
first pass in ``flow/mxu_top/setup.mk``: five rounds of global routing with
the overflow that they leave, no repair at global routing, and two
iterations of detailed routing. It starts from the top's clock tree database
of 15:45 (``4_cts.odb`` of the top placed around the routed tile's views),
copied to ``build/lead/top`` and run stage by stage with the flow's own
scripts at eight threads (flow commit 48a349f). Its purpose is to reach a
layout, see where the markers lie and run the whole sign-off on it. The
regular flow run in ``build/mxu_top`` went on beside it from a newer
placement.

Clock tree
----------

After the tree and its repair the top read, at SS on estimated wires,
setup WNS -4.5 ps (TNS -11.4 ps) and, at FF, hold WNS -23.6 ps
(TNS -26.4 ps), with 53,528 own cells.

Global routing
--------------

The first attempt with fifty rounds was still removing overflow after forty
minutes, about one round in three minutes. A second attempt with ten rounds
kept restarting its rounds, because the router dropped the clock tree's
non-default rules one net at a time under congestion (GRT-0273). The rules
are now taken off before global routing in ``flow/mxu_top/grt_pre.tcl``
(84 nets). With five rounds the router left this overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              862021        308420           35.78%             3 /  0 / 2072
   M3             1070573        348820           32.58%             0 /  2 / 15
   M4              901009        358614           39.80%             3 /  0 / 3420
   M5              939064        234526           24.97%             1 /  2 / 15
   M6              805477        301931           37.48%             3 /  0 / 9954
   M7             1242127        187989           15.13%             1 /  2 / 10
   Total          5820271       1740300           29.90%            11 /  6 / 15486

Nearly all of it is horizontal, on M2, M4 and M6, which the tile's abstract
blocks, so it lies in the strips and the row channel. On the detours of this
route the top read setup WNS -208.4 ps at SS and hold WNS -139.4 ps at FF.
A first attempt with ten rounds left 14,914 overflows and read -1.29 ns.

Detailed routing
----------------

Detailed routing started from this global route at eight threads. Its first
iteration took 41.6 minutes of wall time (5 h 16 min of CPU, 21.5 GB peak)
and left 49,535 markers:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    503      0    704      0    711      0   3746      0
   EOL                  0   1008      0    214      0    196      0     10      0     12      0     12
   Metal Spacing       28    469      0    829      0    485      0    111      0    654      0    517
   Recheck             10   3807      0   3012      0   1046      0    462      0    294      0     54
   Short                0   2416     64   1232     24   1515     64   2393    140   6221    451   3591
   eolKeepOut           0   5425      0    815      0   1101      0    522      0   3451      0   1215

The routed wire was 1,005,311 um long, with 675,325 vias. Shorts are most
numerous on M6, where the global route had most of its overflow. The run was
meant to stop after that iteration, but ``-droute_end_iter 1`` names the
last iteration counted from 0, so the router went on into a second one. It
was stopped 5 minutes into it, because that iteration would have ended after
the session's time, and so no database of the routed top was written. The
first pass now stops after the first iteration (``ROUTE_END_ITERATION = 0``).

Not done
--------

The top has no routed database, GDS or extracted timing from this pass, and
no whole sign-off run. The overflow itself must go first: the global route
shows where (runs/mxu_top_route.rst, Open items).
