Hand-off views
==============

``mxu_top`` goes to chip integration as one hard macro with its six SRAMs
and eight ``mxu_tile`` partitions inside. Its views are built by make from
the routed top and the routed tile into ``build/handoff/``, and they are never
committed.

Building the views
------------------

.. code-block:: sh

   make handoff
   make handoff-check
   make handoff-compare

``make handoff`` reads the routed top after its ECO (``7_eco.odb``, ``.v``,
``.spef`` and ``.gds`` in ``build/mxu_top``) with the tile's Liberty views that it was routed
with (``build/mxu_top/views``), and the routed tile after its ECO (``7_eco.v``, ``.spef``
and ``.gds`` in ``build/mxu_tile``). To build from another
routed run, name its folders with ``HANDOFF_TOP_DIR`` and ``HANDOFF_TILE_DIR``,
and the output folder with ``HANDOFF_DIR``:

.. code-block:: sh

   make handoff HANDOFF_TOP_DIR=build/saved/mxu_top HANDOFF_TILE_DIR=build/saved/mxu_tile

A view is built again when one of its inputs changes, and also when the
input folders change to files that are older than the view. Every run uses
two threads (``HANDOFF_THREADS``). Logs are written to
``build/handoff/work/logs``.

=========================================== ========================================= =================== ============
File                                        Content                                   Target              Read back by
=========================================== ========================================= =================== ============
``mxu_top.gds``                             layout with the routed tile merged        ``handoff-gds``     KLayout
``mxu_top.lef``                             abstract                                  ``handoff-lef``     OpenROAD
``mxu_top_ss.lib``, ``mxu_top_ff.lib``      timing model of ``func`` at SS and at FF  ``handoff-lib``     OpenROAD
``mxu_top.v``, ``mxu_tile.v``               netlists of both levels with scan         ``handoff-netlist`` OpenSTA
``mxu_top.spef``, ``mxu_tile.spef``         extracted parasitics of both levels       ``handoff-spef``    OpenSTA
``mxu_top_MODE_CORNER.sdc``, four files     boundary constraints of ``func`` and      ``handoff-sdc``     OpenROAD
                                            ``shift`` at SS and at FF
=========================================== ========================================= =================== ============

Layout
~~~~~~

``flow/handoff/merge_gds.py`` reads the top's GDS, clears its ``mxu_tile``
cell and reads the routed tile's GDS into it. The tile keeps its eight
placements. The script stops if any other cell that both files hold is drawn
differently, because reading the tile's file replaces those cells. It then
reads the written file back and compares its tile cell with the routed tile.
The top's GDS as the flow writes it already streams in the tile's layout from
``build/mxu_tile``, so the merge changes the file only when
``HANDOFF_TILE_DIR`` names another tile run.

The three SRAM cells (``fakeram_256x128``, ``fakeram7_64x256`` and
``fakeram7_64x28``) are empty, because the kit has no layout for them. You
must merge the layouts of your own SRAMs before you stream out the chip.

Abstract
~~~~~~~~

``flow/handoff/lef.tcl`` loads the routed database, replaces the supply pins
and writes the abstract with ``write_abstract_lef -bloat_occupied_layers``.

=================== ==============================================================
Item                Content
=================== ==============================================================
outline             480.762 x 300.780 um
signal pins         west edge on M6 (command, status, ``core_clk``, ``core_rst_n``),
                    north edge on M5 (load and drain streams), south edge on M5
                    (fault, ring, scan)
obstructions        M1 to M7 over the whole occupied area, M8 and M9 where the
                    supply mesh lies, with the M9 pins left open
supply pins         ``VDD`` and ``VSS`` on M9, one pin for each bump on each strap
                    under it, 16 um long (the pad) and 1.4 um wide (the strap)
=================== ==============================================================

The supply pins stand at the bump points in ``flow/mxu_top/power_sources.toml``,
which the sign-off IR run feeds (580 ``VDD`` points and 792 ``VSS`` points).
On run N's routed ECO layout (the top's layout of the flow of commit
31efb65, which is not signed off; built in a scratch folder with
``HANDOFF_DIR``), the abstract has 145 ``VDD`` pins and 198 ``VSS`` pins, as
on the earlier routed snapshot of detailed routing iteration 5. The tool
blocks every occupied layer whole, which would also cover the M9 pins, so
the script writes the M8 and M9 obstructions from the mesh itself. After ``make top-power-sources`` changes the bumps, the
abstract follows them. The occupied area ends 1.08 um inside the east edge,
where the top has no shape.

Timing models
~~~~~~~~~~~~~

``flow/handoff/model.tcl`` writes each model in an OpenROAD session of its
own, because with both corners loaded the fast model gets the slow corner's
clock-to-output. The session reads the routed database, the kit's cells and
the SRAMs at its corner, the tile's Liberty view of that corner, the top's
SPEF and ``constraints/mxu_top_func.sdc`` with propagated clocks, and then
runs ``write_timing_model``. Note the following when you use the models.

* The session reads the SDC with ``set_driving_cell`` and ``set_load`` as
  no-ops. ``write_timing_model`` counts the clock port's driving cell into
  every arc, and it counts a port load into the output arcs on top of the
  load that their tables are indexed by. With the 10 fF of the SDC left in,
  the output arcs came out 12 to 15 ps slow at SS.
* The tool sets the SDC's derates aside, so the models carry none. Derate
  the instance as you derate your cells.
* An output has one clock-to-output arc, from the late arrival. Hold at the
  outputs judged on the model is therefore optimistic (see Model against
  the flat top).
* ``scan_en`` is held at 0 and has no arc, and the reserved status bits
  ``cmd_sts_data[15:13]`` are constant and have none. The reset inputs have
  a setup arc only.
* ``core_clk`` and ``ring_clk`` carry the insertion delay of the top's tree
  as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
* The supply pins are taken out of the models. The LEF carries them.

Boundary constraints
~~~~~~~~~~~~~~~~~~~~

The port budgets of the block count from the mean clock arrival at its
registers, which the block's SDC finds inside the layout. Chip integration
sees only the macro's pins, so ``constraints/mxu_top_boundary_func.sdc`` and
``constraints/mxu_top_boundary_shift.sdc`` put each budget on a virtual clock
(``core_clk_outside``, ``ring_clk_outside``) that is late by that mean
arrival. make completes them with the arrival that the model session
measures at each corner. On run N's routed ECO layout (the top's layout of
the flow of commit 31efb65, which is not signed off; built in a scratch
folder with ``HANDOFF_DIR``), the sessions measured the following (the
routed snapshot of detailed routing iteration 5 gave 682.9 and 434.9 ps
for ``core_clk``).

======== ============== ==============
Clock    SS             FF
======== ============== ==============
core_clk 673.2 ps       418.6 ps
ring_clk 162.3 ps       117.4 ps
======== ============== ==============

A chip tree that balances the macro's registers against their neighbours
then sees the block's own budgets (Constraints, Port budgets). The files hold
no driving cell, load or derate, because your netlist and your corners set
them. The reset inputs are false paths, because each reaches only first
stages of synchronizers, whose wires inside the macro the block's own
constraints bound.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

The netlists are the ECO stage's netlists of both levels (``7_eco.v``), with
the scan flops swapped in and the chains stitched. On run N's routed ECO
layout they have 81 chains at the top's ports, 8 at each tile and 47,248
scan flops in all. They also hold the kit's fill, decap
and tap cells, which have a LEF view and no Liberty view, so OpenSTA makes
black boxes of them. ASAP7 has one set of extraction rules, so one SPEF of
each level serves both SS and FF. Link the top over the tile's netlist, then
read the tile's SPEF once for each tile under its instance:

.. code-block:: tcl

   read_verilog mxu_tile.v
   read_verilog mxu_top.v
   link_design mxu_top
   read_spef mxu_top.spef
   foreach tile [get_cells -filter "ref_name == mxu_tile" *] {
     read_spef -path [get_full_name $tile] mxu_tile.spef
   }

Read-back check
---------------

``make handoff-check`` builds the views and reads each one back with the tool
that takes it. ``make handoff-check-views`` runs the same checks on the views
in ``HANDOFF_DIR`` as they stand, and ``HANDOFF_CHECKS`` chooses some of
``abstract``, ``sdc``, ``netlist`` and ``gds``. Every check runs, each line
holds ``PASS`` or ``FAIL``, and the target fails if any check failed. A
warning or error while a view is read fails that view.

========= ========= ======================================================================
Check     Tool      Fails when
========= ========= ======================================================================
abstract  OpenROAD  the LEF or a model reads with a message, a netlist that places the
                    macro does not link to both, the outline differs from the
                    floorplan's die, a signal pin differs between LEF, models and
                    netlist or stands off its edge, a supply point lies outside the
                    pins of its net or a pin holds none, M1 to M7 are not blocked
                    whole, M8 or M9 is not blocked, an M9 obstruction covers a pin,
                    or a port has other arcs than it should
sdc       OpenROAD  a boundary SDC reads with a message on the model, or a port is
                    left untimed other than the clocks, ``scan_en``, the resets and
                    the reserved status bits
netlist   OpenSTA   linking gives a message other than the black boxes of the kit's
                    physical cells, a scan port is missing at either level, a SPEF
                    reads with a message, or a net with a driver and a load has no
                    parasitics or only some
gds       KLayout   ``mxu_top`` is not the only top cell or differs from the LEF's
                    size, ``mxu_tile`` is empty, off its outline or not placed
                    eight times, or a cell other than an SRAM is empty
========= ========= ======================================================================

On the views of run N's routed ECO layout (the top's layout of the flow of
commit 31efb65, which is not signed off; built in a scratch folder with
``HANDOFF_DIR``), all 27 checks passed (``make handoff-check
handoff-compare``, 19 min 12 s with two threads, beside other runs). Among
them:

.. code-block:: text

   handoff check: abstract: PASS pins: 788 signal pins in the LEF, 0 differences with the netlist and models
   handoff check: abstract: PASS pin edges: west M6 86, north M5 518, south M5 184
   handoff check: abstract: PASS supply pins: VDD 145 pins on M9 for 580 points, VSS 198 pins on M9 for 792 points
   handoff check: abstract: PASS obstructions: M1 99.8%, M2 99.8%, M3 99.8%, M4 99.8%, M5 99.8%, M6 99.8%, M7 99.8% of the outline, 542 M9 pieces
   handoff check: abstract: PASS arcs: 782 and 782 timed pins at ss and ff, 4 untimed (scan_en, cmd_sts_data[13], cmd_sts_data[14], cmd_sts_data[15])
   handoff check: abstract: 10 passed, 0 failed
   handoff check: sdc func ss: note: worst slack of the model against the port budgets 41.0 ps setup, 63.3 ps hold
   handoff check: sdc func ff: note: worst slack of the model against the port budgets 186.1 ps setup, 29.3 ps hold
   handoff check: netlist: PASS scan: 81 chains at the top ports, 8 at each of 8 tiles, 47248 scan flops in all
   handoff check: netlist: PASS annotation: 0 of 490332 nets with a load have no parasitics or only some, 2406 drivers without parasitics drive nothing (2388 of them no net), 0 report lines name no pin or port
   handoff check: gds: PASS tile cell: mxu_tile (0,0;104.058,126.36) with 549170 shapes and 717456 instances, placed 8 times
   handoff check: gds: PASS empty cells: 3 empty (fakeram7_64x256, fakeram7_64x28, fakeram_256x128), 0 of them not allowed

The drivers without parasitics are the tree builder's dummy clock loads and
other outputs that drive nothing.

Failing cases
~~~~~~~~~~~~~

``make handoff-cases`` runs ``tests/cases/handoff/run.sh``, which links a copy
of the views into ``HANDOFF_CASES_DIR`` (``build/handoff_cases/`` unless you
set it), damages one view of the copy and passes only if the check fails
with the expected line.

================== ============================================= ==================================
Case               Damage                                        Expected line
================== ============================================= ==================================
spef_net_dropped   the first top net with a load taken out of    ``FAIL annotation: 1 of``
                   ``mxu_top.spef``
lef_pin_dropped    ``PIN fault`` taken out of ``mxu_top.lef``    ``fault is not in the LEF``
gds_tile_emptied   the ``mxu_tile`` cell of ``mxu_top.gds``      ``FAIL tile cell``
                   cleared
lib_arc_dropped    the clock-to-output arc of ``fault`` taken    ``fault has no arcs at ss``
                   out of ``mxu_top_ss.lib``
sdc_delay_dropped  the output delays of ``fault`` taken out of   ``fault is untimed``
                   ``mxu_top_func_ss.sdc``
================== ============================================= ==================================

On the views of run N's routed ECO layout (``make handoff-cases``, 4 min 8 s),
the five checks failed as follows:

.. code-block:: text

   handoff check: netlist: FAIL annotation: 1 of 490332 nets with a load have no parasitics or only some (_00_), 2406 drivers without parasitics drive nothing (2388 of them no net), 0 report lines name no pin or port
   case spef_net_dropped: PASS: the check failed as expected (FAIL annotation: 1 of)
   handoff check: abstract: FAIL pins: 787 signal pins in the LEF, 3 differences with the netlist and models (fault is not in the LEF, fault of mxu_top_ss.lib is not in the LEF, fault of mxu_top_ff.lib is not in the LEF)
   case lef_pin_dropped: PASS: the check failed as expected (fault is not in the LEF)
   handoff check: gds: FAIL top cell: mxu_top (0,0;480.762,300.78), LEF size 480.762 x 300.78 um, 18 other top cells (VIA_via1_2_101898_18_1_2830_36_36, AND4x1_ASAP7_75t_SL, XOR2x1_ASAP7_75t_SL, INVx13_ASAP7_75t_SL, XNOR2x2_ASAP7_75t_SL)
   handoff check: gds: FAIL tile cell: mxu_tile () with 0 shapes and 0 instances, placed 8 times
   handoff check: gds: FAIL empty cells: 4 empty (fakeram7_64x256, fakeram7_64x28, fakeram_256x128, mxu_tile), 1 of them not allowed (mxu_tile)
   case gds_tile_emptied: PASS: the check failed as expected (FAIL tile cell)
   handoff check: abstract: FAIL read mxu_top_ff.lib: 2 warnings or errors ([WARNING STA-1111] cell mxu_top_ff/mxu_top core_clk -> fault timing group Reg Clk to Q not found in cell mxu_top_ss/mxu_top., [WARNING STA-1111] cell mxu_top_ff/mxu_top core_clk -> fault timing group Reg Clk to Q not found in cell mxu_top_ss/mxu_top.)
   handoff check: abstract: FAIL arcs: 781 and 782 timed pins at ss and ff, 4 untimed (scan_en, cmd_sts_data[13], cmd_sts_data[14], cmd_sts_data[15]) (fault has no arcs at ss)
   case lib_arc_dropped: PASS: the check failed as expected (fault has no arcs at ss)
   handoff check: sdc func ss: FAIL ports: 779 ports timed, 3 carry no data, 5 untimed (core_rst_n, ring_rst_n, cmd_sts_data[13], cmd_sts_data[14], cmd_sts_data[15]) (fault is untimed)
   case sdc_delay_dropped: PASS: the check failed as expected (fault is untimed)
   handoff cases: 5 passed, 0 failed

Model against the flat top
--------------------------

``make handoff-compare`` times every port twice at each corner with the
boundary constraints of ``func`` and 10 fF on every output: once on the
model placed in a netlist of its own, and once on the flat top, linked over
every tile's netlist with the SPEF of both levels. Neither side is derated,
as the model is not. ``flow/handoff/compare.py`` then prints, for each port
group, the worst slack of each side and the largest difference (model minus
flat, so a positive figure is optimistic).

The figures below come from run N's routed ECO layout (flow of commit
31efb65, not signed off), in a scratch folder. Each cell gives the range of
the difference over the ports of its row.

=============================================== ============== ============== ============== ==============
Ports                                           Setup SS       Hold SS        Setup FF       Hold FF
=============================================== ============== ============== ============== ==============
inputs of the top's registers, with             -0.1 to 0.0 ps 0.0 ps         0.0 ps         0.0 ps
``scan_in[80:64]``
outputs of the top's registers, with            0.3 to 0.7 ps  9.3 to 46.1 ps 0.3 to 0.7 ps  4.6 to 22.5 ps
``scan_out[80:64]``
``scan_in[63:0]``, the tiles' chains            2.1 to 30.7 ps -30.0 to -0.8  2.5 to 21.9 ps -21.1 to -1.8
                                                               ps                            ps
``scan_out[63:0]``, the tiles' chains           3.5 to 5.3 ps  27.8 to 34.1   0.1 to 2.3 ps  15.6 to 19.4
                                                               ps                            ps
=============================================== ============== ============== ============== ==============

The largest differences are 30.7 ps of setup at ``scan_in[19]`` and 46.1 ps
of hold at ``cmd_ready`` at SS, and 21.9 ps of setup at ``scan_in[19]`` and
22.5 ps of hold at ``cmd_ready`` at FF.

The ports that the top's own registers serve match within 1 ps for setup.
Hold at the outputs is optimistic by up to 46.1 ps at SS and 22.5 ps at FF,
because the model's output arcs hold the late clock-to-output only, so judge
hold at the outputs on the netlist and SPEF. On this layout the flat top
meets every port budget at both corners (its least hold slack at FF is
22.8 ps at ``cmd_sts_data``); on the routed snapshot of detailed routing
iteration 5 it missed the hold budget at ``cmd_sts_data[8]``, ``[9]`` and
``[11]`` at FF by up to 5.8 ps, where the model gave +7.2 ps. The tiles'
scan chains differ by up to 30.7 ps, which is what the tile's own Liberty
views, inside the top's model, give away against the tile's netlist.

Run times
---------

On the routed snapshot of detailed routing iteration 5, with two threads,
one target at a time into an empty folder:

================================================ ==============
Step                                             Time
================================================ ==============
``make handoff-gds``                             46 s
``make handoff-lef``                             13 s
``make handoff-lib``, SS and FF sessions         100 s and 95 s
``make handoff-netlist``, ``handoff-spef`` and   under 1 s each
``handoff-sdc``
``make handoff-check`` with the views up to date 4 min 22 s
``make handoff-compare``, both corners in turn   12 min 15 s
``make handoff-cases``, five cases               4 min 6 s
================================================ ==============

The netlist check takes about 4 minutes and 4.5 GB of memory, and each flat
session of the comparison about 6 minutes and 4.9 GB.

What is open
------------

* The figures come from run N's routed ECO layout, which is not signed off
  (its router markers and hold misses stand in the README); the run times
  of each target come from the routed snapshot of detailed routing
  iteration 5. The views, the check and the comparison must be run again
  on the signed-off layout.
* The models hold the late clock-to-output only, so they do not show a hold
  miss at an output (Model against the flat top): on the routed snapshot
  the flat top missed three status outputs' hold budget at FF, which
  neither the models nor the read-back check showed.
* The tile's Liberty views, which the top is routed with and which go into
  the top's model, are written by ``flow/lib/views.tcl`` with the tile
  SDC's 10 fF output load left in, so their output arcs count it on top of
  the load at the tile pin (Timing models). The error was not measured on
  the tile. It stays until that script sets the load aside as the hand-off
  model session does.
* The models are of ``func`` only. A ``shift`` model is not written, and
  the boundary constraints of ``shift`` are checked against the ``func``
  model.
* The comparison is made without derates and at one output load. Inputs
  are compared at an ideal slew, since the models' checks do not depend on
  the input slew.
