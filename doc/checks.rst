Project checks
==============

Some targets of the specification are not measured by the sign-off command,
so the project checks them with short scripts of its own. Each check prints
its progress, ends with a line that holds ``PASS`` or ``FAIL`` and its figure,
and exits non-zero on a failure. A check that cannot run (a missing tool,
netlist, database or parasitics file, a crash or an unparsed result) fails.
Every check has a failing case in ``tests/cases/`` that you can run to see it
fail.

================== ===================================== ===================== ===========================
Check              Target                                Make target           Failing cases
================== ===================================== ===================== ===========================
gated-flop share   at least 90% of flops                 ``check-gating``      ``check-gating-cases``
SLVT share         at most 28% of cells                  ``check-slvt``        ``check-slvt-cases``
utilization        58% in the tile, 52% flat at the      ``check-utilization`` ``check-utilization-cases``
                   top, within 3 points
reset in 4 states  no control output X or Z              ``check-xprop``       ``check-xprop-cases``
scan shift         every chain of both levels shifts,    ``check-scan``        ``check-scan-cases``,
                   at most 600 flops, and the top's                            ``check-scan-top-cases``
                   resets are released at the first
                   capture edge
flat timing        setup and hold met at SS and FF in    ``check-timing``      ``check-timing-cases``
                   both modes, clock slew at most 60 ps
                   at TT
workload power     idle at most 15% and partial load at  ``check-power``       ``check-power-cases``
                   most 40% of full load
drain requests     each tile asked for data words 0 to   ``check-drain``       ``check-drain-cases``
                   7 exactly once in every drain
metal gaps         no M2 or M3 gap under 18 nm, at any   ``check-metal-gaps``  ``check-metal-gaps-cases``
                   edge length, on the whole final GDS
================== ===================================== ===================== ===========================

``make checks-final`` runs every check on the final layout of both levels
(``CHECK_STAGE=6_final`` names it). Both levels end with the routed ECO
stage, so it reads ``build/<level>/7_eco.odb``, the netlist ``7_eco.v`` and
its parasitics ``7_eco_ss.spef`` and ``7_eco_ff.spef`` (``CHECK_FINAL_SPEF``
names them as ``6_final_%c.spef``, with ``%c`` for the corner). It has not
yet run whole on the top. By the times of its parts it takes about 25
minutes, of which the scan check takes about 5 (project check run record,
Scan shift of the routed top in Verilator), and 8 more when the power check's
bench must be built again. ``make checks-cases`` runs every failing case, which
passes only when each check fails with its expected line. ``make checks-cases-ci`` leaves out the cases of the
scan trace and capture of the top, of flat timing and of power, because they need the
placed top (``CHECK_CASE_STAGE``, by default ``3_place``), and the drain and
bench latency cases, because each builds the bench again. Logs are written
under ``build/checks/``, or under the folder that ``CHECKS_DIR`` names.
``CHECK_BUILD`` names the folder that holds ``mxu_tile/`` and ``mxu_top/``
(``build`` by default), so that you can judge a saved copy of a layout while
the flow rebuilds ``build/``.

Every check also runs on an earlier stage. ``CHECK_STAGE`` names it for the
share, utilization, timing and power checks, and ``CHECK_SCAN_STAGE`` with
``CHECK_SCAN_LEVELS`` for the scan check. Before the final stage, the timing
and power checks read a netlist and placement parasitics that
``scripts/check_export.tcl`` writes from the level's database into
``build/checks/views/``, and clocks are ideal before ``4_cts``. The timing
check runs ``CHECK_JOBS`` OpenSTA sessions at a time (3 by default), and the
power check runs as many window simulations and OpenSTA sessions at a time,
each on one thread. The scan check builds the top's bench in Verilator with
four jobs, and the other checks use at most two threads.

.. code-block:: sh

   make checks-final
   make check-timing CHECK_STAGE=3_place
   make check-scan CHECK_SCAN_STAGE=3_place CHECK_SCAN_LEVELS="mxu_tile mxu_top"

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

Metal gaps
----------

The kit's design rule manual sets 18 nm as the least gap between two M2 (or
M3) edges; its other spacing rules for these layers ask for more at short
edges and corners. The flow's KLayout deck, which sign-off runs on sampled
windows of the die, judges its 18 nm rules (M2.S.1, M3.S.1) only where
neither edge is 36 nm or shorter, and its short-edge rules only where no long
edge takes part, so a line end that comes within 18 nm of a wire's side
breaks none of its rules. ``signoff/decks/metal_gaps.drc`` measures every
M2 and M3 gap under 18 nm (Euclidean, so corner to corner too) on the whole
layout, with its hierarchy. Sign-off runs it at both levels as an own deck
(``[decks] own``; item ``own/metal_gaps``), and ``make check-metal-gaps``
runs it through ``scripts/check_metal_gaps.sh`` on each level's
``7_eco.gds``, prints the place and gap of the first 40 markers and fails on
any, or when KLayout leaves no report or a report without both rules. It
takes about half a minute on the tile. The deck does not judge the kit's
larger gaps for short edges (25, 27 and 31 nm) or corners (20 nm).

Utilization
-----------

``make check-utilization`` runs the utilization group of the floorplan check
(``scripts/check_floorplan.tcl``, described in Constraints) on the database of
``CHECK_STAGE``. The tile's figure is its cells over its core. The top's is
the flat figure: its own cells, each placed tile's cells and the six SRAMs over
the top core, with the tile's cells read from the tile's database of the same
stage. Cells include taps and leave out fill and decap cells. Each figure must
lie within 3 points of its target.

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

The top also runs a second time with the resets overlapping and traffic
after them (``tests/xprop/mxu_top_overlap_xprop_tb.sv``). Both reset inputs
start high, ``core_clk`` rises at n + 0.5 ns and ``ring_clk`` at 9.9 ns and
every 10 ns after. ``core_rst_n`` is low from 2.25 to 22.25 ns and
``ring_rst_n`` from 18.4 to 68.4 ns, so the core side leaves reset while the
ring domain is still running from its unknown start. From 30 ns on, three
commands with K = 8 (buffers 0, 1 and 0, full masks) and their 24 load beats
are offered, each held until an edge at which its ready is high, and both
sinks hold their ready high. The run samples the same control outputs and
fails if one is X or Z after its domain's reset ends, or if three statuses,
96 drain beats and three last beats have not arrived by 700 ns.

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
path, and the project's models of the two 64-word macros. The kit model ORs
each write into the old word, which from an unknown start leaves every bit
written as 0 unknown, so the copy writes the word as given. The ICG cell is
replaced by a behavioural latch model in ``tests/xprop/icg_model.sv``. The
testbenches are ``tests/xprop/mxu_top_xprop_tb.sv`` and
``tests/xprop/mxu_tile_xprop_tb.sv``. The check runs on the RTL, so
``checks-final`` runs it unchanged.

.. code-block:: sh

   make check-xprop
   scripts/check_xprop.sh --level mxu_top --out build/checks/xprop_top

Scan shift
----------

``scripts/check_scan.sh`` traces the chains of one level in OpenROAD
(``scripts/scan_chains.tcl``) and then shifts a pattern through all of them,
the tile's in Icarus and the top's in Verilator (``--simulator`` chooses the
other one). At the final stage it reads the ECO stage's netlist ``7_eco.v``,
and at an earlier stage the database, from which it writes the netlist with
``write_verilog``.

The trace follows each chain from ``scan_in[i]`` along the ``SI`` pins of the
scan flops to ``scan_out[i]``, through any buffers and inverters. It fails when
a chain forks, stops or holds more than 600 flops. Because the ASAP7 scan flop
has only an inverted output, every stage inverts, so a chain of L flops with n
inverters passes its input through inverted when L + n is odd. At the top, a
chain that reaches a tile's ``scan_in[j]`` goes on at that tile's
``scan_out[j]`` and takes the length and sense of tile chain j from the tile's
own trace. The tile therefore runs first, and its trace must be newer than the
tile netlist.

The cells are simulated with zero-delay models that
``scripts/scan_cell_models.py`` writes from the functions of the kit's RVT
Liberty views, under the names of the RVT, LVT and SLVT cells. The kit's
Verilog models are not read, because they pass every input through timing
checks, which slow Icarus down and which Verilator ignores. The clock gate's
view gives no function, so its model is an enable latch that is open while
the clock is low. The simulated copy of the netlist leaves out the filler,
decap and tap cells, which have no ports. A cell that has the name of a net,
as the scan tie cells of the synchronizer stages do, is renamed in the copy,
because Verilog allows no such pair. The top's simulation also reads a copy
of the tile's netlist for its eight tiles, the kit's ``fakeram_256x128``
model without its ``specify`` block and the project's models of the two
64-word SRAMs.

``scan_en`` is high, ``core_clk`` and ``ring_clk`` run together at 10 ns and
both resets are released. Each chain gets its own pseudo-random pattern, and
every chain shifts for 600 cycles plus the pattern, which is 64 bits unless
you give ``--pattern-bits``. A chain passes when every bit that it gives out
from its traced length on is the bit that entered that many cycles earlier,
with the predicted sense, and when no other length from 1 to 600, in either
sense, would fit its pattern over the same cycles.

After the shift, the top also takes one capture edge with ``scan_en`` low
and both reset pins high, so that a capture after a scan load is seen to run
with both domains out of reset. The trace finds the synchronizers of
``core_rst_n`` and ``ring_rst_n``: every flop whose D pin the pin reaches
through buffers and inverters is a first stage, and the flops of the same
instance that a stage's QN reaches in the same way are the next stages. On
the current RTL these are the three stages of ``u_core_reset_sync``, the two
of ``u_ring_reset_sync`` and the two of the ring crossing's synchronizer of
the ring reset pin. The bench watches the QN net of every stage, takes four
more edges after the capture edge, and then knows the level that each stage
holds with its pin high. Each stage must hold that level already at the
capture edge and still after it, or the check fails and names the reset pin
and the stage. The level is read from the simulation rather than worked out
from the netlist, so the check does not depend on how synthesis mapped the
synchronizer.

Icarus starts every flop unknown, so there a chain must also give its first
known output after exactly its traced length. Verilator has two states and
starts the flops from random values, so the length rests on the pattern
alone. A chain that is in fact longer than 600 flops then gives random start
bits in cycles where the pattern is compared, which match it only by chance,
so Verilator catches such a chain with very high probability rather than
always. For the top, Verilator builds ``mxu_tile`` as a block of its own,
once for all eight instances, because a flat build orders and writes the
code of every instance. The Verilator build may take an hour and the shift
90 minutes before the check fails.

On the tile's final layout and the routed snapshot of the top after detailed
routing iteration 5, which is not a final layout, the tile took 1 min 22 s
and 0.6 GB in Icarus and the top 3 min 59 s and 1.4 GB in Verilator, 3 min
49 s of it for the build (project check run record, Scan shift of the routed
top in Verilator). The tile stays in Icarus, because its unknown start shows
each chain's length directly and a flat Verilator build of the tile alone
takes 3 min 16 s.

.. code-block:: sh

   make check-scan                                          # tile, 3_1_place_gp
   make check-scan CHECK_SCAN_STAGE=6_final CHECK_SCAN_LEVELS="mxu_tile mxu_top"
   scripts/check_scan.sh --design build/mxu_tile/3_place.odb --pattern-bits 600
   scripts/check_scan.sh --design build/mxu_tile/3_place.odb --simulator verilator

Flat timing
-----------

``scripts/check_timing.sh`` times the top flat in OpenSTA, one session for
each mode and corner (``scripts/check_timing.tcl``). A session reads the
kit's LVT, RVT and SLVT Liberty files of its corner and the typical views of
the SRAMs, the tile's netlist and the top's netlist, and links ``mxu_top``,
so every tile register is timed as a cell of the top. It reads the top's
parasitics and then the tile's under each tile instance (``read_spef -path``).
The mode's committed top SDC follows, with its 5% derate on cells and nets and
10% on the SRAMs. At ``4_cts`` and later the clocks are propagated, and the
SDC counts its port budgets from the mean clock arrival of all registers,
the tiles' included.

A session reports setup and hold WNS and TNS with the worst path of each path
group, and the largest slew at a register clock pin (flops and SRAMs).
Sessions at SS and FF pass when setup and hold slack are not negative. The
constraints set no ``set_max_transition``, so the clock slew is held to the
sign-off limit of ASAP7, 60 ps at the typical corner, by a ``func`` session at
TT. ASAP7 has one set of extraction rules, so the TT session reads the SS
parasitics. Every session also fails when a loaded net has no parasitics,
except a net driven by a tie cell, which carries a constant.

================ ======== ====================================
Sessions         Corner   Judged
================ ======== ====================================
func, shift      SS       setup and hold
func, shift      FF       setup and hold
func             TT       clock slew at register clock pins
================ ======== ====================================

A session takes about 3.5 minutes and 3 GB at the current size, so the five
sessions take about 7 minutes at three at a time.

.. code-block:: sh

   make check-timing CHECK_STAGE=6_final
   scripts/check_timing.sh --sessions func:ss --out build/checks/timing_ss

Workload power
--------------

``scripts/check_power.sh`` measures the standard-cell power of three windows
of the bench's ``workload`` run, which the bench names with its figures.

========= ===================================== =========================================
Workload  Window                                Traffic
========= ===================================== =========================================
full      ``full_start_ns`` to ``full_end_ns``  results 3 to 13 of 14 back-to-back K = 256
                                                results with full masks, operands streamed
partial   ``partial_start_ns`` to               results 2 to 7 of 8 K = 256 results masked
          ``partial_end_ns``                    to the 8x8 corner, two tiles busy
idle      ``idle_start_ns`` to ``idle_end_ns``  2,000 cycles with the clock running and no
                                                command
========= ===================================== =========================================

The activity comes from the RTL. Verilator builds the bench with SAIF
recording under ``scripts/check_power_tb.sv``, which instantiates the bench
unchanged, records the design from the start of a window and stops the run at
its end. Verilator's own optimizations are turned off (``-O0``), because with
recording on it stops with an internal error at the bench's clock processes.
The clock gate and the operand SRAM have models of their own in
``scripts/check_power_models.sv``. The SRAM model writes the word as given,
because the kit's model ORs it into the old word. The workload first runs
whole and must pass, which gives the window times, and each window is then
recorded in a run of its own. ``scripts/check_power_saif.py`` flattens each
SAIF file into a table of signal bits with their time high and toggle count.

Each window is then reported in an OpenSTA session of its own
(``scripts/check_power.tcl``) at the typical corner, which the sign-off
command also takes for power, on the final netlists of both levels with the
SS parasitics and the ``func`` SDC. The session sets the activity of every
object that the RTL names, and OpenSTA propagates the rest:

================== =====================================================
Object             Activity
================== =====================================================
flop output        the RTL register that the flop's name gives, with the
                   ``$_DFF``-type suffix of synthesis removed. The scan
                   flop drives QN only, so its duty is inverted.
clock gate output  ``GCLK`` of the RTL's ICG instance
SRAM output pin    the same pin of the RTL's SRAM instance
input port         the same port of ``mxu_top``
everything else    propagated by OpenSTA: through the Liberty function of
                   each combinational cell with no delay and no glitches,
                   from the clock or a gate's ``GCLK`` down the clock
                   tree, and from D for a flop that the RTL does not name
================== =====================================================

Register names in the netlist are those of the RTL, so 43,227 of the 45,647
flops get their own activity, with all 1,047 clock gates, 796 SRAM output pins
and 416 inputs. That is 45,486 of 1,616,156 pins (2.8%), and OpenSTA
propagates the other 97%, which is mostly combinational logic. The 2,420
flops that are left to propagation are the drain collector's beat queue
(2,048 flops named after the wire that the generate block drives), the
command queue and the sequencer's records (300 flops, whose array words
synthesis renumbers), 67 drain stage and index flops, two recoded state bits
of the check unit and three renamed status flops. Verilator counts one toggle
for every bit that is high when the recording starts, which adds at most one
toggle to a window of 1,280 to 2,560 cycles.

The power of a window is the total less the SRAMs (the ``Macro`` group of
``report_power``), because the specification's power figures count standard
cells only. Idle must stay at or below 15% and partial load at or below 40%
of full load. The session also prints the power of each tile, the SRAMs'
power as an estimate (the kit's SRAM views are typical only), and the share
of pins and of flops whose activity it set. The check ends with a table of
the three windows: the window, the standard cells and their share of full
load, the SRAMs and both annotated shares. A session takes about 6 to 10
minutes with 3 GB, and the Verilator build, about 8 minutes, is repeated
only when a source or the list of sources changes.

The activity must come from the RTL that the netlists were synthesized
from, or registers that were renamed or removed since are left to
propagation. ``--sources`` (``CHECK_POWER_SOURCES``) names a folder that
holds ``design.json``, ``rtl/``, ``model/`` and ``tb/`` of that commit, for
example one written by ``git archive``, and ``--bench`` names the folder of
the bench built from it.

.. code-block:: sh

   make check-power CHECK_STAGE=6_final
   scripts/check_power.sh --top-netlist build/mxu_top/6_final.v --tile-netlist build/mxu_tile/7_eco.v
   mkdir -p build/old_rtl && git archive e55d99a design.json rtl model tb | tar -x -C build/old_rtl
   make check-power CHECK_STAGE=6_final CHECK_BUILD=build/saved CHECKS_DIR=build/saved_checks \
     CHECK_FINAL_SPEF=6_final.spef CHECK_POWER_SOURCES=build/old_rtl CHECK_JOBS=2

Drain requests
--------------

``scripts/run_bench.sh`` builds the top-level bench with Verilator under
``tb/mxu_top_drain_tb.sv``, which watches the drain request pins of every
tile, and runs the bench runs that you name. A drain ends with the beat that
carries ``dr_last``, because the next check starts only after that beat has
moved (Top level, Check). In every drain each tile must be asked for data
words 0 to 7 exactly once, all for one set. A request that the collector
should not issue changes no drain beat, and the bench itself may not reach
inside the design, so only this check sees one. ``make check-drain`` runs
``review``, ``protocol``, ``resets`` and ``backpressure``
(``CHECK_DRAIN_RUNS``), which hold reruns, double failures, core resets in
mid-drain and random ``dr_ready``. A run passes when the bench prints
``BENCH PASS`` and the monitor has closed at least one drain without an
error. The C++ is compiled without optimization, because that builds in
about a minute instead of six and the runs are short. The runs use
``CHECK_JOBS`` threads.

``--swap RTL=FILE`` replaces one RTL file, as the failing cases do.
``make bench-one-set`` runs every bench run on a copy of ``mxu_pkg`` with
``ACC_SETS`` = 1. The bench then skips its two rate goals, which hold only
with two sets, and prints the measured figures.

.. code-block:: sh

   make check-drain
   scripts/run_bench.sh --run test=review --run "test=backpressure +seed=2"
   make bench-one-set

Failing cases
-------------

=================================================== ===================================================
Case                                                Expected failure
=================================================== ===================================================
``tests/cases/check_gating/ungated_tile.v``         six of ten flops behind a gate through a buffer,
                                                    so the share is 60%
``tests/cases/check_slvt/slvt_heavy_tile.v``        four of ten inverters SLVT, so the share is 40%,
                                                    with a tap cell that is not counted
``tests/cases/check_utilization/sparse_tile.def``   a tile core of 116.6 um2 with 35.0 um2 of flops,
                                                    so the utilization is 30.0%
``gen_fault_without_reset.tcl``                     the check unit with its ``fault`` register kept
(``tests/cases/check_xprop/``)                      in reset, written from the current RTL into
                                                    ``build/checks/cases/``, so ``fault`` stays X
``tests/cases/check_scan/``                         chain 3 with one flop whose scan enable is tied
``scan_enable_tied_low.v``                          low, and chain 5 with an inverter that the trace
                                                    must predict
``scan_enable_tied_low_verilator``                  the same tile shifted in Verilator, so chain 3
(``check-scan-cases``)                              fails on its pattern from a random start
``gen_armed_in_ring_reset.tcl``                     the ring crossing without the hold of ``armed``
(``tests/cases/check_xprop/``)                      while the ring reset pin is low, so in the run
                                                    with overlapping resets the core side takes the
                                                    unknown request of the ring node and 14 of the
                                                    15 outputs become X
``gen_gaps.py``                                     an M2 line end 16 nm above the side of another
(``tests/cases/check_metal_gaps/``)                 M2 wire, and two M3 wires whose corners are
                                                    15.6 nm apart, beside M2 and M3 pairs at 18 nm,
                                                    drawn into ``build/checks/cases/``: 1 marker on
                                                    M2 and 2 on M3 (the corner's two edge pairs)
``tests/cases/check_scan/chain_over_limit.v``       chain 0 with 601 flops
``tests/cases/check_scan/``                         the tile's chains without chain 7, so eight
``tile_chains_without_7.txt``                       chains of the placed top reach a tile chain that
                                                    the list lacks
``gen_reset_ties_low.tcl``                          the placed top's netlist with every scan tie that
(``tests/cases/check_scan/``)                       holds a reset synchronizer stage high made low,
                                                    so both resets are held at the first capture
                                                    edge
``gen_heavy_spef.tcl``                              the placed tile's parasitics with every
(``tests/cases/check_timing/``)                     capacitance twenty times as large, written into
                                                    ``build/checks/cases/``, so the flat top misses
                                                    setup at SS in ``func``
``check-power-cases``                               the full window's activity given as the idle
                                                    window's, so idle is above 15% of full load
``gen_stray_request.tcl``                           the drain collector also asking tile 7 for word 7
(``tests/cases/run_bench/``)                        in request cycle 0, so every drain asks for that
                                                    word twice
``gen_late_decision.tcl``                           the check unit deciding a cycle after its summary,
(``tests/cases/run_bench/``)                        so the bench's ``protocol`` run sees every latency
                                                    a cycle late and results on a kept panel 63
                                                    cycles apart (``bench-latency-cases``)
``gen_load_on_ready.tcl``                           the status FIFO, or the drain collector, loading
(``tests/cases/run_bench/``)                        its output register only at an edge with ready
                                                    high, so a sink that waits for valid before it
                                                    raises ready gets no word (``bench-ready-cases``)
=================================================== ===================================================

The netlists and the database of the cases are written by the generators
beside them, which say so in their first line. The xprop, timing and bench
cases are generated on every run, because a committed copy of an RTL file or
of the tile's parasitics would fall behind the design.

Results
-------

=================== ========== ======================================= =============================
Check               Level      Figure                                  Input
=================== ========== ======================================= =============================
gated-flop share    mxu_tile   92.86% (4,385 of 4,722 flops)           placed database
gated-flop share    mxu_top    91.82% flat (41,915 of 45,647 flops),   placed database
                               86.84% of the top's own 7,871
SLVT share          mxu_tile   0.00% of 50,757 cells                   placed database
SLVT share          mxu_top    0.90% own (369 of 41,025 cells), 0.08%  placed database
                               flat
utilization         mxu_tile   55.8% of a 12,656 um2 core              placed database
utilization         mxu_top    50.1% flat of a 139,950 um2 core        placed database
reset in 4 states   both       PASS, 15 top and 1 tile outputs known   RTL
scan shift          mxu_tile   PASS, 8 chains of 590 and 591 flops     placed database
scan shift          mxu_top    PASS, 79 chains: 64 through the tiles   placed database
                               (590 and 591), 14 core chains (544 and
                               545) and the ring chain (239)
flat timing         mxu_top    FAIL on ideal clocks: setup WNS         placed netlists, estimated
                               -330.7 ps at SS (inside the top), hold  parasitics
                               WNS -9.7 ps at FF, clock slew 83 ns
workload power      mxu_top    PASS, full 455.5 mW, partial 122.5 mW   placed netlists, estimated
                               (26.9%), idle 8.1 mW (1.8%)             parasitics
=================== ========== ======================================= =============================

The figures are from the placed databases of both levels. The project check
run record gives the databases, the run times and the full figures. No check
has run on the final stage yet, because neither level has a final layout.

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

The top-level bench sees a tile only through the top, which reads
``drain_data`` only while the tile answers and reads bits 75:0 of word 9. The
bench may not reach inside the design, so mutants that break a stated
behaviour at the tile pins are caught by the tile bench (``tb/mxu_tile_tb.sv``,
top ``mxu_tile_tb``), which drives the tile pins directly. It compares every
drain and check word with its own model, requires ``drain_valid`` exactly
``TILE_DRAIN_LATENCY`` cycles after each request, and requires ``drain_data``
to hold in every cycle in which ``drain_valid`` is low, because the drain word
register is clocked only for a request (Tile, Clock gating). It counts for the
tile's mutant check only once it is listed as an extra bench in
``signoff/mxu_tile.toml``, and an extra bench does not count at a release.
You can run it on its own as follows, where ``OUT`` is the output folder of
a bench run of the sign-off command, whose ``bench/models.sv`` holds the clock
gate cell's model:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module mxu_tile_tb -o bench --Mdir build/tilebench \
       OUT/bench/models.sv rtl/mxu_pkg.sv rtl/mxu_residue_pkg.sv rtl/mxu_clock_gate.sv \
       rtl/mxu_tile*.sv tb/mxu_tile_tb.sv
   build/tilebench/bench +seed=1 +period_ns=1

A mutant that changes no output cannot be caught. A mutant that only holds a
clock gate of the tile open breaks a stated gate enable but no output, and a
check of it would need the gate's clock edges inside the tile. The survivors,
with the reason for each, are in the Mutants record.
