mxu_tile clock tree and routing
===============================

The tile was taken from the RTL to GDS with ``make tile-final THREADS=8``:
synthesis, scan swap, floorplan and grid, global placement with the chains
stitched by location, repair and legalization, the clock tree with timing
repair, global routing with repair, detailed routing, fill, extraction and
the GDS. The RTL is that of commit 20256f2 of the tile sources, and the
flow is that of commit 97b84d4. The picture ``mxu_tile_route.png`` is
written by ``make tile-route-picture`` from ``build/mxu_tile/6_final.odb``.

.. image:: mxu_tile_route.png
   :width: 420

Outline
-------

The tile was reshaped for the top's routing. The top routes every
horizontal wire in its north and south strips and its row channel, and its
global routing overflowed with the 100.872 x 132.840 um tile of the placed
run (runs/mxu_top_place.rst). The floorplan formula now takes a 62.2 um
west part, 46.9 um of strips and no channel between the tiles, and a 4%
allowance for repair and the tree in place of 6%.

=============================== ======================= =======================
Item                            Placed run (20256f2)    This run
=============================== ======================= =======================
die                             100.872 x 132.840 um    104.058 x 126.360 um
core                            98.712 x 130.680 um     101.898 x 124.200 um
cells after placement           50,886                  50,757
utilization after placement     54.8%                   55.8%
=============================== ======================= =======================

Stages
------

Slack is at SS with 5% OCV and 30 ps of setup uncertainty, hold at FF with
8 ps. Before the tree the clock is ideal. From the tree on it is
propagated, and the SDC is read again so that the port budgets count from
the tree's mean arrival. Global routing and the stages before it estimate
the wires, and the final line is from the extracted SPEF.

=================== ========= ========= ========= ======= ======== ========
Stage               Setup WNS Hold WNS  Cells     Util.   SLVT     Time
=================== ========= ========= ========= ======= ======== ========
global placement    +35.6 ps  open      50,476    55.5%   0        8 min
repair and legalize +27.4 ps  open      50,757    55.8%   0        2 min
clock tree          +16.6 ps  +6.1 ps   55,206    59.5%   67       15 min
global route        +11.3 ps  +10.1 ps  55,260    59.5%   69       13 min
detailed route      n/a       n/a       55,260    59.5%   69       87 min
final (extracted)   +8.0 ps   +6.5 ps   55,260    59.5%   69       5 min
=================== ========= ========= ========= ======= ======== ========

The run times are with eight threads on a machine shared with other runs.
TNS is zero at every stage.

Clock tree
----------

The 127 clock gates are gathered at the core's centre before the tree is
built (``flow/mxu_tile/cts_pre.tcl``), so the tree builder puts them on a
branch of their own straight from the root (``core_clk``, 127 sinks in 32
clusters) and grows each gated net outward from there. The ungated
registers (341 sinks) form the second branch. The tree uses BUFx4f to
BUFx12f with M5 wire figures. At global route the register clock pins
see 299 to 371 ps of insertion delay at SS, which makes about 72 ps of
skew across the tile.

The tree put 140 ps of latency under every register at FF, and the first
attempt timed the flow-freed ``scan_en`` from the ideal edge. That failed
hold at all 4,849 of its pins (-170 ps) and would have drawn a buffer for
each, so the flow now leaves the enable's hold untimed, as both sign-off
modes hold it constant. Hold repair then inserted 3,476 buffers, most of
them on the scan paths between neighbouring flops, which added 3.7 points of
utilization.

Routing
-------

Global routing had no overflow on any layer. The usage was 47.7% on M2,
51.3% on M3, 26.4% on M4, 19.6% on M5 and 1.4% on M6, whose capacity is
mostly taken by the grid's straps. Detailed routing needed nine iterations:

========= ========== ========= ========== ========= ========== ========
Iteration 0          1         2          3         4 to 7     8
========= ========== ========= ========== ========= ========== ========
Markers   14,480     2,118     1,494      42        12 to 7    0
========= ========== ========= ========== ========= ========== ========

The routed signal wire is 308,606 um long (M2 74,245, M3 128,548, M4
66,266, M5 36,813, M6 2,733 um), with 571,383 vias. The first fill attempt
stopped with DPL-0050 (no filler for the RVT implant), because it offered
only LVT fillers. Fill now offers the fillers and decaps of every flavor in
use.

Sign-off
--------

The whole ``signoff run signoff/mxu_tile.toml`` on this layout is
recorded in runs/signoff_tile.rst.
