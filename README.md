# Wadebridge-MXU

Wadebridge-MXU is the lockstep-checked INT8 matrix unit of the cluster. It
computes a 16x16 INT32 result from two operand panels at one outer-product
step (256 signed multiply-accumulates) per core clock, and checks every result
against a shadow checker that runs two cycles behind the grid. It is hardened
on ASAP7 at 1.0 GHz as eight instances of one logic-only tile (`mxu_tile`)
under a top level (`mxu_top`) with six SRAMs.

![routed top, run T](runs/mxu_top_routed.png)

The picture is the top after its routed ECO stage, run T of
runs/mxu_top_revision.rst (`make top-route-picture`, supply mesh hidden):
tiles grey, M7 over them pink, the SRAM column at the west side. Its
detailed routing left 155 real router markers, so it is not a clean layout.

The design is **not signed off**. The tile signs off: its whole `signoff
run --record` gives SIGNOFF PASS on the layout rebuilt from the current RTL
and fixed by the routed ECO stage (runs/signoff_tile.rst, last at commit
c50a195; its picture is runs/mxu_tile_route.png). The top does not.

The top's RTL was repaired at commit 670f0b3: the drain stream and the
status return are valid/ready outputs, `cmd_ready` and `ld_ready` fall one
edge before the core domain's reset acts, the ring crossing takes no
request once it has seen `ring_rst_n` low, and a scan capture runs with
both domains out of reset (doc/design_review.rst, Port and reset defects).
The current layout, run T, is built by `make` from the committed RTL
(commit 3ba8696, that of 670f0b3 but for a comment) and flow (commit
5c1a2c9): the registers and clock gates that an input
port reaches through logic hang on the port groups of the clock trunk, and
global routing and the routed ECO stage read the port budgets after their
parasitics, as sign-off does. Run T reaches the end of global routing
without overflow at +1.1 ps setup at SS and -2.4 ps hold at FF; detailed
routing leaves 188 markers, 33 against the margin obstructions that the
final stage removes and 155 real: 95 in the north strip at x 245 to 300
um, 54 at the first upper tile's north-west corner, 5 at the edge of the
top's M6 obstruction over that tile and 1 at the third upper tile's M6
edge. The
routed ECO stage ends at -49.1 ps setup at SS and -18.3 ps hold at FF in
the flow's timing, which now reads the status port's ready path as
sign-off does (-48.0 ps against sign-off's -48.4 ps).
The top's whole sign-off run on that layout (commit 5c1a2c9) passes 22
groups, the bench on the repaired ports among them, and leaves slack
(setup -49.1 ps at SS on the check unit's path into the checksum SRAM and
-48.4 ps on the status port's ready path into the status FIFO, 32
endpoints; the paths from `dr_ready` pass; hold -28.1 ps at SS and -18.3 ps
at FF, TT passes), clocks (slew at TT), electrical (22 pins at SS), LVS (21
shorts), routing and DRC (on the sampled windows) open, all at the router's
markers for the last three, and its levels group failed because the tile's
sign-off report predated the comment change of commit 3ba8696; the tile's
whole sign-off run was made again after it (SIGNOFF PASS at commit
c50a195, runs/signoff_tile.rst), and the top's levels group then passed
alone.
The ready path's registers now arrive with the port registers, and what
remains is its data path: seven SLVT gate levels after the pin, about 220
ps at SS at global routing, against about 230 ps that the 650 ps budget
leaves, and the routed ECO's hold swaps slowed four of its shared cells.
Every miss of the top stands in `signoff/pending`. Run S (flow of commit
db7f32b), the layout before run T, had 91 real markers and missed setup by
47.1 ps on the same ready path; run N (flow of commit 31efb65), laid out
from the RTL before the repair, had 11 real markers, set up at every corner
and held to -25.2 ps at FF. Their figures remain in the run records, but
neither is the current design.

## Targets against measured results

Figures are from the run named in each row. "Open" means not measured yet.
The tile's rows that name runs/checks.rst are from the rebuilt tile after
its ECO (commit 5d9983c; rebuilt with the same figures at commit 390fe2c). The top's rows that name run T are from its
routed ECO layout (RTL of commit 3ba8696, flow of commit 5c1a2c9), judged by
its whole sign-off run at commit 5c1a2c9 (runs/signoff_top_revised.rst,
Fifth whole run); the project's final checks were not run on run T, and
the rows that name run S are from run S's routed ECO layout (RTL of commit
670f0b3, flow of commit db7f32b), its whole sign-off run at commit 9b2d030
and the project's final checks on the same layout (Fourth whole run); run N
(flow of commit 31efb65) is the best earlier layout, from the RTL before
the port and reset repair.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | tile routed, after the ECO, sign-off: setup +17.6 ps at SS, both modes and corners pass; top, run T: +1.1 ps at the end of global routing, -160.0 ps extracted before the ECO (budgets read before the parasitics), -49.1 ps after the ECO in the flow's timing, sign-off after the ECO: -49.1 ps at SS in func mode (32 endpoints: 18 on the status port's ready path, worst -48.4 ps, and 14 on the check unit's path into the checksum SRAM), TT and FF and shift mode pass (tiles timed by their Liberty views); run S, sign-off: -47.1 ps, flat -52.2 ps; run N, sign-off: +0.5 ps, flat -87.0 ps | runs/signoff_tile.rst, runs/signoff_top_revised.rst |
| hold at FF, 8 ps | met | tile, sign-off: +6.0 ps; top, run T: -2.4 ps at the end of global routing, -45.1 ps extracted before the ECO, sign-off after the ECO: -18.3 ps at FF, +2.6 ps at TT, -28.1 ps at SS; run S, sign-off: -32.0, -7.4 and -37.3 ps, flat -32.0 ps at FF; run N, sign-off: -25.2, -25.1 and -36.6 ps | runs/signoff_tile.rst, runs/signoff_top_revised.rst |
| throughput, K = 256 streamed | one result every 256 cycles | `result_cycles` 256 (full and partial load) | tile and top sign-off runs, bench |
| tile cells | plan 27,000 (ceiling 54,000) | 51,373 synthesized, 55,269 routed | runs/signoff_tile.rst |
| tile utilization | 58% +/- 3 | 60.1% routed (after the ECO) | `make check-utilization CHECK_STAGE=6_final`, runs/checks.rst |
| top utilization (flat) | 52% | 52.9% routed (run S) | runs/signoff_top_revised.rst |
| SLVT share | at most 28% | tile 0.71% routed, after the ECO; top run S 0.44% own, 0.68% flat | runs/checks.rst, runs/signoff_top_revised.rst |
| flops behind clock gates | at least 90% | tile 92.86% routed, after the ECO; top run S 91.97% flat | runs/checks.rst, runs/signoff_top_revised.rst |
| scan chains | at most 600 flops, one domain | tile 8 chains of 590 to 591; top 16 core chains of 576 and 577, one ring chain of 239 and the tiles' 64 (`SCAN_CHAINS` = 81); the shift simulation of every chain and the top's capture edge pass on both final netlists (tile in Icarus; top in Verilator, 3 min 7 s when run alone; its first build inside the final checks stopped on a compiler internal error; run S) | runs/checks.rst, runs/signoff_top_revised.rst |
| static IR drop | 2% per rail (0.5% tile, 1.5% top) | tile passes its 0.5% share in sign-off; top first pass failed its 1.5% (VDD 2.59%, VSS 3.91%); revised top, runs M, N and S: sign-off's ir check passes | runs/signoff_tile.rst, runs/signoff_top.rst, runs/signoff_top_revised.rst |
| full load power | standard cells, from bench activity | 504.75 mW standard cells, SRAMs 16.96 mW (estimate); TT, window 1,167 to 3,727 ns, activity set on 2.8% of pins (94.8% of flops), run S | runs/signoff_top_revised.rst |
| idle power | at most 15% of full load | 23.42 mW standard cells, 4.6%; SRAMs 16.91 mW (estimate); TT, window 5,860 to 7,860 ns, run S | runs/signoff_top_revised.rst |
| partial load power | at most 40% of full load | 148.29 mW standard cells, 29.4%; SRAMs 16.96 mW (estimate); TT, window 4,572 to 5,852 ns, run S | runs/signoff_top_revised.rst |
| coverage | 90% of lines and branches | 100% and 100% at both levels | runs/coverage.rst |
| DRC, LVS, routing | as the specification | tile passes drc, lvs and routing in sign-off (0 router markers); top, run T: 188 router markers (155 real: 95 in the north strip, 54 at the first upper tile's north-west corner, 5 at the edge of the top's M6 obstruction, 1 at the third upper tile's M6 edge; 33 against the margin obstructions, which the final stage removes), 21 LVS shorts at the markers, 8 DRC markers on the 304 windows that sign-off samples; run S: 91 real markers, 18 shorts; run N: 11 real markers, 2 LVS shorts | runs/signoff_tile.rst, runs/mxu_top_revision.rst, runs/signoff_top_revised.rst |

## What is closed and what is open

Closed: the specification (doc/) and its review with the revision's rows
(doc/design_review.rst), the Murphi model of buffer ownership and replay
(`make model`), the full-size RTL of both levels, the reference model and
the self-checking bench with standard valid/ready sinks, coverage, the
constraints of both levels in both modes, the tile from RTL to GDS with its
routed ECO stage and SIGNOFF PASS, the hand-off targets (`make handoff`,
`make handoff-check`, `make handoff-compare` and `make handoff-cases`, shown on run N's routed ECO layout in a scratch folder, Hand-off views), the integration
notes, and the project's own gating, SLVT, utilization, four-state reset,
scan shift, flat timing and workload power checks with their failing cases,
the drain request check, and the k-induction proofs of the claims behind
the top's two mutant survivors (`make mutant-proofs`).

Open, each with its figure in `signoff/pending`:

- The top's layout from the repaired RTL. Run T's detailed routing ends
  with 155 real markers: 95 in the north strip at x 245 to 300 um, where
  the drain column stages' lower words, the check unit and the feeder's
  words meet, 54 at the first upper tile's north-west corner, where the
  SRAM channel's nets turn into the north strip, 5 at the edge of the
  top's M6 obstruction over that tile and 1 at the third upper tile's M6
  edge (run S: 91, run N: 11). Run T's port north group reaches across the
  strip from the status FIFO to the drain collector; whether that adds to
  the crowding was not read. LVS (21 shorts), routing and DRC fail at
  those places. The router's stubborn-tiles iterations outgrow the
  machine's 47 GB, so routing must end clean within the earlier ones.
- The top's timing on run T. Setup misses in sign-off at SS by 48.4 ps on
  the status port's ready path (`cmd_sts_ready` into the status FIFO's
  read pointer, done flags, count, valid and data registers, 18
  endpoints) and by 49.1 ps on the check unit's column vector into the
  checksum SRAM (14 endpoints, passed on run S). The ready path's registers
  are clocked with the port registers; its data path, seven SLVT gate
  levels after the pin (about 220 ps at SS), does not fit the about 230
  ps that the 650 ps budget leaves once the routed ECO's hold swaps have
  slowed four of its shared cells. Hold misses by 28.1 ps at SS
  (`cmd_data[0]` into the command unit's tag register) and 18.3 ps at FF
  (the feeder's inject bits into their tile-side registers); TT passes.
  Flat timing with the tiles' netlists was not run on run T (run S: -52.2
  ps setup and -37.3 ps hold at SS); the tiles' views hold their input
  constraints for a sharp edge, so the view-based sign-off does not see
  the cost of the lower tiles' long input nets.
- The top's clock slew at TT (116.4 ps at 32 pins, at most 60 ps) on the
  feeder's control registers, and signal slew at 22 pins at SS and one at
  TT and FF. Port skew passes on run T (41.6 ps, at most 50 ps).
- The levels group of the top's whole sign-off run on run T failed
  because the tile's sign-off report predated commit 3ba8696's comment
  change; after the tile's whole run again (SIGNOFF PASS) it passes alone,
  and the next whole run of the top will show it.
- Mutant survivors with their reasons: 106 in the tile, read and not proved;
  23 and 108 at the top (22 and 108 before the port and reset repair, 23
  and 109 before the status FIFO's ready select),
  whose claims are proved by k-induction on the
  control slice (`make mutant-proofs`, outside CI), while sign-off's own
  proof still counts them (runs/mutants.rst).
- Release 1.0 waits for the top.

## Freeze

The RTL was frozen at commit 50989bf. The outline of the tile is
104.058 x 126.360 um (core 101.898 x 124.200 um) and the outline of the top
480.762 x 300.780 um (core 478.602 x 298.620 um, 1.603:1); both floorplans
take them as fixed figures, and the locked limits hold them as goals. The
RTL has changed since the freeze for these reasons only: the tile's unread
`step_last` input and the drain collector's assertion (the tile's first
sign-off run), the drain column stages with nine credits and nine FIFO
entries and 16 core scan chains (the first routed top's congestion and
worst path, reviewed in doc/design_review.rst), and four port and reset
defects (doc/design_review.rst, Port and reset defects): the drain stream and
the status return made valid/ready, `cmd_ready` and `ld_ready` cleared one
edge before the rest of the core domain enters reset, the ring crossing held
off ring requests while `ring_rst_n` is low, and the reset synchronizers'
scan stages tied to their released level (RTL of commit 670f0b3, top scan
of commit 10924a0).

Flow steps that the current layout no longer uses stay in the tree behind
their settings: the detailed router's M7 band over the first upper tile's
west edge (`ROUTE_WEST_BAND` = 1, `flow/mxu_top/route_pre.tcl` and
`route_post.tcl`; runs Q and R) and the tiles' later alignment
(`CTS_TILE_LATE_PS` = 30, `flow/mxu_top/cts_post.tcl`; run R) run as at
commit 7dd116a (runs/mxu_top_revision.rst); the current flow sets both to 0.

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF
PASS signs the design off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the ASAP7 kit of OpenROAD-flow-scripts read where
it lies. `make model` needs the Debian package `rumur`, and `make
mutant-proofs` needs SymbiYosys with the Yices solver.

## Test command

    make ci

This runs the locked limits, design, bench and coverage checks of both
levels, the mutants at the top, the tile flow through global placement, the
top's synthesis, `signoff run --early` on both levels, the floorplan and scan
target check, the drain request check, and the project's gating, SLVT,
reset and scan checks with their failing cases. `.ci/run` calls it. The steps run side by side on
`CI_THREADS` cores (by default all of the machine's). Each step starts when
the steps whose output it reads have finished, and the log ends with every
step's start and wall time and the whole run's. At commit 60e45ea, on a
clean clone with an empty home and the default of all 15 cores, it took
18.5 minutes (1,112 s), with a flow run of eight threads beside it for its
last ten minutes; the tile flow, the top's synthesis and `--early` on the
top (701, 358 and 53 s) are its longest chain. At commit c5a96de with
`CI_THREADS=6`, while other flow runs shared the machine's 15 cores (load
average 11 to 18), it took 26 minutes. Under the same load and threads,
commit 1242598 took 44 minutes with its steps one after another and 24
minutes side by side. At commit d8c8065, on a clean clone with an empty
home and `CI_THREADS=5` beside a flow run of ten threads, it passed its 15
steps in 27 minutes (1,638 s), and at commit 7316c72 on all 15 cores of an
otherwise idle machine in 19 minutes (1,147 s), and at commit 49e97f3 with `CI_THREADS=8` beside
global routing of the top in 23 minutes (1,392 s); at commit 925568e on all 15
cores of an otherwise idle machine it passed its 15 steps in 17 minutes
(1,038 s); at commit c4140e0 on a clean clone with `CI_THREADS=6` beside
global routing of the top it passed its 15 steps in 29 minutes (1,714 s),
and at commit 554d8cd on all 15 cores beside global routing of the top in
26 minutes (1,569 s); at commits 2becdc1 and 844a93a with `CI_THREADS=8`
beside a six-thread detailed routing pass of the top it passed its 15 steps
in 32 and 29 minutes (1,909 and 1,766 s), and at commit 5ccbeb0 with
`CI_THREADS=8` beside a sign-off run of the top on 8 cores in 26 minutes
(1,545 s). At commit b32a788 with `CI_THREADS=4` beside a 14-thread
detailed routing pass of the top it passed its 15 steps in 35 minutes
(2,122 s), the top's bench and mutants step being the longest. At commit
2508aee with `CI_THREADS=6` on a clean clone with an empty home it passed
its 15 steps in 22 minutes (1,339 s), the top's bench and mutants step
(1,339 s) being the longest. At commit 9515462 with `CI_THREADS=6` on a
clean clone with an empty home, beside the project's final checks, it
passed its 15 steps in 24 minutes (1,417 s), and at commit 3ba8696 with
`CI_THREADS=8` on an otherwise idle machine in 18 minutes (1,081 s). At
commit c50a195 with `CI_THREADS=6`, beside the tile's sign-off run, it
passed its 15 steps in 22 minutes (1,346 s).

`make signoff` rebuilds both levels to GDS with their routed ECO stages (`make tile-eco top-eco`),
runs the whole `signoff run` on the tile and then on the top, and runs the
project's checks on the final layouts (`make checks-final`). It takes
several hours and runs outside CI.

## Layout

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file (the status FIFO's ready select `mxu_status_select` stands in the FIFO's file), with `mxu_pkg` |
| tb/, model/ | the top-level bench, the reference model and the Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | the Tcl flow library and the setup, floorplan, pins and grid of each level |
| signoff/ | sign-off configurations, the locked limits, pending items |
| scripts/ | the project's own checks and CI steps |
| doc/ | the specification, interface, protocol, design review and checks |
| runs/ | run records and layout pictures |
