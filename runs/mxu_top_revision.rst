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

Worst path at global routing
----------------------------

A second global route of run A's clock tree database, with the flow's
settings and the reports that the flow run had not reached, gives the same
-378.5 ps. The 300 worst setup endpoints at SS are the check unit's row and
column vectors (150), the command queue (28), the status FIFO (52) and the
buffer manager (28). The worst path runs from the drain capture register
``u_drain/check_upper[79]`` in the north strip to
``u_check/column_vector[6]`` in the west block:

.. code-block:: text

     41.7 1025.2 v u_check/wire14702/Y (BUFx16f_ASAP7_75t_R)
    158.8 1184.0 v u_check/wire14701/Y (BUFx16f_ASAP7_75t_SL)
    162.1 1346.1 v u_check/place11962/Y (BUFx12f_ASAP7_75t_SL)
    126.6 1472.7 ^ u_check/_10205_/Y (XOR2x2_ASAP7_75t_R)
    ...
   1910.6   data arrival time   (launch clock 801.9 ps at the capture register)
   1532.1   data required time  (capture clock 573.3 ps at the vector register)
   -378.5   slack (VIOLATED)

Two causes stand out. The wire from the strip to the check unit takes about
360 ps over three buffers on the global routes, and the launch clock
arrives 229 ps after the capture clock. The clock tree was balanced on the
placement's wire estimate (M5's resistance for every clock wire); on the
global routes the trunk's long wires to the north strip are slower than the
short ones to the west block, so the strip's groups arrive late. Probe B,
which fenced the check unit into the strip, read the same -378.6 ps, so the
placement of the check unit alone does not close it.

The clock arrivals of run A's tree, measured on the same database with
the placement's wire estimate and then on the global routes, show how far
the balance moved (mean of up to 32 registers under each gate or group root,
SS):

=============================================== ========== ============ =======
Gate or group root                              placement  global route  shift
=============================================== ========== ============ =======
north strip groups (four)                       575 to 594 680 to 706   +95 to +123
west group                                      563.7      763.2        +199.5
check unit vectors                              546.2      722.5        +176.3
drain capture and hold                          585        750 to 771   +165 to +186
port gates (drain output, load input, command)  640 to 710 920 to 1,015 +280 to +305
=============================================== ========== ============ =======

The balance held the gates within about 100 ps on the placement's estimate,
and the global routes spread them over 335 ps. The port gates, whose single
subtree spans the north and west edges, move the most.

Next
----

* Split the port registers' subtree by edge, so that no clock wire of the
  tree spans the die.

Probe C tried the gates' side of that on run A's placement: each clock
gate whose registers spread over three or more tile columns got a copy for
each column (30 copies), with the balance of commit 5d9983c. It was worse
and is not in the flow: after the tree and its repair, SS setup -23.7 ps and
FF hold -118.5 ps, groups 656 to 707 ps at SS and 412 to 479 ps at FF, port
registers up to 82.9 ps from the mean at FF; at global routing, before
repair, SS setup -501.3 ps, with 83 congested gcells in the router's report
(59 in run A's). Its worst path is the drain capture into the check unit's
row vectors again, launched behind a chain of ten delay buffers at the
strip's group root that the balance had added on the placement's estimate.

* Balance the clock again after global routing, on the global routes' own
  parasitics, in a hook of the global routing stage before repair.
* Shorten the check words' way to the check unit: place the check unit's
  vector logic beside the capture registers, or register the check words
  at the check unit, which is an RTL change with a latency cost.
* Repair at global routing did not finish a first pass in 25 minutes with
  763 to 1,128 violating endpoints; it has to start from a much smaller
  miss.


Runs B and C
------------

Both runs are ``make top-grt TOP_VIEW_STAGE=7_eco THREADS=8`` on the RTL
of commit 7749d8d with the tile's ECO views, and each answers the first three
items above. The port registers now form one group for each nearest edge
(west and north), each with a root at its centre fed from the nearest trunk
buffer. The global routing stage balances the clock again on the routed
wires before repair (``grt_routed.tcl``, four rounds, each legalizing the
new buffers and routing them incrementally). Run B (flow commit 9848f12)
also fenced the check unit with the drain's check word registers into the
strip above the pin bands, at x 100 to 260 um and y 275 to 299.6 um. Run C
(flow commit 99e51c2) left the check unit to the placer again.

The fence needed one fix before it placed well. Repair buffers join no
group, and legalization moved those that repair had put inside the
exclusive fence out of it, up to 60 um from their pins: the placed WNS went
from +20.6 ps after repair to -113.6 ps after legalization. The flow now
puts every new cell inside a fence into its group before each legalization
(``legalize`` in ``flow/lib/setup.tcl``), which gave +16.8 ps.

=============================== ============== ============== ==============
Figure                          run A          run B (fence)  run C
=============================== ============== ============== ==============
placed, SS setup WNS (ps)       +8.8           +16.8          +5.3
tree, SS setup WNS (ps)         -60.2          +6.8           -35.8
tree, FF hold WNS (ps)          -78.0          +4.5           -9.0
register groups after tree, SS  577 to 670     591 to 626     566 to 626
register groups after tree, FF  361 to 468     360 to 402     357 to 387
port registers from mean (ps)   94.1 / 100.5   20.3 / 23.5    29.2 / 14.9
global route overflow           88             5,474          91
groups on the routes, SS (ps)   open           open           753 to 809
groups on the routes, FF (ps)   open           open           448 to 557
global route, SS WNS (ps)       -378.5         stopped        -356.8
global route, FF hold WNS (ps)  -262.0         stopped        -72.8
=============================== ============== ============== ==============

The port registers' figures are the largest distance from the mean at SS and
FF. Run C's figures on the routes are after the balance on the routes and
before repair.

Run B's fence brought the check words next to the residue adders, and its
tree was the best yet, but 4,783 of its 5,458 overflows lay at x 240 to
320 um and y 240 to 300 um, at the fence's east edge, where the drain
collector (mean x 263 um in run A) had been pushed. It was stopped before
repair and the fence is off in the flow (``FLOORPLAN_CHECK_REGION_UM``).

In run C the balance on the routes found the units at 1,011 to 1,339 ps
(SS plus FF) on the routed wires, where the tree stage had left them within
about 60 ps on the placement's estimate, and brought them to 753 to 809 ps
at SS in four rounds, with the FF spread still 109 ps. Its worst path is
the check words into the column vectors again:

.. code-block:: text

   u_drain/check_upper[70]$_DFF_P_  u_check/column_vector[0]$_DFFE_PP_  -356.75
   u_check/column_vector[139]$_DFFE_PP_  u_drain/tile_drain_word[5]$_SDFF_PP0_  -72.76 (hold, FF)

Repair at global routing then stopped on EST-0104 (inconsistent parasitics
state): the balance had edited nets after the last routed estimate, and the
estimator kept them on its list of invalid nets, which a routed estimate
does not clear. A tile run with one added clock buffer showed the same stop,
and a placement estimate ahead of the routed one cured it; the hook now does
that.

The path is logic-bound as well as wire-bound. At placement in run B, with
the adders beside the words, it held 13 gate levels, about 760 ps at SS
(``residue_canonical(residue_add(...))`` and the column and word muxes),
against 869 ps left after the clock-to-output, setup and uncertainty. The
check unit now registers the check words beside the adders and makes the
vectors canonical only at the checksum store (commit 7dba0c2, Top level,
Check), with the port timing unchanged; the next run measures it.

Run D, with the check word stage
--------------------------------

Run D is ``make top-grt TOP_VIEW_STAGE=7_eco THREADS=10`` at commit d00449e,
the RTL with the check word stage and the vectors made canonical at the
store, and the flow of run C.

=============================== ==============
Figure                          run D
=============================== ==============
placed, SS setup WNS (ps)       +8.6
tree, SS setup WNS (ps)         +11.0
tree, FF hold WNS (ps)          -6.5
register groups after tree, SS  589 to 650
register groups after tree, FF  376 to 408
port registers from mean (ps)   19.8 / 22.0
global route overflow           15
groups on the routes, SS (ps)   754 to 858
groups on the routes, FF (ps)   456 to 563
port registers on the routes    63.9 / 33.6
global route, SS WNS (ps)       -388.0
global route, FF hold WNS (ps)  -129.4
=============================== ==============

The overflow fell to 15 (10 on M6). The worst paths at global routing,
before repair:

.. code-block:: text

   u_check/staged_lower[36]$_DFF_P_     u_check/column_vector[238]$_DFFE_PP_   -388.01
   u_check/column_vector[5]$_DFFE_PP_   u_sram_checksum.u_macro                -367.38
   u_feeder/output_inject_tile[1]$_DFF_P_  u_feeder/tile_inject[2]$_DFF_P_     -129.44 (hold, FF)

The stage did not shorten the wire, because the placer left the stage at
the wrong end. The staged registers sit beside the drain's check words
(mean x 194 um against 233 um, both at y 274 um), while the column vectors
spread over x 1 to 151 um and y 71 to 285 um and the row vectors lie beside
the operand SRAMs (x 1 to 51 um, y 84 to 210 um), pulled by the checksum
store's write data. The wire from a staged register's buffer to the adders
(61.6 fF, eight loads) reads about 350 ps. At placement the path had
+8.6 ps on the estimate, so the timing-driven placement did not hold the
vectors to the stage.

The balance on the routes found the units at 1,037 to 1,360 ps (SS plus
FF) and brought the groups to 754 to 858 ps at SS in its four rounds, of
which three moved whole groups. Four rounds are too few for the units
inside a group.

Repair at global routing reached repair_timing at -305.6 ps with 661
violating endpoints (20% of them repaired), and reported no pass in the 30
minutes before the run was stopped.

A probe fenced the whole check unit into the south-west corner beside the
checksum SRAM (x 1 to 51 um by y 1 to 36 um and x 1 to 9.5 um by y 36 to
96 um, 2,248 um2 for 1,044 um2 of cells). It placed at -405.6 ps, from
``u_check/fail`` to ``u_buffers/written``: the unit's decision then crosses
the die to the buffer manager in one cycle. It was stopped after placement.

A second probe fenced only the vector datapath into the same boxes: the
staged registers and the vectors with the gates between them and up to the
checksum store (``FLOORPLAN_CHECK_REGION_CONES``, 7,467 cells of 933 um2).
It placed at -352.4 ps, from ``u_check/staged_lower[57]`` to
``u_check/column_vector[245]``, with 15 gate levels and input slews of 120
to 200 ps on cells that drive 10 to 18 fF inside the fence, and the
accumulation from the vectors into themselves at -274.9 ps. It was stopped
after placement. The fence's long narrow boxes (50 by 35 um and 8.4 by 60
um) were not read further.

Next
----

* Hold the check unit's vector datapath together in a compact fence, with
  the unit's control left to the placer next to the sequencer and the
  buffer manager, and find why the fenced gates stayed small after repair.
* The balance on the routes now has eight rounds. A probe on run D's
  clock tree database with eight rounds and without repair ended after
  seven: groups 789 to 858 ps at SS and 498 to 557 ps at FF, tiles -12.1
  to -6.8 ps at SS and -17.0 to +10.5 ps at FF from the top's mean, port
  registers up to 60.3 ps from the mean at SS and 39.0 ps at FF, and the
  same -388.0 ps on the vector datapath (FF hold -123.1 ps). The port
  registers still need their own rounds on the routes.
* Repair at global routing has not finished a pass at this size; it has to
  start within a few tens of ps.

The first pass's M6 bends
-------------------------

Sign-off's drc of the first pass (flow e55d99a) reported eight M6.AUX.3
markers ("M6 may not bend"). Read on that pass's GDS and DEF, they are the
corners of top-level M6 segments that overlap the end of a tile's M6 supply
strap: at x 53.88 um, the core edge of the first tile column, a 32 nm wide
segment of ``tile_drain_data[154]`` runs from x 52.476 to 54.416 um at y
253.2 um across the end of a tile strap that starts at 53.88 um; at x
472.58 um, the core edge of the last column, a segment of
``tile_drain_data[1000]`` from x 472.528 to 473.360 um at y 182.928 um
overlaps the end of a strap that stops at 472.578 um. Each pair of markers,
32 nm apart, is the two corners where the thin segment meets the strap's
end; the overlap is a short to the supply as well. The nets run north on
M7, which the tile's abstract leaves open, and jog on M6 in the 1 um margin
between the tile's outline and its core, which the abstract left open too:
``write_abstract_lef -bloat_occupied_layers`` blocks each layer over its
shapes' extent, x 0.997 to 103.043 um of the tile's 104.058 um. The flow now
rewrites every obstruction of the abstract to the whole outline
(``flow/lib/views.tcl``), so that the top places no shape on M1 to M6 over a
tile. M7 stays open over the tiles, which have no M7 shapes.

Routing by resistance, the store at the north end
-------------------------------------------------

Run D's worst nets at global routing were long and routed low. The wire
from ``u_check/place12421`` (x 42.6, y 274.9 um) to its eight adder loads
at x 46 to 49 um and y 158 to 167 um read 349 ps with a slew of 1,048 ps at
its far end, and its global route guides lay mostly on M2 and M3, whose
resistance per um is two to four times that of M4 to M7 (platform
figures). The check unit's cells spread over both SRAM channels (x 1 to
9.5 um and 43 to 53 um, y 60 to 260 um) and the north strip, because the
checksum store stood at the south end of the SRAM column with its 256 write
data pins facing a 9.9 um channel.

Two probes on run D's clock tree database (``5_1_grt.tcl`` at seven
threads, four balance rounds) measured resistance-aware layer assignment
(``global_route -resistance_aware``):

================================ ============== ==============================
Figure                           run D          probe, resistance-aware
================================ ============== ==============================
global route overflow            15             12
SS setup WNS before repair (ps)  -388.0         -329.1
SS setup TNS before repair (ps)  -67,694.6      -20,117.6
FF hold WNS before repair (ps)   -129.4         -38.4
port registers from mean (ps)    63.9 / 33.6    36.8 / 29.3
after repair_design (ps)         -305.6         -123.4
after repair_timing -setup (ps)  no pass        +6.1 (97 of 489 endpoints,
                                 in 30 min      360 resizes, 319 of them Vt)
repair_timing -hold              not reached    no progress line in 30 min
                                                from -58.2 ps (956 endpoints)
================================ ============== ==============================

With the routed estimate, each hold buffer's nets are routed again before
the next move, and the hold pass did not end. The global routing stage now
repairs hold on the routed estimate read back from a SPEF
(``GRT_HOLD_ON_SPEF``), so that the hold buffers' nets are estimated by
placement. On the tile the read-back gave 5.1 ps FF hold for 5.7 ps on the
routes, and -4.5 ps SS setup for -14.0 ps.

The worst path of the probe was the vectors into the store:
``u_check/column_vector[5]`` at x 47.2, y 251.4 um drives its canonical
gates at y 131 to 133 um, 66.4 fF and 366 ps of wire, a slew of 1,092 ps.
Run E put the checksum store and the log at the north end of the SRAM
column (Floorplan), with the tile's abstract blocked over its whole
outline. Its placement held the check unit together in the north strip
(x 80 to 320 um, y 260 to 300 um) and placed at +36.1 ps. A probe on its
clock tree database (three balance rounds, no repair) read -120.7 ps at SS
before repair (TNS -3,940.0 ps), -18.8 ps FF hold, register groups 635.0 to
687.6 ps at SS, port registers within 27.9 ps (SS) and 37.2 ps (FF), with
the worst paths from the status FIFO into the drain's mode (-120.7 ps), the
vectors into the store (-104.2 ps) and the check unit's decision into the
load unit (-85.2 ps). It left 170 overflows, 118 of them at x 40 to 60 um
and y 240 to 260 um: 65 in the channel beside the store's pins and 59 over
the first tile's west edge, where the whole-outline block had closed the
margin through which the top reaches M7 over the tile. Run F reopens the
margin, blocking M6 only at the strap ends, and widens the channel to
14.7 um with 4.8 um of the east gap.

Run F
-----

Run F is ``make top-grt TOP_VIEW_STAGE=7_eco THREADS=8`` from the
floorplan at commit c3f7fee (the RTL of run D): the store and the log at the
north end of the SRAM column, the east channel at 14.7 um, the tile's
abstract with M6 blocked only at its strap ends in the margin,
resistance-aware global routing, hold repair on the read-back estimate and
four balance rounds on the routes. Its first attempt at global routing
(eight rounds, the hold buffers routed incrementally) stopped with signal 11
in legalization after the hold repair (``GlobalRouter::addDirtyNet``, called
from the detailed placer's orientation update), with the same figures up to
there; the stage now legalizes the repairs and routes the whole design
again.

=============================== ============== ==============
Figure                          run D          run F
=============================== ============== ==============
placed, SS setup WNS (ps)       +8.6           +23.2
tree, SS setup WNS (ps)         +11.0          +6.8
tree, FF hold WNS (ps)          -6.5           +2.1
register groups after tree, SS  589 to 650     575.5 to 619.3
register groups after tree, FF  376 to 408     354.7 to 389.2
port registers from mean (ps)   19.8 / 22.0    29.8 / 24.7
global route overflow           15             14
groups on the routes, SS (ps)   754 to 858     644.8 to 699.8
groups on the routes, FF (ps)   456 to 563     395.7 to 441.5
port registers on the routes    63.9 / 33.6    30.6 / 31.8
SS WNS before repair (ps)       -388.0         -107.5
SS TNS before repair (ps)       -67,694.6      -3,131.4
FF hold before repair (ps)      -129.4         -25.6
after repair_timing -setup      no pass        +6.3 (31 resizes,
                                               6 buffers)
hold repair                     not reached    2,052 buffers, +10.0 ps on
                                               the read-back estimate
after the whole route again     open           SS -82.4 ps (TNS -502.6),
                                               FF hold -27.6 ps (TNS -855.1),
                                               17 congested gcells
=============================== ============== ==============

The port figures are the largest distance of a port register from its
clock's mean at SS / FF, under the 50 ps port skew limit at both stages.
Before repair the worst paths were ``u_check/store_select`` into the store's
write data (-107.5 ps) and, for hold, scan shift paths into the check word
registers and the tiles' drain words into the column stages (-25.6 ps).

Setup and hold closed on the first route's estimate, and the second, whole
route took them back to -82.4 ps and -27.6 ps. Its worst path is the drain's
mode register through the check unit's decision back into the drain:

.. code-block:: text

   u_drain/mode[0]$_SDFFE_PN0P_  u_drain/mode[1]$_SDFFE_PN0P_            -82.35
   u_drain/mode[0]$_SDFFE_PN0P_  u_drain/mode[0]$_SDFFE_PN0P_            -57.34
   u_check/store_select$_SDFF_PN0_  u_sram_checksum.u_macro               -48.34
   u_command/head_depth[3]$_DFFE_PP_  u_command/cmd_ready$_SDFF_PN0_      -37.92
   u_tile_r2_c1  u_drain/gen_column[2].u_column/lower_register[13]$_DFF_P_  -27.57 (hold, FF)

On the first path two nets read 58 and 106 ps of wire with slews of 186
and 326 ps (``u_drain/place9658``, 30.7 fF, and ``u_drain/place7846``,
34.2 fF), so the new route moved some nets of the repaired paths back onto
slow layers or detours. 15 of the 17 congested gcells lie over the first
upper tile's north-west corner (x 58 to 63 um, y 217 to 255 um), one over
the third column and one at the second tile's top edge
(runs/mxu_top_route.png, drawn by ``make top-congestion-picture`` from this
run's last route).

Detailed routing was not started: the rule is no overflow and SS setup
within about 20 ps, and the session had no time left for the two hours
that detailed routing of the top takes.

A probe routed run F's final database again in a session of its own, with
the flow's settings (eight threads): -196.7 ps at SS and -19.7 ps FF hold
before repair, against -82.4 ps and -27.6 ps at the end of run F, so the
global route of one placement differs from session to session by more than
100 ps on these paths. Setup repair on the routes took it to +5.1 ps in a
few minutes (67 resizes). Hold repair on the read-back estimate added 778
buffers and read +10.0 ps there, but -29.5 ps on the routed estimate that
followed, and the incremental route of the buffers stopped with signal 11
in legalization as in run F: the router does not know the nets that the
repair made while the estimate came from the SPEF. The read-back hold repair
is therefore off at the top (``GRT_HOLD_ON_SPEF`` = 0). Run G instead raises
the tree stage's hold margin from 12 to 45 ps, to cover the 28 to 38 ps
that the global routes took from hold in run F, so that the hold repair on
the routes, which routes each edit again, has few endpoints left.

Run G (``make top-grt TOP_VIEW_STAGE=7_eco THREADS=8`` at commit 7122697,
run F's placement) did not serve. With a hold margin of 45 ps the tree
stage found 16,158 endpoints under the margin, inserted 16,981 hold buffers
(61,764 cells for run F's 47,410) and stopped short of the margin
(RSZ-0064), with SS setup +8.2 ps and FF hold -50.7 ps on the feeder's
inject bits (``u_feeder/output_inject_bit[1]`` to
``u_feeder/tile_inject_bit[1]``), which the 12 ps margin had closed. It was
stopped at the start of global routing, and the flow keeps run F's
settings (tree hold margin 12 ps, read-back hold repair on).

Run H, and the halved M7 over the tiles
---------------------------------------

Run H is ``make top-grt TOP_VIEW_STAGE=7_eco THREADS=8`` at run F's
placement and clock tree (tree +6.8 ps SS, +2.1 ps FF hold, as in run F),
with thirty congestion rounds in place of ten and the incremental router
begun ahead of the read-back hold repair. Its first route took 31 min and
left 27 overflows for run F's 14, so it was stopped there and the flow keeps
ten rounds. The overflows had moved from the upper tile's north-west corner
to the mouth of the row channel at the SRAM channel (x 58 to 64 um, y 132 to
145 um): ``tile_a``, ``tile_b`` and ``tile_drain_data`` nets of the first
lower tile, one track over in each gcell, and three buffer nets stepping
into the tiles' edges.

The nets read on run F's global routes show why. ``tile_a[51]`` runs from
the feeder's inverter at x 65.8 um in the north strip to its lower tile pin
at x 66.1 um, a straight drop over the upper tile, yet its route went west
to the SRAM channel at x 56.4 um, down the channel and the tile's margin on
M7, M5 and M3 to the row channel, and back east on M4; ``tile_b[104]``
(x 86.7 um) and ``net9592`` (x 101.2 um) went the same way. The router's
gcell grid, read from the database, gives M7 over the tiles 6 of 9 tracks
used in gcells without a supply strap, against 1 of 9 in the row channel
beside them, with about one wire a gcell routed there. The global router
halves the capacity of a layer whose via is wide over every gcell where a
macro obstructs the layer below (``GlobalRouter::adjustTransitionLayers``),
to leave room for the via; the tile's abstract blocks M6 whole, so M7 over
every tile lost half its tracks, although no via can land on M6 there. The
lower tiles' 262 north-edge pins a tile then looked cheaper round the tiles
than over them, and the channels filled.

The tile's views now also write a copy of the abstract without its M6
obstructions and list those apart; the top's flow reads the copy, and its
floorplan makes the listed rectangles routing obstructions of the top over
each tile before the grid is built, so that the grid, the placer and both
routers keep M6 closed over the tiles as before while the global router
keeps M7's capacity there. The hand-off abstract keeps its M6 obstruction.
The grid keeps less room from a design's obstruction than from a macro's
(its M6 strap ends beside the whole-layer block stood 0.104 um off the
macro's obstruction and 0.029 um off the design's), so the whole-layer
block grows by 0.104 um at its west and east sides; the grid's M6 strap
ends at the tiles' east edges then stand at 160.819 um for 160.747 um (at
each column), five VSS M6 straps west of the first column end at 57.528 um
for 57.496 um with a one-cut via to the M7 strap there, and the rest of the
grid is unchanged (the floorplans' special wires compared shape by shape).

Run I
-----

Run I is ``make top-grt TOP_VIEW_STAGE=7_eco THREADS=8`` at commit c4140e0:
the tiles' M6 closed by the top's own obstructions, the read-back hold
repair routed incrementally and setup repaired once more after it, from the
floorplan on. Placement and the tree came out as in run F (+23.2 ps placed;
+6.8 ps SS and +2.1 ps FF hold after the tree, 47,410 cells).

=============================== ============== ==============
Figure                          run F          run I
=============================== ============== ==============
M7 resources (global router)    1,639,713      2,975,209
first route overflow            14             8
first route runtime             8 min 45 s     4 min 44 s
first route usage (all layers)  1,787,304      1,572,496
groups on the routes, SS (ps)   644.8 to 699.8 643.7 to 699.6
groups on the routes, FF (ps)   395.7 to 441.5 386.6 to 439.9
port registers on the routes    30.6 / 31.8    40.4 / 27.8
SS WNS before repair (ps)       -107.5         -69.5
SS TNS before repair (ps)       -3,131.4       -1,840.0
FF hold before repair (ps)      -25.6          -19.3
after repair_timing -setup      +6.3           +15.6 on the read-back
                                               (14 resizes)
hold repair on the read-back    2,052 buffers  589 buffers
routing of the hold buffers     crashed;       incremental: SS -3.4 ps,
                                whole route    FF hold -5.6 ps
                                again          
setup repair once more          none           SS +6.5 ps (TNS 0),
                                               FF hold -5.6 ps (TNS -5.6)
end of the stage                -82.4 / -27.6  +6.5 / -5.6,
                                17 gcells      12 gcells, 49,185 cells
=============================== ============== ==============

The port figures are the largest distance of a port register from its
clock's mean at SS / FF on the routes; the SS figure is under the 50 ps
port skew limit, and the flow has not yet judged it on extracted wires.
The worst setup path at the end is ``u_buffers/written[7]`` to
``u_load/ld_ready`` (+6.46 ps); the only hold miss is
``u_feeder/output_b[15]`` to ``u_feeder/tile_b[15]`` (-5.62 ps at FF),
then the lower tile's drain words into the first drain column stage
(+0.29 ps). All 12 overflows are single tracks at the first upper tile's
west edge (x 58.14 to 59.28 um, y 180 to 252 um), on horizontal gcell edges
with no capacity: the gcell astride the west edge of the tile's M2 to M5
obstruction (x 58.597 um) is partly blocked, so it offers no horizontal
track, and nets from the feeder's cells in the SRAM channel (for example
``u_feeder/net9994`` from x 54.2 um to the north strip) step through it to
M7 over the tile. The next run moves the gcell grid's origin to
x 0.457 um, which puts a gcell edge on that obstruction edge.

Run K, the wider east channel
-----------------------------

Run K is ``make top-grt TOP_VIEW_STAGE=7_eco THREADS=8`` at commit dcb472e:
run I's flow with the SRAM block 1.296 um further west, the east channel
15.952 um to the tiles and the west channel 7.128 um, from the floorplan
on. (Run J, run I's stage with the gcell grid's origin at x 0.457 um, gave
the same first route to the track, so the origin did not move the gcells;
it was stopped and the setting dropped.)

=============================== ============== ==============
Figure                          run I          run K
=============================== ============== ==============
placed, SS setup WNS (ps)       +23.2          -7.5 (TNS -7.5)
tree, SS setup / FF hold (ps)   +6.8 / +2.1    +9.4 / +6.7
first route overflow            8              3
groups on the routes, SS (ps)   643.7 to 699.6 624.4 to 675.4
groups on the routes, FF (ps)   386.6 to 439.9 376.2 to 420.7
port registers on the routes    40.4 / 27.8    36.8 / 30.6
SS WNS before repair (ps)       -69.5          -105.5
FF hold before repair (ps)      -19.3          -27.2
after repair_timing -setup      +15.6 on the   +9.3 on the read-back
                                read-back      (49 resizes)
hold repair on the read-back    589 buffers    92 buffers (1,401
                                               endpoints, to +10.0 ps)
after the incremental route     -3.4 / -5.6    -7.4 / +0.2
end of the stage                +6.5 / -5.6,   +5.7 / +0.2,
                                12 gcells      4 gcells, 48,139 cells
=============================== ============== ==============

Setup and hold both close at the end of global routing: the worst setup
path is ``u_command/head_depth[4]`` to ``u_load/ld_ready`` (+5.66 ps) and
the worst hold path the third lower tile's drain words into its column
stage (+0.17 ps at FF). The four overflows are single tracks on the same
zero-capacity edge at x 58.14 um (y 186 to 249 um), on long-wire repeater
nets of the feeder from the SRAM channel to registers at x 113 to 127 um in
the north strip (``u_feeder/net13020`` from a BUFx16f at x 55.07 um): the
route steps from the tile's margin onto M7 over the tile, where no layer
below M7 is open, instead of going north in the margin and the channel.
The router's gcell grid at the end reads the margin's columns with room
(at y 200 um: M3 24 of 32, M5 16 of 23, M7 10 of 18 tracks used) while the
channel's M5 and M7 are full at y 180 to 270 um (M7 247 of 250 at y 200 um,
M5 332 of 333 at y 250 um) and its M3 is about half used. The rule for
detailed routing (no overflow) is not met yet, so detailed routing was not
started.

Run L, no overflow
------------------

Run L is the global routing stage of the flow at commit 554d8cd on run K's
clock tree, with M7's capacity over the west edge of the first upper tile
kept from the global router (x 58.597 to 61.6 um, y 138.24 to 264.6 um,
adjustment 0.99): no wire from the SRAM channel can reach those columns
below M7, and run K's four overflows were nets stepping onto them. It ran
as a probe in a scratch folder with the region written out, eight threads;
the flow's hook now derives the same region from the tile's placement and
its abstract's M5 obstruction edge (checked on run K's database), and the
probe's database stands in the build as the flow's global routing stage.

=============================== ============== ==============
Figure                          run K          run L
=============================== ============== ==============
first route overflow            3              0
first route runtime             6 min 0 s      9 min 16 s
first route usage (all layers)  1,561,943      1,503,984
groups on the routes, SS (ps)   624.4 to 675.4 621.5 to 673.5
groups on the routes, FF (ps)   376.2 to 420.7 375.9 to 423.2
port registers on the routes    36.8 / 30.6    27.0 / 27.4
SS WNS before repair (ps)       -105.5         -27.8
SS TNS before repair (ps)       -1,462.4       -344.8
FF hold before repair (ps)      -27.2          -24.9
after repair_timing -setup      +9.3 on the    +18.3 on the read-back
                                read-back      (13 resizes)
hold repair on the read-back    92 buffers     1,312 buffers (2,837
                                               endpoints)
end of the stage                +5.7 / +0.2,   +5.9 / +1.4,
                                4 gcells       no overflow, 47,810 cells
=============================== ============== ==============

No route of the stage left an overflow: the first route's report reads 0 on
every layer, and neither incremental route after repair reported
congestion. The worst setup path at the end is
``u_sequencer/abandon_buffer`` to ``u_buffers/written[16]`` (+5.88 ps), the
worst hold path the third lower tile's drain words into its column stage
(+1.38 ps at FF). The rule for detailed routing is met.

Run L, detailed routing
-----------------------

Detailed routing of run L ran twice on the flow's global routing stage
(run L's database):

* Single pass, ``make top-route TOP_VIEW_STAGE=7_eco THREADS=8`` at commit
  d040578, 14 threads, seed 42: markers after each iteration below. In
  its ninth iteration, the first of the router's stubborn-tiles
  iterations, the router's memory rose from 23.7 GB to 45.5 GB within 20%
  of the iteration, and the kernel stopped it (out of memory, 49 GB
  resident, on a 47 GB machine); its sixth iteration, the first of the
  guides-tiles iterations, had peaked at 33.6 GB. Nothing was saved.
* Two passes (commits 2becdc1 and 89373e9): the first five iterations on
  14 threads, saved as ``5_2_route_first.odb``, and the rest on 6 threads
  from that database in a second process, each iteration writing a
  snapshot database and its marker report. The first pass gave the same
  marker counts as the single pass, to the marker, in 1 h 51 min of
  routing (1 h 57 min with pin access and track assignment).

=========== =============== ================ ============== ===========
Iteration   Kind            Markers after    Time (single   Peak memory
                                             pass)
=========== =============== ================ ============== ===========
0           optimization    29,107           34 min 45 s    25.7 GB
1           optimization    7,745            41 min 11 s    27.0 GB
2           optimization    6,104            19 min 5 s
3           optimization    456              10 min 6 s
4           optimization    94               3 min 57 s
5           guides tiles    60               11 min 10 s    33.6 GB
6           guides tiles    59               3 min 29 s
7           guides tiles    52               3 min 31 s
8           stubborn tiles  stopped at 20%                  45.5 GB
=========== =============== ================ ============== ===========

The peak memory is the router's own figure where it printed one; blank
cells had no new peak.

Of the 94 markers that the first pass leaves (its marker report), 76 lie
in two spots:

* 34 along the west edge of the first upper tile (``u_tile_r0_c0``, whose
  outline starts at x 57.6 um and its abstract's M5 obstruction at 58.597
  um), at x 58.4 to 58.8 um and y 245.2 to 265.0 um, up to the tile's
  north-west corner: shorts and spacing on M2 to M4 between the feeder's
  nets and others that reach the free margin of the tile's outline from
  the SRAM channel;
* 42 in the north strip over the third upper tile (``u_tile_r2_c0``), at x
  277.0 to 296.0 um and y 269.3 to 274.7 um, 5 to 10 um above the tile's
  north edge: shorts, end-of-line keep-out and cut spacing on M2 to M4.

The other 18 are single markers: 11 on M7 at the south edges of the tiles
(y 138.1 and 7.2 um), 4 on M4 to M6 at the first upper tile's west edge
(y 186.0 um), 2 on M4 at the south corners of bank 0's two operand SRAMs and
one on M3 in the north strip (x 249.8 um).

Run L, second routing pass
--------------------------

The second pass (``make top-route TOP_VIEW_STAGE=7_eco THREADS=8`` at
commit 552c129, flow of 2becdc1, 6 threads, seed 42, the machine to itself
but for short scratch runs) read the saved first pass. From its log and
marker reports:

=========== ========================== ============== ============ ===========
Iteration   Kind                       Markers after  Time         Peak memory
=========== ========================== ============== ============ ===========
0           optimization (incremental) 94             1 h 6 min    24.3 GB
1           optimization (incremental) 94             1 h 17 min   24.4 GB
2           optimization (incremental) 94             4 min 43 s
3           guides tiles               75             12 min 34 s  33.3 GB
4           guides tiles               74             6 min 20 s   33.4 GB
5           guides tiles               67             4 min 43 s   33.6 GB
6           stubborn tiles             stopped at 80% 59 min       49.0 GB
=========== ========================== ============== ============ ===========

The first two incremental iterations built windows over the whole die; the
third did not. In iteration 6, the first stubborn-tiles iteration, the
count stood at 23 markers at 70% of the iteration, and at 80% the kernel
stopped the router (out of memory, 49.0 GB resident). The stubborn-tiles
iteration thus outgrows the 47 GB machine at 6 threads as at 14 (45.5 GB
at 20% there): the late iterations must not be needed. The snapshot after
iteration 5 (``route_snapshots/late/drt_iter5.odb``) is the last database.

Where the 67 markers of iteration 5 lie, against the first pass's 94:

* 34 at the first upper tile's west margin and north-west corner,
  unchanged in number and place over the six iterations;
* 15 in the north strip over the third upper tile (from 42);
* the same 18 single markers as before: 11 on M7 at the tiles' south
  edges, shorts and spacing between top signal wires and VDD or VSS
  shapes at y 138.1 and 7.2 um, 4 at y 186.0 um on the first upper tile's
  west edge, 2 on M4 where bank 0's and bank 1's operand SRAMs meet (x 8.2
  and 41.6 um, y 121.7 um), one on M3 in the north strip.
  The 11 M7 markers lie at the edge of the top's own M7 supply stripes,
  which run the die's full height over the tiles, where the stripes cross
  the row channel's M6 and M8 stripes (y 137.7 to 138.6 um) and near the
  die's south side (y 7.0 um): a signal wire on the next M7 track touches
  the stripe there (read on the snapshot; the via shapes at the crossings
  were not read).

The first spot, read on the snapshot: the tile's outline begins at x
57.6 um, its abstract closes M2 to M5 from 58.597 um and the top's M6
obstruction over the tile from 58.493 um. In the free margin between run
feeder nets and a repeater chain (``net143``, from ``wire144`` to
``wire13021``) north along the tile's west side on M4 to M6, within
spacing of both obstruction edges; the tile's first pin at the north side
(``step_a[0]``, x 58.608 to 58.632 um) lies at the corner. The global
router counts the margin's tracks as capacity. The flow now closes every
tile's west and east margins on M2 to M5 with the top's routing
obstructions before global routing (``flow/mxu_top/grt_pre.tcl``, commit
087fb3f; the tile has no pin at those sides); no global or detailed route
has run with it yet.

Routed timing, read on the snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To read the timing that detailed routing gives, the final and ECO stages
of the flow (``flow/lib/6_final.tcl``, ``flow/lib/7_eco.tcl`` at commit
5ccbeb0) ran on a copy of the iteration-5 snapshot in a scratch folder.
The result is not a product of ``make`` and its 67 markers stand; its
figures are a reading only.

================ ================ ================= ==================
Figure           Global routing   6_final (routed,  7_eco
                 (run L, after    extracted)
                 repair)
================ ================ ================= ==================
SS setup WNS     +5.9 ps          -180.7 ps         +5.4 ps
SS setup TNS     0                -9,787.0 ps       0
FF hold WNS      +1.4 ps          -39.2 ps          -38.2 ps
FF hold TNS      0                -8,328.9 ps       -6,271.0 ps
================ ================ ================= ==================

The ECO's four setup rounds swapped 726 cells to a faster flavor and its
five hold rounds 484 to a slower one (SLVT 99 to 326 cells, 0.7% of the
top's own). The worst setup path before the ECO ran from
``u_check/column_vector[18]`` to the checksum SRAM's ``wd_in[21]``, with a
BUFx2 driving 48.1 fF at 315 ps slew. The worst hold path after it is a
scan shift path from ``u_command/data_in[10]`` (port group west, clock at
351.7 ps at FF) through six RVT hold buffers to ``u_load/skid[0][75]``
(north group 0, clock at 487.2 ps): the two group roots are 63 ps apart and
the gated trees below them add 80 and 153 ps. Global routing's hold repair
worked on its own estimate; on the extracted layout hold is about 40 ps
worse at the worst endpoint, which Vt swaps cannot mend on paths of hold
buffers that are RVT already.

Hold after detailed routing: two probes on the tile
---------------------------------------------------

The routed ECO stage swaps Vt flavors and adds no cell. Two ways to mend
hold on a routed layout were probed on the tile's final layout (the tile
signs off; the probes wrote only to a scratch folder), and neither is in
the flow:

* Hold buffers on the extracted layout, the incremental global router begun
  ahead of the repair, the placed cells locked, the wires of every net on a
  new buffer taken off, then ``detailed_route``: 59 buffers for a 12 ps
  margin and 118 nets to route, but the detailed router routed the whole
  tile again: after more than 45 minutes on four threads it was in its
  third iteration, with 467 and 431 markers after the first two, and was
  stopped there. On the top that would be a second full detailed route.
* Swaps to a slower Vt flavor on the hold paths under a 12 ps margin,
  keeping the cells on near-critical setup paths: 3 cells swapped, then no
  cell left to slow, hold unchanged at +6.0 ps, since the hold paths' cells
  are already RVT.

Hold is therefore repaired before detailed routing, at the global routing
stage, with the margin that the global routing stage sets. The second
probe's swaps are now the routed ECO stage's hold rounds (Tile ECO, Data
path cells only, and hold rounds).

Next
----

* Global routing again with the tiles' margins closed (commit 087fb3f),
  then detailed routing, which must end with 0 markers within the guides
  iterations: the stubborn-tiles iteration does not fit the machine. Before
  it, read the 18 single markers' causes on the snapshot, above all the 11
  M7 shorts between top signal wires and supply shapes at the tiles' south
  edges, and the second spot's 15.
* Hold after detailed routing: about 40 ps worse than global routing's
  estimate at the worst endpoint, on paths between register groups whose
  leaf arrivals lie far apart below the group roots. Either the hold
  margin of global routing's repair covers what detailed routing takes
  (at a cost in setup, which the ECO's swaps recovered here from -180.7 ps)
  or the groups' leaf arrivals are brought closer; the distribution of the
  hold misses on the snapshot is below.
* Then the top's ECO, its whole sign-off with ``--record``, the final checks
  and the shift simulation on the final netlist.
* The north strip's second spot (x 275 to 298 um, y 266 to 277 um), read on
  run L's global routing database (cell centres, fill and taps left out):
  1,026 cells with 150.9 um2 of cell area in 253 um2 (504 of the drain
  unit, 266 of the feeder), among them the root and four second-level
  buffers of the feeder's clock tree and six of the north group's tree
  buffers, whose wires are double-spaced.
* Why run K's router took a one-track overflow on an edge with no capacity
  rather than the channel's half-used M3 is not read; run L takes the
  shortcut away instead.
