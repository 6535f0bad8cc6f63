mxu_top sign-off, revised top
=============================

``signoff run signoff/mxu_top.toml --record -j 12`` (signoff 1.6d), whole,
on run M of the revised top (runs/mxu_top_revision.rst): the layout that
``make top-eco`` builds from the flow of commit 6533fbb,
``build/mxu_top/7_eco.{odb,gds}`` with the routed tile's GDS merged, the
tile's views from its ``7_eco``. It took 53 min beside the project's
final checks. Its figures are the first ``mxu_top`` rows of
runs/signoff.csv. The excerpts are from its console output.

Checks
------

=========== ======== ==============================================================
Check       Verdict  Figure
=========== ======== ==============================================================
lock        PASS     2 of 2
placement   PASS     4 of 4
size        PASS     2 of 2 (cells inside mxu_tile not counted)
structure   PASS     7 of 7
design      PASS     14 of 14
crossings   PASS     7 of 7
grid        PASS     7 of 7
equiv       PASS     6 of 6 (scan_en = 0)
bench       PASS     16 of 16
parasitics  PASS     3 of 3
corners     PASS     11 of 11
coverage    PASS     4 of 4
macros      PASS     19 of 19
gatesim     PASS     24 of 24
power       PASS     4 of 4
exceptions  PASS     3 of 3
constrained PASS     19 of 19
sdc         PASS     23 of 23
ir          PASS     2 of 2
rtl         PASS     7 of 7
mutants     PASS     2 of 2
goals       PASS     3 of 3
electrical  OPEN     7 of 13: slew over 320 ps at 155 pins at SS, 12 at TT, 3 at FF
slack       OPEN     30 of 36: setup passes at every corner, hold misses at all three
clocks      OPEN     14 of 16: port skew passes, clock slew at TT does not
lvs         OPEN     6 of 7: 6 shorts at the router's markers
routing     OPEN     4 of 27: the router's markers
drc         OPEN     3 of 7 on 304 of the die's 1,519 windows
levels      OPEN     0 of 1: the tile's whole run predates a change of one of its inputs
record      FAIL     0 of 1: the pending row for the missing record was stale
=========== ======== ==============================================================

.. code-block:: text

   SIGNOFF FAIL mxu_top (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The record item failed only because ``signoff/pending`` still held the row
for the missing record, which this run wrote; the row was taken out. The
levels item reads the tile's last whole run, which passed, but sign-off
counts ``rtl/mxu_check_unit.sv`` among the tile's inputs, and that file
changed for the top's check word stage after it. The tile's whole run was
therefore made again (below).

Slack and clocks
----------------

Sign-off times the top with the tile's Liberty views. Setup passes at
every corner in both modes (+7.0 ps at SS). Hold misses in both modes:

====== ========== ========================== ==============================
Corner Hold WNS   Endpoints under 0          Worst path
====== ========== ========================== ==============================
SS     -50.1 ps   516 of 20,940              u_tile_r3_c1/drain_data[53] to
                                             its column stage's register
TT     -34.2 ps   252 of 20,940              u_tile_r3_c1/drain_data[50]
FF     -31.2 ps   300 of 20,940              u_tile_r3_c1/drain_data[50]
====== ========== ========================== ==============================

The fourth lower tile's clock stays the earliest unit after the routed
balance (runs/mxu_top_revision.rst, Run M, final and ECO stages). Port
skew now passes. Clock slew at TT reaches 161.2 ps at 56 of 9,472 clock
pins (at most 60 ps), worst at ``u_feeder/tile_inject_bit[3]``: a leaf
net of the feeder's control clock spans about 100 um of the north strip,
and repair put a buffer (``wire13217``) on it rather than the tree
builder splitting it.

Layout
------

The LVS shorts, the routing items and the DRC items all lie at the
router's markers: at the first upper tile's north-west corner (x 56.5 to
58.9 um, y 263.2 to 265.3 um), on M6 at that tile's west side, and on the
M7 wires beside the supply stripes over the tiles (VDD shorted to
``net2856``, ``tile_b[237]`` and ``tile_drain_req[1]``). The DRC deck ran
on 304 of the die's 1,519 windows, as sign-off samples them.

.. code-block:: text

   fail shorts: 6 shorts: VDD to net2856 to tile_b[237] to tile_drain_req[1], head_inject[2] to head_inject[9] to net11604 to net11615, u_feeder/net10642 to u_sequencer/net14314, clknet_1_1__leaf_u_load/data_clk to net8395 to net8579 to net8593, net8663 to u_feeder/_1166_ to u_feeder/_1167_ to u_feeder/net10695 and 1 more
   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (57.52, 264.83) in mxu_top, ...
   fail rule/M7.AUX.3: 2 of 'M7 may not bend' at (107.87, 264.75) in mxu_top, (194.27, 264.75) in mxu_top
   fail rule/M7.S.2: 2 of 'Min. vertical spacing between M7 : 40nm' at (58.38, 263.93) in mxu_top, (58.38, 263.92) in mxu_top
   fail rule/V6.S.1-2-3: 3 of 'Min. spacing between V6 : 45nm' at (58.22, 264.34) in mxu_top, ...

The eight M6 bends of the first pass at the outer edges of the tile array
are gone.

Project checks on the same layout
---------------------------------

``make checks-final CHECK_FINAL_SPEF=6_final.spef`` ran beside the
sign-off, on the same layout:

===================== ======== ===============================================
Check                 Verdict  Figure
===================== ======== ===============================================
gating                PASS     tile 92.86%, top 91.98% flat
SLVT                  PASS     tile 0.71%, top 0.45% own, 0.68% flat
utilization           PASS     tile 60.1%, top 52.7% flat
workload power        PASS     idle 4.6%, partial 29.5% of full load
scan shift            PASS     tile 8 chains (Icarus, 55 s), top 81 chains
                               (Verilator, bench built in 202 s, shift under
                               1 s)
four-state reset      PASS     15 control outputs of the top known
flat timing           FAIL     see below
===================== ======== ===============================================

Power at TT with the bench's activity (2.7% of pins, 94.3% of flops set):
full load 504.19 mW of standard cells (window 1,167 to 3,727 ns), partial
148.52 mW, idle 23.17 mW, SRAMs 16.96, 16.96 and 16.91 mW as estimates on
typical-only views.

Flat timing, with each tile's netlist and SPEF:

========== ============ ============ ============ ==========
Session    Setup WNS    Hold WNS     Hold TNS     Clock slew
========== ============ ============ ============ ==========
func SS    -70.2 ps     -70.4 ps     -22,045.9 ps 165.6 ps
func FF    +142.6 ps    -41.0 ps     -7,400.8 ps  159.7 ps
func TT    +126.0 ps    -48.0 ps     -9,913.3 ps  161.2 ps
shift SS   +261.0 ps    -27.3 ps     -164.7 ps    165.6 ps
shift FF   +540.3 ps    +0.5 ps      0            159.7 ps
========== ============ ============ ============ ==========

Flat timing reads about 20 ps more hold miss at SS than sign-off, which
times the tiles by their Liberty views.

Second whole run, on the ECO with the branch buffers
----------------------------------------------------

The routed clock balance was then allowed to slow every buffer above a
unit that drives nothing else, the branch buffers above the tiles'
alignment chains too (commit 6f70249), ``make top-eco`` rebuilt the ECO
stage from the same final stage (8 min), the tile's whole run was made
again for the levels check (SIGNOFF PASS, runs/signoff_tile.rst), and the
top's whole run was made again with ``--record -j 14`` at commit a2fb3a0
(48 min, beside a CI run). Its figures are the second ``mxu_top`` rows of
runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL mxu_top (not signed off): 22 passed; failed: levels; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The levels item itself passed; the group failed only on the pending row
for it, which was taken out. Every other verdict is as in the first run.
The slack items, with setup passing at every corner (+3.1 ps at SS):

====== ========== ================== ==========================
Corner Hold WNS   Endpoints under 0  First run
====== ========== ================== ==========================
SS     -39.3 ps   373 of 20,940      -50.1 ps, 516 endpoints
TT     -27.6 ps   167 of 20,940      -34.2 ps, 252 endpoints
FF     -27.2 ps   240 of 20,940      -31.2 ps, 300 endpoints
====== ========== ================== ==========================

The worst paths are still the fourth lower tile's drain words into its
column stage. Flat timing (``make check-timing CHECK_STAGE=6_final
CHECK_FINAL_SPEF=6_final.spef``) on this layout:

========== ============ ============ ============ ==========
Session    Setup WNS    Hold WNS     Hold TNS     Clock slew
========== ============ ============ ============ ==========
func SS    -68.9 ps     -59.6 ps     -15,118.1 ps 165.6 ps
func FF    +140.5 ps    -37.0 ps     -5,502.7 ps  159.7 ps
func TT    +120.9 ps    -41.3 ps     -6,565.8 ps  161.2 ps
shift SS   +253.8 ps    -27.8 ps     -150.0 ps    165.6 ps
shift FF   +537.7 ps    +0.3 ps      0            159.7 ps
========== ============ ============ ============ ==========

The project's other final checks were not run again on this layout,
which differs from the first only in Vt flavors.

Third whole run, on run N
-------------------------

Run N (runs/mxu_top_revision.rst, Run N) rebuilt the top from run M's
placement with the flow of commit 31efb65: the global router's M7 regions
that take the interior formula, the tile-edge band from the VIA67 landing,
wide clock leaves split, the tiles' alignment chains in SLVT, slew repair
with a 25% margin at global routing and the ECO's slew swaps. ``signoff run
signoff/mxu_top.toml --record -j 11`` ran on its ECO layout at commit
31efb65 (52 min 39 s, beside the project's final checks for its first 34
min). runs/signoff.csv now holds its figures for ``mxu_top``.

.. code-block:: text

   SIGNOFF FAIL mxu_top (not signed off): 23 passed; failed: drc; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=========== ======== ============================================== ==============================
Check       Verdict  Figure                                         Second run (run M)
=========== ======== ============================================== ==============================
slack       OPEN     30 of 36: setup passes at every corner         30 of 36
                     (+0.5 ps at SS); hold misses at all three
electrical  OPEN     7 of 13: slew over 320 ps at 15 pins at SS, 4  155, 12 and 3 pins
                     at TT, 1 at FF (worst 370.6 ps at the drain's
                     column 0 stage, lower_register[96]/D)
clocks      OPEN     13 of 16: clock slew at TT 117.0 ps at 42 pins 14 of 16: 161.2 ps at 56 pins;
                     (u_feeder/tile_row_en[0]); port skew at SS     port skew passed (44.4 ps)
                     51.4 ps (at most 50), 28 of 600 port registers
                     over
lvs         OPEN     6 of 7: 2 shorts, both at the first upper      6 shorts
                     tile's north-west corner
routing     OPEN     4 of 13: the router's 11 markers               4 of 27
drc         FAIL     3 of 4: the deck's judged rules pass on the    3 of 7 on 304 windows
                     304 of 1,519 windows it ran; the pending row
                     for it was stale and was taken out
=========== ======== ============================================== ==============================

Every other group passes as before (placement, size, structure, design,
crossings, grid, equiv, bench, parasitics, corners, coverage, macros,
power, exceptions, constrained, sdc, gatesim, ir, rtl, mutants, levels,
goals). The drc group samples windows, so it does not show that the whole
die is clean: the routing and LVS groups still find the router's markers.

====== ========== ================== ==========================
Corner Hold WNS   Endpoints under 0  Second run
====== ========== ================== ==========================
SS     -36.6 ps   347 of 20,940      -39.3 ps, 373 endpoints
TT     -25.1 ps   163 of 20,940      -27.6 ps, 167 endpoints
FF     -25.2 ps   357 of 20,940      -27.2 ps, 240 endpoints
====== ========== ================== ==========================

The worst hold path launches at the fourth lower tile's clock pin at
376.0 ps (SS), through the tile's view (318.5 ps to ``drain_data[50]``),
and is captured at 745.0 ps in the drain's column 3 stage. The routing
markers:

.. code-block:: text

   fail rules/Short/M2: 2 in .../routing/violations.txt: net8621 and u_feeder/_1206_ at 57.609 264.681 um, u_feeder/_1206_ and u_feeder/net10540 at 58.077 264.645 um
   fail rules/Short/M6: 1 in .../routing/violations.txt: net8655 and obstruction: at 58.516 241.360 um
   fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: gen_bank[0].u_sram_a.read_data[0] and inst:gen_bank[1].u_sram_a.u_macro at 8.220 121.752 um, gen_bank[0].u_sram_b.read_data[0] and inst:gen_bank[1].u_

Project checks on run N's ECO layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks-final CHECK_FINAL_SPEF=6_final.spef`` (33 min 55 s, beside the
sign-off run):

===================== ======== ==============================================
Check                 Verdict  Figure
===================== ======== ==============================================
gating                PASS     tile 92.86%, top 91.98% flat (at least 90%)
SLVT                  PASS     top 0.42% own, 0.68% flat (at most 28%)
utilization           PASS     52.7% flat (52% +/- 3)
flat timing           FAIL     see below
workload power        PASS     idle 4.6%, partial 29.5% of full load
scan shift            PASS     81 top chains in Verilator (bench built in
                               228 s), 8 tile chains in Icarus (54 s)
four-state reset      PASS     15 control outputs of the top, 1 of the tile
===================== ======== ==============================================

Power at TT with the bench's activity (2.7% of pins, 94.3% of flops set):
full load 504.278 mW of standard cells (SRAMs 16.964 mW, an estimate on
typical-only views), idle 23.181 mW (4.6%), partial 148.545 mW (29.5%).

========== ============ ============ ============ ==========
Session    Setup WNS    Hold WNS     Hold TNS     Clock slew
========== ============ ============ ============ ==========
func SS    -87.0 ps     -56.9 ps     -13,000.4 ps 122.9 ps
func FF    +133.4 ps    -35.0 ps     -6,144.3 ps  116.4 ps
func TT    +113.5 ps    -38.9 ps     -5,356.6 ps  117.0 ps
shift SS   +234.6 ps    -29.4 ps     -150.9 ps    122.9 ps
shift FF   +525.7 ps    -4.6 ps      -53.5 ps     116.4 ps
========== ============ ============ ============ ==========

Flat timing's worst setup path runs from the feeder into the fourth lower
tile (runs/mxu_top_revision.rst, Run N, Next).

Fourth whole run, on run S
--------------------------

Run S (runs/mxu_top_revision.rst, Run S) lays the top out again from the
repaired RTL of commit 670f0b3 (valid/ready drain and status ports, the port
readies cleared one edge before the core domain's reset, the ring crossing
held off while ``ring_rst_n`` is low, the reset synchronizers' scan stages
tied) with the flow of commit db7f32b, on the tile signed off again at commit
390fe2c. ``signoff run signoff/mxu_top.toml --record -j 11`` ran on its ECO
layout at commit 9b2d030, alone on the machine (47 min 30 s).
runs/signoff.csv now holds its figures for ``mxu_top``.

.. code-block:: text

   SIGNOFF FAIL mxu_top (not signed off): 23 passed; failed: drc; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=========== ======== ============================================== ==============================
Check       Verdict  Figure                                         Third run (run N)
=========== ======== ============================================== ==============================
slack       OPEN     29 of 36: setup misses at SS in func mode      30 of 36: setup passed
                     (-47.1 ps, 33 endpoints, all from
                     ``cmd_sts_ready``); hold misses at all three
electrical  OPEN     9 of 13: slew over 320 ps at 27 pins at SS and 15, 4 and 1 pins
                     12 at FF, none at TT (worst 365.2 ps in the
                     drain's column 3 stage)
clocks      OPEN     14 of 16: clock slew at TT 104.4 ps at 32      13 of 16: 117.0 ps at 42
                     pins (u_feeder/tile_col_en[1]); port skew      pins; port skew 51.4 ps
                     passes (48.3 ps)
lvs         OPEN     6 of 7: 18 shorts at the router's markers      6 of 7: 2 shorts
routing     OPEN     4 of 23: the router's 91 real markers          4 of 13: 11 markers
drc         FAIL     3 of 5: 12 M4.S.2 and 1 V4.S.1-2-3 markers in  3 of 4
                     the north strip on the 304 sampled windows
=========== ======== ============================================== ==============================

Every other group passes as before (placement, size, structure, design,
crossings, grid, parasitics, corners, bench, equiv, macros, power,
coverage, gatesim, exceptions, constrained, sdc, ir, rtl, mutants, levels,
goals). The bench group ran the repaired RTL's bench, whose sinks take a
word only at an edge with valid and ready high; the mutants group's
survivors are 23 and 109 (runs/mutants.rst).

====== ============ ============ ================== ==========================
Corner Setup WNS    Hold WNS     Hold endpoints     Third run
                                 under 0
====== ============ ============ ================== ==========================
SS     -47.1 ps     -37.3 ps     118 of 20,944      +0.5 / -36.6 ps, 347
TT     passes       -7.4 ps      1 of 20,944        -25.1 ps, 163
FF     passes       -32.0 ps     51 of 20,944       -25.2 ps, 357
====== ============ ============ ================== ==========================

The setup misses are the new ready path of the status port. ``cmd_sts_ready``
arrives at its 650 ps budget after the clock of sign-off's port reference
register (731.2 ps at SS), passes the input buffer, the status FIFO's
advance term and two repair buffers (229 ps, the second driving 14 loads),
and is captured by ``u_status/cmd_sts_valid``, whose clock on the north_0
group's register branch arrives at 613.6 ps, 117 ps before the reference;
the other endpoints are the FIFO's done flags and count. The flow's own
timing at the ECO read this path at -5.2 ps. The worst hold misses are a
scan hop from ``u_check/data_count[0]`` into the scan input of
``u_feeder/output_inject_position[2]`` (SS, TT) and the feeder's inject
bits into their tile-side registers (FF). The routing markers lie in the
north strip and at the first upper tile's north-west corner:

.. code-block:: text

   fail rules/Lef58EolKeepOut/M4: 21 in .../routing/violations.txt: net20546 and u_drain/net9335 at 257.013 271.200 um, ...
   fail rules/Lef58SpacingEndOfLine/M6: 2 in .../routing/violations.txt: clknet_2_0__leaf_u_feeder/memory_clk and obstruction: at 58.484 259.984 um, net22015 and obstruction: at 58.484 201.296 um
   fail rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm' at (257.00, 271.21) in mxu_top, (257.03, 271.21) in mxu_top, (257.25, 271.26) in mxu_top and 9 more; stock blocks have none

Project checks on run S's ECO layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks-final CHECK_FINAL_SPEF=6_final.spef`` at commit 9b2d030
(36 min, beside a CI run on six cores for its last 24 min):

===================== ======== ==============================================
Check                 Verdict  Figure
===================== ======== ==============================================
gating                PASS     tile 92.86%, top 91.97% flat (at least 90%)
SLVT                  PASS     top 0.44% own, 0.68% flat (at most 28%)
utilization           PASS     52.9% flat (52% +/- 3); tile 60.1%
flat timing           FAIL     see below
workload power        PASS     idle 4.6%, partial 29.4% of full load
scan shift and        PASS     81 top chains in Verilator with the capture
capture                        edge, 8 tile chains in Icarus; see below
four-state reset      PASS     15 control outputs of the top, 1 of the tile,
                               and the top with overlapping resets
===================== ======== ==============================================

The top's scan check failed inside ``make checks-final``: the C++ compiler
stopped with an internal error (``Bus error signal terminated program
cc1plus``) while it built the Verilator bench beside the CI run. Run again
alone (``make check-scan CHECK_SCAN_STAGE=6_final CHECK_SCAN_LEVELS=mxu_top``,
3 min 7 s), it passed: all 81 chains shift their pattern out after exactly
their length, and both synchronized resets are high from the first capture
edge. The cause of the compiler's error was not found; the check reports it
as a failure, as it should.

Power at TT with the bench's activity (2.8% of pins, 94.8% of flops set):
full load 504.75 mW of standard cells (SRAMs 16.96 mW, an estimate on
typical-only views), idle 23.42 mW (4.6%), partial 148.29 mW (29.4%).

========== ============ ============ ============ ==========
Session    Setup WNS    Hold WNS     Hold TNS     Clock slew
========== ============ ============ ============ ==========
func SS    -52.2 ps     -37.3 ps     -3,227.1 ps  109.6 ps
func FF    +72.3 ps     -32.0 ps     -671.9 ps    104.1 ps
func TT    +37.9 ps     -8.3 ps      -427.2 ps    104.4 ps
shift SS   +230.1 ps    -26.6 ps     -228.8 ps    109.6 ps
shift FF   +526.5 ps    +0.4 ps      0            104.1 ps
========== ============ ============ ============ ==========

Flat timing with the tiles' netlists reads setup at SS 5 ps worse than
sign-off's view-based figure (run N: -87.0 ps flat against +0.5 ps).

Fifth whole run, on run T
-------------------------

Run T (runs/mxu_top_revision.rst, Run T) lays the same RTL out again with
the flow of commit 5c1a2c9: the registers and clock
gates behind port logic in the port groups, a setup margin on them at
global routing, and the port budgets read after the parasitics.
``signoff run signoff/mxu_top.toml --record -j 11`` ran on its ECO layout
at commit 5c1a2c9, alone on the machine but for short probes (35 min).
runs/signoff.csv now holds its figures for ``mxu_top``.

.. code-block:: text

   SIGNOFF FAIL mxu_top (not signed off): 22 passed; failed: levels; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=========== ======== ============================================== ==============================
Check       Verdict  Figure                                         Fourth run (run S)
=========== ======== ============================================== ==============================
slack       OPEN     31 of 36: setup misses at SS in func mode      29 of 36: -47.1 ps, 33
                     (-49.1 ps, 32 endpoints: 18 from               endpoints; hold misses at all
                     ``cmd_sts_ready``, 14 from the check unit's    three corners
                     column vector into the checksum SRAM); hold
                     misses at SS and FF, TT passes
electrical  OPEN     7 of 13: slew over 320 ps at 22 pins at SS,    9 of 13: 27 pins at SS, 12 at
                     1 at TT and 1 at FF (worst 349.8 ps at         FF
                     ``u_check/_11935_/B``)
clocks      OPEN     14 of 16: clock slew at TT 116.4 ps at 32      14 of 16: 104.4 ps at 32
                     pins (u_feeder/tile_inject_position[2]);       pins; port skew 48.3 ps
                     port skew passes (41.6 ps at SS)
lvs         OPEN     6 of 7: 21 shorts at the router's markers      6 of 7: 18 shorts
routing     OPEN     4 of 28: the router's 155 real markers         4 of 23: 91 real markers
drc         OPEN     3 of 8: M4.AUX.3 (2), M4.S.2 (2), M5.S.2 (2),  3 of 5: 12 M4.S.2, 1 V4
                     V4.S.1-2-3 (1) in the north strip and
                     V6.S.1-2-3 (1) at the north-west corner, on
                     the 304 sampled windows
levels      FAIL     0 of 1: the tile's sign-off report predates    passed
                     the comment change in
                     ``rtl/mxu_ring_crossing.sv`` (commit 3ba8696)
=========== ======== ============================================== ==============================

Every other group passes (placement, size, structure, design, crossings,
grid, parasitics, corners, bench, equiv, macros, power, coverage, gatesim,
exceptions, constrained, sdc, ir, rtl, mutants, goals).

====== ============ ============ ================== ==========================
Corner Setup WNS    Hold WNS     Hold endpoints     Fourth run
                                 under 0
====== ============ ============ ================== ==========================
SS     -49.1 ps     -28.1 ps     160 of 20,944      -47.1 / -37.3 ps, 118
TT     +62.3 ps     +2.6 ps      0                  passes / -7.4 ps, 1
FF     +102.2 ps    -18.3 ps     49 of 20,944       passes / -32.0 ps, 51
====== ============ ============ ================== ==========================

The status port's ready path still misses: ``cmd_sts_ready`` into
``u_status/read_pointer[1]`` by 48.4 ps, ``done[7]`` by 45.0 ps, and 16 more
of the FIFO's registers (``cmd_sts_valid`` by 6.7 ps). The flow's ECO stage
read the first at -48.0 ps, so the flow now shows this miss. The paths from
``dr_ready`` pass: the drain's output clock gate's enable at +19.6 ps (run
S -17.5 ps, which run S's record did not name), ``credits[3]`` at +77.9
ps. The clock of these registers now arrives with the port registers' (port
skew 41.6 ps at SS over 629 port registers); what is left is the data path,
seven gate levels after the pin at about 220 ps in SLVT, to which the ECO's
hold swaps added four slower cells (Run T). The check unit's column vector
into the checksum SRAM, which passed in run S, misses by 49.1 ps. The worst
hold misses are ``cmd_data[0]`` into ``u_command/alloc_tag[0]`` at SS and
the feeder's inject bits at FF.

The levels group fails because the tile's sign-off report was written
before commit 3ba8696 changed a comment in ``rtl/mxu_ring_crossing.sv``,
one of the files that the tile's run lists. The tile's whole run was made
again after this run (SIGNOFF PASS, runs/signoff_tile.rst), and the top's
levels group then passed alone (``--only levels``).

The project's final checks (``make checks-final``) were not run on run T;
the rows of Project checks on run S's ECO layout above stay those of run S.

Sixth whole run, on run U
-------------------------

Run U (runs/mxu_top_revision.rst, Run U) lays out the RTL of commit 0a4abed
(the status FIFO's ready select) with the flow of commit 00e982f.
``signoff run signoff/mxu_top.toml --record -j 8`` ran on its ECO layout at
commit 00e982f, beside the project's final checks and a CI run, in
about 47 minutes. runs/signoff.csv now holds its figures for ``mxu_top``. The
tile's whole run had been made again on this machine at commit 0a4abed
(SIGNOFF PASS, 27 passed, its figures unchanged).

.. code-block:: text

   SIGNOFF OPEN mxu_top (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=========== ======== ============================================== ==============================
Check       Verdict  Figure                                         Fifth run (run T)
=========== ======== ============================================== ==============================
slack       OPEN     30 of 36: setup passes at every corner and     31 of 36: setup -49.1 ps at
                     mode; hold misses at SS (-30.7 ps, 343         SS; hold -28.1 / -18.3 ps at
                     endpoints), TT (-8.3 ps, 39) and FF (-18.7     SS / FF
                     ps, 84) in both modes
electrical  OPEN     7 of 13: slew over 320 ps at 127 pins at SS,   7 of 13: 22 pins at SS, 1 at
                     99 at TT and 143 at FF (worst 419.1 ps at SS   TT and 1 at FF
                     at ``u_drain/_14735_/A``)
clocks      OPEN     14 of 16: clock slew at TT 118.0 ps at 35      14 of 16: 116.4 ps at 32
                     pins (``u_feeder/tile_col_en[1]``); port       pins
                     skew passes
lvs         OPEN     6 of 7: 20 shorts at the router's markers      6 of 7: 21 shorts
routing     OPEN     4 of 25: the router's 158 real markers         4 of 28: 155 real markers
drc         OPEN     3 of 8: M4.AUX.3 (2), M4.S.2 (8) at x       3 of 8: M4.AUX.3 (2), M4.S.2
                     268.6 to 269.2 um in the north strip, M6.S.2   (2), M5.S.2 (2), V4.S.1-2-3
                     (2), V4.S.1-2-3 (1) and V6.S.1-2-3 (1) at x    (1), V6.S.1-2-3 (1)
                     58.0 to 58.4 um at the north-west corner, on
                     the sampled windows, all at the router's
                     markers
levels      PASS     the tile's sign-off report is current          failed (stale tile report)
=========== ======== ============================================== ==============================

Every other group passes (placement, size, structure, design, crossings,
grid, parasitics, corners, bench, equiv, macros, power, coverage, gatesim,
exceptions, constrained, sdc, ir, rtl, mutants, levels, goals).

====== ============ ============ ================== ==========================
Corner Setup WNS    Hold WNS     Hold endpoints     Fifth run
                                 under 0
====== ============ ============ ================== ==========================
SS     +5.7 ps      -30.7 ps     343 of 20,944      -49.1 / -28.1 ps, 160
TT     +87.5 ps     -8.3 ps      39 of 20,944       +62.3 / +2.6 ps, 0
FF     +113.7 ps    -18.7 ps     84 of 20,944       +102.2 / -18.3 ps, 49
====== ============ ============ ================== ==========================

Setup passes at every corner: the worst path at SS, +5.7 ps, is
``u_feeder/output_col_mask[0]`` into ``u_feeder/tile_b[386]``. The paths
from ``cmd_sts_ready`` and ``dr_ready`` are not among sign-off's worst; in
the flow's timing of the same layout (extracted, budgets read as sign-off
reads them) they have +27.4 ps (``u_status/cmd_sts_valid``), +36 ps and
more (the done flags) and +21.5 ps (the drain's output clock gate), and
the check unit's column vectors into the checksum SRAM +9.1 ps
(``wd_in[158]``). The worst hold miss at SS is ``cmd_sts_ready`` into
``u_status/cmd_sts_data[0]`` through the advance term, whose gates the
routed ECO keeps in their flavor for the ready paths' setup; at TT a
tile's drain word into the drain column's upper register; at FF the
feeder's inject bits, as in run T.

A whole run on the ECO layout of commit fcc6829 (the same routed layout,
without the hold swaps of launch registers) was stopped after 26 groups,
when those swaps were ready; it recorded nothing. Its slack group had
passed setup at every corner and read hold at -51.4, -8.3 and -26.6 ps.

Project checks on run U's ECO layout
------------------------------------

``make checks-final CHECK_FINAL_SPEF=6_final.spef`` ran on the same layout
beside the sign-off run (commit 00e982f):

======================= ======== ===========================================
Check                   Verdict  Figure
======================= ======== ===========================================
gating                  PASS     tile 92.86%, top flat 91.97% (top own 88.43%)
SLVT                    PASS     tile 0.71%, top own 0.54%, top flat 0.69%
utilization             PASS     tile 60.1%, top flat 52.9%
timing (flat)           FAIL     func SS setup -68.1 ps (44 endpoints), hold
                                 -48.5 ps; func FF hold -18.7 ps; func TT
                                 hold -23.2 ps, clock slew 118.0 ps; shift
                                 SS hold -37.0 ps; shift FF hold -7.3 ps
power                   PASS     full 504.90 mW, idle 23.32 mW (4.6%),
                                 partial 148.45 mW (29.4%), standard cells
four-state reset        PASS     both levels, with overlapping resets
scan                    PASS     tile 8 chains in Icarus; top 81 chains in
                                 Verilator and the capture edge with both
                                 synchronized resets high
======================= ======== ===========================================

Seventh whole run, on run W
---------------------------

Run W (runs/mxu_top_revision.rst, Run W) lays out the RTL of commit
7c42d14 (``mxu_status_select`` in a file of its own; the same netlist as
run U's) with the flow of commit 6950619 (the lower row's pin band at
half density, global routing capacity taken at the first upper tile's
north-west corner, the routed ECO's cell lookup through the timer).
``signoff run signoff/mxu_top.toml --record -j 8`` ran on its ECO layout at
commit 6950619, beside the project's final checks, in 49 min 45 s.
runs/signoff.csv now holds its figures for ``mxu_top``. The tile's whole
run had been made again at commit 7c42d14 (SIGNOFF PASS, 27 passed, its
figures unchanged).

.. code-block:: text

   SIGNOFF OPEN mxu_top (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=========== ======== ============================================== ==============================
Check       Verdict  Figure                                         Sixth run (run U)
=========== ======== ============================================== ==============================
slack       OPEN     30 of 36: setup passes at every corner and     30 of 36: setup passes; hold
                     mode (+7.3 ps at SS); hold misses at SS        -30.7 / -8.3 / -18.7 ps at SS
                     (-34.3 ps, ``ld_data[253]`` into               / TT / FF
                     ``u_load/data_in[253]``, 419 endpoints), TT
                     (-1.5 ps, 1) and FF (-26.3 ps, the feeder's
                     inject bits, 147) in both modes
electrical  OPEN     7 of 13: slew over 320 ps at 93 pins at SS,    7 of 13: 127 pins at SS
                     82 at TT and 83 at FF (worst 417.9 ps at SS
                     at ``u_drain/gen_column[3].u_column/_394_/A``)
clocks      OPEN     13 of 16: clock slew at TT 176.5 ps at 53      14 of 16: 118.0 ps at 35
                     pins (``u_feeder/output_inject_bit[1]``);      pins; port skew passes
                     port skew at SS in func mode 55.1 ps (at
                     most 50 ps, ``u_load/data_in[155]``)
lvs         OPEN     6 of 7: 5 shorts at the router's markers in    6 of 7: 20 shorts
                     the north strip
routing     OPEN     4 of 15: the router's 22 real markers          4 of 25: 158 real markers
drc         OPEN     4 of 6: the own deck's M2 (1) and M3 (3) gaps  3 of 8: five of the flow's
                     under 18 nm at x 257.5 to 259.3 um in the      rules on the sampled windows
                     north strip; the flow's deck fails no rule on
                     the sampled windows
levels      PASS     the tile's sign-off report is current          PASS
=========== ======== ============================================== ==============================

Every other group passes (placement, size, structure, design, crossings,
grid, equiv, bench, parasitics, corners, coverage, power, macros, ir,
gatesim, exceptions, constrained, sdc, rtl, mutants with survivors 23 and
108, lock, goals). Port skew is a target that run U met and run W loses:
the load port's input registers stand 55 ps after the port registers' mean
at SS, which is also the direction of the SS hold miss from ``ld_data``.

Project checks on run W's ECO layout
------------------------------------

``make checks-final CHECK_FINAL_SPEF=6_final.spef`` ran on the same layout
beside the sign-off run (commit 6950619), 30 min 26 s:

======================= ======== ===========================================
Check                   Verdict  Figure
======================= ======== ===========================================
gating                  PASS     tile 92.86%, top flat 91.97% (top own 88.43%)
SLVT                    PASS     tile 0.71%, top own 0.41%, top flat 0.68%
utilization             PASS     tile 60.1%, top flat 53.0%
timing (flat)           FAIL     func SS setup -35.0 ps, hold -40.3 ps; func
                                 FF hold -26.3 ps; func TT hold -9.7 ps,
                                 clock slew 176.5 ps; shift SS hold -26.7
                                 ps; shift FF hold -16.0 ps
power                   PASS     full 505.48 mW, idle 23.37 mW (4.6%),
                                 partial 148.94 mW (29.5%), standard cells
four-state reset        PASS     both levels, with overlapping resets
scan                    PASS     tile 8 chains in Icarus; top 81 chains in
                                 Verilator and the capture edge with both
                                 synchronized resets high
metal gaps              FAIL     tile none; top 4 (M2 1, M3 3), at the
                                 router's markers in the north strip
======================= ======== ===========================================
