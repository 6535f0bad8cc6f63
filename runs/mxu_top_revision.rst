Top with the drain column stages
================================

This record follows the revised top to global routing: the RTL with a drain
column stage above each tile column (commit 700c10d), the fixed outline, the
pin bands of the first pass, the clock trunk (Top clock trunk), the SRAM
straps and the denser M8 and M9 mesh (Top power grid at the SRAMs), and
global routing with repair. Every run used eight threads unless named
otherwise.

Runs
----

Run A is the flow itself, ``make top-grt`` at commit 2375042 with the
routed tile's views (tile of commit 1242598 before its ECO). Probe B is the
same floorplan with an exclusive region for the check unit, 160 x 24.6 um at
the west of the north strip's upper half (x 100 to 260 um, y 275 to
299.6 um), run stage by stage with the flow's scripts at five threads, to
see whether the check unit's paths from the drain capture registers shorten.

=============================== ============== ============== ==============
Figure                          first pass     run A          probe B
=============================== ============== ============== ==============
placed, SS setup WNS (ps)       +22.0          +8.8           -150.5
tree, SS setup WNS (ps)         -3.5           -60.2          -26.1
tree, FF hold WNS (ps)          -107.1         -78.0          -0.8
register groups, SS (ps)        576 to 825     577 to 670     581 to 607
register groups, FF (ps)        open           361 to 468     366 to 387
port registers from mean (ps)   321 (SS)       94.1 / 100.5   17.4 / 14.5
global route overflow           2,421          88             157
global route, SS WNS (ps)       -794.9         -378.5         -378.6
global route, FF hold WNS (ps)  -269.3         -262.0         -220.1
=============================== ============== ============== ==============

The port figure is the largest distance of a port register from its clock's
mean arrival, at SS / FF. The global route figures are before repair: both
runs were stopped in repair at global routing, which had not finished its
first pass after 25 minutes (run A at -633.6 ps after its slew repair), so
no figure after repair exists yet.

Congestion
----------

The column stages and the pin bands took the global route's overflow from
2,421 in the first pass to 88 (M3 7, M4 1, M5 14, M6 55, M7 11), with ten
rounds and the same layer reserve. The spot over the drain collector that
held 11,610 of the first pass's router markers no longer overflows; the
words now cross each tile column boundary as registered 256-bit column
words rather than as 1,024 tile wires. The track budget of the north strip
that the review asked about therefore holds at this placement.

The congestion report of run A names 61 gcells. 38 lie over the SRAM block
of the west side (x 34 to 42 um, y 157 to 260 um), on the check unit's nets
and the checksum store's data, where the new SRAM straps take most of M5
and M6; 22 lie at the west edge of the first tile column (x 54 to 56 um,
y 200 to 260 um) on the feeder's ``tile_b`` nets, the place of the first
pass's M6 bends; one lies over the third column. None lies in the north
strip.

Clock
-----

Run A's balance overshot one group by 140 ps (SS plus FF) on its first
step, whose delay the script guessed at 40 ps a buffer, and the other groups
were then balanced to the old target, which left 93 ps between groups at SS
and port registers up to 100 ps from the mean. Probe B, with the same
script, did not overshoot and came within 26 ps at SS and 21 ps at FF. The
script now takes a first step of one buffer at each place and then nine
tenths of the distance by the step that it learnt, and lets the target
follow a group that overshoots (Top clock trunk).
