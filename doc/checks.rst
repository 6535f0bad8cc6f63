Project checks
==============

Four targets of the specification are not measured by the sign-off command,
so the project checks them with short scripts of its own. Each check prints
its progress, ends with a line that holds ``PASS`` or ``FAIL`` and its figure,
and exits non-zero on a failure. A check that cannot run (a missing tool,
netlist or database, a crash or an unparsed result) fails. Every check has a
failing case in ``tests/cases/`` that you can run to see it fail.

================== ============================= ================== ================
Check              Target                        Make target        Failing cases
================== ============================= ================== ================
gated-flop share   at least 90% of flops         ``check-gating``   ``check-gating-cases``
SLVT share         at most 28% of cells          ``check-slvt``     ``check-slvt-cases``
reset in 4 states  no control output X or Z      ``check-xprop``    ``check-xprop-cases``
scan shift         every chain, at most 600      ``check-scan``     ``check-scan-cases``
================== ============================= ================== ================

``make checks`` runs all four and ``make checks-cases`` runs every failing
case, which passes only when each check fails with its expected line. Logs
are written under ``build/checks/``. Each run uses at most two threads.

Gated-flop share
----------------

``scripts/check_gating.tcl`` runs in OpenROAD on a synthesized netlist or a
database. It follows the clock pin of every flop back through buffers and
inverters. A flop is gated when the walk ends on the ``GCLK`` pin of an ICG
cell, and ungated when it ends on a port or on any other cell. The check
prints the share and lists the ungated flops by register group, with
generate indices shown as ``[*]`` and what drives each group's clock.

The tile is judged on its own flops. The top is judged flat, with its own
flops plus each tile's flops counted once for every ``mxu_tile`` instance
that it places. The tile's counts come from the tile run of the same stage,
which must therefore run first and be newer than the tile's design.

.. code-block:: sh

   make check-gating                          # both synthesized netlists
   make check-gating CHECK_STAGE=3_place      # both placed databases
   make check-gating CHECK_LEVELS=mxu_tile CHECK_STAGE=3_1_place_gp

SLVT share
----------

``scripts/check_slvt.tcl`` counts standard cells by the Vt of their master
(the suffix ``_L``, ``_R`` or ``_SL``) and leaves out tap, filler and decap
cells and macros. It lists the SLVT cells by type. Every level is held to the
limit on its own cells, and the top also flat with each tile counted as in
the gating check. The make target takes ``CHECK_STAGE`` and ``CHECK_LEVELS``
in the same way. Synthesis maps to LVT and RVT only and SLVT comes from timing
repair, so the figure that matters is that of a placed or routed database.

Reset in four states
--------------------

``scripts/check_xprop.sh`` simulates each level in Icarus Verilog from an
unknown start (every register and SRAM word X). Both resets are asserted at
time zero and released on a falling clock edge after the specification's
minimum lengths (Interface, Resets): ``core_rst_n`` after 16 ``core_clk``
cycles at 1.0 ns and ``ring_rst_n`` after 4 ``ring_clk`` cycles at 10 ns. The
inputs are idle. Every valid input and ``scan_en`` is low, both ready inputs
are high, and the data that a low valid qualifies is X (``cmd_data``,
``ld_data``, ``ld_last``, ``ring_in_data``, ``scan_in``). Every control output
is sampled at each falling ``core_clk`` edge, and the check fails if one is X
or Z at or after the release of its own domain's reset, over 200 ns after the
ring reset ends.

============ ====================================================================
Level        Control outputs
============ ====================================================================
mxu_top      ``cmd_ready``, ``cmd_sts_valid``, ``ld_ready``, ``dr_valid``,
             ``dr_last``, ``fault``, ``ring_out_valid`` and the ``drain_valid``
             of each of the eight tiles
mxu_tile     ``drain_valid``, with ``rst_n`` low for 16 cycles
============ ====================================================================

Icarus 13 reads the tile's RTL as written, so the tile runs on it directly.
It stops with an internal assertion on the top's drain collector, at a member
of an element of an unpacked array of packed structs. The top is therefore
simulated as Verilog that Yosys writes from the RTL (``scripts/xprop_rtl.tcl``:
``read_slang``, ``proc`` and the mapping of bitwise and indexed multiplexers
to gates, with no optimization). This keeps every register and reset as
written. It was chosen over the synthesized netlist because register names
stay those of the RTL and the run takes seconds. Note that ``proc`` turns
every ``if`` into a multiplexer, so an unknown condition gives an unknown
result rather than the else branch that RTL simulation takes, which makes the
check stricter than a simulation of the RTL.

The SRAMs use the kit's ``fakeram_256x128`` model, read from the kit with its
``specify`` block left out because Icarus cannot parse its edge-sensitive
path, and the project's models of the two 64-word macros. The ICG cell is
replaced by a behavioural latch model in ``tests/xprop/icg_model.sv``. The
testbenches are ``tests/xprop/mxu_top_xprop_tb.sv`` and
``tests/xprop/mxu_tile_xprop_tb.sv``.

.. code-block:: sh

   make check-xprop
   scripts/check_xprop.sh --level mxu_top --out build/checks/xprop_top

Scan shift
----------

``scripts/check_scan.sh`` reads the scan-stitched tile, which the flow writes
after global placement (``build/mxu_tile/3_1_place_gp.odb``). OpenROAD traces
each chain from ``scan_in[i]`` along the ``SI`` pins of the scan flops to
``scan_out[i]`` (``scripts/scan_chains.tcl``), through any buffers and
inverters. The trace fails when a chain forks, stops or holds more than 600
flops. Because the ASAP7 scan flop has only an inverted output, every stage
inverts, so a chain of L flops with n inverters passes its input through
inverted when L + n is odd. The trace writes the netlist of the database
with ``write_verilog``.

The shift is then simulated in Icarus on that netlist with the kit's cell
models, which are renamed for the LVT and SLVT cells because the kit ships
RVT models only. ``scan_en`` is high, ``core_clk`` runs at 10 ns and every
flop starts unknown. Each chain gets its own pseudo-random pattern, which runs
for the longest chain's length plus 64 cycles. A chain passes when its output
first becomes known after exactly its traced length and then carries the
pattern, with the predicted sense, in every cycle.

.. code-block:: sh

   make check-scan
   make check-scan CHECK_SCAN_STAGE=3_place
   scripts/check_scan.sh --design build/mxu_tile/3_place.odb --pattern-bits 600

Failing cases
-------------

=============================================== ===================================================
Case                                            Expected failure
=============================================== ===================================================
``tests/cases/check_gating/ungated_tile.v``     six of ten flops behind a gate through a buffer,
                                                so the share is 60%
``tests/cases/check_slvt/slvt_heavy_tile.v``    four of ten inverters SLVT, so the share is 40%,
                                                with a tap cell that is not counted
``gen_fault_without_reset.tcl``                 the check unit with its ``fault`` register kept
(``tests/cases/check_xprop/``)                  in reset, written from the current RTL into
                                                ``build/checks/cases/``, so ``fault`` stays X
``tests/cases/check_scan/``                     chain 3 with one flop whose scan enable is tied
``scan_enable_tied_low.v``                      low, and chain 5 with an inverter that the trace
                                                must predict
``tests/cases/check_scan/chain_over_limit.v``   chain 0 with 601 flops
=============================================== ===================================================

The netlists are written by the generators beside them, which say so in their
first line. The xprop case is generated on every run, because a committed copy
of the check unit would fall behind the RTL.

Results
-------

=================== ========== ======================================= =============================
Check               Level      Figure                                  Input
=================== ========== ======================================= =============================
gated-flop share    mxu_tile   93.36% (4,221 of 4,521 flops)           synthesized netlist and
                                                                       floorplan database
gated-flop share    mxu_top    92.25% flat (40,587 of 43,997 flops),   synthesized netlist
                               87.10% of the top's own 7,829
gated-flop share    mxu_top    92.20% flat (40,603 of 44,039 flops),   floorplan database
                               86.84% of the top's own 7,871
SLVT share          mxu_tile   0.00% of 54,430 cells                   synthesized netlist
SLVT share          mxu_top    0.00% own (36,376 cells), 0.00% flat    synthesized netlist
reset in 4 states   both       PASS, 15 top and 1 tile outputs known   RTL at commit 6a6fc1a
scan shift          mxu_tile   PASS, 8 chains: seven of 565 flops      stitched after a global
                               (inverted) and one of 566 (true)        placement of the floorplan
=================== ========== ======================================= =============================

The share figures were taken with the checks at commit ac8d96d on the
netlists and floorplan databases that the flow had written in ``build/`` at
the time, whose RTL commit the flow does not record. The SLVT share of a
placed database after timing repair is not measured yet, because no such
database exists.

The reset check at commit 6a6fc1a ran with the design file lists
regenerated from ``rtl/`` (``scripts/gen_designs.py --worktree``), because
``design.json`` and ``designs/mxu_tile.json`` did not yet list
``rtl/mxu_tile_residue_multiplier.sv``. With the committed lists the check
fails, as it must, because Icarus and Yosys cannot elaborate the tile.

The flow's own global placement of the tile stopped at its supply check
before it wrote ``3_1_place_gp.odb``. The scan figure therefore comes from a
plain ``global_placement`` (density 0.62) of ``build/mxu_tile/2_floorplan.odb``
followed by the flow's ``stitch_scan_chains``, run into ``build/checks/scan/``.
Run ``make check-scan`` again once the flow writes its database.

Coverage and mutants
--------------------

The sign-off command measures the bench itself. Its coverage check needs 90%
of the RTL's lines and 90% of its branches over all bench runs, at each level,
and its mutant check draws single-bit changes of the RTL that some run must
catch. Both need only the sources. Give each run its own output folder,
because a run empties it.

.. code-block:: sh

   signoff run signoff/mxu_top.toml --only coverage -j 4 --out build/coverage/top
   signoff run signoff/mxu_tile.toml --only coverage -j 4 --out build/coverage/tile
   signoff run signoff/mxu_top.toml --only mutants -j 4 --out build/bench/mutants

The tile has no bench of its own. It is measured on ``u_tile_r0_c0`` and the
other seven tiles of the top-level bench, with the nine runs that
``designs/mxu_tile.json`` lists. Lines and branches that were not reached are
listed in ``coverage/uncovered.txt`` of the output folder.

Code that no input can reach is excluded in ``signoff/mxu_top.coverage.toml``
or ``signoff/mxu_tile.coverage.toml``, never by a pragma, and each exclusion
gives its reason. An exclusion matches a whole source line, so it also drops
the reached arm of the same line.

============== ============================== ==========================================
Level          Excluded                       Reason
============== ============================== ==========================================
mxu_top        ``mxu_check_unit``, DECIDE,    only the check unit starts the drain
               the arm in which neither a     collector, and the collector's eight check
               rerun nor ``finish`` is        requests end before the last check word
               decided                        returns, so it is idle in DECIDE and
                                              ``finish`` is true whenever no rerun is
                                              decided
mxu_tile       nothing                        every line and branch is reached
============== ============================== ==========================================

Two checks of the bench exist because earlier mutants survived without them.
Between drain beats, ``dr_data`` must show the last beat or the beat that
leaves next, because the drain output register is loaded only while the beat
FIFO holds a beat (Top level, Clock gating). The check starts with the first
beat after each core reset. The ``inject`` run clears one bit (3 to 13 or 19
to 29) of a lone -1 accumulator at eight positions of each tile, which cover
its four rows and eight columns, and reads all 64 retry log entries back. These
inversions leave the check's row and column differences with a zero carry
word, which random operands almost never do, so the syndrome bits of that
case are seen in the log.

A mutant that changes no output cannot be caught. The survivors, with the
reason for each, are in the Mutants record.
