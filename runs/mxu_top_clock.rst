Top clock trunk
===============

The first routed top (runs/mxu_top_bands.rst, flow e55d99a) left its clock
to the tree builder. Its whole sign-off run read a clock slew of 528 ps at TT
on the branch of the lower tiles, a port skew of 321 ps at SS, and register
arrivals from 576 to 825 ps at SS. This record gives the cause of each, the
trunk that replaced the stock tree, and the probes that judged it.

Cause
-----

The lower tiles' branch. The tree builder hung the lower tiles from a
BUFx16f in the north strip, through a BUFx4f in the row channel beside each
lower tile's pin. The extracted net from the strip buffer to the row channel
buffer of the first column (``tile_clock_column_0_out``) reads 63.8 fF and
7.16 kohm in the first pass's SPEF. Its routed wires are 110 segments on M4
and 35 on M5, which leave the strip westwards, run down the channel between
the SRAM block and the first tile column at x = 47 to 52 um, and come back
along the row channel. None of it is on M7. M7 over the upper tiles carries
the lower tiles' signals and had no track left for a non-default clock wire,
so the router took the net round the array. The 520 to 549 ps slew comes
from that detour, not from the driver.

The spread of the arrivals. The tree builder balanced its own branches by
padding, and with every gated branch deeper than the free-running registers
it padded the free-running ones to the longest gated branch. The port
registers then hung on whichever branch the tree builder put them, 321 ps
apart.

Trunk
-----

``flow/mxu_top/cts_pre.tcl`` builds the trunk from objects that it finds by
query (the tile clock pins, the clock port, the sinks of ``core_clk``):

* a root buffer beside the ``core_clk`` pin on the west edge;
* an H-tree of BUFx16f along the north strip, from its west end to the middle
  of the four tile columns, to each pair and to each column, so that the four
  columns are reached through equal wire, with a BUFx4f beside each upper
  tile's clock pin;
* the same H-tree along the row channel for the lower tiles, so that their
  clock never crosses an upper tile;
* a root for each register group, at the centre of its sinks: the port
  registers with the clock gates that clock them, the north strip by tile
  column, the west block and the south strip. Each clock gate is moved to the
  centre of its registers first, because the placer leaves it near its
  enable register (the checksum vectors' gate stood in the strip over
  registers in the west block, 766 ps late).

The tree builder works only below the group roots and the clock gates
(``clock_tree_synthesis -clk_nets``). ``cts_post.tcl`` then balances the
groups and their gates to the latest by chains of BUFx2 at the group roots
and the gate clock pins, brings each tile to that arrival less its insertion
delay, and hangs each SRAM clock pin, behind a buffer of its own, on the net
whose arrival is nearest that of its input registers. The balance uses the
sum of the SS and FF arrivals, because a chain of buffers scales by about 0.6
from SS to FF while the trunk's wires scale by about 0.75. The core scan
chains start and end on port registers (``flow/mxu_top/scan.tcl``), so that
the flops next to the scan ports, which sign-off counts as port registers,
hang on the port registers' subtree.

Probes
------

The first probes ran the clock stage's trunk and balance, without repair, on
the first pass's placement (old RTL, flow e55d99a). The last probe ran the
flow's clock tree stage with repair, and then global routing with repair, on
the placement of the revised RTL (commit 700c10d, the drain column stages)
with the routed tile's views of the first pass (flow commit ee17de0).

=============================== ============== ============== ============== ===============
Register arrival (groups, ps)   SS             FF             port offset    tile offset SS
=============================== ============== ============== ============== ===============
first pass, stock tree          576 to 825     open           321 (SS)       open
trunk, before the balance       277 to 766     open           open           open
trunk, balanced at SS           710 to 728     435 to 500     65.3 (SS)      -8 to -14
trunk, balanced on SS plus FF   705 to 749     455 to 490     48.0 / 27.4    -4 to -10
=============================== ============== ============== ============== ===============

The port offset is the largest distance of a port register from the mean
arrival of its clock (SS / FF). On the revised RTL the balance at SS alone
gave groups of 606 to 649 ps at SS and 372 to 483 ps at FF, port registers
within 33.8 ps (SS) and 42.4 ps (FF), and after the flow's repair a setup
WNS of -90.8 ps at SS and a hold WNS of -125.0 ps at FF. The worst hold
paths were the write data of operand bank 0 A, whose clock pin the SS-only
choice had hung on the port registers' subtree (606.7 ps at FF against
390.0 ps at its input registers), and the load input registers. The SRAM
pins are now chosen by the sum of both corners, and the balance uses the sum
as well; the flow run that follows gives their figures.

Clock slew at SS on the first pass's placement, estimated: the lower tile
pins read 84.1 ps behind the BUFx2 of the balance (now BUFx6f), one SRAM
clock pin 174.5 ps on a 70 um leaf wire (now a buffer of its own beside it),
and 188 of 7,916 clock pins were over 60 ps at SS, mostly below leaf buffers
of the tree builder, whose clusters went from 20 sinks within 40 um to 16
within 20 um. Sign-off judges clock slew at TT on the extracted layout; no
routed top with the trunk exists yet, so that figure is open.

Not done
--------

The trunk has not been routed in detail or extracted, so its slew at TT,
the port skew and the hold at FF stand open in ``signoff/pending`` until
the next routed top.
