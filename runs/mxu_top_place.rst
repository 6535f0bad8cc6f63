mxu_top placement
=================

The top was taken from the RTL through synthesis with the tile and the SRAMs
as black boxes, scan swap, floorplan, power grid, global placement, scan
stitching, repair and detailed placement with
``make -f flow/lib/block.mk BLOCK=mxu_top place THREADS=4``. The RTL was that
of commit 50989bf. The tile views (abstract LEF, SS and FF timing models)
were written by ``flow/lib/views.mk`` from ``build/mxu_tile/3_place.odb``, the
placed tile of RTL 20256f2, on ideal clocks. The constraints were the
committed ``constraints/mxu_top_func.sdc`` with one addition in a build-only
SDC, ``set_input_delay 0`` on ``core_rst_n`` and ``ring_rst_n``. The committed
SDC bounds the resets by ``set_max_delay`` alone, which sign-off accepts, but
``check_setup`` then reports the two inputs and the flow's integrity check
stops (see Open items). The picture ``mxu_top_place.png``
beside this record is written by ``make top-picture`` and shows the cell
density over the tiles and SRAMs.

Stages
------

=================== ===================================== ========
Stage               Database                              Run time
=================== ===================================== ========
synthesis           ``build/mxu_top/1_synth.v``           1.1 min
floorplan and grid  ``build/mxu_top/2_floorplan.odb``     0.5 min
global placement    ``build/mxu_top/3_1_place_gp.odb``    12 min
repair and legalize ``build/mxu_top/3_place.odb``         21 min
=================== ===================================== ========

The run times were measured with four threads on a machine that other jobs
shared. Global placement is timing-driven, and most of its time goes into
the two rounds of its own design repair.

Floorplan
---------

The outline follows from the flat 52% utilization and 1.6:1, as the
specification derives it (Floorplan):

=============================== ===========================================
Quantity                        Value
=============================== ===========================================
top cells, synthesized          4,856 um2 (6,082 um2 with scan and allowance)
tile cells counted              7,482 um2 a tile, the area its core was sized for
core, die                       474.822 x 296.460 um, 476.982 x 298.620 um
tiles                           100.872 x 132.840 um at a 105.6 um pitch
column channels, row channel    4.728 um, 8.100 um
north strip, south strip        16.47 um (13.26 um needed), 6.21 um
=============================== ===========================================

The project's floorplan check passed all 14 items on the placed database:
utilization 49.7% (with the tiles' placed cells, 7,066 um2 each, against the
planned 52% within 3 points), no cell within the 1.5 um keep-outs, channels
under 10 um, all 784 pins on their edges, SRAMs in R0 and MY, 79 whole scan
chains of at most 545 flops in one domain each, all 7,863 flops on a chain
and no synchronizer stage on one.

Results
-------

Slack is at SS with 5% OCV derates and 30 ps setup uncertainty, on ideal
clocks with placement parasitics. The tile's paths are in its view. The first
placement repaired to zero slack and lost 17 ps in legalization. Legalization
moves cells 0.9 um on average and 68.6 um at most, because the buffers that
repair puts on the long nets over the tiles must move out to the channels.
Repair now aims 20 ps past zero (``PLACE_SETUP_MARGIN_PS``), and the second
placement holds 11 ps after legalization.

================================== ========= ========== ======= ===========
Point                              WNS ps    TNS ps     Cells   SLVT
================================== ========= ========== ======= ===========
after global placement             -380.4    -42,551    38,842  0
after design repair                -230.2    -30,402
first run, after timing repair     +0.0      0
first run, after legalization      -16.8     -100.3     40,314  297 (0.7%)
second run, after timing repair    +20.2     0
second run, after legalization     +11.0     0          40,342  312 (0.8%)
================================== ========= ========== ======= ===========

The top's own cells of the second run cover 6,182 um2 with taps and tie
cells (the floorplan check's figure), against 4,856 um2 synthesized.

In the first run ten endpoints failed after legalization, nine of them bits
of the check unit's ``column_vector``, whose column checksum sum takes 36
cells from ``u_drain/check_lower`` in one cycle. In the second run the worst
paths run from ``u_drain/mode[0]`` into the buffer manager's ``holds`` and
again into ``column_vector``, both with 11 ps to spare:

.. code-block:: text

   Startpoint: u_drain/mode[0]$_SDFFE_PN0P_
   Endpoint: u_buffers/holds[5]$_SDFF_PN0_
                                    11.02   slack (MET)
   Startpoint: u_drain/check_lower[44]$_DFF_P_
   Endpoint: u_check/column_vector[230]$_DFFE_PP_
                                    11.39   slack (MET)

Routing
-------

The first placed database was routed globally in a scratch session
(``global_route -congestion_iterations 2 -allow_congestion`` with a 0.25
layer adjustment on M2 to M7) to see whether the strips can carry the top's
wires. It finishes with congestion (GRT-0115). Its report, capped at 20,000
regions, sums 41,018 gcell overflows: 24,915 horizontal and 13,092 vertical
over the tiles, 2,996 horizontal in the row channel and 15 in the strips. The
tile's abstract blocks M2, M4 and M6, and the top routes only up to M7, so
over a tile the top has no horizontal layer. About 1,300 nets cross each
boundary between two tile columns (1,304 at x = 158 um, 1,316 at 211 um,
1,275 at 264 um), while the 30.8 um of strips and row channel give about
900 usable horizontal tracks. The specification (Floorplan) gives the tile
shape that closes the column channels and raises the north strip to about
28 um.

To test that shape, a scratch tile of 105.138 x 127.440 um (its own
floorplan scripts with ``FLOORPLAN_CHANNEL_UM`` 0, ``FLOORPLAN_TOP_WEST_UM``
62.2 and ``FLOORPLAN_TOP_STRIPS_UM`` 46.9, chains stitched but cells not
placed) was put under the same top in ``build/mxu_top_scratch``. The top then
had 0.462 um column channels and a 27.27 um north strip, and the same short
global route gave:

===================================== ============= ================
Gcell overflow                        Current tile  Reshaped tile
===================================== ============= ================
horizontal over the tiles             25,165        4,276
horizontal in the row channel         3,307         1,485
vertical over the tiles               13,257        11,659
total                                 41,745 (cap)  17,574
===================================== ============= ================

Eight congestion iterations instead of two left 21,573. The vertical overflow
lies over the upper row (y from 140 to 270 um), in gcells that the report
gives no vertical capacity, although the tile's abstract blocks only M1 to M6.
The M7 straps are not the cause: the same route with 0.288 um straps in place
of 0.544 um gave 11,608 against 11,659. The cause was not found. The reshaped
placement reached -16.5 ps after legalization, on a tile view without
placement.

Runs that decided something
---------------------------

============================================== ==============================================
What was seen                                  What followed
============================================== ==============================================
The top at 52% did not fit tiles whose pitch   The M7 straps that land on the tiles repeat
rounded up to the 9.6 um mesh pitch (8.1 um    every 4.8 um, M8 and M9 stay at 9.6 um.
too wide).
Timing-driven placement buffered scan inputs,  The stitch traces the ports through repeaters.
so 40 ports looked free of the tiles and the
top's chains took tile ports.
``check_setup`` listed 64 ``scan_out``         The views come from a tile database with
endpoints: a view from the unstitched tile     stitched chains.
has no arcs to them.
``repair_timing`` stopped at once (RSZ-0025)   ``PLACE_MAX_UTILIZATION`` is 95 for the top.
at a maximum utilization of 70%, because the
tiles and SRAMs fill 86% of the core.
``detailed_placement`` failed on 23 long-wire  ``PLACE_MAX_DISPLACEMENT`` is 60 x 75 um.
buffers over the tiles (DPL-0036).
Blockages over the column channels failed the  The floorplan removes those rows with their
placement check on 8,224 taps and end caps     taps (3,936 row segments).
(DPL-0004).
Synchronizer scan inputs tied to their data    Each stage's scan input has its own tie cell.
inputs forked two chains, and 580 flops fell
off the chains.
Legalization took 17 ps back from the          Repair aims 20 ps past zero, and 11 ps are
repaired placement (-16.8 ps, 10 endpoints).   left after legalization.
Global routing overflowed over the tiles and   The specification gives the tile shape that
in the row channel.                            makes room for the north strip.
============================================== ==============================================

Open items
----------

* The routing, ``scan_en`` and reset items of this run are followed up in
  the routing record (mxu_top_route): the tile was reshaped, the vertical
  overflow was found to be the global router closing M7 over the tiles,
  ``scan_en`` is a buffered tree, and the resets have a zero input delay in
  the committed SDC, so the flow runs on it.
* The tile views are from the placed tile on ideal clocks. The top's slack
  across the tile pins changes once the views come from the tile's clock tree
  and routing.
* Detailed routing, hold and the clock tree were not run or measured.
* The SRAM Liberty views are typical only, so every path into or out of an
  SRAM is an estimate.
