mxu_top global routing
======================

The placed top did not route. A short global route of the top placed around
the reshaped tile still reported 17,574 gcell overflows, most of them
vertical over the upper row of tiles, in gcells that the congestion report
gave no vertical capacity. This record gives the cause, the runs that
found it and the fixes that followed. Every run here is a global route with
``-allow_congestion`` in a scratch session on a placed database, judged by
the router's own final report (GRT-0096), which sums the overflow over the
edges of every layer.

Cause
-----

The tile's abstract blocks M1 to M6 over the whole tile, so over a tile the
top has M7 alone, and every wire between the row channel and the north strip
crosses the upper tile on it. The router's report of the first run shows the
overflow on the blocked layers and almost no use of M7:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1007395        406298           40.33%             1 /  5 / 100488
   M5              810207        194907           24.06%             1 /  4 / 28439
   M7              516927         57173           11.06%             0 /  1 / 276
   Total          4547637       1458565           32.07%            12 / 12 / 135051

Of the guides that cross y = 206 um over the upper tiles, 559 lay on M3, 211
on M5 and 50 on M7. The router's layer assignment keeps an edge off a layer
that has capacity left, so M7 itself had none there. Three two-pin nets from
the row channel to the north strip, routed alone, went round the tiles
through the column channels, up to 43 um out of their way, and went straight
once the tiles were removed from the database. M7's resources were 764,902
with the tiles and 2,937,702 without them. Neither the M7 straps (removed in
one run) nor the tile's M6 obstruction explained it.

The global router closes its top routing layer over any macro that
obstructs the layer below it, because such a layer could not be left by a
via there. With the top's layers M2 to M7 and the tile blocking M6, M7 was
closed over all eight tiles. The top's global routing now sees M8 as a
layer of no capacity (``flow/mxu_top/grt_pre.tcl``), so M7 is no longer its
top layer, and ``grt_post.tcl`` restores M2 to M7 for detailed routing. No
wire can use M8, and the router reports none there.

================================== ============== ==============
Same placement, 2 iterations       M2 to M7       M2 to M8 (M8 0)
================================== ============== ==============
M7 resources                       764,902        1,569,510
overflow on M3                     100,488        1,917
overflow on M5                     28,439         683
overflow, all layers               135,051        8,205
M7 use                             11.1%          17.7%
================================== ============== ==============

Horizontal overflow
-------------------

The remaining overflow was horizontal, at the west end of the row channel
and across the first tile column. At x = 60 um the row channel carried 423
horizontal guides, 217 of them the check unit's, whose 1,727 cells the
placer had put in the channel, together with the lower row's feeder copies.
A soft placement blockage over the row channel now keeps logic out of it and
lets repair put buffers there. The next placement moved the check unit into
the north strip, but put the lower row's feeder copies beside the SRAMs
instead (tiles 1, 3 and 5 had 96, 96 and 80 of their 96 operand copies
west of the array), and a three-iteration route of it gave:

.. code-block:: text

   M2              778717        338611           43.48%             4 /  0 / 2812
   M4              819365        379883           46.36%             4 /  0 / 4251
   M6              742355        323662           43.60%             4 /  0 / 14299
   M7             1181319        178458           15.11%             1 /  5 / 63
   Total          5352107       1786389           33.38%            13 / 11 / 21520

The vertical overflow stayed below 160 on every layer. The horizontal
overflow lay over the first tile column (x from 50 to 150 um), on wires from
copies west of the array to the lower tiles' pins.

Two remedies were tried and neither removed it. An inclusive region over the
north strip, first for the 829 copy registers and then for the 3,085 cells
on the tiles' signal pins (commits bf11ca6 and 469d45a), changed nothing:
global placement does not honour a region joined by ``dbRegion addInst``
alone, and after it 339 of the 829 copies still stood west of the array
(the placed database was the same cell for cell, WNS and cell count
included). Moving every cell on a tile pin above its pin after global
placement, in a scratch run, raised the three-iteration overflow to 106,006,
because the drain collector's gates then pulled their other inputs along
the strip. Moving only the drivers of the tile inputs gave 28,247 (M6
10,841, and 10,000 vertical on M3 to M7 over the upper tiles). A group on
the same region, with the 829 copies and the 1,057 drivers of the tile
inputs, is honoured by global placement (GPL-0032 initializes it as a
region of its own, and all 829 copies came to the north strip), but the
rest of the top then spread so far that the placed slack was -26,991 ps,
and repair stopped at once on the utilization limit (RSZ-0025), so that
trial did not reach global routing.

Clock tree
----------

The top placed around the routed tile (commit 469d45a, views from the
tile's ``6_final`` with its SPEF) went through ``4_cts.tcl`` with the top's
hooks. The tree builder saw 33 gate sinks and 793 registers and added 82
delay buffers to balance them. The hooks then placed the SRAM and tile clock
pins:

.. code-block:: text

   [INFO FLW-0217] Fed the tile tree (214.1 ps) from net16415 (126.1 ps) through 1 repeaters, tile pins at 436.7 ps for 436.8 ps at ss.
   [INFO FLW-0215] Tile registers against the top's mean at ss (ps): u_tile_r0_c0 -9.6, u_tile_r0_c1 -9.4, ... u_tile_r3_c1 -10.5.
   [INFO FLW-0215] Tile registers against the top's mean at ff (ps): u_tile_r0_c0 -32.6, u_tile_r0_c1 -20.5, ... u_tile_r3_c1 -21.4.
   [INFO FLW-0216] 644 port registers at ss: at most 64.5 ps from their clock's mean, 84 beyond 20 ps.
   [INFO FLW-0216] 644 port registers at ff: at most 53.5 ps from their clock's mean, 35 beyond 20 ps.

The tile's insertion delay is the mean of its view's shortest and longest
clock tree paths, 236 ps at SS. In scratch runs on the earlier placement,
the tree builder spread the registers' latency from 376 to 965 ps with the
tiles left on its macro tree, against 292 to 770 ps with them taken off, and
the port loop's first form, which moved late registers up the tree, left
them up to 275 ps off. In this run the register latency is 263 to 723 ps at
SS (460 ps of skew), the tree builder's own result.

=============================== ============= ==============
Point                           SS setup WNS  FF hold WNS
=============================== ============= ==============
after the tree, before repair   -145.5 ps     -142.1 ps
after repair (6,328 hold bufs)  -4.5 ps       -23.7 ps
after global routing (5 iter.)  -328.4 ps     -161.2 ps
=============================== ============= ==============

The worst setup paths at placement and after global routing run from
``scan_en`` into the tiles. The flow frees ``scan_en`` at the core period,
and the routed tile's view asks 397 ps of setup at its ``scan_en`` pin,
while sign-off times ``scan_en`` only in ``shift`` at 10 ns. Without the
``scan_en`` paths the placed top had -16.7 ps at SS.

Global routing after the tree
-----------------------------

``5_1_grt.tcl`` with five congestion iterations and the overflow allowed:

.. code-block:: text

   M2              862021        308849           35.83%             3 /  0 / 2137
   M4              901009        360804           40.04%             3 /  0 / 5000
   M6              805477        297930           36.99%             3 /  0 / 8319
   M7             1242127        183240           14.75%             1 /  2 / 14
   Total          5820271       1735768           29.82%            10 /  7 / 15518

The picture ``mxu_top_route.png`` beside this record (``make
top-congestion-picture``) marks each gcell of that report over the die, the
tiles in grey and the SRAMs in light blue: red for horizontal and blue for
vertical overflow. The vertical overflow is 62 in all. The horizontal
overflow lies over the first tile column between y = 60 and 180 um, on the lower row's operand and
row enable nets (``tile_b``, ``tile_a``, ``tile_row_en``), their repeaters
and the lower row's drain words, which run from cells west of the array
along the row channel.

=================================== ========= ======== ========== ========
Run                                 Vertical  M6       All layers Iter.
=================================== ========= ======== ========== ========
reshaped scratch top, M2 to M7      ~129,000  569      135,051    2
same, M8 of no capacity             ~2,800    3,330    8,205      2
soft blockage on the row channel    158       14,299   21,520     3
after the tree (flow, 469d45a)      62        8,319    15,518     5
=================================== ========= ======== ========== ========

Open items
----------

* The top does not route yet: 15,518 overflows after the tree, horizontal
  over the first tile column. The next step is to keep the lower row's
  feeder copies and the inverters behind them in the north strip with a
  group region that leaves the rest of the placement intact (the first try
  did not), or to give the row channel more height at the west end of the
  array.
* The region in ``flow/mxu_top/macros.tcl`` has no effect on placement and
  should go with that step.
* The flow frees ``scan_en`` at 1 ns, so its paths into the tiles fail by
  about 330 ps in the flow although sign-off does not time them there.
* The top's register latency spreads over 460 ps at SS. The port registers
  are within 64.5 ps of their clock's mean at SS and 53.5 ps at FF, not
  within 20 ps.

Not run or not measured
-----------------------

Detailed routing was started on this database and stopped, because the
first pass to GDS runs from the same global route in another build folder.
No DRC, antenna or extracted timing of the top was measured here, and no
sign-off run other than ``--early`` was made on the top.
