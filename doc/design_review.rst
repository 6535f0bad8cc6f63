Design review
=============

The plan was reviewed against the requirements before the RTL was written.
Each row gives a failing case that the review showed, its severity, the fix
that the specification now contains (or the reason for none), and the test or
run that covers it. Bench runs are named by their ``+test`` argument, and
every run named here passes on the RTL. A row marked open is not yet covered
by a passing test or run.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Buffers 0, 1, 0 with K = 256 and keep clear: a single-port SRAM is
       written and read K cycles each per two results and must wait for the
       check, so a result takes about 262 to 266 cycles.
     - serious
     - Both buffers are interleaved by step across even and odd banks, the
       writer always uses the other bank from the reader, and a command can
       start on a filling buffer.
     - ``workload`` (``FIGURE result_cycles``, goal at most 256) and the
       buffer model (Buffer ownership and replay)
   * - One residue bank for both sets: the next result's first shadow write
       reloads the residues before the previous result is checked, so every
       result mismatches.
     - serious
     - A bank of twelve residues and a syndrome for each accumulator set.
     - ``review``: back-to-back K = 256 and K = 1 results with no retry
   * - Residues modulo 2^16 miss accumulator bits 16 to 31.
     - serious
     - Residues modulo 2^16-1 with end-around carry and a sign correction on
       both sides.
     - ``inject``: an inversion at every bit position 0 to 31 is retried
   * - The idle enable stops the shadow before its last two steps, and a new
       column mask cuts the previous result's last two shadow steps.
     - serious
     - Every shadow enable is the grid enable of the same step delayed by two
       edges.
     - ``review``: the last command of a burst, and a mask change between
       back-to-back results
   * - Full masks in set 0, then the 8x8 corner in set 0: idle tiles never see
       the first or last step and drain the older result.
     - serious
     - Step control and mask capture are never gated, and disabled positions
       read as zero in the drain, the sums and the residues.
     - ``masks`` and ``review``: partial, single-bit and all-masked results
       after a full one in the same set, also after a double failure
   * - Strict fill rotation with the keep bit: buffer 0 kept, buffer 1
       released, the next fill waits for buffer 0 and the command on buffer 1
       never starts.
     - serious
     - A fill goes to the EMPTY buffer, the one released first when both are.
     - ``review`` (the sequence) and the buffer model
   * - A ring reset released in mid-frame makes the node read a data byte as a
       hop count and misframes every later frame.
     - serious
     - Idle cycle between frames, a node waits for one after reset, and a
       frame of wrong length or check byte is dropped whole.
     - ``ring``: a ring reset released at each byte of a frame
   * - The top cannot reach 52% utilization with only its own cells.
     - serious
     - The top's figure is the flat one: cells of all levels and the SRAMs
       over the top core.
     - the floorplan check on the placed top (open, the top is not placed
       at its final size yet)
   * - Clock gating covers about 79% of flops.
     - serious
     - Gates on the tile's sum, syndrome and drain registers and on the top's
       load skid, SRAM output stage, feeders, drain collector and checksum
       vectors.
     - the gated-flop share check (Project checks): 92.2% of the flat top's
       flops on the synthesized netlists
   * - The tile's own IR run fed at all its straps shows almost no drop.
     - serious
     - The tile run is fed only where the top's vias land, and the plan fixes
       the pitch of the top mesh over the tiles.
     - the tile's ir check with those sources (open)
   * - A command with K above its fill depth reads stale words, and a fill of
       more than 256 beats wraps.
     - minor
     - Such a command is rejected, and a fill closes at its 256th beat.
     - ``protocol``: each rejection cause and the command after it
   * - A fault in the cycle of a clear is lost.
     - minor
     - Set wins over clear.
     - ``inject``
   * - Gated registers with a synchronous reset miss it.
     - minor
     - Clock gates are open during reset.
     - ``resets``, and the four-state reset check (Project checks)
   * - The checksum store and log wrap silently, and a byte-wise read of a
       256-bit word can straddle an overwrite.
     - minor
     - Write counts, and the word is latched at its first read.
     - ``ring``
   * - Injection into a masked position or idle tile is invisible, and "next
       result" is unclear during a rerun.
     - minor
     - Injection targets an unmasked position of the next command accepted.
     - ``inject``
   * - With one accumulator set a result costs about 45 cycles more, not 32.
     - minor
     - The specification states the measured figure.
     - ``workload`` at ACC_SETS = 1 (open, not planned)
   * - The requirements compare at drain, the plan right after the last step.
     - minor
     - The check starts the drain.
     - ``inject``
   * - After a rerun the checksum store can take results out of order.
     - minor
     - The store is written in drain order.
     - ``inject`` and ``ring``
   * - A 20 um north strip with the array exceeds the first outline height.
     - minor
     - The outline is derived again from the placed tile.
     - the floorplan check on the placed top (open)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A 256-beat fill enters buffer 0 and a command with K = 16 and keep
       clear starts early on it. Released at its check, the buffer would
       take the tail of the old panel as a new fill.
     - serious
     - A panel is released only when its fill has closed and every result
       that reads it has passed or failed twice. Surplus beats go to the same
       buffer.
     - ``protocol`` (test 3, release waits for a 256-beat fill under an early
       K = 16 result), and the buffer model
   * - A rerun waits for the computing result, which waits for operands that
       the L2 sends only after the failed result drains.
     - serious
     - On a mismatch the computing result is abandoned and restarted after
       the rerun.
     - ``protocol`` (tests 9 and 10, a rerun against a tail that the L2 sends
       only after the drain), and the buffer model
   * - The effect of a rejected command on its buffer and on the drain is not
       defined.
     - serious
     - A rejected command leaves its buffer as it was, has no drain beats and
       returns the status "rejected" in command order. An early-started
       command is abandoned when its fill closes short.
     - ``protocol`` (tests 5 to 8: a short fill under an early start, a start
       at a short close, a head rejection on a kept panel, decode rejections)
   * - A ring reply collides with the next forwarded frame.
     - serious
     - Every frame leaves a node exactly 16 ring cycles after it entered,
       answered or forwarded.
     - ``protocol``: a ring read followed after one idle cycle by a frame for
       the next node

Review of the revision
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The interface stated a ready latency of one cycle on the drain and
       status ports, while ``dr_ready`` high at edge n and low from n+1 still
       moves a beat at n+2 (``cmd_sts_*`` alike), so a sink built from the
       interface loses a word.
     - serious
     - The design is kept and the interface states the latency exactly:
       ready high at edge n allows a word at edge n+2, so a sink that drops
       ready keeps space for two more words.
     - ``backpressure`` and ``backpressure`` with ``+seed=2``: both sinks
       are three-word buffers emptied at random rates that raise ready only
       when every word still in flight fits, and the bench checks that valid
       at edge n+2 follows ready at edge n. Both runs pass. The sink check
       was seen to fail with one word of space less (``+sink_space=1``), as
       recorded in Bench sink with the stated ready latency.
