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

Scan shift of the routed top in Verilator
-----------------------------------------

The shift simulation of the top now runs in Verilator and that of the tile
stays in Icarus. Both read zero-delay cell models that
``scripts/scan_cell_models.py`` writes from the functions of the kit's RVT
Liberty views for the R, L and SL cells, with a hand-written enable latch for
the clock gate, whose Liberty view has no function. The kit's Verilog models,
with their timing checks, are no longer read. The filler, decap and tap cells
have no ports and are left out of the simulated copy. Verilator builds the
tile as a hierarchical block, once for all eight instances, because a flat
build orders and writes the code of every instance.

Verilator has no unknown value, so the top's flops start from random values
and the length rests on the pattern. Every chain now shifts for the longest
allowed chain (600 flops) plus the pattern, 664 cycles. It passes when its
output carries the bit that entered exactly its traced length earlier, with
the traced sense, in every cycle from then on, and when no other length from
1 to 600 and neither sense of it would fit its pattern over those cycles.
Icarus keeps the unknown start, so a tile chain must in addition give its
first known output after exactly its length. A chain longer than 600 flops
would give random bits in Verilator, which the 64 or more compared bits match
only by chance.

The run read the routed snapshot of the top's detailed routing, iteration
5, in a scratch folder (``build/mxu_top_it5/``). This is not a final layout.
The tile is its ECO stage's final layout (``build/mxu_tile/7_eco``), and
``<folder>`` held only links to the two folders:

.. code-block:: sh

   make check-scan CHECK_BUILD=<folder> CHECK_SCAN_STAGE=6_final \
     CHECK_SCAN_LEVELS="mxu_tile mxu_top" CHECKS_DIR=<folder>/checks

.. code-block:: text

   scan check: PASS: 8 chains of mxu_tile (590 591 flops, at most 600) shift a pattern of at least 64 bits out after exactly their length in icarus
   scan check: 9464 of the 9472 scan flops of mxu_top are on the 81 chains
   scan check: PASS: all 81 chains shift their pattern out after exactly their length
   scan check: PASS: 81 chains of mxu_top (239 576 577 590 591 flops, at most 600) shift a pattern of at least 64 bits out after exactly their length in verilator

========= ========== ====== ============ ======= ============ ===========
Level     Simulator  Trace  Build        Shift   Whole check  Peak memory
========= ========== ====== ============ ======= ============ ===========
mxu_tile  Icarus     5 s    8 s          65 s    1 min 22 s   0.6 GB
mxu_top   Verilator  6 s    3 min 49 s   0.4 s   3 min 59 s   1.4 GB
========= ========== ====== ============ ======= ============ ===========

The two levels took 5 min 22 s together. The top's build uses four jobs and
its simulation one thread. Built flat in Verilator, the tile alone takes
3 min 16 s, so it stays in Icarus. The same snapshot gave the following with
the earlier setups, each run once:

================================== ============ ======================== ============
Top, simulator and models          Build        Shift                    Peak memory
================================== ============ ======================== ============
Icarus, kit's models               1 min 40 s   not ended (log ends at   not recorded
                                                400 of 655 cycles,
                                                13 min in)
Icarus, Liberty models             50 s         11 min 14 s, PASS        4.9 GB
Verilator flat, Liberty models     16 min 36 s  2 s, PASS                4.7 GB
Verilator, tile as a block         3 min 49 s   0.4 s, PASS              1.4 GB
================================== ============ ======================== ============

The first row is the earlier run in ``build/checks_it5/scan/``, where the
tile had taken 15 s to compile and 2 min 53 s to shift. The Icarus run with
the Liberty models printed every chain's first known output after exactly
its length, but not the check's closing line, because the script was edited
while it ran.

To see the top's bench fail, the built bench ran once more against a copy of
the chain list with tile chain 3 one flop longer, chain 70 in the other sense
and the ring chain (80) one flop shorter:

.. code-block:: text

   scan check: chain 3: FAIL: 592 flops predicted, 42 of 73 bits wrong, 0 other lengths or senses fit the pattern
   scan check: chain 70: FAIL: 576 flops predicted, 89 of 89 bits wrong, 0 other lengths or senses fit the pattern
   scan check: chain 80: FAIL: 238 flops predicted, 219 of 427 bits wrong, 0 other lengths or senses fit the pattern
   scan check: FAIL: 3 of 81 chains do not shift as the netlist predicts

With a two-bit pattern the same bench fails 38 of the 81 chains, because
other lengths fit a pattern that short.

Every scan case failed with its expected line. ``make check-scan-cases``
took 17 s, and its new case runs the tied-low tile in Verilator. The top's
missing tile chain ran with the command of ``check-scan-top-cases`` on the
snapshot's netlist in place of the placed views:

============================== =========== ========================================================
Case                           Simulator   Line
============================== =========== ========================================================
scan_enable_tied_low           Icarus      FAIL: 1 of 8 chains do not shift as the netlist predicts
scan_enable_tied_low_verilator Verilator   FAIL: 1 of 8 chains do not shift as the netlist predicts
chain_over_limit               none        chain 0 has 601 flops, above 600
tile_chain_missing             none        reaches chain 7 of u_tile_r0_c0, which the tile's chains
                                           do not list
============================== =========== ========================================================

The check also failed without ``verilator`` on the path (``verilator is not
installed``) and on a netlist with a cell that has no model (``Verilator could
not build the bench``, ``Icarus could not compile the netlist``). The time
limits (1 h for the Verilator build, 90 min for the shift) were not reached,
and their failure was not tried. ``make signoff`` itself did not run, so its
total time with this check is not measured. Verilator 5.046
(``/usr/local/bin``) built the benches. Debian's 5.032 in ``/usr/bin`` was
not tried.
