Wadebridge-MXU specification
============================

Wadebridge-MXU is the lockstep-checked INT8 matrix unit of the cluster. It
computes a 16x16 INT32 result from two operand panels, one outer-product step
(256 signed multiply-accumulates) per core clock, and checks every result
against a shadow checker before it leaves. It is hardened on ASAP7 at
1.0 GHz as two levels: ``mxu_tile``, a logic-only partition placed eight
times, and ``mxu_top``, which holds the tiles, six SRAMs and the control.

The ports, registers and visible behaviour are in Interface. The tile is in
Tile, the buffer protocol in Protocol, the register ring in Ring, the
constraints in Constraints, and what the SoC needs to place and connect the
macro in Integration notes. This page gives the structure, the floorplan, the
clocks, the power grid and scan, with the sizes and margins they come from.

Structure
---------

============================ ===============================================
Unit                         Contents
============================ ===============================================
command unit                 input stage, skid, 4-entry queue, decode,
                             rejection, status FIFO
load writer                  input stage, 4-beat skid, bank-interleaved
                             writes
buffer manager               panel states, holds, keep, release order, fill
                             target, four operand SRAM wrappers
step sequencer               early start, bubbles, rerun, restart
operand feeders              SRAM output stage, masking, per-column copies
drain collector              word requests against credits, a register
                             stage above each tile column, beat FIFO
check unit                   check word stage, syndromes, checksum vectors,
                             retry, log, fault, injection, checksum store and
                             log SRAMs
register file                core side of the ring registers
ring node and crossing       ring framing, fixed-latency slot, handshake
reset synchronizers          one for each reset input
tile (eight)                 operand register, 4x8 MAC array with ACC_SETS
                             sets, shadow checker, result check, drain word
                             multiplexer
============================ ===============================================

The accumulate of the tile, with its first-step and mask select, is one
cycle, and the shadow runs exactly two edges behind it. Both timings are fixed
by the lockstep scheme and are never pipelined away.

Memories
--------

========================== ================ ================================
Role                       Macro            Use
========================== ================ ================================
operand A even, A odd      fakeram_256x128  step k of buffer b in bank k mod 2
operand B even, B odd      fakeram_256x128  at address 128b + k/2
checksum store             fakeram7_64x256  two words for each of the last 32
                                            results
retry log                  fakeram7_64x28   one entry for each mismatch
========================== ================ ================================

Every SRAM is used behind a wrapper. The kit has typical Liberty views only,
so figures that rest on them are estimates and sign-off derates them by 10%.
The two 64-word macros have no model in the kit, and the project's own models
are written from their Liberty pins.

Sizing
------

With two accumulator sets one result drains while the next computes, which
gives one K = 256 result every 256 cycles. With one set each result costs its
drain, check and pipeline on top: one K = 256 result every 314 cycles, 58
more than with two sets, in the bench at ``ACC_SETS`` = 1 (``make
bench-one-set``). ``ACC_SETS`` is therefore 2 or 3. It is set to the
value whose tile comes nearest the planned 27,000 cells at the first
synthesis. At that synthesis the tile had 51,373 cells with two sets and
55,938 with three (tile placement record), so ``ACC_SETS`` is 2.

The plan's estimate is 27,000 cells for a tile and 14,000 for the top's own
logic, with tile cells of about 3,650 um2, top cells of about 2,500 um2 and
7,262 um2 of SRAM.

Floorplan
---------

The top is rectangular at 1.6:1. Its utilization is the flat figure, the
standard cells of the top and of all eight tiles plus the six SRAMs over the
top core, and the floorplan script sizes the core from it:

   core = (8 x tile cells + 1.25 x (top cells + scan swap) + SRAMs) / 0.52

Each tile counts with the cell area that its own core was sized for (58% of
its core) until the tile is routed, and with its routed cells from then on,
because the tile's clock tree and later repairs still add cells. The factor
1.25 is the top's own allowance for its growth from the scan netlist to the
routed top: port and repair buffers, the scan enable tree, the clock tree
and the hold buffers that the SRAM inputs and the scan chains take. The
current figures come from the placed tile and the synthesized top, and they
are estimates until the outline is fixed at RTL freeze:

============================== =================================
Quantity                       Value
============================== =================================
top cells, synthesized         5,295 um2, 7,458 um2 with scan and allowance
tile cells                     7,533 um2 routed, eight times
SRAMs                          7,262 um2
core                           478.602 x 298.620 um (142,920 um2, 1.603:1)
die                            480.762 x 300.780 um (1.08 um margin)
flat utilization               52.5% planned
============================== =================================

From south to north the core holds a 6.21 um strip, the lower tile row
(tile column c = 1), a 4.59 um row channel, the upper row (c = 0) and the
north strip, which takes the rest of the height. The tiles stand in R0 with
their signal pins north. Physical column p holds ``u_tile_r<p>_c0`` above
``u_tile_r<p>_c1``, so column p carries A bytes 4p to 4p+3. The column pitch is
the tile width rounded up to the 4.8 um pitch of the top's M7 straps, so that
the straps land on the same points of every tile (Power grid). With the
104.058 x 126.360 um tile the pitch is 105.6 um, which leaves 1.542 um column
channels and a 1.224 um gap at the east edge. The row channel leaves room for
the via stacks that take the lower row's M7 wires down to its M5 pins, and for
their repeaters, in five cell rows between the tiles' keep-outs. All channels stay under the 10 um limit.

The north strip holds the load registers, the feeder copies of all eight
tiles and the drain collector (``u_load``, ``u_feeder``, ``u_drain``). The
collector registers the answers of the two tiles of physical column p in a
column stage of 259 flops, ``u_drain/gen_column[p].u_column``, which stands
in the strip above that column. In the first routed top the collector stood
in one place, where its cells, its beat FIFO and the 1,024 drain wires of
the eight tiles met in an 80 x 35 um spot that routing could not clear, and
the path from a lower tile's ``drain_valid`` to the collector crossed the
upper tile and half the array in one cycle. With the column stages a tile's
word only rises to the strip above its column in one cycle and runs along
the strip from a register in the next.

The floorplan stops when the strip is lower than those modules' cells need at
50% density across the core: 3,278 um2 of cells need 17.1 um, and the strip
is 35.1 um. The command unit
is placed in the north-west, in the west channel and the strip's west end
next to the command pins. The ring node, its crossing and the fault register
are placed in the south-west corner below the operand banks, next to their
pins on the south edge. The south strip holds the ring reset synchronizer, and the
core reset synchronizer sits at its pin on the west edge. Only the cells on the tiles' signal pins are placed by the floorplan: each
cell on the pins of one tile or of the two tiles of one column, and the
flop behind each feeder copy's inverter, stands in the north strip in the
order of its pins, the upper row's in a band at the foot of the strip and
the lower row's in a band above it, each band filled to 30%. They are held
through global placement and released for legalization and repair. Left to
the placer, the lower row's copies stood beside the SRAMs, and their wires
ran along the row channel over the first tile column. Every other unit is
drawn to its pins and macros. The column channels and the gap east of the array have no cell
rows, because the keep-outs of the tiles beside them cover them. The row
channel keeps its rows for the repeaters of the lower row's wires, under a
soft placement blockage: global placement puts no logic there, and repair
may put buffers there. With the check unit and the lower row's feeder
copies in the row channel, global routing overflowed along it. The
channel's height was 8.1 um then; once the bands took the copies out of it,
it went down to 4.59 um and the north strip grew by the difference.

Every horizontal wire of the top runs in the strips or the row channel,
because the tile's abstract blocks M2, M4 and M6 and the top routes only up
to M7. M2, M4 and M6 give 62 horizontal tracks per um, of which about half
remain after the cells' pins, the supply straps and the router's derating.
The tile is shaped just under one 105.6 um pitch wide, so that the column
channels close. The wires between cells of the north strip can in practice
use only the strip, because the row channel takes the lower row's wires down
to their pins and the south strip lies beyond both tile rows. The 35.1 um
strip therefore gives them about 1,090 tracks at each boundary between two
tile columns.

In the first placed top, whose collector took the words of all eight tiles
in one place, 1,275 to 1,316 nets crossed each boundary. With the column
stages a boundary carries the operand bits of the tile columns beyond it on
their way to the feeder copies (224, 192 and 160 from west to east),
the 256-bit word of each column stage on the far side of the collector's
capture registers, and those wires from the capture registers to the beat
FIFO, the check unit and the ``dr_*`` pins that cross it. How many wires
cross the busiest boundary depends on where the placer puts the capture
registers and the OR of the column words, so global routing of the top
decides whether the strip carries them. If it does not, the next step is to
OR the column words along the strip, so that one 256-bit bus crosses each
boundary.

Over a tile, M7 is the only vertical layer that the top has, and every wire
of the lower row crosses the upper tile on it. The global router closes its
top routing layer over any macro that obstructs the layer below it, which
with M7 as the top layer closed M7 over all eight tiles and left the lower
row's wires on the blocked M3 and M5. The top's global routing therefore
sees M8 as a layer of no capacity, so that M7 stays open over the tiles, and
no wire can use M8. The router also halves a layer with a wide via (M7 here)
over every gcell where a macro obstructs the layer below, to leave room for
the via, which took M7 over the tiles to about two free tracks a gcell
although no via can land on the tiles' M6. The top's flow therefore reads
the tile's abstract without its M6 obstructions and makes them routing
obstructions of the top over each tile before the grid is built, so that M6
stays closed over the tiles for the grid and both routers while M7 keeps its
capacity; the hand-off abstract keeps its M6 obstruction.

The SRAM block stands on the west side against the north strip, with a
7.128 um channel to the core's west edge and 15.952 um to the first tile
column, which carries the B banks', the store's and the log's nets north.
Every fakeram signal pin is on the macro's left edge on M4, so the
orientation decides which way the pins face. The four operand banks form two
columns back to back. The A banks stand in R0 and face their pins west, into
the west channel that holds their output stage and the hold buffers of their
inputs. The B banks stand in MY and face theirs east, into the channel in
front of the tiles. No channel is then needed between the columns, and each
column has its pins on a channel of its own. The checksum store and the
retry log stand at the north end of the column, above the banks, in MY,
their pin edges in line with the B banks' and facing the north strip's west
end, where the check unit sums the drain's check words into the store's
write data. With the store at the south end, the check unit's vectors and
adders spread over both SRAM channels, 120 to 200 um from the check words. No SRAM is rotated, and every SRAM origin
is a multiple of 0.048 um in y, so that the M4 pins lie on M4 tracks. Tile
origins are multiples of 0.96 um in x, the common step of the M5, M7 and M9
tracks.

============== ==================== ====== =========================
Role           Instance             Orient Lower left (um)
============== ==================== ====== =========================
checksum store u_sram_checksum      MY     8.398, 217.776
retry log      u_sram_log           MY     27.018, 208.752
A even         gen_bank[0].u_sram_a R0     8.208, 121.728
A odd          gen_bank[1].u_sram_a R0     8.208, 37.728
B even         gen_bank[0].u_sram_b MY     24.928, 121.728
B odd          gen_bank[1].u_sram_b MY     24.928, 37.728
tiles c = 0    u_tile_r<p>_c0       R0     57.600 + 105.6 p, 138.240
tiles c = 1    u_tile_r<p>_c1       R0     57.600 + 105.6 p, 7.290
============== ==================== ====== =========================

Every macro has a 1.5 um keep-out: the cell rows are cut 1.5 um clear of
each SRAM and tile, so no cell is placed there.

The pins lie on the die edge on the tracks of one layer each, in bus order,
with a free track between pins.

============ ====== ===== =================================================
Ports        Edge   Layer Position
============ ====== ===== =================================================
cmd_*        west   M6    north end, over twice the north strip's height
core_clk,    west   M6    just south of the command pins
core_rst_n
ld_*         north  M5    over the SRAM block and the first tile column,
                          A bytes west of B bytes
dr_*         north  M5    over the second and third tile columns
fault,       south  M5    west end, under the ring node, with the ring
ring_*                    chain's scan pins
scan_*       south  M5    each tile's chains under its column, the top's
                          core chains spread over the width, scan_en in the
                          middle
============ ====== ===== =================================================

Every tile signal pin is on its north edge on M5, in the order of the feeders
and the drain collector, and the scan pins are on its south edge. The upper
row connects straight to the strip, and the lower row is reached over the
upper tiles on M7, which the tile leaves free.

Clocks
------

=========== ======== ======== ===========================================
Clock       Period   Modes    Reaches
=========== ======== ======== ===========================================
core_clk    1.0 ns   func     top registers, SRAM clock pins, eight tile
            10 ns    shift    clock pins
ring_clk    10 ns    both     ring node and the ring side of the crossing
=========== ======== ======== ===========================================

The two clocks are asynchronous. Every crossing goes through a two-flop
synchronizer or is held data behind a synchronized handshake, and is bounded
by a 1.0 ns maximum delay.

``core_clk`` enters on the west edge. The top tree reaches the tile clock pins
early by the tile's own insertion delay, so that the tile registers line up
with the top's. The SRAM clock pins hang on the register tree. The command
port registers sit next to their pins, at the mean clock arrival. The
registers and clock gates that a port input reaches through logic, such as
those behind a ready input's FIFO advance, hang on the same port branches
of the tree and are clocked no earlier than the mean arrival less the
flow's alignment tolerance, since they capture within the port's budget.
A port branch whose registers lie more than 40 um apart along their edge
is split, each part with its root among its own registers.

Each tile has its own tree with the clock gates right after its root. Every
gate enable is a register loaded one cycle ahead, because an enable that
arrives from the top late in the cycle cannot reach a gate early in the tree.
Clock gates are ICG cells behind the project's wrapper, with the test enable
on ``scan_en``.

Timing budgets
--------------

At SS the core period of 1000 ps loses 30 ps to setup uncertainty and 5% to
derates, which leaves about 920 ps of logic and wire for a register-to-register
path. After the 650 ps budget of the command port, about 300 ps remain for the
pin-to-flop wire and the clock-to-out together, so the command registers are
placed next to the west pins. Each operand byte fans out from the SRAM block
to two or four tiles. It is registered beside the SRAMs, masked and registered
again in the feeder copy of each tile column, so that no net crosses the die
in one cycle. The tile's own port budgets are derived in Constraints.

Power grid
----------

The 2% static drop is shared as 0.5% inside the tile and 1.5% at the top.
Each SRAM counts 3 mW. The tile has its supply straps and pins on M5 and M6
and leaves M7 free. The top builds one grid over the whole macro, tiles
included: rails on M1 and M2 in its own cell rows, straps on M5 and M6
there, and a mesh of M7, M8 and M9 over everything, with its supply pins on
M9. Each layer repeats at its pitch for each net, with VSS half a pitch
after VDD.

===== ========== =========== ========== ===============================================
Layer Direction  Width (um)  Pitch (um) First VDD strap centre
===== ========== =========== ========== ===============================================
M1    horizontal 0.018       0.54       on the cell rails
M2    horizontal 0.018       0.54       on the cell rails
M5    vertical   0.12        4.8        under each M7 strap of the net
M6    horizontal 0.288       9.6        2.4 um above the core's south edge
M7    vertical   0.544       4.8        2.544 um east of every tile origin
M8    horizontal 1.4         4.8        2.4 um above the core's south edge
M9    vertical   1.4         4.8        2.544 um east of every tile origin
===== ========== =========== ========== ===============================================

The vias join M1 to M2, M2 to M5, M5 to M6 and each layer to the next one
up. The V6 arrays are spaced at a cut pitch of 0.078 um and the V8 arrays at
0.114 um, wider than the grid generator's default, because the default breaks
the deck's V6 cut spacing and the GDS wire check on V8. M8 and M9 are 1.4 um
wide because the deck wants 1 um between straps wider than 1 um and allows
M9 at most 2 um.

Each SRAM has straps of its own in place of the M5 and M6 straps of the top
over it. M5 straps 0.216 um wide cross the macro's M4 supply pins every
1.2 um for each net, with a V4 bar pair at each crossing, and M6 straps
0.544 um wide cross them every 2.4 um for each net and join the M7 straps
above. The retry log (14.63 x 6.00 um) has only eight M4 pin stripes of each
net for its 3 mW. With the top's straps alone, three M5 straps of each net
crossed it and M6 ran only below and above it, so its current ran several
micrometres along the 0.12 um M5 straps. The straps of its own bring the
pins within 0.6 um of an M5 strap and 1.2 um of an M6 strap.

Over each tile the M7 straps cross the tile's M6 straps and are joined to
them, and nothing else of the top reaches the tile. The tile column pitch is
a multiple of the M7 pitch, so the landing points are the same in all eight
tiles. In tile coordinates (the tile in R0) they are

   VDD: x = 2.544 + 4.8 k,  VSS: x = 4.944 + 4.8 k

on every M6 strap of that net, each a 4 x 7 array of V6 cuts. The floorplan
starts from an offset of 2.416 um and moves it east by one M7 track at a
time while a strap would end partly over the end of the tile's M6 straps,
because the via there would be narrower than its cut. With the 104.058 um
tile this gives 2.544 um and 21 columns of each net (k = 0 to 20), 483
points of each net on the tile's 23 straps of each net. The
tile's own IR run is fed at exactly these points. The list is generated from
the top's floorplan by ``make top-power-sources`` into
``flow/mxu_top/tile_power_sources.toml``, and the generator stops if any
tile gets other points than the rest.

The top is fed from bumps 50 um apart for each net on a square grid about
the die centre, the VSS bumps offset by 25 um in x and y from the VDD bumps,
each bump a 16 um pad wholly inside the die. Because M9 is thin, the pad's
width counts, so every M9 strap of the bump's net under the pad is fed at
points 4 um apart along the strap. ``make top-power-sources`` writes these
points into ``flow/mxu_top/power_sources.toml`` as the sign-off power
sources.

Scan
----

Every flop except the synchronizer stages is on a scan chain. A chain holds
one clock domain and at most 600 flops. Each tile has ``TILE_SCAN_CHAINS``
chains on its own ports, and the top has ``CORE_SCAN_CHAINS`` chains of core
flops and ``RING_SCAN_CHAINS`` of ring flops. The tile's 4,722 flops with two
accumulator sets fill 8 chains of 590 and 591, so ``TILE_SCAN_CHAINS`` is 8
(11 with three sets), and the macro has 81 chains (Interface, Ports). Flops
are swapped and chains stitched by the project's own scripts, by location,
and no chain ends on a synchronizer's first stage. Because the ASAP7 scan flop has only an inverted
output, chains invert between stages.

The chain counts of the top come from its placed netlist (RTL of commit
670f0b3), as the scan step counts them:

====================================================================== ======
Flops of the top                                                       Count
====================================================================== ======
all                                                                    9,476
ring domain (ring node, ring side of the crossing, reset synchronizer) 243
synchronizer stages of the core domain (the core reset's three, the    7
request's two and the ring reset pin's two in the crossing)
core scan flops                                                        9,226
====================================================================== ======

The drain column stages added 1,342 flops to the core, which filled 14
chains of 544 and 545 before:

====================================================================== ======
Added flops                                                            Count
====================================================================== ======
four column stages (256 word bits and 3 control flops each)            1,036
ninth beat FIFO entry (256 data bits, ``dr_last``, index, gate enable) 261
request pipeline (one more stage, and the answering tiles)             43
beat FIFO pointers (one more bit each)                                 2
====================================================================== ======

Over 14 chains the core would then have needed 641 flops a chain, and over
15 it would have needed 598, which leaves no room for the flops that repair
and later changes add. ``CORE_SCAN_CHAINS`` is therefore 16, which gave
chains of 560 and 561 flops.

The check word stage then added 260 flops to the core: the two 128-bit
words (256), the word and column qualifiers (3) and their valid flag (1). The
16 core chains now hold 576 and 577 flops, 23 (3.8%) below the limit, so 16
chains still serve. Over 15 chains the core would need 615 flops a chain.
The ring domain's 239 scan flops fit its one chain.

Verification
------------

The reference model and the self-checking top-level testbench are written
from this specification. The bench checks every drain beat, status, checksum
vector and log entry against the model, and measures the throughput on a
sustained workload whose activity also gives the power figures. The buffer
protocol is model-checked in Murphi. Sign-off runs the bench on the RTL and on
the netlists, with coverage and mutants, and checks equivalence, crossings,
timing in both modes at SS and FF, the layout, the power grid, the IR drop,
DRC and LVS.

RTL freeze
----------

The RTL is frozen at commit 50989bf. The frozen outline of the tile is a
104.058 x 126.360 um die around a 101.898 x 124.200 um core, sized from the
synthesized cells at 58% and routed at 59.5% utilization. The frozen outline of the top is a
480.762 x 300.780 um die around a 478.602 x 298.620 um core (1.603:1),
sized from the flat utilization of 52%, which the placed top measures at
51.6% with the routed tile's cells. A later RTL change needs a reason from a report, a review or a
failing test. The tile's first sign-off run gave two such reasons, which
commits 1242598 and 7749d8d took up:

* The tile's ``step_last`` input was read by nothing, so the port, its feeder
  registers and the top's eight nets were removed.
* The drain collector's assertion on the tiles' answer cycles starts only once
  the reset has been low for four edges, because from a random power-up
  state the core reset synchronizer can give a shorter low pulse before the
  reset reaches it.

The first routed top gave a third reason, its congestion and setup slack
over the drain collector (Floorplan). The tile words are now registered in a
column stage above each physical column, which adds a cycle to the drain and
the check (Top level, Drain) and raises the core scan chains to 16 (Scan).

Global routing of the revised top gave a fourth reason. Its worst setup
path ran from the drain collector's check word registers in the north strip
into the check unit, which also feeds the checksum store in the south-west
corner, through about 12 to 13 gate levels of residue addition, canonical
mapping and vector selection, with up to 360 ps of wire between the
registers. The check unit now registers the check words beside its residue
adders and makes the vectors canonical only at the checksum store (Top
level, Check). No port changes its timing, and the core chains grow to 576
and 577 flops (Scan).
