mxu_top sign-off, first whole run
=================================

``signoff run signoff/mxu_top.toml -j 12`` (signoff 1.6d), whole, on the
top's first pass to GDS (runs/mxu_top_bands.rst): the layout of flow commit
e55d99a, ``build/mxu_top/6_final.{odb,gds}`` with the routed tile's GDS
merged and the tile's views from its ``6_final``. The run's folder is
``build/signoff/mxu_top``; these excerpts are from its console output. The
constant-output allowance below was added to the configuration during this
run, so the run itself still reports it.

Checks
------

=========== ======== ===================================================================
Check       Verdict  Figure
=========== ======== ===================================================================
lock        PASS     2 of 2
placement   PASS     4 of 4
size        PASS     2 of 2 (cells inside mxu_tile not counted)
structure   FAIL     5 of 6: cmd_sts_data[15:13] constant, not yet under [[allow]]
design      PASS     14 of 14
grid        PASS     7 of 7
crossings   PASS     7 of 7
equiv       PASS     6 of 6 (compared with scan_en = 0)
bench       PASS     16 of 16
parasitics  PASS     3 of 3
electrical  FAIL     7 of 13: 2,500 pins over the 320 ps slew limit at SS, worst 1.054 ns in u_drain
slack       FAIL     21 of 36: setup -1,028.6 ps at SS (func), hold -260.7 ps at FF (func)
corners     PASS     11 of 11
coverage    PASS     4 of 4
macros      PASS     19 of 19
power       PASS     4 of 4
gatesim     PASS     24 of 24
ir          FAIL     0 of 2: VDD 2.59%, VSS 3.91% (share 1.5%), at the retry log SRAM
exceptions  PASS     3 of 3
constrained PASS     19 of 19
clocks      FAIL     11 of 16: port skew 321 ps at SS (at most 50), clock slew 528 ps at TT (at most 60)
sdc         PASS     23 of 23
lvs         FAIL     6 of 7: 168 shorts, VDD to VSS among them
routing     FAIL     4 of 39: the router's markers (cut shorts, cut spacing, end of line, spacing)
rtl         PASS     7 of 7
mutants     PASS     2 of 2
drc         FAIL     3 of 16: M4.S.2 722, M4.AUX.3 222, M4.S.1 194, V4.S.1-2-3 149 and more, in the same spot
levels      OPEN     the tile's own whole run is OPEN
goals       PASS     1 of 1
record      ERROR    runs/signoff.csv has no row for mxu_top (the run was made without --record)
=========== ======== ===================================================================

The verdict:

.. code-block:: text

   SIGNOFF FAIL mxu_top (not signed off): 20 passed; failed: structure, routing, ir, drc, lvs, slack, clocks, electrical, record; open: levels; not applicable: frozen, antenna, rebuilt, faults

The whole run took 48 minutes at twelve threads, 24 of them in drc. Every
check that failed is now listed in ``signoff/pending``; the rows were
written while the run went on, so this run reads FAIL rather than OPEN.

Slack
-----

.. code-block:: text

   fail setup/func/SS: -1.0286 ns (at least 0), u_tile_r0_c1/drain_valid to u_drain/check_upper[106]$_DFF_P_/D; 2565 of 17737 endpoints miss, by 397.8 ns in all
   fail output_setup/func/SS: -0.14145 ns (at least 0), u_load/ld_ready$_SDFF_PN0_/QN to ld_ready; 13 of 363 endpoints miss, by 0.6149 ns in all
   fail hold/func/SS: -0.18453 ns (at least 0), scan_in[13] to u_tile_r0_c1/scan_in[5]; 380 of 17733 endpoints miss, by 19.32 ns in all
   fail pulse_width/func/SS: -0.087744 ns (at least 0), u_feeder/tile_inject_bit[3]$_DFF_P_/CLK; 3 of 7871 endpoints miss, by 0.221 ns in all
   fail setup/func/FF: -0.44093 ns (at least 0), u_tile_r0_c1/drain_valid to u_drain/check_upper[96]$_DFF_P_/D; 256 of 17737 endpoints miss, by 48.41 ns in all
   fail hold/func/FF: -0.26073 ns (at least 0), u_sequencer/record[0][6]$_DFFE_PP_/QN to u_sequencer/step_inject_position[1]$_DFF_P_/D; 2053 of 17733 endpoints miss, by 108.1 ns in all

The setup misses are the long wires over the upper tiles and the
collector's select nets in the congested spot of the north strip that the
routing record describes; this pass skipped repair at global routing and
made no ECO. The hold misses at FF are spread over the top (2,053
endpoints). Three clock pins of the feeder's ``tile_inject_bit`` copies
miss their minimum pulse width, on a gated clock net whose slew the flat
timing below reads at 532 ps.

IR drop
-------

.. code-block:: text

   fail drop/VDD: 2.5911 % (at most 1.5), 18.1 mV at u_sram_log.u_macro (35.629, 40.848)
   fail drop/VSS: 3.9087 % (at most 1.5), 27.4 mV at u_sram_log.u_macro (35.629, 40.464)

The worst drop of both rails is at the retry log SRAM in the south-west
corner, fed at the bump points on the M9 straps (280 VDD and 432 VSS
points, 3 mW per SRAM).

Project checks on the final layouts
-----------------------------------

``make checks-final CHECK_FINAL_SPEF=6_final.spef`` ran beside the sign-off
run:

.. code-block:: text

   gating check: PASS: mxu_top gated-flop share 91.82% (at least 90.0%)
   slvt check: PASS: SLVT share mxu_top own 1.80%, mxu_top flat 0.30% (at most 28.0%)
   PASS utilization: 52.2% (measured 52.2%) of a 142920 um2 core, target 52% +/- 3 points, own cells 7094 um2, 8 tiles 60266 and SRAMs 7262 um2
   timing check: func ss: 0 pins of loaded nets without parasitics, 0 more on tie cell nets
   timing check: func ss: setup WNS -1038.8 ps, TNS -423736.5 ps, 2860 violating endpoints
   timing check: func ss: hold WNS -145.1 ps, TNS -20315.0 ps, 415 violating endpoints
   timing check: func ss: clock slew at most 531.9 ps over 45653 register clock pins (u_feeder/tile_inject_bit[3]$_DFF_P_/CLK)
   timing check: func ff: FAIL: setup WNS -444.0 ps, hold WNS -260.7 ps
   timing check: shift ss: FAIL: hold WNS -142.3 ps
   timing check: shift ff: FAIL: hold WNS -160.9 ps

The workload power check simulated the bench on both final netlists and
read the power at TT, one OpenSTA session for each window:

.. code-block:: text

   power check: full: standard cells 499.772 mW (sequential 75.384, combinational 376.658, clock 47.806), SRAMs 16.964 mW (639 s)
   power check: idle 23.32 mW of standard cells, 4.7% of full load (at most 15%)
   power check: partial 147.60 mW of standard cells, 29.5% of full load (at most 40%)
   power check: PASS: idle 4.7% and partial 29.5% of full load

Its log counts 45,486 pins with a set activity and 1,662,903 left to
propagation. The SRAM figures rest on the kit's typical-only models and are
estimates. The scan shift simulation of the top's final netlist was still
running when this record was written, so its result is not given here.

The flat timing reads the top's netlist with each tile's netlist and SPEF,
and now finds parasitics on every loaded net: the scan enable buffers named
apart from their nets cured the 8,973 pins that it missed before. Its
figures agree with sign-off's, which times the tiles by their views, within
11 ps on the worst setup path.
