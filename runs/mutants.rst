Mutants
=======

The mutant check of the sign-off command draws 30 mutants over all modules
and 20 in control logic, and needs some bench run to fail or hang on 85% and
70% of them. It was run on the top with the whole bench:

.. code-block:: sh

   signoff run signoff/mxu_top.toml --only mutants -j 4 --out build/bench/mutants

The draw depends only on the RTL, which is that of commit 50989bf in both
runs below, so both runs judged the same mutants. Two mutants were set aside
by rule (idle RAM pins or scan mode) and redrawn each time.

======== ============= ============ ================ ========== ===================
Bench    All           Control      Survivors        Time (s)   Run folder
======== ============= ============ ================ ========== ===================
f761258  27 of 30      19 of 20     7, 22, 31, 108   1,345
a8b3cd8  29 of 30      19 of 20     22, 108          1,148      ``build/bench/mutants``
======== ============= ============ ================ ========== ===================

Both runs passed. The time of the second is that of the whole command at four
threads on a machine that other jobs shared. In the second run three mutants
were caught by a hang (14, 17 and 94) and one in control logic was proved
equivalent.

Survivors caught
----------------

Mutant 7 inverts ``left == 16'h0000`` in the zero test of one row difference
(row 2 of tile (0, 1)). The test then takes a nonzero difference whose carry
word is zero for zero, and flags a zero difference whose two words are both
zero. Neither case arose in any run. The first also changes nothing but the
syndrome in the log, because the column bit of the same error still fails the
check. The ``inject`` run now clears bit 3 to 13 or 19 to 29 of a lone -1
accumulator at eight positions of every tile, covering each row and column,
which gives exactly such a difference, and reads the 64 retry log entries
back. The mutant is caught there, because the entry of tile 1 lacks its row
bit (syndrome 0x044 expected, 0x040 seen):

.. code-block:: text

   ERROR read of register 07, request 00 01 07 c9 71 74 ae 64: expected 80 00 07 58 41 04 01 9b, seen 8 bytes 80 00 07 58 01 04 01 db

Mutant 31 holds the gate of the drain output register open, so ``dr_data``
takes the stale FIFO entry at the read pointer after the last beat of a
result. The bench now requires ``dr_data`` between beats to be the last beat
or the next one, because the register is loaded only while the beat FIFO
holds a beat (Top level, Clock gating). Every run that drains a result
catches it, the ``idle`` run first:

.. code-block:: text

   ERROR dr_data changed between beats to ffffdb83000000000000000000000000ffffe1f400000000fffff891ffff8e7a, neither the last beat nor the next

Both lines are from the run above.

Survivors 22 and 108
--------------------

On the RTL of commit 670f0b3 the same two mutations carry the numbers 23
and 109: the top's whole sign-off run on run S (runs/signoff_top_revised.rst,
Fourth whole run) passed its mutants group, 2 of 2 items, with these notes:

.. code-block:: text

   survivor 23 (all): rtl/mxu_top.sv:721: '!sequencer_busy' stuck at 1, in the logic of u_registers.idle
   survivor 109 (control): rtl/mxu_sequencer.sv:303: u_check.rerun_valid stuck at 1 as the condition of 'if (rerun_valid) begin', in the logic of u_sequencer.rerun_slot

With the status FIFO's ready select (``mxu_status_select``) the draw
changed again, and the same two mutations survive as 23 and 108. The run
``signoff run signoff/mxu_top.toml --only lock,design,bench,coverage,mutants
-j 6`` on that RTL passed all five groups (mutants 2 of 2 items, 804 s,
beside the tile's flow) with these notes:

.. code-block:: text

   survivor 23 (all): rtl/mxu_top.sv:721: '!sequencer_busy' stuck at 1, in the logic of u_registers.idle
   survivor 108 (control): rtl/mxu_sequencer.sv:303: u_check.rerun_valid stuck at 1 as the condition of 'if (rerun_valid) begin', in the logic of u_sequencer.rerun_slot

The two survivors below change no output, so no test can catch them. The
command's own proof did not decide either of them (its log for each is
empty), so it still counts them as survivors, and the figures above stand.
The claims on which both rest are now proved on a slice of the top, as
described below.

Mutant 22 sticks ``!sequencer_busy`` at 1 in the STATUS idle bit, which is
``queue_empty && order_empty && !sequencer_busy``. The sequencer is busy only
while a started result or its rerun has steps left to send. That result holds
its entry in the order window from acceptance until its status is loaded into
the status port register, and a
computed result returns its status only after its drain, long after its last
step. A result abandoned on a short fill leaves the sequencer at the same
edge that finishes its window entry. So the window is never empty while the
sequencer is busy, and the third term never decides the bit.

Mutant 108 sticks ``rerun_valid`` at 1 in the load of ``rerun_slot``, so the
slot copies ``rerun_set`` in every cycle instead of only at the rerun's start.
``rerun_set`` is the set of the result at the check pointer. The slot is read
only while the rerun sends its steps, and in that time the check pointer stays
on the failed result, which cannot leave before its rerun has drained, and no
command starts, so the window entry's set cannot change. The copy is then the
value that the rerun loaded.

Proofs
~~~~~~

Both claims are proved by k-induction from reset with SymbiYosys
(yosys-smtbmc with Yices). The figures below are from the RTL of commit
670f0b3. CI does not run the proofs:

.. code-block:: sh

   make mutant-proofs

=========== ============================================= ======= ========
Proof       Claim, in every cycle from the first reset    Depth   Time
=========== ============================================= ======= ========
mxu_idle    ``sequencer_busy`` and ``order_empty`` are    8       27 s
            never high together
mxu_rerun   ``rerun_set`` equals ``rerun_slot`` while     8       16 s
            ``rerun_active`` is high
=========== ============================================= ======= ========

The times are those of sby, which runs the base case and the induction step
on one thread each, on a machine that other jobs shared. At depth 7 the
induction step fails. Both proofs report:

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.

The proofs run on the control slice of the top, which is the command unit,
the order window (``mxu_status_fifo``), the sequencer, the feeder, the check
unit and the drain collector, wired as in ``mxu_top``. The tiles, the drain
columns, the buffer manager, the load writer, the SRAMs, the register file and
the ring are cut. Their outputs are free in every cycle, so the proofs hold
whatever those modules do. The ports of the top are free as well, the core
reset among them, except ``scan_en``, which is held low as in functional
mode. The collector's own assertion on the tile answers is left out, because
it speaks of the cut tiles.

Each module of the slice carries part of the argument. The command unit
holds the window index of every queued command, and none of them has
started. The feeder brings the last step of a result to the pins, where it
sets ``computed`` in the check unit, and the check unit starts a check only
after that. The drain collector marks a result drained one edge after its
last beat has moved on the port. In bounded runs by hand with one of the first three cut, the claims
alone fail from reset (idle claim at step 2 with the command unit or the check unit cut, at step 6
with the drain collector cut). A bounded run with the feeder cut was stopped
at step 16, well short of the roughly 70 steps that a result needs to drain.

Neither claim is inductive by itself. ``tests/formal/mxu_control_props.sv``
adds about 220 auxiliary assertions, which the same runs prove. They tie the
window pointers and counts together, place every queued command, the current
result and the rerun in the window, keep each last step in flight and each
``computed`` flag to a set that no active result holds, relate the check
unit's state to the entry at the check pointer, and hold every beat in the
drain collector to the draining result, with its credits and its last beat
the youngest. The idle proof needs the rerun claim among these, because the
check unit waits on the ``computed`` flag of ``rerun_set``, while the other
invariants keep that flag clear only for ``rerun_slot``, the set that the
rerun's steps go to.

The registers behind clock gates are modelled as the gate cell makes them
behave. ``formalff -declockgate`` puts every register on a gated clock on
``core_clk``, enabled by the gate's latch, and the latch is then held open,
so that each enable acts at the edge after the cycle that formed it. The
script stops when a register is left on a gated clock.

This gate model was not cross-checked. A run of the idle proof with the
cell's own latch model under ``multiclock on`` (two solver steps per cycle,
depth 18) ended after 55 minutes with a failed induction step, at the
assertion that a beat FIFO entry holds the index of the draining result. In
its trace the latch of that entry's gate stays at 1 in a low clock phase in
which its enable input is 0, so the entry loads again at the next edge. No
latch does that, and the cause in the solver model was not found, so the
run decides nothing either way.

From claims to ports
~~~~~~~~~~~~~~~~~~~~

Mutant 22 differs from the design only in ``idle``, and only in a cycle in
which the queue and the window are empty while the sequencer is busy. The
idle claim rules that cycle out. ``idle`` goes only to the register file, so
both designs keep the same state and drive the same outputs.

Mutant 108 holds in ``rerun_slot`` the value that ``rerun_set`` had in the
cycle before. The design reads ``rerun_slot`` only while ``rerun_active`` is
high, for the set, masks and injection of the rerun's steps. In the first
cycle of a rerun both designs hold the value loaded at ``rerun_valid``. In
every later cycle of it the design still holds that value, because
``rerun_valid`` cannot rise during a rerun (the check unit waits in its idle
state), and the rerun claim makes it equal to ``rerun_set`` of the cycle
before, which is the mutant's value. Both designs therefore issue the same
steps and drive the same outputs.

Both mutants are thus equivalent to the design at the top's ports, from the
first core reset on and with ``scan_en`` low. This step from the claims to
the ports was read, not proved, because no equivalence check of the design
against either mutant was run. The proofs say nothing of the state before the
first core reset, or of scan shift.

Failing cases
~~~~~~~~~~~~~

Each claim was run alone as a bounded check on a copy of one slice file with
one change (``tests/cases/formal/gen_mutants.tcl``), and must fail there from
reset:

.. code-block:: sh

   make mutant-proofs-cases

===================== ============================================ ======= ==============
Case                  Change                                       Claim   Counterexample
===================== ============================================ ======= ==============
mxu_idle_early_pop    a status is loaded into the port before its  idle    step 4
                      result has drained (``pop`` without
                      ``done``)
mxu_rerun_free_slot   the rerun takes the first free set, not      rerun   step 29
                      ``rerun_set``
===================== ============================================ ======= ==============

.. code-block:: text

   summary:   failed assertion mxu_control_props.idle_claim at mxu_control_props.sv:173.7-173.73 step 4
   summary:   failed assertion mxu_control_props.rerun_claim at mxu_control_props.sv:175.9-175.61 step 29

A cover run in ``make mutant-proofs`` (depth 80, 606 s) shows that the slice
reaches the cases that the claims are about:

============================================================ =======
Cover                                                        Step
============================================================ =======
sequencer busy with one window entry and an empty queue      4
rerun while another result computes                          29
window of eight entries                                      10
last drain beat                                              70
drained report                                               71
============================================================ =======

Runs on patched copies
~~~~~~~~~~~~~~~~~~~~~~

Before the proofs, both were made by hand as patched copies of the RTL of
commit 1242598, outside ``rtl/``, and run with the bench of the same commit:
``build/mutants/top22`` with ``idle = queue_empty && order_empty``, and
``build/mutants/top108`` with ``rerun_slot`` loaded in every cycle. Every run
passed on each. A third copy of the same RTL (``build/mutants/topcheck``)
held two checks of its own, which failed a run on a sequencer busy while the
order window was empty, or on ``rerun_set`` other than ``rerun_slot`` in any
cycle of a rerun. Neither fired in the 12 runs:

================== ============ ============ ===============
Runs               Busy cycles  Reruns       Rerun cycles
================== ============ ============ ===============
all 12             21,954       151          2,318
``test=inject``    3,773        117          1,693
``test=resets``    2,099        2            5
================== ============ ============ ===============

The resets run includes a core reset during a rerun. These checks show only
that the bench never reached a state in which the mutants differ, not that
none exists. The bench already has twelve runs, the most that the command
runs, and it was not changed for these two.

Tile
----

The tile's mutant check judges the tile's RTL through the top-level bench,
with the eight tiles of the top standing for the tile:

.. code-block:: sh

   signoff run signoff/mxu_tile.toml --only mutants -j 4 --out build/bench2/mutants_tile

In the first run below the RTL is that of commit 50989bf and the bench that
of commit a8b3cd8. One mutant in control logic (105) was set aside by rule and
redrawn, and two in the whole draw were proved equivalent and redrawn. The
later runs add the tile bench described below, and they drew the same
mutants.

======== ======== ========== ========== ==================== ======= ===============================
RTL      Bench    All        Control    Survivors            Time    Run folder
======== ======== ========== ========== ==================== ======= ===============================
50989bf  a8b3cd8  29 of 30   16 of 20   16, 94, 95, 104, 106 557 s   ``build/bench2/mutants_tile``
50989bf  c2844ad  30 of 30   17 of 20   95, 104, 106         506 s
1242598  dd46427  30 of 30   19 of 20   106                  472 s   ``build/mutants/tile``
======== ======== ========== ========== ==================== ======= ===============================

Every run passed (bars 85% and 70%). The times are those of the check at
four, three and two threads, on a machine that other jobs shared.

The five survivors are listed below. None of them changes an output of the
top, so the top-level bench cannot see them. The drain collector reads
``drain_data`` only in the cycles in which the tile answers, and the check
unit reads bits 75:0 of word 9. The bench may not reach inside the design
(the sign-off command's design check rejects a ``bind`` into ``mxu_tile`` or
into the clock gate cell), so a check at the tile pins needs a bench whose top
is the tile.

================ ================================================ ==================================
Mutant           Change                                           Stated behaviour broken
================ ================================================ ==================================
16               bit 113 of word 9 is set (constant of the word   word 9 is zero above bit 75
                 select inverted)                                 (Tile, Check and drain words)
94               ``output_enable`` of the drain word register     drain word gate, any request two
                 stuck at 1                                       edges later (Tile, Clock gating)
95               ``operand_enable`` stuck at 1                    operand gate, ``step_active_early``
104              next value of ``operand_enable`` stuck at 1      operand gate, ``step_active_early``
106              reset condition of ``shadow_term_enable`` stuck  shadow term gate, the shadow sum
                 active, which holds the enable at 1              enable one edge later
================ ================================================ ==================================

Tile bench
~~~~~~~~~~

The tile bench (``tb/mxu_tile_tb.sv``, top ``mxu_tile_tb``) drives the tile
pins directly. It runs 160 results that alternate between the two sets, with
1 to 8 steps, random row and column enables (all, none or some), an injected
bit in one result of four, and random operands on the step inputs between
steps. While one set's words are requested the next result steps into the
other set. Every word 0 to 9 of each result and one unused word (10 to 15)
are requested in a shuffled order, partly in consecutive cycles, with a random
set and word on the request inputs between requests. The bench compares each
answer with its own model of the accumulators, residues and syndrome, checks
that ``drain_valid`` is high exactly ``TILE_DRAIN_LATENCY`` cycles after each
request, and requires ``drain_data`` to hold in every cycle in which
``drain_valid`` is low. A run with ``+seed=1`` takes 0.04 s after a 28 s
build.

It was built against the mutant netlist of the first run above
(``mutants/mutated.v`` with its ``rtl3.sv`` and ``nets.v``) and run with
``+signoff_mutant=N`` at seeds 1, 2 and 3. It passes with no mutant on and
catches mutants 16 and 94 at every seed:

.. code-block:: text

   [50.0 ns, cycle 50] ERROR set 0 word 9: drain_data 00020000000000000000000000000000, expected 00000000000000000000000000000000
   [35.0 ns, cycle 35] ERROR drain_data changed while drain_valid is low: 2e5e0000000000001ed51bb50000f3d3 to 00001bb5000000000000000000000000

The bench reads and drives the tile ports alone, so it needs no name inside
the tile. It was not run on a netlist. It is an extra bench of the tile's
sign-off configuration (``[[extra_bench]]`` in ``signoff/mxu_tile.toml``),
and the mutant check run again with it at commit c2844ad
(``signoff run signoff/mxu_tile.toml --only mutants -j 3``, 506 s) caught
16 and 94, which leaves 30 of 30 over all modules and 17 of 20 in control
logic, with survivors 95, 104 and 106. The command counts the design's own
bench alone at a release, and by that count the figures are 96.7% and
80.0%, since an extra bench does not count there.

A third run, ``+seed=3 +withhold_early``, withholds ``step_active_early`` from
one step in four among those with an enabled row and column, once some step
has had it. The top never drives such a step. The operand gate enable is
``step_active_early`` of the cycle before (Tile, Clock gating), so the operand
register holds while the pins carry new random bytes, and the tile multiplies
and sums the operands of the last step that had ``step_active_early``. The
bench's model uses the same held operands for the accumulators and the
residues. At seed 3 the run withholds it from 146 of 744 steps.

Held-open clock gates
~~~~~~~~~~~~~~~~~~~~~

Mutants 95, 104 and 106 hold a clock gate of the tile open. Mutants 95 and
104 keep the operand enable at 1, which opens the operand gate and, one to
three edges later, the shadow sum, term and reduce gates. Mutant 106 keeps the
shadow term enable in reset, at 1, which opens the term and reduce gates.

Each was made by hand as a patched copy of ``rtl/mxu_tile_step.sv`` in
``build/mutants/m95``, ``m104`` and ``m106``, built with Verilator together
with the tile bench, and run at seeds 1 and 2 and with ``+withhold_early`` at
seeds 3, 4 and 5 (``build/mutants/run_tile.sh``):

============== ============== ===================================
RTL            Seeds 1 and 2  ``+withhold_early``, seeds 3 to 5
============== ============== ===================================
as committed   pass           pass
mutant 95      pass           fail
mutant 104     pass           fail
mutant 106     pass           pass
============== ============== ===================================

Mutants 95 and 104 fail at the first result with a withheld step, because
the operand register took the new bytes:

.. code-block:: text

   [35.0 ns, cycle 35] ERROR set 0 word 0: drain_data 000004f500000000fffff19800000000, expected 000003cf00000000ffffea0c00000000

The mutant check with the new run passed:

.. code-block:: sh

   signoff run signoff/mxu_tile.toml --only mutants -j 2 --out build/mutants/tile

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 472 s
           note: survivor 106 (control): rtl/mxu_tile_step.sv:214: u_drain.rst_n stuck at 0 as the condition of 'if (!rst_n) begin', in the logic of u_step.shadow_term_enable

Its table (``mutants/mutants.csv``) gives ``mxu_tile_tb.seed=3,withhold_early``
as the run that caught 95 and 104. The release figures by the design's own
bench alone stay 96.7% and 80.0%. The top-level bench of that run was built
from the working tree, which then held an uncommitted change of the drain
collector, and it passed every run with no mutant on.

Mutant 106 stays open, because no input at the tile pins shows it while
``scan_en`` is low. The term register loads ``term_next``, which depends on
the shadow sum stage alone (``shadow_a``, ``sum_a`` and ``sum_b``). The term
enable is the sum enable one edge later, and a reset sets both to 1, so every
edge that loads the sum stage is followed by one that loads the term stage.
While the term gate is shut, the sum stage has therefore not changed since the
term's last load, and ``term_next`` equals ``term``. The extra loads of the
mutant write the value already held, from the second reset edge on. The
reduce stage reads only the term, so it loads the same value too. A withheld
``step_active_early`` shuts the sum and term gates alike and changes nothing
here. Only ``scan_en`` can load the sum stage without the term stage, and every
bench holds it at 0.

This was read from the RTL, not proved. The command's own proof did not decide
106, so it counts as a survivor. A copy of ``rtl/mxu_tile_shadow.sv`` with a
check of its own (``build/mutants/tilecheck``) compared ``term_next`` with
``term`` at every edge with the term gate shut. They were equal at 2,104 to
2,262 such edges in each of the five runs above.
