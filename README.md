# Wadebridge-MXU

Wadebridge-MXU is the lockstep-checked INT8 matrix unit of the cluster. It
computes a 16x16 INT32 result from two operand panels at one outer-product
step (256 signed multiply-accumulates) per core clock, and checks every result
against a shadow checker that runs two cycles behind the grid. It is hardened
on ASAP7 at 1.0 GHz as eight instances of one logic-only tile (`mxu_tile`)
under a top level (`mxu_top`) with six SRAMs.

![routed tile](runs/mxu_tile_route.png)

The picture is the routed tile (`make tile-route-picture`). The design is
**not signed off**. Both levels reach GDS and have a whole sign-off run,
whose misses stand in `signoff/pending`. The tile is clean but for two
RTL items (runs/signoff_tile.rst). The top is a first pass, from flow commit
e55d99a: it places the cells on the tile pins in bands of the north strip,
so that the lower row is reached over the upper tiles on M7, and its global
routing leaves 2,421 overflows (15,486 before the bands); four iterations
of detailed routing leave 12,318 markers, nearly all in one spot of the
north strip where the drain collector stands, and its whole sign-off run
fails slack (-1,028.6 ps setup at SS, -260.7 ps hold at FF), slew, clocks,
IR drop and LVS (runs/mxu_top_bands.rst, runs/signoff_top.rst).

The RTL is frozen at commit 50989bf (see Freeze below).

## Targets against measured results

Figures are from the run named in each row. "Open" means not measured yet.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | tile routed, extracted: setup +8.0 ps, TNS 0, both modes at SS and FF pass in sign-off; top routed first pass, sign-off: -1,028.6 ps at SS (func), 2,565 endpoints | runs/mxu_tile_route.rst (flow 97b84d4), runs/signoff_top.rst (flow e55d99a) |
| hold at FF, 8 ps | met | tile routed, extracted: +6.5 ps; top routed first pass, sign-off: -260.7 ps (func), 2,053 endpoints | runs/mxu_tile_route.rst, runs/signoff_top.rst |
| throughput, K = 256 streamed | one result every 256 cycles | `result_cycles` 256 (full and partial load) | tile sign-off run, bench |
| tile cells | plan 27,000 (ceiling 54,000) | 51,373 synthesized, 55,260 routed | runs/mxu_tile_route.rst |
| tile utilization | 58% +/- 3 | 59.5% routed | `make check-utilization CHECK_STAGE=6_final`, runs/checks.rst |
| top utilization (flat) | 52% | 52.2% routed | runs/signoff_top.rst |
| SLVT share | at most 28% | tile 0.12% routed; top 1.80% own, 0.30% flat, routed | runs/checks.rst, runs/signoff_top.rst |
| flops behind clock gates | at least 90% | tile 92.86%, top 91.82%, routed | runs/checks.rst, runs/signoff_top.rst |
| scan chains | at most 600 flops, one domain | tile 8 chains of 590 to 591, shift simulation passes on the routed netlist; top 79 chains on the placed top | runs/checks.rst |
| static IR drop | 2% per rail (0.5% tile, 1.5% top) | tile passes its 0.5% share in sign-off, fed at the top's 506 VDD and 483 VSS landing points; top fails its 1.5%: VDD 2.59%, VSS 3.91% | runs/signoff_tile.rst, runs/signoff_top.rst |
| full load power | standard cells, from bench activity | 499.77 mW standard cells, SRAMs 16.96 mW (estimate); TT, window 1,165 to 3,725 ns, activity set on 2.7% of pins (94.7% of flops) | Integration notes, Power (first-pass routed top, flow e55d99a) |
| idle power | at most 15% of full load | 23.32 mW standard cells, 4.7%; SRAMs 16.91 mW (estimate); TT, window 5,854 to 7,854 ns, 2.7% of pins set | Integration notes, Power (flow e55d99a) |
| partial load power | at most 40% of full load | 147.60 mW standard cells, 29.5%; SRAMs 16.96 mW (estimate); TT, window 4,567 to 5,847 ns, 2.7% of pins set | Integration notes, Power (flow e55d99a) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | runs/coverage.rst |
| DRC, LVS, routing | as the specification | tile passes drc, lvs and routing in sign-off; top: 168 LVS shorts, 12,318 router markers | runs/signoff_tile.rst, runs/signoff_top.rst |

## What is closed and what is open

Closed: the specification (doc/), the Murphi model of buffer ownership and
replay (`make model`), the full-size RTL of both levels, the reference model
and the self-checking bench, coverage, the constraints of both levels in both
modes, the tile from RTL to GDS with its LEF and Liberty views (one session a
corner), and the project's own gating, SLVT, utilization, four-state reset,
scan shift, flat timing and workload power checks with their failing cases.

Open, each with its figure in `signoff/pending`:

- The top's first pass: 12,318 router markers and 168 LVS shorts in one
  80 x 35 um spot of the north strip, where the drain collector's 5,006
  cells stand at 37% density with far more wire than the rest; the next
  placement must spread the collector. Slack, slew and port skew fail
  because this pass skipped repair after global routing and made no ECO,
  on long M7 wires over the upper tiles; IR drop is 2.59% (VDD) and 3.91%
  (VSS) at the retry log SRAM against the top's 1.5% share
  (runs/signoff_top.rst).
- Tile sign-off: gatesim fails from one of the three random starts, because a
  simulation assertion of the drain collector is checked before the first
  reset reaches the core reset synchronizer; structure finds the tile's
  unread `step_last` input. Both need an RTL change and a rebuild.
- The top's clock tree: the tree builder pads the free-running registers
  past the gated branches, so the registers' clock arrives between 576 and
  825 ps at SS (free-running mean 717 ps, the gated branches' means 600 to
  699 ps), and two input-port registers on the free-running tree arrive about
  100 ps after the mean that the port budgets count from (FF hold -107.1 ps
  after the tree). The flow now gives the freed `scan_en` ten core periods,
  so its paths no longer drive repair (runs/mxu_top_bands.rst).
- Mutant survivors that still need better tests: 22 and 108 at the top, 95,
  104 and 106 in the tile (runs/mutants.rst).
- Flat timing of the routed top fails with sign-off's slack (func SS setup
  -1,038.8 ps); gating, SLVT and utilization pass on both final layouts.
- The tile is about twice the planned size (51,000 cells against 27,000).

## Freeze

The RTL is frozen at commit 50989bf. The outline of the tile is
104.058 x 126.360 um (core 101.898 x 124.200 um at 59.5% routed
utilization). The outline of the top is 480.762 x 300.780 um (core
478.602 x 298.620 um, 1.603:1, at 52.2% routed flat utilization). Later RTL
changes need a reason from a report, a review or a failing test. The two changes that the tile's sign-off run already asks for
(the assertion's wait for the first reset, and the unread `step_last`) are
listed in `signoff/pending`.

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF
PASS signs the design off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the ASAP7 kit of OpenROAD-flow-scripts read where
it lies. `make model` needs the Debian package `rumur`.

## Test command

    make ci

This runs the locked limits, design, bench and coverage checks of both
levels, the mutants at the top, the tile flow through global placement, the
top's synthesis, `signoff run --early` on both levels, the floorplan and scan
target check, and the project's gating, SLVT, reset and scan checks with
their failing cases. `.ci/run` calls it. The steps run side by side on
`CI_THREADS` cores (by default all of the machine's). Each step starts when
the steps whose output it reads have finished, and the log ends with every
step's start and wall time and the whole run's. At commit c5a96de with
`CI_THREADS=6`, while other flow runs shared the machine's 15 cores (load
average 11 to 18), it took 26 minutes. Under the same load and threads,
commit 1242598 took 44 minutes with its steps one after another and 24
minutes side by side.

`make signoff` rebuilds both levels to GDS (`make tile-final top-final`),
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
