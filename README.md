# Wadebridge-MXU

Wadebridge-MXU is the lockstep-checked INT8 matrix unit of the cluster. It
computes a 16x16 INT32 result from two operand panels at one outer-product
step (256 signed multiply-accumulates) per core clock, and checks every result
against a shadow checker that runs two cycles behind the grid. It is hardened
on ASAP7 at 1.0 GHz as eight instances of one logic-only tile (`mxu_tile`)
under a top level (`mxu_top`) with six SRAMs.

![routed top, run U](runs/mxu_top_routed.png)

The picture is the top after its routed ECO stage, run U of
runs/mxu_top_revision.rst (`make top-route-picture`, supply mesh hidden):
tiles grey, M7 over them pink, the SRAM column at the west side. Its
detailed routing left 158 real router markers, so it is not a clean layout.

The design is **not signed off**. The tile signs off: its whole `signoff
run --record` gives SIGNOFF PASS on the layout rebuilt from the current RTL
and fixed by the routed ECO stage (runs/signoff_tile.rst, last at commit
0a4abed; its picture is runs/mxu_tile_route.png). The top does not.

The current layout, run U, is built by `make` from the committed RTL
(commit 0a4abed) and flow (commit 00e982f). The status FIFO takes
`cmd_sts_ready` as the last select before the registers it changes
(`mxu_status_select`, proved equivalent to the FIFO before it), port
branches of the clock trunk split where their registers lie far apart, and
the routed ECO stage keeps the gates that the ready inputs' paths share,
swaps the launch registers of setup paths under zero to a faster flavor
and those of hold paths under zero to a slower one. Run U reaches the end
of global routing without overflow at +8.6 ps setup at SS; detailed
routing leaves 197 markers, 39 against the margin obstructions that the
final stage removes and 158 real: 77 in the north strip at the third
upper tile's west edge, 75 at the first upper tile's north-west corner, 4
at the edge of the top's M6 obstruction over that tile and 2 at the second
upper tile's M6 edge. The routed ECO stage ends at +5.7 ps setup at SS and
-18.7 ps hold at FF in the flow's timing.
The top's whole sign-off run on that layout (commit 00e982f,
runs/signoff_top_revised.rst, Sixth whole run) passes setup at every
corner and mode: the status port's ready paths, the drain's ready paths
and the check unit's path into the checksum SRAM all meet their budgets.
Hold (-30.7 ps at SS, -8.3 ps at TT, -18.7 ps at FF), clocks (slew at TT,
118.0 ps), electrical (127 pins at SS, 72 of them on one net of the drain
collector), LVS (20 shorts), routing and DRC stay open, the last three at
the router's markers. Every miss of the top stands in `signoff/pending`.
Run T (flow of commit 5c1a2c9), the layout before run U, missed setup by
49.1 ps and had 155 real markers and 22 slew pins; run N (flow of commit
31efb65), laid out from the RTL before the port and reset repair, had 11
real markers and 15 slew pins, set up at every corner and held to -36.6 ps
at SS. Their figures remain in the run records, but neither is the current
design.

## Targets against measured results

Figures are from the run named in each row. "Open" means not measured yet.
The tile's rows that name runs/checks.rst are from the rebuilt tile after
its ECO (commit 5d9983c; rebuilt with the same figures at commit 390fe2c
and again, on this machine, at commit 0a4abed). The top's rows that name
run U are from its routed ECO layout (RTL of commit 0a4abed, flow of
commit 00e982f), judged by its whole sign-off run and the project's final
checks on that layout at commit 00e982f (runs/signoff_top_revised.rst,
Sixth whole run); run T (RTL of commit 3ba8696, flow of commit 5c1a2c9) is
the layout before it, and run N (flow of commit 31efb65) the best earlier
layout by its router markers, from the RTL before the port and reset
repair.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | tile routed, after the ECO, sign-off: setup +17.6 ps at SS, both modes and corners pass; top, run U: +8.6 ps at the end of global routing, -170.8 ps extracted before the ECO, +5.7 ps after the ECO in the flow's timing, sign-off after the ECO: setup passes at every corner and mode (+5.7 ps at SS; the ready paths +21.5 ps and more in the flow's timing), tiles timed by their Liberty views; flat timing with the tiles' netlists -68.1 ps at SS (44 endpoints into the lower tiles' inputs); run T, sign-off: -49.1 ps; run N, sign-off: +0.5 ps, flat -87.0 ps | runs/signoff_tile.rst, runs/signoff_top_revised.rst |
| hold at FF, 8 ps | met | tile, sign-off: +6.0 ps; top, run U: -0.0 ps at the end of global routing, -64.1 ps extracted before the ECO, sign-off after the ECO: -18.7 ps at FF, -8.3 ps at TT, -30.7 ps at SS (flat -18.7, -23.2 and -48.5 ps); run T, sign-off: -18.3, +2.6 and -28.1 ps; run N, sign-off: -25.2, -25.1 and -36.6 ps | runs/signoff_tile.rst, runs/signoff_top_revised.rst |
| throughput, K = 256 streamed | one result every 256 cycles | `result_cycles` 256 (full and partial load) | tile and top sign-off runs, bench |
| tile cells | plan 27,000 (ceiling 54,000) | 51,373 synthesized, 55,269 routed | runs/signoff_tile.rst |
| tile utilization | 58% +/- 3 | 60.1% routed (after the ECO) | `make check-utilization CHECK_STAGE=6_final`, runs/checks.rst |
| top utilization (flat) | 52% | 52.9% routed (run U) | runs/signoff_top_revised.rst |
| SLVT share | at most 28% | tile 0.71% routed, after the ECO; top run U 0.54% own, 0.69% flat | runs/checks.rst, runs/signoff_top_revised.rst |
| flops behind clock gates | at least 90% | tile 92.86% routed, after the ECO; top run U 91.97% flat | runs/checks.rst, runs/signoff_top_revised.rst |
| scan chains | at most 600 flops, one domain | tile 8 chains of 590 to 591; top 16 core chains of 576 and 577, one ring chain of 239 and the tiles' 64 (`SCAN_CHAINS` = 81); the shift simulation of every chain and the top's capture edge pass on both final netlists (tile in Icarus; top in Verilator; run U) | runs/checks.rst, runs/signoff_top_revised.rst |
| static IR drop | 2% per rail (0.5% tile, 1.5% top) | tile passes its 0.5% share in sign-off; top first pass failed its 1.5% (VDD 2.59%, VSS 3.91%); revised top, runs M, N, S, T and U: sign-off's ir check passes | runs/signoff_tile.rst, runs/signoff_top.rst, runs/signoff_top_revised.rst |
| full load power | standard cells, from bench activity | 504.90 mW standard cells, SRAMs 16.96 mW (estimate); TT, window 1,167 to 3,727 ns, run U | runs/signoff_top_revised.rst |
| idle power | at most 15% of full load | 23.32 mW standard cells, 4.6%; SRAMs 16.91 mW (estimate); TT, window 5,860 to 7,860 ns, run U | runs/signoff_top_revised.rst |
| partial load power | at most 40% of full load | 148.45 mW standard cells, 29.4%; SRAMs 16.96 mW (estimate); TT, window 4,572 to 5,852 ns, run U | runs/signoff_top_revised.rst |
| coverage | 90% of lines and branches | 100% and 100% at both levels | runs/coverage.rst |
| DRC, LVS, routing | as the specification | tile passes drc, lvs and routing in sign-off (0 router markers); top, run U: 197 router markers (158 real: 77 in the north strip, 75 at the first upper tile's north-west corner, 4 at the edge of the top's M6 obstruction, 2 at the second upper tile's M6 edge; 39 against the margin obstructions, which the final stage removes), 20 LVS shorts at the markers, DRC rules M4.AUX.3, M4.S.2, M6.S.2, V4.S.1-2-3 and V6.S.1-2-3 failing on the windows that sign-off samples, at the markers; run T: 155 real markers, 21 shorts; run N: 11 real markers, 2 LVS shorts | runs/signoff_tile.rst, runs/mxu_top_revision.rst, runs/signoff_top_revised.rst |

## What is closed and what is open

Closed: the specification (doc/) and its review with the revision's rows
(doc/design_review.rst), the Murphi model of buffer ownership and replay
(`make model`), the full-size RTL of both levels, the reference model and
the self-checking bench with standard valid/ready sinks, coverage, the
constraints of both levels in both modes, the tile from RTL to GDS with its
routed ECO stage and SIGNOFF PASS, the hand-off targets (`make handoff`,
`make handoff-check`, `make handoff-compare` and `make handoff-cases`, shown on run N's routed ECO layout in a scratch folder, Hand-off views), the integration
notes, and the project's own gating, SLVT, utilization, four-state reset,
scan shift, flat timing, workload power and metal gap checks with their failing cases,
the drain request check, and the k-induction proofs of the claims behind
the top's two mutant survivors (`make mutant-proofs`).

Open, each with its figure in `signoff/pending`:

- The top's layout from the repaired RTL. Run U's detailed routing ends
  with 158 real markers: 77 in the north strip at the third upper tile's
  west edge (x 268.7 um, the drain collector's nets), 75 at the first upper
  tile's north-west corner (x 57 to 58 um, the feeder's nets), both just
  north of where the tiles' west margin obstructions end, 4 at the edge of
  the top's M6 obstruction over the first upper tile and 2 at the second
  upper tile's M6 edge (run T: 155, run N: 11). Splitting the north port
  branch did not reduce them. LVS (20 shorts), routing and DRC fail at
  those places. The router's stubborn-tiles iterations outgrow the
  machine's 47 GB, so routing must end clean within the earlier ones.
  Run U's GDS holds M2 and M3 gaps under the kit's 18 nm at both clusters
  (x 55.4 to 57.3 um, y 264.3 to 265.5 um; x 259.8 to 268.9 um, y 271.3 to
  274.2 um), which sign-off's run of the flow's deck did not show. The
  project's own deck now measures those gaps on the whole GDS, in sign-off
  and in `make check-metal-gaps`, but has not yet read a top layout: run V,
  which was to clear the clusters with a repair round after the late pass,
  did not finish (runs/mxu_top_revision.rst, Run V).
- The top's hold on run U: -30.7 ps at SS (`cmd_sts_ready` into the status
  data register through the advance term, a gate that the routed ECO keeps
  in its flavor for the ready paths' setup), -8.3 ps at TT (a tile's drain
  word into the drain column) and -18.7 ps at FF (the feeder's inject
  bits). Flat timing with the tiles' netlists fails: setup -68.1 ps at SS
  into the lower tiles' inputs (the tiles' views hold their input
  constraints for a sharp edge, so the view-based sign-off, which passes,
  does not see the lower tiles' long input nets) and hold -48.5 ps at SS.
  The routed ECO's Vt rounds look cells up by the timer's names and miss
  the 1,869 combinational cells whose names hold brackets.
- The top's signal slew: 127 pins over 320 ps at SS, 72 of them on one
  net of the drain collector (`u_drain/net10706`, fan-out 72 in the north
  strip) and 41 in the register file (run T: 22, run N: 15), which the
  routed ECO, swapping flavors only, cannot mend. Clock slew at TT is
  118.0 ps at 35 pins (at most 60 ps) on the feeder's control registers,
  1 ps over run N's; port skew passes.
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
of commit 10924a0), and the status FIFO's next state computed for both
values of `cmd_sts_ready`, which selects last, for the port's 650 ps
budget, with behaviour and latencies unchanged (commit 0a4abed).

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

Sign-off's ASAP7 deck (the flow's KLayout deck, run on sampled windows of
a large die) judges the 18 nm M2 and M3 spacing rules only between edges
longer than 36 nm, and its short-edge rules only where no long edge takes
part, so a line end within 18 nm of a wire's side breaks none of them. The
project's own deck, `signoff/decks/metal_gaps.drc`, stands in: sign-off
runs it on the whole GDS at both levels (`[decks] own`, item
`own/metal_gaps`), and so does `make check-metal-gaps` (doc/checks.rst,
Metal gaps).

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
passed its 15 steps in 22 minutes (1,346 s). At commit 00e982f with
`CI_THREADS=5` on a clean clone with an empty home, beside the top's
routed ECO stage, its whole sign-off run and the project's final checks,
it passed its 15 steps in 19 minutes (1,133 s), and at commit 8d60dc8
with `CI_THREADS=12` on an otherwise idle machine in 15 minutes (908 s).

`make signoff` rebuilds both levels to GDS with their routed ECO stages (`make tile-eco top-eco`),
runs the whole `signoff run` on the tile and then on the top, and runs the
project's checks on the final layouts (`make checks-final`). It takes
several hours and runs outside CI.

## Layout

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file, with `mxu_pkg` |
| tb/, model/ | the top-level bench, the reference model and the Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | the Tcl flow library and the setup, floorplan, pins and grid of each level |
| signoff/ | sign-off configurations, the locked limits, pending items |
| scripts/ | the project's own checks and CI steps |
| doc/ | the specification, interface, protocol, design review and checks |
| runs/ | run records and layout pictures |
