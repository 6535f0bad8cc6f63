Constraints
===========

Wadebridge-MXU is timed at two levels, ``mxu_tile`` and ``mxu_top``, each in
the modes ``func`` and ``shift``. The SDC files in ``constraints/`` are written
in ps and fF, the units of the ASAP7 Liberty views. Each level has one file per
mode, which sets the clocks and the mode and then sources the level's common
file with the drivers, loads, derates, port budgets and exceptions.

========= ================================= ==================================
Level     func                              shift
========= ================================= ==================================
mxu_tile  ``constraints/mxu_tile_func.sdc`` ``constraints/mxu_tile_shift.sdc``
mxu_top   ``constraints/mxu_top_func.sdc``  ``constraints/mxu_top_shift.sdc``
========= ================================= ==================================

The sign-off configurations ``signoff/mxu_tile.toml`` and
``signoff/mxu_top.toml`` name these files as their modes, with ``func`` first
as the main mode.

Clocks and modes
----------------

=========== ========= ============ ============= =============================
Clock       Port      func period  shift period  Levels
=========== ========= ============ ============= =============================
core_clk    core_clk  1000 ps      10000 ps      tile and top
ring_clk    ring_clk  10000 ps     10000 ps      top
=========== ========= ============ ============= =============================

Every clock has 30 ps of setup and 8 ps of hold uncertainty. The two clocks
are asynchronous. No clock groups are declared, because a group would remove
the bound that every crossing keeps (see Exceptions).

In ``func``, ``scan_en`` is held at 0 by case analysis, so every flop captures
its functional input and every clock gate follows its enable. In ``shift``,
``scan_en`` is held at 1 and both clocks run at 10 ns. The functional ports
keep their ``func`` budgets in ``shift``, where they are met by a wide margin.

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with
10 fF. Cells and nets are derated by 5%, early and late. The SRAMs are derated
by 10%, because the kit gives them typical Liberty views only, so any figure
that rests on an SRAM arc is an estimate. The hardened tile is timed by views
of its own at each corner and takes the 5% derate.

Port budgets
------------

A budget is the external delay of a port. It counts from the mean clock
arrival at the level's registers, because each SDC sources
``/opt/signoff/sdc.tcl`` and takes its clock reference from
``at_mean_arrival``. Before the clock tree is built that reference is the
ideal clock edge. If you add a port, give it a budget in the common file of
its level, on the clock of the register behind it. Every minimum delay is 0.

Top
~~~

The budgets of the top are the specification's.

=============== =============================================== ====== ======== ======= ========
Interface       Ports                                           Edge   Clock    Input   Output
=============== =============================================== ====== ======== ======= ========
command         ``cmd_valid``, ``cmd_data``, ``cmd_ready``      west   core_clk 650 ps  650 ps
status          ``cmd_sts_ready``, ``cmd_sts_valid``,           west   core_clk 650 ps  650 ps
                ``cmd_sts_data``
load stream     ``ld_valid``, ``ld_data``, ``ld_last``,         north  core_clk 450 ps  500 ps
                ``ld_ready``
drain stream    ``dr_ready``, ``dr_valid``, ``dr_data``,        north  core_clk 450 ps  500 ps
                ``dr_last``
fault           ``fault``                                       south  core_clk         400 ps
register ring   ``ring_in_*``, ``ring_out_*``                   south  ring_clk 4000 ps 4000 ps
scan (shift)    ``scan_en``, ``scan_in``, ``scan_out``          south  chain's  4000 ps 4000 ps
=============== =============================================== ====== ======== ======= ========

Each scan chain is timed on the clock of its flops. The ring chain is the
highest bit of ``scan_in`` and ``scan_out``, where the top's scan stitching
puts it, and every other chain, with ``scan_en``, is on ``core_clk``. In ``func`` the scan ports carry no data, but the flop at each end of a
chain still has a timing check, so they take the budget of the south edge:
400 ps for the ``core_clk`` chains and 4000 ps for the ring chain.

The scan budgets of ``func`` and the budgets of the functional ports in
``shift`` are the project's, and ``signoff/mxu_top.toml`` holds the SDC to
them with ``[[timing.port]]`` entries of its own.

The reset inputs ``core_rst_n`` and ``ring_rst_n`` are asynchronous and have
no budget. They are bounded instead (see Exceptions).

Tile
~~~~

The tile budgets are the project's. Every tile input is registered at the
pin, and it is driven by a feeder copy, the step control or the last stage of
the reset pipeline in the top's north strip, over at most about 150 um of M5
or M7. Every tile output is driven by a tile register and goes to the drain
collector in the north strip over at most about 150 um. The last stage of the
reset pipeline into the tiles must therefore stand in the north strip too.

The estimate below was computed with OpenSTA from the kit's SS Liberty (RVT)
with the 5% derate and a 150 um wire on M5 at the platform's 19.3 ohm/um and
0.172 fF/um, as an RC ladder of 20 segments. M5 is the more resistive of the
two layers, so it is the worse case.

=========================================================== ==========
Step of the path                                            SS delay
=========================================================== ==========
clock to output of the launching flop (DFFHQNx1)            68 ps
driver (BUFx4) into the 150 um wire                         68 ps
150 um of M5 wire                                           38 ps
receiving pin buffer (BUFx2), after 156 ps of wire slew     60 ps
setup of the capturing flop                                 29 ps
=========================================================== ==========

An input arrives at the tile pin 174 ps after the clock, and the tile needs
about 90 ps from its pin to its register. An output leaves the tile pin
136 ps after the clock, and the top needs about 127 ps from the tile pin to
the collector. The budget adds 30 ps for the spread of the registers around
the mean clock arrival to the outside part, which gives 204 ps for inputs and
157 ps for outputs, and rounds both up to 300 ps. The 96 ps and 143 ps left
over cover repeaters and detours over the upper row of tiles. The tile then
has 1000 - 30 - 300 = 670 ps for its own part of either path, which is many
times what it needs, so flat timing holds wherever each level meets its
budget.

The scan pins are on the tile's south edge. A chain of an upper-row tile
reaches the top's south pins over the lower row and the south strip, at most
about 250 um, which a BUFx4 drives in 174 ps at SS. With the top's port
buffer this is about 210 ps on top of the top's own budget, so the tile's
scan budget is the top's plus about 300 ps: 700 ps in ``func`` (400 + 300)
and 4500 ps in ``shift`` (4000 + 500, rounded to half the period).

=============================================================== ======== ======== ======== ========
Ports                                                           func in  func out shift in shift out
=============================================================== ======== ======== ======== ========
``rst_n``, ``step_*``, ``inject_*``, ``drain_req``,              300 ps            300 ps
``drain_set``, ``drain_word``
``drain_valid``, ``drain_data``                                           300 ps            300 ps
``scan_en``, ``scan_in``                                         700 ps            4500 ps
``scan_out``                                                              700 ps            4500 ps
=============================================================== ======== ======== ======== ========

The same budgets stand as ``[[timing.port]]`` entries in
``signoff/mxu_tile.toml``, so that sign-off holds the tile SDC to them.

Exceptions
----------

Every exception has its reason in a comment right above it in the SDC. There
is no multicycle path, no clock group and no false path inside one clock.

============================================ ======= =============================================
Exception                                    Modes   Reason
============================================ ======= =============================================
``set_case_analysis 0 scan_en``              func    Functional capture, with every clock gate
                                                     following its enable.
``set_case_analysis 1 scan_en``              shift   Shift through the scan inputs, with every
                                                     clock gate open.
``set_max_delay 1000 -ignore_clock_latency`` both    Every path between the clocks is a two-flop
from ring_clk to core_clk and back                   synchronizer (``mxu_sync``) or data held
                                                     stable behind the four-phase handshake of the
                                                     ring crossing. The bound keeps the skew of the
                                                     held data under one core cycle, well inside
                                                     the two synchronizer cycles that pass before
                                                     the data is captured.
``set_false_path -hold`` from ring_clk to    both    A synchronizer takes any arrival, and the held
core_clk and back                                    data does not change while it is captured.
``set_max_delay 1000 -ignore_clock_latency`` both    Each reset input reaches only first stages of
from ``core_rst_n`` and ``ring_rst_n``               synchronizers (``mxu_reset_sync``, and for
                                                     ``ring_rst_n`` also ``u_ring_reset_sync`` of the
                                                     crossing on core_clk).
``set_false_path -hold`` from ``core_rst_n`` both    The reset synchronizer takes any arrival.
and ``ring_rst_n``
============================================ ======= =============================================

The tile has no crossing and no asynchronous input. Its ``rst_n`` is
synchronous to ``core_clk`` and has the budget of the step inputs.

Sign-off configurations
-----------------------

Each configuration includes the locked limits of its level and names its
design file (``design.json`` for the top, ``designs/mxu_tile.json`` for the
tile), its netlist, database and GDS under ``build/``, its two modes and its
macros. The tile is a hardened block of the top, with its LEF, GDS and
Liberty taken from the tile's build, and it is tested where it stands by the
top's testbench (instance ``dut.u_tile_r0_c0``). Scan flops and chains are
added by the flow after synthesis, so both configurations list them under
``[[inserted]]`` with ``scan_en`` held at 0.

The RTL file lists of both design files are generated by
``scripts/gen_designs.py`` from the committed ``rtl/*.sv``. Run it after a
module lands or is removed, and commit its output. It keeps every other key,
so the testbench entry of ``design.json`` is edited by hand.

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the floorplan and scan targets that sign-off does not judge. Run
it from the project's root:

.. code-block:: sh

   CHECK_DB=build/mxu_tile/3_1_place_gp.odb CHECK_SETTINGS=flow/mxu_tile/setup.mk \
     openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

At the top, also set ``CHECK_TILE_DB`` to the placed tile, whose cell area
counts once for each tile. ``CHECK_ONLY`` limits the run to some of the
groups ``utilization``, ``keepouts``, ``pins``, ``orientation``, ``scan`` and
``layers``. Each item prints PASS or FAIL, the last line counts them, and the
exit status is 1 on any failure.

=============== ================================== =========================================
Check           mxu_tile                           mxu_top
=============== ================================== =========================================
utilization     cells over core, 58%               cells of the top and of every tile plus
                                                   the SRAMs over the top core, 52%
keep-outs       no macros                          no cell within ``FLOORPLAN_MACRO_HALO_UM``
                                                   of a macro, channels between tiles at most
                                                   10 um
pin sides       signal pins north on M5, scan      edges of the Top ports table
                pins south
orientation     no macros                          SRAMs R0, MX or MY (never rotated), tiles
                                                   R0 or MY (pins north)
scan chains     at most 600 flops and one clock    the same, with a tile's chains judged at
                domain each, every flop but the    the tile
                synchronizer stages scanned and
                on a chain
routing layers  ``ROUTING_LAYERS`` and             the same up to M7, with supply pins up
                ``CLOCK_ROUTING_LAYERS`` up to M6, to M9
                and no pin above M6
=============== ================================== =========================================

Cells are the standard cells with taps, without fill and decap. The
utilization must lie within 3 points of its target. On a database from before
placement repair (``2_*`` and ``3_1_*``) the level's own cells are multiplied
by 1 plus the flow's ``FLOORPLAN_REPAIR_ALLOWANCE`` first, because the flow
sizes the core for the cells that repair and the clock tree add later, and
the check prints the measured figure beside the projected one. The check also
requires the flow's ``FLOORPLAN_UTILIZATION`` to equal the target.

A synchronizer stage is a flop whose name contains ``stage1``, the name that
``mxu_sync`` gives its first stage, a flop that such a stage drives, or the
core reset's delay register, which that second stage drives. These
stages must stay off the chains, and every other flop must be a scan flop on
a chain. Signal wires above the top layer are left to sign-off's routing
check.

The check is seen to fail on ``tests/cases/wrong_pin_side.def``, a tile
outline with six pins in which ``step_valid`` stands on the south edge. The
file is generated by ``tests/cases/gen_wrong_pin_side.tcl``, and
``scripts/test_check_floorplan.sh`` runs the pin group on it and passes only
if the check fails with exactly that pin:

.. code-block:: text

   FAIL pins: 1 of 6 pins off their edge or layer (step_valid is on the south edge, not north)
   floorplan check: 0 passed, 1 failed

Continuous integration
----------------------

``make ci`` runs ``scripts/ci.sh``, which prints each step as it starts and
ends, and ends with a line ``N passed, M failed``. It exits with 1 if any
step fails.

#. ``signoff lock``
#. ``signoff run --only lock,design,bench`` for the tile and for the top
#. ``make ci-flow``, the tile through global placement, and ``make top-synth``
#. ``signoff run --early`` on the tile's globally placed database and on the
   top's netlist
#. the floorplan and scan check on the placed tile, and its failing case

A step that fails while ``signoff/pending`` lists its name (for example
``ci/flow_top``) is reported as open and counted in neither figure. A listed
step that passes is counted as passed, and the script names its row, which
you must then remove. The
sign-off runs judge their own rows. ``CI_THREADS`` (default 2) sets the
threads of every step.
