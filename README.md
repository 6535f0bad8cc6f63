# Wadebridge-MXU

Wadebridge-MXU is the lockstep-checked INT8 matrix unit of the cluster. It
computes a 16x16 INT32 result from two operand panels at one outer-product
step (256 signed multiply-accumulates) per core clock, and checks every result
against a shadow checker that runs two cycles behind the grid. It is hardened
on ASAP7 at 1.0 GHz as eight instances of one logic-only tile (`mxu_tile`)
under a top level (`mxu_top`) with six SRAMs.

![routed top, run W](runs/mxu_top_routed.png)

The picture is the top after its routed ECO stage, run W of
runs/mxu_top_revision.rst (`make top-route-picture`, supply mesh hidden):
tiles grey, M7 over them pink, the SRAM column at the west side. Its
detailed routing left 22 real router markers, so it is not a clean layout.

The design is **not signed off**. The tile signs off: its whole `signoff
run --record` gives SIGNOFF PASS on the layout rebuilt from the current RTL
and fixed by the routed ECO stage (runs/signoff_tile.rst, last at commit
7c42d14; its picture is runs/mxu_tile_route.png). The top does not.

The current layout, run W, is built by `make` from the committed RTL
(commit 7c42d14) and flow (commit 6950619). Its logic is run U's (the
status FIFO takes `cmd_sts_ready` as the last select before the registers
it changes, in `mxu_status_select`, now a file of its own; synthesis gives
the same netlist). The lower row's pin band in the north strip, which holds
the drain column registers of the lower tiles' words and their hold
buffers under the M7 wires from the lower tiles, takes twice the rows, and
global routing leaves room in the SRAM channel's gcells at the first upper
tile's north-west corner. Run W ends global routing at -1.4 ps setup at SS
with one gcell over capacity by one track, at that tile's first north
pins; detailed routing leaves 54 markers, 32 against the margin
obstructions that the final stage removes and 22 real: 21 in one spot of
the north strip (x 256.3 to 261.7 um, y 271.5 to 273.6 um, the drain's
lower words of the second tile column) and 1 at the edge of the top's M6
obstruction over the first upper tile. The north-west corner's cluster and
the third upper tile's are gone (run U: 158 real markers). The routed ECO
stage ends at +7.3 ps setup at SS and -26.3 ps hold at FF in the flow's
timing.
The top's whole sign-off run on that layout (commit 6950619,
runs/signoff_top_revised.rst, Seventh whole run) passes setup at every
corner and mode, and the flow's DRC deck finds no failing rule on the
windows that it samples. Open: routing (the 22 markers), DRC (the
project's own deck finds 1 M2 and 3 M3 gaps under 18 nm, all at the
strip's markers; run U's GDS had 8 at its two clusters), LVS (5 shorts,
at the strip's markers), hold (-34.3 ps at SS, -1.5 ps at TT, -26.3 ps at
FF), clocks (slew at TT 176.5 ps on one leaf of the feeder's output clock,
and port skew 55.1 ps at SS, which run U passed) and electrical (93 pins at
SS, nearly all on two drain nets in the lower pin band). Every miss of the
top stands in `signoff/pending`. Run U (RTL of commit 0a4abed, flow of
commit 00e982f), the layout before run W, had 158 real markers, 20 shorts,
127 slew pins and 118.0 ps of clock slew and passed port skew; run N (flow
of commit 31efb65), laid out from the RTL before the port and reset repair,
had 11 real markers and 15 slew pins, set up at every corner and held to
-36.6 ps at SS. Their figures remain in the run records, but neither is
the current design.

## Targets against measured results

Figures are from the run named in each row. "Open" means not measured yet.
The tile's rows that name runs/checks.rst are from the rebuilt tile after
its ECO (commit 5d9983c; rebuilt with the same figures at commit 390fe2c
and again, on this machine, at commits 0a4abed and 7c42d14). The top's
rows that name run W are from its routed ECO layout (RTL of commit
7c42d14, flow of commit 6950619), judged by its whole sign-off run and the
project's final checks on that layout at commit 6950619
(runs/signoff_top_revised.rst, Seventh whole run); run U (RTL of commit
0a4abed, flow of commit 00e982f) is the layout before it, and run N (flow
of commit 31efb65) the earlier layout with the fewest router markers, from
the RTL before the port and reset repair.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | tile routed, after the ECO, sign-off: setup +17.6 ps at SS, both modes and corners pass; top, run W: -1.4 ps at the end of global routing, -155.2 ps extracted before the ECO, +7.3 ps after the ECO in the flow's timing, sign-off after the ECO: setup passes at every corner and mode (+7.3 ps at SS), tiles timed by their Liberty views; flat timing with the tiles' netlists -35.0 ps at SS; run U, sign-off: +5.7 ps, flat -68.1 ps; run N, sign-off: +0.5 ps, flat -87.0 ps | runs/signoff_tile.rst, runs/signoff_top_revised.rst |
| hold at FF, 8 ps | met | tile, sign-off: +6.0 ps; top, run W: -4.3 ps at the end of global routing, -59.0 ps extracted before the ECO, sign-off after the ECO: -26.3 ps at FF, -1.5 ps at TT, -34.3 ps at SS (flat -26.3, -9.7 and -40.3 ps); run U, sign-off: -18.7, -8.3 and -30.7 ps; run N, sign-off: -25.2, -25.1 and -36.6 ps | runs/signoff_tile.rst, runs/signoff_top_revised.rst |
| throughput, K = 256 streamed | one result every 256 cycles | `result_cycles` 256 (full and partial load) | tile and top sign-off runs, bench |
| tile cells | plan 27,000 (ceiling 54,000) | 51,373 synthesized, 55,269 routed | runs/signoff_tile.rst |
| tile utilization | 58% +/- 3 | 60.1% routed (after the ECO) | `make check-utilization CHECK_STAGE=6_final`, runs/checks.rst |
| top utilization (flat) | 52% | 53.0% routed (run W) | runs/signoff_top_revised.rst |
| SLVT share | at most 28% | tile 0.71% routed, after the ECO; top run W 0.41% own, 0.68% flat | runs/checks.rst, runs/signoff_top_revised.rst |
| flops behind clock gates | at least 90% | tile 92.86% routed, after the ECO; top run W 91.97% flat | runs/checks.rst, runs/signoff_top_revised.rst |
| scan chains | at most 600 flops, one domain | tile 8 chains of 590 to 591; top 16 core chains of 576 and 577, one ring chain of 239 and the tiles' 64 (`SCAN_CHAINS` = 81); the shift simulation of every chain and the top's capture edge pass on both final netlists (tile in Icarus; top in Verilator; run W) | runs/checks.rst, runs/signoff_top_revised.rst |
| static IR drop | 2% per rail (0.5% tile, 1.5% top) | tile passes its 0.5% share in sign-off; top first pass failed its 1.5% (VDD 2.59%, VSS 3.91%); revised top, runs M, N, S, T, U and W: sign-off's ir check passes | runs/signoff_tile.rst, runs/signoff_top.rst, runs/signoff_top_revised.rst |
| full load power | standard cells, from bench activity | 505.48 mW standard cells, SRAMs 16.96 mW (estimate); TT, window 1,167 to 3,727 ns, run W | runs/signoff_top_revised.rst |
| idle power | at most 15% of full load | 23.37 mW standard cells, 4.6%; SRAMs 16.91 mW (estimate); TT, window 5,860 to 7,860 ns, run W | runs/signoff_top_revised.rst |
| partial load power | at most 40% of full load | 148.94 mW standard cells, 29.5%; SRAMs 16.96 mW (estimate); TT, window 4,572 to 5,852 ns, run W | runs/signoff_top_revised.rst |
| coverage | 90% of lines and branches | 100% and 100% at both levels | runs/coverage.rst |
| DRC, LVS, routing | as the specification | tile passes drc, lvs and routing in sign-off (0 router markers); top, run W: 54 router markers (22 real: 21 in one spot of the north strip, 1 at the edge of the top's M6 obstruction; 32 against the margin obstructions, which the final stage removes), 5 LVS shorts at the markers, no rule of the flow's deck failing on the windows that sign-off samples, 1 M2 and 3 M3 gaps under 18 nm on the whole GDS (the project's own deck), at the markers; run U: 158 real markers, 20 shorts, five of the flow's rules failing on the sampled windows and 8 gaps under 18 nm; run N: 11 real markers, 2 LVS shorts | runs/signoff_tile.rst, runs/mxu_top_revision.rst, runs/signoff_top_revised.rst |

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

- The top's layout from the repaired RTL. Run W's detailed routing ends
  with 22 real markers: 21 in one spot of the north strip (x 256.3 to
  261.7 um, y 271.5 to 273.6 um), among the drain's lower words of the
  second tile column and the column stages' nets in the lower row's pin
  band, and 1 M6 short at the edge of the top's M6 obstruction over the
  first upper tile (run U: 158, run N: 11). LVS (5 shorts), routing and
  the own metal gap deck fail there: 1 M2 gap (17.0 nm) and 3 M3 gaps (8.0
  and 9.0 nm) under the kit's 18 nm, at x 257.5 to 259.3 um, y 271.6 to
  272.8 um. The router's stubborn-tiles iterations outgrow the machine's
  47 GB, so routing must end clean within the earlier ones. Global routing
  ends with one gcell over capacity by one track at the first upper tile's
  first north pins.
- The top's hold on run W: -34.3 ps at SS (`ld_data[253]` into the load
  port's input register, whose clock stands late), -1.5 ps at TT
  (`cmd_sts_ready` into `cmd_sts_valid`) and -26.3 ps at FF (the feeder's
  inject bits), 1.1 ps worse at FF than run N's -25.2 ps. Flat timing with
  the tiles' netlists fails: setup -35.0 ps at SS (the tiles' views hold
  their input constraints for a sharp edge, so the view-based sign-off,
  which passes, does not see the lower tiles' long input nets), hold -40.3
  ps at SS and -26.3 ps at FF, shift hold -26.7 ps at SS and -16.0 ps at
  FF.
- The top's clocks: slew at TT 176.5 ps at 53 pins (at most 60 ps; run N
  117.0 ps, run U 118.0 ps) on one leaf of the feeder's output clock that
  spans 105 um from a buffer in the SRAM channel, and port skew 55.1 ps at
  SS (at most 50 ps; the load port's input registers late), which run U
  met.
- The top's signal slew: 93 pins over 320 ps at SS, nearly all on two
  nets of the drain collector in the lower pin band (`u_drain/net10824`,
  fan-out 77, and `u_drain/gen_column[3].u_column/net11782`, fan-out 48;
  run U: 127, run N: 15), which the routed ECO, swapping flavors only,
  cannot mend.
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
budget, with behaviour and latencies unchanged (commit 0a4abed). Commit
7c42d14 moves `mxu_status_select` into a file of its own, with the
synthesized netlist unchanged.

Flow steps that the current layout no longer uses stay in the tree behind
their settings: the detailed router's M7 band over the first upper tile's
west edge (`ROUTE_WEST_BAND` = 1, `flow/mxu_top/route_pre.tcl` and
`route_post.tcl`; runs Q and R) and the tiles' later alignment
(`CTS_TILE_LATE_PS` = 30, `flow/mxu_top/cts_post.tcl`; run R) run as at
commit 7dd116a (runs/mxu_top_revision.rst); the current flow sets both to 0.
The repair rounds after the late pass (`ROUTE_REPAIR_ROUNDS`,
`flow/mxu_top/route_post.tcl`; run V) run as at commit bf8b64a; the
current flow sets them to 0.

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
At commit 6950619 with `CI_THREADS=6` on a clean clone with an empty home,
beside the top's global routing, it passed its 15 steps in 19 minutes
(1,148 s). At commit 2bc2c22 with `CI_THREADS=4`, beside a 14-thread
detailed routing probe of the top, it passed its 15 steps in 28 minutes
(1,663 s).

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
