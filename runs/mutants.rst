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

Open survivors
--------------

The two survivors below change no output, as far as a reading of the RTL
shows, so no test can catch them. This was read, not proved. The command's
own proof did not decide either of them (its log for each is empty), so it
counts them as survivors. They stay open until the command itself replaces
them.

Mutant 22 sticks ``!sequencer_busy`` at 1 in the STATUS idle bit, which is
``queue_empty && order_empty && !sequencer_busy``. The sequencer is busy only
while a started result or its rerun has steps left to send. That result holds
its entry in the order window from acceptance until its status leaves, and a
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
