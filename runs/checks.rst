Project check runs
==================

The project checks first ran on the placed
databases that the flow had written in ``build/`` (``3_place``), with the
checks at commit 3fc0050. The tile database was written at 12:44 and the
top's at 13:53, after the reshaped tile (104.058 x 126.360 um) was placed and
its views written, so the two levels match. The flow does not record the RTL
commit of a database. Clocks are ideal at this stage, and the parasitics of
the timing and power runs are the placement estimates that
``scripts/check_export.tcl`` writes (``build/checks/views/``).

============================== ========= ======== =================================================== ======
Check                          Level     Verdict  Figure                                              Time
============================== ========= ======== =================================================== ======
gated-flop share               mxu_tile  PASS     92.86% (4,385 of 4,722 flops)                       6 s
gated-flop share               mxu_top   PASS     91.82% flat (41,915 of 45,647), 86.84% own
SLVT share                     mxu_tile  PASS     0.00% of 50,757 cells                               4 s
SLVT share                     mxu_top   PASS     0.90% own (369 of 41,025), 0.08% flat
utilization                    mxu_tile  PASS     55.8% of a 12,656 um2 core (58% +/- 3 points)       5 s
utilization                    mxu_top   PASS     50.1% flat of a 139,950 um2 core (52% +/- 3 points)
reset in 4 states              both      PASS     15 top and 1 tile control outputs known             21 s
scan shift                     mxu_tile  PASS     8 chains of 590 and 591 flops                       3 min
scan shift                     mxu_top   PASS     79 chains, see below                                19 min
flat timing                    mxu_top   FAIL     setup -330.7 ps at SS, hold -9.7 ps at FF,          7 min
                                                  clock slew 83 ns at TT
workload power                 mxu_top   PASS     idle 1.8%, partial 26.9% of full load               7 min
============================== ========= ======== =================================================== ======

The times of the two levels of a share or utilization check are together.
The tile's database after global routing (``5_1_grt``, written at 13:13) gave
92.86% gated flops, 0.12% SLVT (69 of 55,260 cells) and a utilization of
59.5%, all passing. The clock tree and the repairs after it added 4,503 cells,
which raised the tile's utilization from 55.8% to 59.5%.

Every failing case of ``make checks-cases`` failed with its expected line:
the gating, SLVT, utilization and reset cases in 22 s together, the two tile
scan cases and the top's missing tile chain in 5 s together, the heavy tile
parasitics in 3 min 40 s (setup WNS -6,456.8 ps at SS) and the busy idle
window in 6 min (idle at 154.8% of full load, because the full window's
toggles are spread over the shorter idle window).

Scan shift
----------

The top's trace follows 64 chains into the tiles, eight for each tile, and
takes each tile chain's length and sense from the tile's own trace:

======== ============================= ======= ==========
Chains   Path                          Flops   Sense
======== ============================= ======= ==========
0 to 63  tile chain j of tile i/8      590     true
         (j = 3 and 7: 591)            591     inverted
64 to 77 core flops of the top         544     true
                                       545     inverted
78       ring flops                    239     inverted
======== ============================= ======= ==========

7,863 of the top's 7,871 scan flops are on its chains. The other eight are the
synchronizer stages, whose scan inputs are tied. The shift simulation ran
655 cycles over the top netlist with the eight tile netlists (about 450,000
cells) in 19 minutes, and every chain gave its pattern out after exactly its
traced length. A run on the previous top of the same size used 5.9 GB. The first attempt stopped in Icarus, because the
scan tie cells of the synchronizer stages have the names of their nets:

.. code-block:: text

   error: 'u_core_reset_sync/rst_sync_n$_DFF_P__scan_tie' has already been declared in this scope.

The check now renames such a cell in its simulated copy. The netlist itself is
unchanged, and sign-off's simulation of the netlist may meet the same pair.

Flat timing
-----------

====== ====== ========= ============= ======== =========== ==========
Mode   Corner Setup WNS Setup TNS     Hold WNS Hold TNS    Verdict
====== ====== ========= ============= ======== =========== ==========
func   SS     -330.7 ps -51,973.5 ps  +10.8 ps 0           FAIL
func   FF     +10.7 ps  0             -9.7 ps  -230.3 ps   FAIL
shift  SS     +700.0 ps 0             +15.0 ps 0           PASS
shift  FF     +863.1 ps 0             +1.0 ps  0           PASS
func   TT     -107.4 ps -3,581.7 ps   +5.8 ps  0           FAIL (slew)
====== ====== ========= ============= ======== =========== ==========

The worst setup path lies inside the top, from the drain collector's check
words to the check unit's column vector (``u_drain/check_upper[68]`` to
``u_check/column_vector[10]``, 1,277 ps). Timed alone with the tile's SS
Liberty view in place of its netlist, the top gives the same -330.7 ps, so
this is the top's own miss on ideal clocks, and the flow's report of the same
database gives -595.9 ps. The worst hold paths at FF end at the SRAM data
inputs (``u_load/write_data[133]`` to the B even bank), which need 50 ps of
hold and get no hold repair before the clock tree. The clock slew of 83 ns at
the tile registers is that of the clock nets before the tree is built. None of
these says anything about the final layout. One session takes about 3.5
minutes and 3 GB. 16 pins on the scan tie nets of the synchronizer
stages have no parasitics, because the estimate names their internal nodes in
a way that OpenSTA does not find. They carry a constant and are not counted.

The top was placed again at 14:25, with ``scan_en`` buffered as a tree by the
flow's scan step, and the timing case ran on that database. There 8,973 pins
on 584 ``scan_en`` nets had no parasitics, and OpenSTA warned on every internal
node of those nets:

.. code-block:: text

   Warning 1652: build/checks/views/mxu_top/3_place_ss.spef line 462666, pin scan_enable_0_82:0 not found.

Each buffer of the tree has the name of the net that it drives
(``scan_enable_0_82``), so the reader takes the net's node ``scan_enable_0_82:0``
for pin ``0`` of the buffer and drops the net. The scan tie cells of the
synchronizer stages have the same pair on 8 nets, which carry a constant and
are not counted. The flat timing check fails on the ``scan_en`` nets at every
stage until the flow gives those buffers names of their own.

An earlier flat run paired the current tile with the top placed around the
previous tile shape (100.872 x 132.840 um). There the SS setup slack was
+11.0 ps, but the wires at the tile pins did not match the tile, so that run
is not kept.

Workload power
--------------

Power is at the typical corner with the SS estimate of the parasitics, in mW
of standard cells:

========= ======== ========= ========== ============= ======= ======== =================
Workload  Window   Total     Sequential Combinational Clock   Share    Each tile
========= ======== ========= ========== ============= ======= ======== =================
full      2,560 ns 455.46    74.20      372.06        9.25    100%     54.5 to 55.0
partial   1,280 ns 122.52    24.44      95.13         3.00    26.9%    53.1 and 53.6 busy,
                                                                       0.60 to 0.63 idle
idle      2,000 ns 8.12      6.34       1.10          0.72    1.8%     0.56 to 0.64
========= ======== ========= ========== ============= ======= ======== =================

The SRAMs add about 17 mW in every window and are not counted. In the partial
window the two busy tiles are ``u_tile_r0_c0`` and ``u_tile_r1_c0``, which own
the 8x8 corner. 43,227 of the 45,647 flops, all 1,047 clock gates, the 796 SRAM
output pins and the 416 inputs took their activity from the RTL, 45,486 of
1,616,156 pins, and OpenSTA propagated the rest. Most of the full-load power
is combinational and rests on that propagation, which treats the inputs of a
cell as independent and counts no glitches, so the absolute figures are
estimates. The shares are the specification's targets and both pass with a
wide margin. The runs of the three windows took 30 s on the bench, and the
three OpenSTA sessions about 6 minutes at once.

Routed tile
-----------

The routed tile (``build/mxu_tile/6_final.odb``, runs/mxu_tile_route.rst)
was checked with the targets of ``make checks-final`` limited to the tile:

.. code-block:: sh

   make check-gating check-slvt check-utilization CHECK_STAGE=6_final CHECK_LEVELS=mxu_tile
   make check-scan CHECK_SCAN_STAGE=6_final CHECK_SCAN_LEVELS=mxu_tile

.. code-block:: text

   gating check: PASS: mxu_tile gated-flop share 92.86% (at least 90.0%)
   slvt check: PASS: SLVT share mxu_tile own 0.12% (at most 28.0%)
   PASS utilization: 59.5% (measured 59.5%) of a 12656 um2 core, target 58% +/- 3 points, own cells 7533 um2
   scan check: PASS: 8 chains of mxu_tile (590 591 flops, at most 600) shift a pattern of at least 64 bits out after exactly their length

Not run
-------

Flat timing, workload power and the top's share, utilization and scan checks
have not run on a final layout, because the top has none. ``make signoff``
passes ``CHECK_FINAL_SPEF=6_final.spef``, the one parasitics file that the
flow writes for both corners.

Rebuilt tile after its ECO
--------------------------

The tile's own checks ran again on the rebuilt tile's final layout, the
routed ECO stage's ``7_eco`` files, which the final checks now read for the
tile:

.. code-block:: sh

   make check-gating check-slvt check-utilization CHECK_STAGE=6_final CHECK_LEVELS=mxu_tile
   make check-scan CHECK_SCAN_STAGE=6_final CHECK_SCAN_LEVELS=mxu_tile

============================== ========= ======== ===================================================
Check                          Level     Verdict  Figure
============================== ========= ======== ===================================================
gated-flop share               mxu_tile  PASS     92.86%
SLVT share                     mxu_tile  PASS     0.71% own
utilization                    mxu_tile  PASS     60.1% of a 12,656 um2 core (58% +/- 3 points),
                                                  own cells 7,605 um2
scan shift                     mxu_tile  PASS     8 chains of 590 and 591 flops, a pattern of at
                                                  least 64 bits shifted out after exactly their length
============================== ========= ======== ===================================================

The top's checks wait for a routed top of the revised RTL; flat timing and
workload power need it as well.

Placed top at its frozen outline
--------------------------------

The floorplan check ran on the top placed from the RTL of commit 7749d8d
(``build/mxu_top/3_place.odb``, written at 09:07 on 26 December), copied out
of the flow's folder before the flow went on. The flow ran from a working
copy whose flow scripts and ``flow/mxu_top/setup.mk`` held changes not yet
committed, among them a fence for the check unit, so the check read a copy of
that ``setup.mk`` as the placement did. The tile's cells came from the
tile's final layout (``7_eco.odb``), the one that the top places eight
times:

.. code-block:: sh

   CHECK_DB=build/review_runs/placed_top/mxu_top/3_place.odb \
     CHECK_SETTINGS=build/review_runs/placed_top/mxu_top_setup.mk \
     CHECK_TILE_DB=build/review_runs/placed_top/mxu_tile/7_eco.odb \
     openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl

.. code-block:: text

   PASS utilization: 52.3% (measured 52.3%) of a 142920 um2 core, target 52% +/- 3 points, own cells 6687 um2, 8 tiles 60839 and SRAMs 7262 um2
   PASS keepouts: 0 cells within 1.5 um of a macro
   PASS channels: 0 channels between tiles wider than 10.0 um
   PASS pins: 0 of 788 pins off their edge or layer
   PASS orientation: 0 macros outside R0 MX MY (SRAMs) or R0 MY (tiles)
   PASS scan/chains: 81 scan inputs, 81 complete chains, 0 broken
   PASS scan/length: longest chain 561 flops, 0 over 600
   PASS scan/coverage: 9204 of 9204 flops on a chain, 0 flops without scan
   PASS scan/synchronizers: 0 of 8 synchronizer stages on a chain
   floorplan check: 14 passed, 0 failed

The die is 480.762 x 300.780 um and the core 478.602 x 298.620 um, the
frozen outline. The check took 11 s. Against the first pass's placed top
(mxu_top placement), the figures moved as follows:

=========================== ======================= =========================
Figure                      First pass, placed      Revised RTL, placed
=========================== ======================= =========================
utilization, flat           49.7%                   52.3%
top's own cells             6,182 um2               6,687 um2
a tile's cells              7,066 um2 (placed)      7,605 um2 (after the ECO)
pins on their edges         784 of 784              788 of 788
scan chains, longest        79, 545 flops           81, 561 flops
=========================== ======================= =========================

This is a placed database with ideal clocks, so it says nothing about the
routed top. The scan shift simulation did not run on it.

Top scan shift on the revised RTL
---------------------------------

The shift simulation ran on the clock tree database of run D of the revised
top (runs/mxu_top_revision.rst, RTL of commit c8b6fec), with the routed
tile's clock tree database for the tile's chains, from a folder that holds
only those two databases:

.. code-block:: sh

   make check-scan CHECK_BUILD=<folder> CHECK_SCAN_STAGE=4_cts \
     CHECK_SCAN_LEVELS="mxu_tile mxu_top" CHECKS_DIR=<folder>/checks

.. code-block:: text

   scan check: 9464 of the 9472 scan flops of mxu_top are on the 81 chains
   scan check: traced 81 chains of 239 to 591 flops (at most 600)
   scan check: PASS: all 81 chains shift their pattern out after exactly their length
   scan check: PASS: 81 chains of mxu_top (239 576 577 590 591 flops, at most 600) shift a pattern of at least 64 bits out after exactly their length

The eight flops off the chains are the synchronizer stages. The run took
22 min 34 s of wall time on one core in Icarus, about 20 minutes of it for
the top with its eight tile netlists, so it fits inside ``make signoff``.
It is not the final netlist: the routed top's netlist adds only buffers and
resized cells, and the check runs on it in ``make checks-final``.
