mxu_top static drop at the SRAMs
================================

The top's first whole sign-off run (signoff_top.rst) read static drop far
over the top's 1.5% share, on both rails and at one instance, the retry log
SRAM in the south-west corner:

.. code-block:: text

   fail drop/VDD: 2.5911 % (at most 1.5), 18.1 mV at u_sram_log.u_macro (35.629, 40.848)
   fail drop/VSS: 3.9087 % (at most 1.5), 27.4 mV at u_sram_log.u_macro (35.629, 40.464)

The other SRAMs read about 1% or less and the tiles 0.82% or less. This
record gives the cause, the change to ``flow/mxu_top/pdn.tcl`` and the drop
before and after it. The figures come from ``make top-ir-probe``, not from
sign-off, because no routed top with the new grid exists yet.

The probe
---------

``flow/mxu_top/ir_probe.tcl`` loads a routed top, rebuilds its grid from
``pdn.tcl`` the way the floorplan stage does (or keeps the database's grid
when ``IR_PROBE_GRID`` is empty), and runs OpenROAD's ``analyze_power_grid``
on each net. Each instance gets its power from the last sign-off run's
workload (``build/signoff/mxu_top/power/instances.tsv``), each SRAM 3 mW more
and each tile its own sign-off run's 14.03 mW, 165.7 mW in all at 0.7 V.
M8 and M9 get 0.401 ohm a square. Each net is fed only at its bump points in
``flow/mxu_top/power_sources.toml``. All runs here are on the saved routed
top of the first whole run (``build/lead/old_final/mxu_top/6_final.odb``),
at one thread:

.. code-block:: text

   git show bf11ca6:flow/mxu_top/power_sources.toml >build/pdn/power_sources_before.toml
   make top-ir-probe THREADS=1 IR_PROBE_DB=build/lead/old_final/mxu_top/6_final.odb \
     IR_PROBE_GRID= IR_PROBE_SOURCES=build/pdn/power_sources_before.toml IR_PROBE_OUT=build/pdn/probe_before
   make top-ir-probe THREADS=1 IR_PROBE_DB=build/lead/old_final/mxu_top/6_final.odb \
     IR_PROBE_OUT=build/pdn/probe_after

On the database's own grid with the old bump points the probe reads 2.60%
and 3.91%, the sign-off figures within 0.01 points. A run takes about four
minutes.

Cause
-----

The log SRAM (``fakeram7_64x28``, 14.63 x 6.00 um) has eight M4 supply pin
stripes of each net and draws as much as an operand bank with over a
hundred. The solver joins the middle points of a macro's pins in one node
and feeds the macro's current there. The old grid gave the log only what
crossed it of the top's own straps: three 0.12 um M5 straps of each net,
each joined to a pin by a two-cut V4. M6 repeats every 9.6 um for each
net, so one VDD strap crossed the 6 um macro and no VSS strap did, which is
why VSS fared worse. Each pin's current first ran along the thin M4 stripe
to the nearest M5 strap, and then up to 6 um along the M5 straps
(3.9 ohm/um) to an M6 strap, for VSS outside the macro.

A scratch solve of the netlist that the solver itself writes
(``write_pg_spice``), with the log's own current only, gives each layer's
highest voltage within 3 um of the macro. It leaves out M1 to M3 and reads
26.6 mV where the solver reads 26.2 mV for the log alone.

======================== ========== ========== ========== ==========
VSS, log's own current   Old grid              New grid
------------------------ --------------------- ---------------------
Layer                    mV         step mV    mV         step mV
======================== ========== ========== ========== ==========
pin node (M4)            26.6       5.6        6.9        1.4
M5                       21.0       16.4       5.6        0.9
M6                       4.6        0.5        4.7        1.3
M7                       4.1        0.2        3.4        0.6
M8                       3.9        0.6        2.8        0.1
M9                       3.3        3.3        2.7        2.7
======================== ========== ========== ========== ==========

A step is the drop from that layer to the next one up, and the last step is
the drop along M9 to the bumps. On the old grid 16.4 mV of the 26.6 mV lay
in the M5 straps over the macro, and 5.6 mV in the pins and their V4.

Fix
---

Each SRAM now has a grid of its own over its whole area, in place of the
top's M5 and M6 straps there:

* M5 straps 0.216 um wide, every 1.2 um for each net. Each joins every pin
  stripe that it crosses with a pair of V4 bars as wide as the strap.
* M6 straps 0.544 um wide, every 2.4 um for each net, joined to those M5
  straps and to the M7 straps above (V6 at the 0.078 um cut pitch).

That alone brought the log to 1.35% and 1.42%, and left the cells in the
north-west corner, the farthest from a VDD bump, at 1.49%. M8 and M9 now
also repeat every 4.8 um instead of 9.6 um, 1.4 um wide instead of 1.6 um,
because the deck wants 1 um between straps wider than 1 um and allows M9 at
most 2 um. M8 and M9 carry no signals, so this costs no tracks. The mesh
change alone left the log at 2.29% and 3.79%. The new M9 straps lie under
the same pads, so ``make``'s generator ``flow/mxu_top/power_sources.tcl`` was
run on the rebuilt grid: 580 VDD and 792 VSS points on the same 45 and 60
bumps, where there were 280 and 432. The tile landing points
(``tile_power_sources.toml``) came out unchanged, 483 of each net, because
M7 did not move.

Results
-------

=============================== ============ ============ ============ ============
Instance                        VDD before   VDD after    VSS before   VSS after
=============================== ============ ============ ============ ============
operand A even                  1.01%        0.43%        0.44%        0.15%
operand B even                  0.52%        0.17%        0.59%        0.25%
operand A odd                   0.94%        0.38%        0.42%        0.12%
operand B odd                   0.54%        0.18%        0.58%        0.23%
checksum store                  0.85%        0.36%        0.74%        0.26%
retry log                       2.60%        0.99%        3.91%        1.05%
tiles (at their pins)           0.61-0.82%   0.43-0.50%   0.38-0.53%   0.25-0.35%
worst instance                  2.60%        1.26%        3.91%        1.26%
=============================== ============ ============ ============ ============

The worst instances after the change are cells, not macros:

.. code-block:: text

   VDD worst drop 8.8 mV (1.26%) at clock_delay_8
   VSS worst drop 8.8 mV (1.26%) at FILLER_763_904

``clock_delay_8`` stands at (9.3, 299.4) um in the north-west corner, about
60 um from the nearest VDD bump, and read 1.62% on the old grid. The filler
stands at (50.5, 207.4) um in the channel between the SRAM block and the
first tile column, where the VSS rails reach only one M5 strap, and read
1.37% on the old grid.

The new vias keep the deck's cut spacing. A scan of every supply via in the
rebuilt database found the smallest spacing inside an array at 34 nm on V4
and V5 (the deck wants 33), 46 nm on V6 and V7 (45) and 74 nm on V8 (57),
and none between two arrays under those figures. The supply wires keep
0.072 um on M5 to M7 and 1 um on M8 and M9.

Not checked
-----------

* Sign-off's IR check has not run on the new grid. It needs a whole routed
  top, which the next flow run will give. Until then the figures above are
  the probe's estimate, and the ``mxu_top:ir`` row in ``signoff/pending``
  keeps the sign-off figures.
* The probe uses the first pass's placement and workload power. The next run
  changes the north strip, and with it the power near the north-west corner.
* DRC and LVS of the new grid in a GDS, and the router's view of it, were not
  run. The SRAM straps take about 60% of the M5 tracks and 57% of the M6
  tracks over the SRAM block, and their effect on routing there is not
  known yet.
* The drop inside the tile (its own 0.5% share at these landing points) was
  not rerun, since the landing points did not change.
