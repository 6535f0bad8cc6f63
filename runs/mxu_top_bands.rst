mxu_top pin bands in the north strip
====================================

The routing record (mxu_top_route.rst) left the top with 15,518 global
routing overflows after the clock tree, horizontal over the first tile
column, on wires from the lower row's feeder copies, which global
placement had put beside the SRAMs, along the row channel to the lower
tiles' pins. The architecture reaches the lower row over the upper tiles on
M7, from the north strip. This record gives the runs that put the cells on
the tile pins there, what each changed, and the figures before and after.
Every probe here is a scratch global route of a placed top (``3_place``)
with the top's global routing hook (M8 of no capacity) and the overflow
allowed, judged by the router's final report (GRT-0096): the sum of the
overflow over the edges of each layer. All runs are at eight threads.

Pin bands
---------

``flow/mxu_top/floorplan_post.tcl`` runs at the end of the floorplan. It
takes each cell on the signal pins of one tile (the feeder copies'
inverters, the control copies, the reset copy and the drain collector's
first gates), each cell on the pins of both tiles of one column (the
collector's gates that join an upper and a lower word), and the flop behind
each copy's inverter, and lays them in the north strip in the order of
their pins: the upper row's cells in a band at the foot of the strip, the
lower row's in a band above it. They are FIRM through global placement, so
that the rest of the top is placed around them, and are released after it
(``global_place_post.tcl``), so that legalization and repair may still move
them.

.. code-block:: text

   [INFO FLW-0173] Placed 2070 cells on the upper row's tile pins in 5 rows from 269.730 um, at most 26.904 um from their pins.
   [INFO FLW-0173] Placed 1054 cells on the lower row's tile pins in 3 rows from 272.160 um, at most 15.843 um from their pins.
   [INFO FLW-0174] 958 cells on both tiles of a column went in the upper band with 868 flops behind the copies' inverters; 0 cells on tiles of more than one column were left to the placer.

The region that ``macros.tcl`` used to create for the same cells, which
global placement did not honour, is gone.

Runs
----

============================================ ========== ======== ======== ======== ======== =========
Run                                          Placed WNS M2       M4       M6       All      Rounds
============================================ ========== ======== ======== ======== ======== =========
v1: bands at 0.6, row channel 8.1 um         -6.0 ps    15,647   14,585   38,200   74,622   3
v1, same placement                                      8,902    9,811    33,089   54,520   15
v2: row channel 4.6 um, strip 35.1 um        +22.8 ps   15,550   9,674    16,194   44,833   3
v3: v2, drain pins over three columns,       -10.2 ps   21,042   15,718   27,795   68,809   3
density 0.4
v2 with adjustments 0.15 and 0.1                        6,433    3,690    3,001    14,179   3
v4: v2, bands at 0.3, adjustments 0.15, 0.1  +22.0 ps   5,150    2,931    2,258    11,464   3
v4 after the tree (flow, ``5_1_grt``)                   850      753      772      2,421    10
============================================ ========== ======== ======== ======== ======== =========

Placed WNS is at SS on ideal clocks after repair and legalization. The
layer adjustments are 0.3 on M2 and M3 and 0.2 on M4 to M7 unless the row
says otherwise. The fifteen-round probe of v1 took 32 minutes.

v1. The row channel and the lower row were clear of overflow, and the lower
row's wires dropped over the upper tiles on M7. The overflow moved into the
north strip, between x = 120 and 340 um, and into the top of the upper
tiles there, where the router took horizontal edges of no capacity rather
than none at all. Fifteen rounds brought it down only to 54,520.

v2. With the copies in the strip, the row channel carries only the lower
row's pin drops and their repeaters, so ``FLOORPLAN_ROW_CHANNEL_UM`` went
from 8 to 4.5 (4.59 um on the row grid, five rows between the halos), and
the north strip grew from 31.6 to 35.1 um. The overflow fell by 40%.

v3. Two changes at once, both undone after the probe: the drain stream's
pins spread over three tile columns instead of two, and a global placement
density of 0.4 instead of 0.55. Wire demand on M2 rose from 324,662 to
384,822, and the overflow with it. The nets in the congested gcells of the
strip were mostly the drain collector's (its own nets and its repair
buffers'), the check unit's and the tiles' drain words.

Adjustments. On the v2 placement, a probe with 15% of M2 and M3 and 10% of
M4 to M7 reserved (instead of 30% and 20%) left 14,179 overflows in three
rounds. The demand in the strip exceeds the reserved capacity by a margin
small against what detailed routing can use, so the top now routes with
these adjustments.

v4. The bands went from 60% to 30% of their rows (the upper band from 5
to 10 rows, the lower from 3 to 6), which spread the pins of the collector's
gates, and the layer reserve went down as above. This is the top that goes
on to detailed routing. After its clock tree and ten rounds the flow's own
global routing left 2,421 overflows, in one spot of the north strip over the
middle of the array (x from 245 to 290 um) and just below it on the upper
tiles (``mxu_top_bands_grt.png``, drawn like ``mxu_top_route.png``: red for
horizontal and blue for vertical overflow). The tile rows and the row
channel are clear.

Timing on the global routes
---------------------------

This pass skips repair at global routing (``GRT_SKIP_REPAIR``). On the
wires of the global routes, which ``estimate_parasitics -global_routing``
reads with the platform's layer resistances, v4 read SS setup -794.9 ps
(TNS -292,491 ps) and FF hold -269.3 ps (TNS -83,985 ps), against -3.5 ps
and -107.1 ps on the placement estimate after the tree. The worst setup
path runs from the lower tile ``u_tile_r0_c1`` to the collector's
``check_upper[106]``. Its clock reaches the tile through the tile tree's
column buffer in the north strip and the lower buffer in the row channel,
a wire over the upper tile that reads 173 ps with a 520 ps slew, and its
data crosses the upper tile back on a repair buffer that reads 332 ps for
its wire. These are M7 wires of 130 to 150 um, each the whole height of the
upper tile, which the placement estimate does not see. Extracted timing of
the routed top is in the sign-off record.

Detailed routing and the final layout
-------------------------------------

From the v4 global route, detailed routing ran four iterations at eight
threads (``ROUTE_END_ITERATION = 3``), 2 h 28 min of wall time and 22.7 GB
at its peak:

=========== ========== ===========
Iteration   Markers    Wall time
=========== ========== ===========
0           51,999     42.7 min
1           25,142     52.1 min
2           23,721     28.8 min
3           12,318     24.5 min
=========== ========== ===========

The last iteration's markers by layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    391      0    310      0     45      0     50      0
   EOL                  0    416      0    292      0    363      0     40      0     27      0      0
   Metal Spacing        0    334      0    472      0    263      0     39      0     32      0      4
   Recheck              2     73      0     57      0     12      0      1      0      0      0      0
   Short                0   1570    121    702     17   1067     18    110      1    315     11     44
   eolKeepOut           0   1569      0    983      0   2118      0    279      0    138      0     30

The routed wire is 1,160,160 um long with 801,179 vias. Of the 12,318
markers in the router's report (``5_2_route_drc.rpt``), 11,889 lie in the
north strip and 11,610 of those between x = 240 and 320 um, the spot where
global routing left its overflow; 425 lie on the upper tiles just below it,
and 4 on the SRAM side. That 80 x 35 um piece of the strip holds 6,091
cells of the placed top, 5,006 of them the drain collector's (its queue
entries, its capture and output registers and the gates that join the
eight tiles' words), at 37% of its area. Their buses make far more wire per
cell than the rest of the top, so the router runs out of M2 to M4 there at
a cell density that is ordinary elsewhere. The next placement must spread
the drain collector (padding or a partial blockage over its cells, or a
wider drain stream under its pins) rather than lower the density of the
whole top, which v3 showed to cost more wire than it frees.

``6_final`` then filled the rows, extracted the layout (one SPEF, read at
SS and FF) and streamed the GDS with the routed tile's GDS merged. Its own
report, on the extracted wires and with the repair of global routing
skipped:

.. code-block:: text

   [INFO FLW-0105] SS setup WNS -1028.6 ps, TNS -399855.3 ps, FF hold WNS -279.2 ps, TNS -117363.1 ps, Cells 51114

The worst setup path is that of the global route: the lower tile
``u_tile_r0_c1`` clocked through the tile tree's lower buffer in the row
channel, 183 ps of wire over the upper tile with a 549 ps slew, then the
tile's ``drain_valid`` (392 ps from its clock in the tile's view) through
repair buffers whose wires in the congested strip read 50 to 88 ps each,
into ``check_upper``. The worst hold paths, -279.2 ps at FF in the flow's
functional SDC, run from the ``scan_in`` ports into the same lower tile's
scan inputs. The routed layout is in ``mxu_top_final.png``
(the M8 and M9 mesh over the whole die hides most of what lies below it).

Scan neighbours by clock branch
-------------------------------

The scan chains are cut in stripes by x and run by y within each stripe.
Neighbours on a chain then sat under different clock gates, whose branches
arrive up to 250 ps apart, and the shift path between them needed hold
buffers. ``stitch_stripes`` now takes an optional group for each flop, and
the top groups its flops by the net on their clock pin: within each half
stripe the flops of one group follow each other, in y order. The hold
buffers after the clock tree, counted by the pin that each chain of them
ends on:

============================== ================ ================
Sink of the hold buffer chain  v1 (by y)        v2 (by branch)
============================== ================ ================
scan input (SI) of a flop      7,113            1,374
data input (D) of a flop       1,054            1,507
SRAM write data (wd_in)        1,080            807
all                            11,187           5,078
============================== ================ ================

After the tree and its repair, v1 read SS setup -12.4 ps and FF hold
-91.5 ps (TNS -4,830 ps) with 56,142 cells, v2 -18.3 ps and -132.5 ps
(TNS -22,982 ps) with 48,873 cells, and v4, with the SRAM clock pins below,
-3.5 ps (TNS -4.2 ps) and -107.1 ps (TNS -196.2 ps) with 51,114 cells. The
two hold misses left in v4 are the inputs ``cmd_sts_ready`` and
``cmd_valid``, whose registers are on the free-running tree and arrive
about 100 ps after the mean that the port budgets count from; the port loop
brings early port registers to the mean with buffers, but finds no earlier
leaf within reach for late ones.

In v4 after the tree and its repair, the registers' clock arrives (late
arrival at SS) between 576 and 825 ps: the 793 free-running registers at a
mean of 717 ps (609 to 825 ps), the 33 gated branches at means from 600 ps
(the feeder's output gate) to 699 ps (drain queue entry 3). The tree
builder balances the free-running registers against the gated branches as a
whole and pads them past most of them; the branches themselves differ by
their size and spread.

SRAM clock pins
---------------

The worst hold misses of v2 after the tree were on the write data of
``gen_bank[0].u_sram_a`` (-132.5 ps at FF), whose clock pin hung on the
nearest leaf of the free-running tree. The tree builder pads the
free-running registers to the longest gated branch, so that leaf arrived
about 700 ps at SS, against 630 ps at the registers that drive the SRAM.
``cts_post.tcl`` now hangs each SRAM clock pin on the free-running net
within ``CTS_SRAM_REACH_UM`` (80 um) whose arrival is nearest the mean
arrival at the SRAM's input registers. Tried on the v2 clock tree database:

.. code-block:: text

   [INFO FLW-0212] Hung gen_bank\[0\].u_sram_a.u_macro/clk on net17963, 72.4 um from its driver, arriving at 681.7 ps for 629.8 ps at its 123 input registers (ss).
   [INFO FLW-0212] Hung gen_bank\[0\].u_sram_b.u_macro/clk on net17960, 64.3 um from its driver, arriving at 610.7 ps for 633.6 ps at its 36 input registers (ss).
   [INFO FLW-0212] Hung gen_bank\[1\].u_sram_a.u_macro/clk on net17960, 69.0 um from its driver, arriving at 610.7 ps for 629.8 ps at its 137 input registers (ss).
   [INFO FLW-0212] Hung gen_bank\[1\].u_sram_b.u_macro/clk on clknet_leaf_4_core_clk_regs, 75.9 um from its driver, arriving at 625.2 ps for 619.8 ps at its 123 input registers (ss).
   [INFO FLW-0212] Hung u_sram_checksum.u_macro/clk on clknet_leaf_3_core_clk_regs, 25.6 um from its driver, arriving at 597.8 ps for 599.1 ps at its 1 input registers (ss).
   [INFO FLW-0212] Hung u_sram_log.u_macro/clk on clknet_leaf_3_core_clk_regs, 75.4 um from its driver, arriving at 597.8 ps for 608.2 ps at its 29 input registers (ss).

In the v4 run itself the six SRAMs came within 30 ps of their registers
(bank 0 A at 615.0 ps for 584.9 ps, the others within 5 ps).

The scan enable
---------------

Sign-off holds ``scan_en`` constant in both modes, so no path from it is
timed there. The flow frees it so that its net is buffered and the shift
paths get hold repair, and now gives its setup ten core periods
(``FLOW_FREE_INPUT_CYCLES``, the shift mode's period), so that repair no
longer buffers its paths into the tiles for one period.
