Runs
====

Each row is a flow run that decided something. Slack is at SS with 5% OCV
and 30 ps setup uncertainty, on ideal clocks before the clock tree and on
the propagated tree after it; a routed row gives the extracted figure. Hold
is at FF with 8 ps uncertainty. Hold, overflow and DRC are not measured
before the stage that first gives them. Area is the standard-cell area of
the level's own cells, without fill and decap.

=========== ======== =============== ======== ========= ====== ======== ===== ========== ===================
Level       RTL      Stage reached   WNS ps   TNS ps    Hold   Overflow DRC   Area um2   Record
=========== ======== =============== ======== ========= ====== ======== ===== ========== ===================
mxu_tile    961ea38  placement       -47.3    -855.5    open   open     open  7,000      mxu_tile_place
mxu_tile    20256f2  placement       +21.6    0         open   open     open  7,031      mxu_tile_place
mxu_top     50989bf  placement       -16.8    -100.3    open   41,018   open  open       mxu_top_place
mxu_top     50989bf  placement       +11.0    0         open   open     open  open       mxu_top_place
mxu_tile    20256f2  GDS             +8.0     0         +6.5   0        0     7,533      mxu_tile_route
mxu_top     50989bf  clock tree      -4.5     -11.4     -23.6  open     open  open       mxu_top_route
mxu_top     50989bf  global route    -208.4   -24,898   -139.4 15,486   open  open       mxu_top_first_pass
mxu_top     50989bf  placement       -375.2   -1,938.6  open   open     open  6,194      mxu_top_route
mxu_top     50989bf  clock tree      -4.5     -11.4     -23.6  open     open  7,346      mxu_top_route
mxu_top     50989bf  global route    -328.4   -35,514   -161.2 15,518   open  7,346      mxu_top_route
mxu_top     50989bf  placement       -6.0     -6.2      open   74,622   open  open       mxu_top_bands
mxu_top     50989bf  placement       +22.8    0         open   44,833   open  open       mxu_top_bands
mxu_top     50989bf  placement       -10.2    -10.9     open   68,809   open  open       mxu_top_bands
mxu_top     50989bf  placement       +22.0    0         open   11,464   open  5,990      mxu_top_bands
mxu_top     50989bf  clock tree      -3.5     -4.2      -107.1 open     open  6,931      mxu_top_bands
mxu_top     50989bf  global route    -794.9   -292,491  -269.3 2,421    open  6,931      mxu_top_bands
mxu_top     50989bf  GDS             -1,028.6 -399,855  -279.2 2,421    12,318 6,931     mxu_top_bands
mxu_tile    1242598  GDS             -7.6     -14.1     +6.0   0        0     7,551      signoff_tile
mxu_tile    1242598  routed ECO      +17.6    0         +6.0   0        0     7,551      mxu_tile_eco
mxu_top     700c10d  placement       +8.8     0         open   open     open  open       mxu_top_revision
mxu_top     700c10d  clock tree      -60.2    -5,868.4  -78.0  open     open  open       mxu_top_revision
mxu_top     700c10d  global route    -378.5   -149,839  -262.0 88       open  open       mxu_top_revision
mxu_top     700c10d  placement       -150.5   -5,835.5  open   open     open  open       mxu_top_revision
mxu_top     700c10d  clock tree      -26.1    -444.1    -0.8   open     open  open       mxu_top_revision
mxu_top     700c10d  global route    -378.6   -96,470   -220.1 157      open  open       mxu_top_revision
mxu_top     7749d8d  placement       +16.8    0         open   open     open  open       mxu_top_revision
mxu_top     7749d8d  clock tree      +6.8     0         +4.5   open     open  open       mxu_top_revision
mxu_top     7749d8d  global route    open     open      open   5,474    open  open       mxu_top_revision
mxu_top     7749d8d  placement       +5.3     0         open   open     open  open       mxu_top_revision
mxu_top     7749d8d  clock tree      -35.8    -610.7    -9.0   open     open  open       mxu_top_revision
mxu_top     7749d8d  global route    -356.8   -64,430   -72.8  91       open  open       mxu_top_revision
mxu_top     c8b6fec  placement       +8.6     0         open   open     open  open       mxu_top_revision
mxu_top     c8b6fec  clock tree      +11.0    0         -6.5   open     open  open       mxu_top_revision
mxu_top     c8b6fec  global route    -388.0   -70,532   -129.4 15       open  open       mxu_top_revision
mxu_top     c8b6fec  placement       +36.1    0         open   open     open  open       mxu_top_revision
mxu_top     c8b6fec  clock tree      -0.5     -0.5      +6.8   open     open  open       mxu_top_revision
mxu_top     c8b6fec  global route    -120.7   -3,940    -18.8  170      open  open       mxu_top_revision
mxu_top     c8b6fec  placement       +23.2    0         open   open     open  open       mxu_top_revision
mxu_top     c8b6fec  clock tree      +6.8     0         +2.1   open     open  open       mxu_top_revision
mxu_top     c8b6fec  global route    -107.5   -3,131    -25.6  14       open  open       mxu_top_revision
mxu_top     c8b6fec  global route    -82.4    -502.6    -27.6  17       open  open       mxu_top_revision
mxu_top     c8b6fec  clock tree      +8.2     0         -50.7  open     open  open       mxu_top_revision
mxu_top     c8b6fec  global route    open     open      open   27       open  open       mxu_top_revision
mxu_top     c8b6fec  global route    -69.5    -1,840.0  -19.3  8        open  open       mxu_top_revision
mxu_top     c8b6fec  global route    +6.5     0         -5.6   12       open  open       mxu_top_revision
mxu_top     c8b6fec  placement       -7.5     -7.5      open   open     open  open       mxu_top_revision
mxu_top     c8b6fec  clock tree      +9.4     0         +6.7   open     open  open       mxu_top_revision
mxu_top     c8b6fec  global route    -105.5   -1,462.4  -27.2  3        open  open       mxu_top_revision
mxu_top     c8b6fec  global route    +5.7     0         +0.2   4        open  open       mxu_top_revision
mxu_top     c8b6fec  global route    -27.8    -344.8    -24.9  0        open  open       mxu_top_revision
mxu_top     c8b6fec  global route    +5.9     0         +1.4   0        open  open       mxu_top_revision
mxu_top     c8b6fec  detailed route  open     open      open   0        94    open       mxu_top_revision
mxu_top     c8b6fec  detailed route  open     open      open   0        67    open       mxu_top_revision
mxu_top     c8b6fec  final (scratch) -180.7   -9,787.0  -39.2  0        67    open       mxu_top_revision
mxu_top     c8b6fec  ECO (scratch)   +5.4     0         -38.2  0        67    open       mxu_top_revision
mxu_top     c8b6fec  global route    +8.6     0         +5.4   0        open  open       mxu_top_revision
mxu_top     c8b6fec  detailed route  open     open      open   0        160   open       mxu_top_revision
mxu_top     c8b6fec  detailed route  open     open      open   0        131   open       mxu_top_revision
mxu_top     c8b6fec  final           -173.8   -7,594.0  -43.9  0        131   open       mxu_top_revision
mxu_top     c8b6fec  routed ECO      +7.0     0         -31.2  0        131   open       signoff_top_revised
mxu_top     c8b6fec  routed ECO      +3.1     0         -27.2  0        131   open       signoff_top_revised
mxu_top     c8b6fec  clock tree      +9.4     0         +6.7   open     open  open       mxu_top_revision
mxu_top     c8b6fec  global route    +5.8     0         +10.0  0        open  open       mxu_top_revision
mxu_top     c8b6fec  detailed route  open     open      open   0        58    open       mxu_top_revision
mxu_top     c8b6fec  detailed route  open     open      open   0        46    open       mxu_top_revision
mxu_top     c8b6fec  final           -163.5   -9,439.6  -50.9  0        46    open       mxu_top_revision
mxu_top     c8b6fec  routed ECO      +0.5     0         -25.2  0        46    open       signoff_top_revised
mxu_top     c8b6fec  global route    +8.6     0         +10.2  0        open  open       mxu_top_revision
mxu_top     c8b6fec  detailed route  open     open      open   0        134   open       mxu_top_revision
mxu_top     c8b6fec  detailed route  open     open      open   0        83    open       mxu_top_revision
mxu_top     c8b6fec  final           -159.0   -7,962.9  -39.7  0        83    open       mxu_top_revision
mxu_top     c8b6fec  routed ECO      +0.2     0         -14.0  0        83    open       mxu_top_revision
mxu_top     c8b6fec  clock tree      -0.4     -0.4      +6.5   open     open  open       mxu_top_revision
mxu_top     c8b6fec  global route    +7.3     0         +8.8   0        open  open       mxu_top_revision
mxu_top     c8b6fec  detailed route  open     open      open   0        343   open       mxu_top_revision
mxu_top     670f0b3  placement       +14.0    0         open   open     open  open       mxu_top_revision
mxu_top     670f0b3  clock tree      +7.4     0         +1.8   open     open  open       mxu_top_revision
mxu_top     670f0b3  global route    +0.3     0         +8.9   0        open  open       mxu_top_revision
mxu_top     670f0b3  detailed route  open     open      open   0        417   open       mxu_top_revision
mxu_top     670f0b3  detailed route  open     open      open   0        126   open       mxu_top_revision
mxu_top     670f0b3  final           -251.2   -8,730.9  -53.8  0        126   open       mxu_top_revision
mxu_top     670f0b3  routed ECO      -27.9    -62.7     -32.0  0        126   open       mxu_top_revision
mxu_top     3ba8696  placement       +14.0    0         open   open     open  open       mxu_top_revision
mxu_top     3ba8696  clock tree      -15.9    -62.1     +5.3   open     open  open       mxu_top_revision
mxu_top     3ba8696  global route    +1.1     0         -2.4   0        open  open       mxu_top_revision
mxu_top     3ba8696  detailed route  open     open      open   0        270   open       mxu_top_revision
mxu_top     3ba8696  detailed route  open     open      open   0        188   open       mxu_top_revision
mxu_top     3ba8696  final           -160.0   -5,860.5  -45.1  0        188   open       mxu_top_revision
mxu_top     3ba8696  routed ECO      -49.1    -717.8    -18.3  0        188   open       mxu_top_revision
mxu_top     0a4abed  placement       +21.5    0         open   open     open  open       mxu_top_revision
mxu_top     0a4abed  clock tree      -5.3     -12.0     -1.5   open     open  open       mxu_top_revision
mxu_top     0a4abed  global route    +8.6     0         -0.0   0        open  open       mxu_top_revision
mxu_top     0a4abed  detailed route  open     open      open   0        468   open       mxu_top_revision
mxu_top     0a4abed  detailed route  open     open      open   0        197   open       mxu_top_revision
mxu_top     0a4abed  final           -170.8   -3,012.2  -64.1  0        197   open       mxu_top_revision
mxu_top     0a4abed  routed ECO      +5.7     0         -18.7  0        197   open       mxu_top_revision
mxu_top     7c42d14  placement       +54.2    0         open   open     open  open       mxu_top_revision
mxu_top     7c42d14  clock tree      +5.6     0         +1.5   open     open  open       mxu_top_revision
mxu_top     7c42d14  global route    -1.4     -1.4      -4.3   1        open  open       mxu_top_revision
mxu_top     7c42d14  detailed route  open     open      open   1        138   open       mxu_top_revision
mxu_top     7c42d14  detailed route  open     open      open   1        54    open       mxu_top_revision
mxu_top     7c42d14  final           -155.2   -2,511.2  -59.0  1        54    open       mxu_top_revision
mxu_top     7c42d14  routed ECO      +7.3     0         -26.3  1        54    7,478      mxu_top_revision
=========== ======== =============== ======== ========= ====== ======== ===== ========== ===================

The first tile row is the run whose worst paths (the shadow's set selects
into the residue adders) led to the carry-save residue terms and the early
decode of the drain and set selects in the tile RTL. The second is the
current tile. The first top row was repaired to zero slack and lost 17 ps
in legalization, so the second was repaired 20 ps past zero. The overflow is a count of gcell
overflows from a scratch global route of the first placed top, which showed
that the strips are too narrow for the tile shape. The top's own area is not yet in
its record.

The last tile row is the reshaped tile taken to GDS; its DRC figure is the
router's marker count, and sign-off's own DRC and LVS are in
signoff_tile.rst.

The three last rows are the top placed around the routed tile. The
placement row's slack is that of the ``scan_en`` paths into the tiles, which
the flow times at 1 ns and sign-off does not (-16.7 ps without them on the
placement before). The clock tree row is after setup and hold repair, with
propagated clocks. The global route row went on with its overflow for a
first pass to GDS; the overflow there is the router's total over all layers.

The two top rows after the tree are on the routed tile's views. The second
is the first pass, whose global route keeps its overflow and whose slack is
read on the detours of that route before any repair.

The six rows after them are the top with the cells on the tile pins in
bands of the north strip (mxu_top_bands.rst): the first bands, the
narrower row channel, a trial with the drain pins spread and a lower
placement density (undone), and the run that goes on, bands at 30% with the
lower routing reserve. The overflow of a placement row is a three-round
probe of global routing on it. The global route row skips repair and reads
its slack on the wires of the global routes; the run goes on from it to
detailed routing. The GDS row is that run after four iterations of detailed
routing, with the flow's extracted slack; its DRC figure is the router's
marker count, and sign-off's own figures are in signoff_top.rst.

The two tile rows after them are the tile rebuilt without ``step_last``,
whose routed setup at SS missed by 7.6 ps, and the same layout after the
routed ECO stage; its sign-off run passes (signoff_tile.rst). Their area is
sign-off's cell area of the routed tile.

The six rows after those are the revised top with the drain column stages, the
clock trunk and the SRAM straps on the routed tile's views: three of the
flow's own run (run A) and three of probe B, which fences the check unit
into the north strip. Their global route rows are before repair, which was
stopped unfinished in both (mxu_top_revision.rst).

The last nine rows are the revised top with port groups by edge and the
clock balanced again on the global routes: run B with the check unit fenced
into the north strip (stopped after global routing, before the balance on
the routes), run C without the fence, and run D with the check word stage.
Their global route rows are before repair (mxu_top_revision.rst).

The eight rows after them are runs E, F and G with the checksum store at the
north end of the SRAM column and resistance-aware global routing: run E's
placement and tree and a three-round probe of global routing on its tree
(the tile's abstract then blocked over its whole outline), and run F with
the wider east channel and the abstract's margin open between the strap
ends. Run F's first global route row is before repair, its second after
repair and the whole route that follows the hold repair. The last row is
run G's tree with a hold margin of 45 ps, stopped there
(mxu_top_revision.rst).

The three last rows are run H's first global route with thirty congestion
rounds, stopped there, and run I with the tiles' M6 closed by the top's own
obstructions (M7 keeps its capacity over the tiles), before and after its
repair; run I's hold buffers are routed incrementally and its setup is
repaired once more after them (mxu_top_revision.rst).

The four rows after them are run K, with the SRAM block 1.296 um further
west and the east channel 15.952 um to the tiles: placement, tree, and
global routing before and after its repair (mxu_top_revision.rst).

The two last rows are run L, run K's tree with M7 over the first upper
tile's west edge kept from the global router, before and after repair; no
route of its stage left an overflow (mxu_top_revision.rst).

The last row is run L's detailed routing, the first of its two passes
(five iterations on 14 threads); its DRC figure is the router's marker
count after them. The second pass, and with it any routed slack, is not
measured yet (mxu_top_revision.rst).

The three rows after it are run L's second detailed-routing pass, which
reached 67 markers and was stopped by the kernel in its first
stubborn-tiles iteration, and the flow's final and ECO stages run on its
last snapshot in a scratch folder, with the flow's own view of the tiles:
a reading of the routed timing, not a flow product. The flat timing of
that layout fails setup by 73.3 ps at SS (mxu_top_revision.rst, Run L,
second routing pass).

The six rows after them are run M: global routing with the tiles' margins
closed and the M7 tracks beside the supply stripes taken from the router,
both detailed-routing passes (the second ends before the stubborn-tiles
iterations), and the flow's final and ECO stages on the routed database,
the ECO twice, each layout judged by a whole sign-off run
(signoff_top_revised.rst); the second ECO's balance also slows the branch
buffers above the tiles' chains. Its
131 markers include 32 between the margin obstructions and the tiles' edge
pins, which the final stage removes with the obstructions.

The six rows after them are run N (flow of commit 31efb65), rebuilt from
run M's placement: the clock tree with wide leaves split and the tiles'
chains in SLVT, global routing with the M7 regions that the router applies
as meant and slew repair with a wider margin, both detailed-routing passes,
and the final and ECO stages, judged by the third whole sign-off run. Of
its 46 markers, 35 lie against the margin obstructions, which the final
stage removes, and 11 are real.

The row after them is run P: run N's tree with a 50 ps hold margin on the
drain column stages' lower-word registers for the hold repair at global
routing (2,576 hold buffers). The four rows after it are run Q, run P
routed in detail with the band over the first upper tile's west edge closed
to the detailed router (both passes, the late one run again after it
stopped on a pin without an access point), and its final and ECO stages;
of its 83 markers, 35 lie against the obstructions that are removed after
routing and 45 at the first upper tile's north-west corner. Its ECO layout
was read in part by sign-off (mxu_top_revision.rst, Run Q). The three rows
after them are run R, rebuilt from the floorplan with the operand banks apart,
every clock net's registers split and the tiles aligned 30 ps later at SS,
through global routing and the first detailed routing pass (343 markers,
worse than runs N and Q at the north-west corner and in the drain
collector's part of the north strip, none at the SRAM pins).

The seven last rows are run S, the repaired RTL of commit 670f0b3 laid out
with the flow of commit db7f32b (the tiles aligned with the top's registers
again, the west band open): placement, tree, global routing, both detailed
routing passes (417 markers after the first, 126 after the late pass), and
the final and ECO stages, judged by the fourth whole sign-off run. Of its
126 markers, 35 lie against the margin obstructions, which the final stage
removes, and 91 are real, 67 of them in the north strip
(mxu_top_revision.rst, Run S).

The seven last rows are run T, the same RTL (commit 3ba8696 changes a
comment only) laid out with the flow of commit 5c1a2c9: the registers and
clock gates that an input port reaches through logic in the port groups of
the clock trunk, a 40 ps setup margin on them at global routing, and the
port budgets read after the parasitics at global routing and in the ECO
stage. Its ECO rows read the budgets as sign-off does; its final row, like
every earlier routed row, reads them from a register chosen before the
parasitics. Of its 188 markers, 33 lie against the margin obstructions and
155 are real (mxu_top_revision.rst, Run T).

The seven last rows are run U, the RTL of commit 0a4abed (the status
FIFO's ready select) laid out with the flow of commit 00e982f (port groups
split at 40 um gaps, the routed ECO's kept gates and launch register
swaps for setup and hold), from an empty build folder. Of its 197
markers, 39 lie against the margin obstructions and 158 are real
(mxu_top_revision.rst, Run U). Its ECO row's hold is at FF; hold at SS
reads -31.6 ps there.

The seven last rows are run W, the RTL of commit 7c42d14 (the status
select in a file of its own, the same netlist as run U's) laid out with
the flow of commit 6950619 (the lower row's pin band at half density,
global routing capacity taken at the first upper tile's north-west corner),
from synthesis. Its overflow column gives the one gcell over capacity by
one track that the stage's last incremental route left at the first upper
tile's first north pins. Of its 54 markers, 32 lie against the margin
obstructions and 22 are real (mxu_top_revision.rst, Run W). Its ECO row's
hold is at FF and its area is sign-off's cell area; hold at SS reads -34.3
ps in sign-off.
