Tile routed ECO
===============

The tile was rebuilt from the RTL without its unread ``step_last`` input
(commit 1242598) at eight threads. Detailed routing ended with no marker,
and the first whole sign-off run of that layout failed setup at SS by a few
picoseconds inside the tile:

.. code-block:: text

   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.007611 ns (at least 0),
           u_drain/sum_set[1]$_SDFF_PN0_/QN to u_check/col_difference[15]$_DFF_P_/D;
           5 of 9571 endpoints miss, by 0.01409 ns in all

The paths are the drain word's set select into the result check's column
difference, the paths that set the clock in the first tile run as well
(+8.0 ps then). The new placement came out 15 ps slower on them.

Fix
---

``make tile-eco`` runs a stage after the final one (``flow/lib/7_eco.tcl``)
on the routed, filled and extracted database. It swaps the combinational
cells of every setup path under 5 ps at SS to a faster Vt flavor of the same
footprint, so that the routed wires stay as they are, then writes the layout
again (``7_eco.odb``, ``.def``, ``.v``, ``.gds``) and extracts it again. Flops
keep their flavor: a first version that also swapped the launch flops took
the scan shift hold to -12.9 ps. After each round the swaps that lie on a
hold path under zero at SS or FF are given back.

.. code-block:: text

   [INFO FLW-0105] SS setup WNS -7.6 ps, TNS -14.1 ps, FF hold WNS 6.0 ps, ... SLVT 293 (0.5%)
   [INFO FLW-0233] Round 0: 13 paths under 5 ps, 115 cells swapped (12 given back for hold),
                   SS setup WNS 17.6 ps, hold WNS 6.0 ps (SS and FF).
   [INFO FLW-0105] SS setup WNS 17.6 ps, TNS 0.0 ps, FF hold WNS 6.0 ps, ... SLVT 391 (0.7%)

==================== ============== ==============
Figure (flow)        6_final        7_eco
==================== ============== ==============
SS setup WNS         -7.6 ps        +17.6 ps
SS setup TNS         -14.1 ps       0
FF hold WNS          +6.0 ps        +6.0 ps
SLVT cells           293 (0.5%)     391 (0.7%)
==================== ============== ==============

The sign-off configuration of the tile, the top's views and GDS merge, the
hand-off views and the project's final checks read the ECO's files from
here on. Sign-off's own result on them is in Tile sign-off run.

Data path cells only, and hold rounds
-------------------------------------

The path that the ECO reads for each endpoint runs back from the endpoint
through the data path and on through the launch clock's tree, so the first
version also took clock buffers as candidates: in the round above, the 12
swaps given back for hold were such cells. The stage now takes only the
combinational standard cells between the endpoint and the launch point
(a flop's, latch's, clock gate's or macro's output, or an input port). On
the tile's 6_final database it makes the same 115 swaps with none given
back, and its netlist is the same, line for line, as the ECO netlist above
(scratch run of ``flow/lib/7_eco.tcl`` at this commit, compared with
``diff``), so the tile's sign-off result stands.

After the setup rounds, up to ``ECO_HOLD_ROUNDS`` hold rounds swap the data
path cells of each hold path under zero at SS or FF to a slower Vt flavor,
give back those on setup paths that fall under the setup floor, and undo a
round that makes the worst hold slack worse or does not lower the total of
the hold misses. On the tile's layout no hold path is under zero and the
rounds do nothing. To see them act, a scratch run raised the hold
uncertainty from 8 to 20 ps on the same database: hold -6.0 ps at FF, TNS
-70.9 ps; one round slowed 3 cells, TNS -68.1 ps, and the next found no
cell left to slow, because the worst paths are scan paths from a flop
through one RVT hold buffer. Hold misses on such paths need buffers, which
a routed ECO by swaps cannot add.
