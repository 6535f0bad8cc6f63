mxu_tile sign-off run
=====================

The tile was rebuilt from the RTL of commit 1242598, without its unread
``step_last`` input, with the drain answer assertion of the top's collector
starting once the reset has been low for four edges (commit 7749d8d), and
fixed by the routed ECO stage (Tile routed ECO). The whole
sign-off run of its ``7_eco`` layout, at six threads beside the top's flow,
took 32 minutes:

.. code-block:: sh

   signoff run signoff/mxu_tile.toml -j 6 --record

.. code-block:: text

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

The figures are in ``runs/signoff.csv``.

==================================== ========================================
Figure                               Value
==================================== ========================================
setup slack, func at SS              +17.6 ps (after the ECO; -7.6 ps before)
hold slack                           +6.0 ps
die and core                         104.058 x 126.360 um, 101.898 x 124.200 um
cell area                            7,551.1 um2
synthesized cells                    51,373
wire length                          311,460 um
power over the bench workload        13.96 mW
timed endpoints                      19,416
gate-level runs                      18 of 18 pass, from every random start
mutants                              all 96.7%, control 80.0% by the tile's own
                                     bench; survivor 106 (Mutant runs)
DRC                                  36 of the die's 143 windows, drawn at
                                     random by the command
==================================== ========================================

The first run of this layout, before the ECO, failed slack (-7.6 ps at SS,
5 endpoints in the drain word's set select into the result check) and
gatesim (every run from the second random start, 2 ns in): the collector's
assertion had started after a single low edge of the reset, which the
synchronizer's power-up state gives. It also failed structure only because
``signoff/pending`` still listed the unread input that the rebuild removed.
That run was stopped and its figures were not kept.

Earlier run
-----------

The whole sign-off run of the routed tile (runs/mxu_tile_route.rst) was
made twice with eight threads, on the layout of flow commit 97b84d4 and
the RTL of commit 50989bf:

.. code-block:: sh

   signoff run signoff/mxu_tile.toml -j 8
   signoff run signoff/mxu_tile.toml -j 8 --record

The first run ended in SIGNOFF FAIL with 24 checks passed and gatesim,
structure and record failed. Gatesim and structure were then listed in
``signoff/pending`` with their causes, and the second run wrote the figures
to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN mxu_tile (not signed off): 24 passed; open: gatesim, structure;
   not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Each run took about 36 minutes on a machine shared with the top's flow.

Figures
-------

================================ ========================================
Figure                           Value
================================ ========================================
setup slack, func                +8.0 ps SS, +123.8 ps TT, +162.7 ps FF
hold slack, func and shift       +6.5 ps FF, +11.4 ps TT, +19.2 ps SS
setup slack, shift (10 ns)       +5,247 ps SS
clock latency and skew           291 ps at SS, 70 ps skew
clock slew at TT                 34.0 ps (bar 60 ps)
port skew                        34 ps
die and core                     104.058 x 126.360 um, 101.898 x 124.200 um
utilization                      59.5%
placed cells, logic cells        55,260 and 48,826 (51,373 synthesized)
wire length, vias                307,102 um, 571,383
router markers, DRC              0 and 0 (11,509 stock-class markers not judged)
power over the bench workload    14.03 mW (clock 3.47 mW, leakage 0.04 mW)
static IR drop                   0.34% (2.4 mV), share 0.5%
coverage, lines and branches     100% and 100%
mutants                          29 of 30, and 16 of 20 in control logic
================================ ========================================

The DRC deck ran on 36 of the die's 143 windows, which the command draws at
random. LVS traced the GDS's metal and vias to the cells' pins, since ASAP7
has no LVS deck. The IR run fed the grid at the 506 VDD and 483 VSS points
where the top's M7 straps land on the tile's M6 straps.

Open items
----------

Gatesim failed 18 of 18 runs, each from the second random start only and
2 ns in. The drain collector's assertion that the tiles answer in the
expected cycles fired while the core reset synchronizer still held the random
power-up state high, before the reset had reached it. The same runs passed
from the first and third random starts and from all ones, on the
synthesized and on the final netlist. The assertion must wait for the first
reset, which is an RTL change for the next rebuild.

Structure found one unread input, ``step_last``, which the tile does not
use. Removing it also removes its feeder registers and eight nets at the
top, so it waits for the next RTL change as well.

The mutants check passed with five survivors (16, 94, 95, 104, 106). A
bench on the tile's own pins was added afterwards as an extra bench of this
configuration, and catches 16 and 94 when run by hand (runs/mutants.rst).
The whole run has not been repeated with it.

Run again for the top's levels check
------------------------------------

The top's whole run on run M (runs/signoff_top_revised.rst) could not pass
its levels check, because sign-off counts ``rtl/mxu_check_unit.sv`` among
the tile's inputs and that file changed for the top's check word stage
after the tile's last run. ``signoff run signoff/mxu_tile.toml --record
-j 8`` ran again at commit 3db4e50 on the same tile layout (its stage
stamps unchanged) and took 22 min beside the top's ECO stage and the
project's flat timing check:

.. code-block:: text

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures in runs/signoff.csv came out as the last run's.

Rebuilt on a new machine
------------------------

The tile was rebuilt from a clean build folder (``make tile-eco
THREADS=8``, 1 h 20 min beside the top's flow and the project's bench and
proofs) and its layout came out as before: setup +17.6 ps at SS and hold
+6.0 ps at FF after the routed ECO, 55,269 cells, 0 router markers. The top's
RTL had changed for the valid/ready drain and status ports and the reset
repair, and the tile's configuration runs the top's bench, so
``signoff run signoff/mxu_tile.toml -j 5`` ran again at commit 390fe2c
(25 min, beside the top's tree and global routing stages):

.. code-block:: text

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures in runs/signoff.csv (setup +17.6 ps at SS, hold +6.0 ps at FF,
port skew 26.8 ps, clock slew 30.5 ps, IR drop 0.36%) came out as the last
run's, and the record check passed.

Run again after the ring crossing's comment change
--------------------------------------------------

The top's whole run on run T (runs/signoff_top_revised.rst, Fifth whole
run) failed its levels check: sign-off counts ``rtl/mxu_ring_crossing.sv``
among the tile's inputs, and commit 3ba8696 changed a comment in it after
the tile's last run. ``signoff run signoff/mxu_tile.toml --record -j 12``
ran again at commit c50a195 on the same tile layout (its stage stamps
unchanged), 14 min, beside a CI run:

.. code-block:: text

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures in runs/signoff.csv are those of the run at commit 390fe2c but
for the bench's windows, which now come from the repaired RTL's bench
(idle 5,860 to 7,860 ns, partial 4,572 to 5,852 ns), and the workload
power (13.96 mW). ``signoff run signoff/mxu_top.toml --only levels`` then
passed on the top (SIGNOFF PARTIAL, 1 passed).

On a new machine, from an empty build folder
--------------------------------------------

The tile was rebuilt from RTL to its routed ECO layout on a new machine
with an empty build folder (``make tile-eco THREADS=8``, about 1 h 15 min,
with the flow's routed ECO stage at commit 0a4abed, which adds a list of
cells that a level's hook keeps out of the hold rounds; the tile lists
none). Its ECO ended at +17.6 ps setup and +6.0 ps hold, as before. Its
whole sign-off, ``signoff run signoff/mxu_tile.toml --record -j 6`` at
commit 0a4abed beside the top's flow:

.. code-block:: text

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

It wrote the same figures to runs/signoff.csv, which did not change. The
top's levels group then passed in the top's whole run on run U.

With the own metal gap deck
---------------------------

The tile was rebuilt again on another machine with an empty build folder
(``make tile-eco THREADS=8``, about 1 h 30 min, the same flow; ECO +17.6
ps setup, +6.0 ps hold). Its sign-off configuration now runs the
project's own deck ``signoff/decks/metal_gaps.drc`` (every M2 and M3 gap
under 18 nm, at any edge length, on the whole GDS; doc/checks.rst, Metal
gaps) through ``[decks] own``. Its whole sign-off, ``signoff run
signoff/mxu_tile.toml --record -j 6`` with the configuration of commit
fd78b85, beside the top's placement and global routing, in about 25 minutes:

.. code-block:: text

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The drc group passed 4 of 4 items, ``own/metal_gaps`` among them (2 rules
ran, no marker; the own deck read the whole GDS, the flow's deck 36 of the
die's 143 windows). ``make check-metal-gaps CHECK_LEVELS=mxu_tile`` on the
same GDS: PASS, no M2 or M3 gap under 18 nm. runs/signoff.csv did not
change.

With the status select in its own file
--------------------------------------

Commit 7c42d14 moves ``mxu_status_select`` into a file of its own (the
tile's RTL is unchanged), adds it to every file list (design.json and
designs/mxu_tile.json from ``scripts/gen_designs.py``, which also gives the
tile's bench entry the top's list of runs), and changes the routed ECO's
cell lookup (flow/lib/7_eco.tcl: the database cell is taken through the
timer). The tile's ECO stage ran again and wrote the same netlist and DEF
as before (115 swaps, +17.6 ps setup, +6.0 ps hold), and the views written
from it are byte-identical. Its whole sign-off, ``signoff run
signoff/mxu_tile.toml -j 6 --record`` at commit 7c42d14, beside the top's
placement, in 24 minutes:

.. code-block:: text

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

runs/signoff.csv did not change.
