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
     - the floorplan check on the placed top of the RTL of commit 7749d8d at
       its frozen outline: 52.3% flat of a 142,920 um2 core (Project check
       runs, Placed top at its frozen outline)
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
     - the tile's ir check in its whole sign-off run after the ECO (SIGNOFF
       PASS, mxu_tile sign-off run), fed only at the 483 VDD and 483 VSS
       points where the top's M7 straps land: 0.36% on each rail against
       the tile's share of 0.5%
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
     - ``workload`` at ACC_SETS = 1 (``make bench-one-set``, outside CI):
       K = 256 results every 314 cycles, 58 more than with two sets, and
       all twelve runs pass, as Wadebridge-MXU specification, Sizing
       states.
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
     - the floorplan check on the placed top at the outline of 480.762 x
       300.780 um: all 14 items pass, with every pin on its edge, no
       channel over 10 um and no cell in a keep-out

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
   * - The column stages add 1,024 flops to the 14 core chains of 544 and
       545 flops, which then hold about 618 flops each, over the limit of
       600. Synthesis counted 1,342 added flops, 641 a chain.
     - serious
     - The core chain count is derived from the flop count with margin: 16
       chains of 560 and 561 (Wadebridge-MXU specification, Scan). The scan
       ports widen with ``SCAN_CHAINS`` to 81 bits.
     - the scan shift check (Project checks) on the next routed top (open,
       the revised netlist has not been stitched yet)
   * - The lower tiles' clock crosses the upper tiles on a wire whose driver
       is already a BUFx16f, with a slew of 520 to 549 ps. A straight 132 um
       M7 span gives about 45 ps, so a stronger driver does not cure it.
     - serious
     - The routed net went round the array on M4 and M5 (7.2 kohm), because
       M7 over the upper tiles is full of the lower tiles' signals. The top's
       clock trunk, placed by script, reaches the lower tiles' clock pins by
       an H-tree along the row channel.
     - sign-off's clock slew and the flat timing's clock slew figure on the
       next routed top (open)
   * - The interface stated a ready latency of one cycle on the drain and
       status ports, while ``dr_ready`` high at edge n and low from n+1 still
       moves a beat at n+2 (``cmd_sts_*`` alike), so a sink built from the
       interface loses a word.
     - serious
     - Both ports are valid/ready outputs in the usual sense: a word moves
       at an edge with valid and ready high and stays offered, unchanged,
       until then (Interface, Handshakes).
     - ``backpressure`` and ``backpressure`` with ``+seed=2``, whose sinks
       take a word only at an edge with valid and ready high and flag a word
       withdrawn or changed while offered (see the valid/ready row under
       Port and reset defects).
   * - The column stage makes the credit loop nine cycles. Eight credits give
       eight beats in nine cycles, 36 cycles for a result, and nine credits
       over eight FIFO entries can overwrite a beat.
     - minor
     - Nine credits and nine beat FIFO entries, with the check and drain
       tables a cycle later (Top level, Drain).
     - ``workload`` (``FIGURE result_cycles 256``), and ``backpressure`` and
       ``backpressure`` with ``+seed=2``, in which random ``dr_ready`` meets a
       sink with exactly the stated space and no beat is lost
   * - Sign-off counts the first and last flop of each core chain as port
       registers in ``func``. Stitched by location, they sit on any branch of
       the tree and widen the port registers' clock skew.
     - minor
     - The chains end on flops of the port registers' own subtree, which the
       top's scan stitching and clock trunk provide.
     - sign-off's port skew check (clocks) on the next routed top (open)
   * - The requirements ask for a valid/ready drain stream. A sink that takes
       a word only at an edge at which its ready is high, and holds ready at
       edges n-1 and n but not at n+1, loses the beats that move at n+1 and
       n+2. The status port behaves the same way.
     - serious
     - Both ports are valid/ready outputs. ``dr_ready`` and
       ``cmd_sts_ready`` hold the output registers (see Port and reset
       defects), within their 450 ps and 650 ps input budgets.
     - ``backpressure`` and ``backpressure`` with ``+seed=2``.
   * - The track budget pooled the north strip, the row channel and the south
       strip (45.9 um, about 1,400 tracks), although wires between the north
       strip's cells can use only the strip's 35.1 um, about 1,090 tracks.
       The collector still ORs all four column words.
     - serious
     - The budget counts the north strip alone and names what crosses each
       tile column boundary (Wadebridge-MXU specification, Floorplan).
       Whether the strip carries it is a layout matter judged at global
       routing. If it does not, the next step is to OR the column words
       along the strip, so that one 256-bit bus crosses each boundary.
     - global routing of the revised top: 88 overflows after ten rounds
       (2,421 in the first pass), none of them in a spot over ``u_drain``
       (Top with the drain column stages). Detailed routing of the revised
       top is open.
   * - The placement table put the upper tiles at y = 141.750, the origin
       for the former 8.1 um row channel, which leaves a north strip of
       31.59 um instead of 35.1 um.
     - minor
     - The table gives the revised top's floorplan: upper tiles at 138.240
       over a 4.590 um row channel, and SRAMs 3.504 um lower than before.
     - the floorplan of the revised top, which places every tile and SRAM at
       the table's origins
   * - The top's own flops are 88.1% gated (8,118 of 9,212), under 90%, and
       the specification did not say at which level the target is measured.
     - minor
     - The target is measured flat over the top and its eight tiles, and the
       top's own figure is given beside it (Top level, Clock gating).
     - the gated-flop share check (Project checks), which judges the top
       flat: 91.93% on the synthesized netlists of the revised RTL, 88.12%
       for the top's own flops
   * - The scan ports widen after RTL freeze, but ``SCAN_CHAINS``,
       ``TILE_SCAN_CHAINS`` and the bit of each chain were not given, so
       neither a scan testbench nor the SoC can connect the chains.
     - minor
     - Interface, Ports gives ``SCAN_CHAINS`` = 8 x 8 + 16 + 1 = 81 and the
       bits of the tile, core and ring chains.
     - the scan shift check (Project checks) on the next routed top, which
       traces every chain from its port (open)
   * - The status word "leaves" when ``cmd_sts_ready`` was high at the edge
       before, and the last beat is reported "one edge after it left". Read
       as moving at the port, both give a one-edge latency and a status one
       cycle late.
     - minor
     - Top level, Command path names the edges: the status is loaded into
       ``cmd_sts_data`` at the edge after ready was high and moves at the
       next, and a result is marked drained at the edge at which its last
       beat moves.
     - ``backpressure`` and ``backpressure`` with ``+seed=2``, which check
       every status word against ready two edges before
   * - The column stage's word registers are clocked only when a tile of the
       column answers. A word zeroed before the register would stay in a
       column that does not answer, and the OR in the collector would
       corrupt the next beat.
     - note
     - The stage zeroes each word at its output with the tile's answer flag,
       registered on an ungated clock, as the RTL does (Top level, Drain).
     - every bench run, since each drains random data and compares every
       beat with the model. On a scratch copy of the column stage that zeroes
       before the register, all twelve runs fail on drain beats.
   * - The request formula names a lower request for word -1 at k = 0 and an
       upper request of tile 8 at k = 32.
     - note
     - Neither request is issued, as Top level, Drain now says and the
       drain collector does.
     - the drain request check (Project checks, in CI), which requires at
       the tile pins that every drain asks each tile for words 0 to 7
       exactly once: 345 drains of ``review``, ``protocol``, ``resets`` and
       ``backpressure`` pass. It failed on a collector that also asks tile 7
       for word 7 in request cycle 0.
   * - The rate below K of about 61 was given as "about 61" cycles, and the
       text allowed 60 or 61.
     - note
     - Top level, Latencies gives the measured rate: one result every 61
       cycles for K = 1, 16, 60 and 61, and every 62 cycles for K = 62.
     - ``protocol``: back-to-back results on one kept panel leave exactly 61
       cycles apart for K = 1, 16, 60 and 61 and 62 cycles apart for K = 62.
       The check failed at 62 cycles on a check unit that decides a cycle
       late.
   * - The added flops were given as 1,342, while the parts named (four
       column stages of 259 and one FIFO entry of 257) make 1,293, and the
       1,036 column stage flops read as if they came on top of the 9,212.
     - note
     - Wadebridge-MXU specification, Scan splits the 1,342 into the column
       stages, the ninth FIFO entry, the request pipeline and the FIFO
       pointers, and Top level, Clock gating says that the 9,212 include the
       column stages.
     - the gated-flop share check, which counts 9,212 top flops on the
       synthesized netlist of the revised RTL. The split was counted by
       register name against the first-pass netlist.
   * - ``TILE_CHECK_DELAY`` had no value, and Top level used it for the check
       start (L+4) while Tile uses it for the first request on the pins
       (L+6).
     - note
     - Tile gives ``TILE_CHECK_DELAY`` = 6 and ``TILE_DRAIN_LATENCY`` = 4 as
       in ``mxu_pkg``, both at the tile pins. Top level starts the check two
       cycles before its first request reaches the pins.
     - the tile bench (``mxu_tile_tb``, ``+seed=1``, ``+seed=2`` and
       ``+seed=3 +withhold_early``), which asks for the check words from
       L + ``TILE_CHECK_DELAY`` on. All three pass on the RTL of commit
       700c10d.
   * - Top level, Latencies called its figures measured without the RTL they
       were measured on. Protocol directed test 4 is timed from the check,
       which now decides a cycle later, so a bench with a fixed offset would
       miss the case of a pass in the cycle that writes beat 2.
     - note
     - The figures were measured again on the RTL of commit 700c10d for
       K = 1, 16 and 256 and agree with the tables, which Top level,
       Latencies now says. The bench sweeps beat 2 of test 4 over 28
       timings, so the later decision needs no change there.
     - ``protocol`` test 4: on the revised RTL the pass drops the hold from
       12 cycles after the write of beat 2 to 15 cycles before it, a cycle
       earlier at each timing and in the same cycle at one of them, as a
       monitor kept out of the repository showed. ``protocol`` also checks
       the figures at the ports for K = 1, 16 and 256: first beat at K+38,
       last beat at K+69 and status at K+72, exactly. It failed a cycle late
       on a check unit that decides a cycle late. The step reads (3 and K+2)
       lie inside the design and are not checked.
   * - Global routing of the revised top: the worst setup path runs from
       the drain collector's check word registers (``check_upper`` and
       ``check_lower`` of ``u_drain``, in the north strip) into the check
       unit, through a residue addition, the canonical mapping and the
       column and word selects into the row and column vectors. The logic
       is about 12 to 13 gate levels (650 to 750 ps at SS with LVT and RVT
       cells), and the registers stand up to 360 ps of wire apart, because
       the check unit also feeds the checksum store in the south-west
       corner. With 30 ps of uncertainty, about 24 ps of setup and 77 ps
       from clock to output, that does not fit in 1000 ps.
     - serious
     - The check unit registers the check words with their valid, word and
       column qualifiers in a stage beside its residue adders, so the long
       wire ends on a register. The vectors are summed without making each
       step canonical and are made canonical at the checksum store. The
       syndromes, the state machine and every port keep their timing. The
       stage adds 260 flops, 259 of them on the vector gate, and the 16
       core chains grow to 576 and 577 flops (Wadebridge-MXU
       specification, Scan). The last check word reaches the vectors two
       edges before the row word is stored (Top level, Check).
     - all twelve bench runs, among them ``protocol`` with the figures of
       Top level, Latencies (K+38, K+69, and K+71 at the time) unchanged, and the stored
       words read back after passes, reruns (``inject``), second failures
       (``faults``), back-to-back results and sums at multiples of 2^16-1
       (``review``). A Yosys SAT proof on a scratch module found the
       canonical sum of four 16-bit words the same for every input whether
       it is made canonical at each step or only at the end. A monitor kept
       out of the repository saw 703 row words, 151 of them after a rerun,
       each row word written two edges and each column word three edges
       after the last vector update, and no check word reaching the vectors
       within 51 edges after a column word. A scratch copy whose words
       reach the vectors two edges later still passes ``review``,
       ``inject`` and ``workload``, and one three edges later fails
       ``masks``, ``ring``, ``inject`` and ``faults`` on the stored words.
       Coverage (100% of lines and branches at both levels), the drain
       request check and the four-state reset check pass, and the mutant
       check catches 29 of 30 mutants and 19 of 20 in control logic, whose
       survivors are the two changes that Mutants lists as open (drawn now
       as 23 and 108). The path at global routing of the revised top is
       open.

Port and reset defects
----------------------

These cases were worked through the revised RTL after the top had been laid
out. Each fix went into the RTL or the scan step, and every case below fails
on the RTL and flow of commit f184a5d.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Four commands, K = 4, on buffers 0, 1, 0, 1 with 4-beat panels, and
       ``dr_ready`` and ``cmd_sts_ready`` high at two edges and low at the
       next two. With the registered ready, ``dr_valid`` and
       ``cmd_sts_valid`` were high only at edges at which ready was low, so
       a sink that takes a word at valid and ready took 0 of the 128 beats
       and 0 of the 4 statuses.
     - serious
     - The drain collector and the status FIFO load their output registers
       when the port is empty or its ready is high, and hold the word with
       valid high until an edge with ready high. The drained report follows
       one edge after the last beat moves, so the status moves at K+72, and
       kept-panel results come every 62 cycles up to K = 62 (Top level,
       Latencies). A window entry is freed when its status is loaded, and
       counts for ``cmd_ready`` from the next edge.
     - ``backpressure`` and ``backpressure`` with ``+seed=2`` (the pattern
       of two edges high and two low, every beat and status checked at an
       edge with ready high, no offered word withdrawn or changed, and a
       closing phase in which both sinks hold ready low until they see
       valid), and all twelve bench runs with standard valid/ready sinks.
       The status FIFO takes ``cmd_sts_ready`` as the last select before
       the registers it changes (``mxu_status_select``), proved equivalent
       to the FIFO before it register by register; it stands in a file
       of its own, with the same netlist. On the current layout (run W)
       sign-off's setup passes at every corner (worst +7.3 ps at SS,
       elsewhere); in the flow's timing of the same layout the paths from
       ``cmd_sts_ready`` have +19.1 ps (``cmd_sts_valid``) and more, and
       those from ``dr_ready`` +13.8 ps (the drain's output clock gate).
   * - The design idle with ``fault`` high, ``core_rst_n`` falling so that
       edge f samples it low first, and a command and a load beat offered
       from edge f on. ``cmd_ready`` and ``ld_ready`` were cleared by the
       same synchronized reset as the logic behind them, so a command and a
       beat were taken at f+2, the edge at which the registers behind them
       were reset.
     - serious
     - The core domain's reset is the synchronizer's output registered once
       more, and ``cmd_ready`` and ``ld_ready`` take the synchronizer's
       output itself, one edge earlier. The readies are low from f+3, the
       edge at which the registers are reset (``fault`` falls after it), to
       the end of the reset (Interface, Resets).
     - ``resets``: no command or beat is taken at or after the edge at
       which ``fault`` falls, and the design works normally after the
       reset.
   * - Both resets at their minimum lengths from power-up, with the ring
       node's registers and its reset synchronizer in a state that raises a
       request: the node wrote 0x00000003 to INJECT at 19.9 ns before its
       own reset acted, the core side, out of reset at 20.5 ns, took it,
       and the next command drained C[0][0] with bit 0 inverted. From
       unknown state, with ``core_rst_n`` low from 2.25 to 22.25 ns and
       ``ring_rst_n`` from 18.4 to 68.4 ns, the crossing's ``armed`` and
       ``busy`` became unknown, and with them every control output.
     - serious
     - The crossing synchronizes ``ring_rst_n`` to ``core_clk`` and clears
       ``armed`` while it is low, so a request raised more than 2 ns after
       the pin falls is not taken until the pin is high and the request line
       has been seen low. At power-up ``ring_rst_n`` must be low no later
       than ``core_rst_n`` rises (Interface, Resets), so the core side is
       still in reset when the node's power-up state can raise a request.
     - ``resets`` starts from that power-up state and checks that INJECT
       reads 0 and the result is correct, and the four-state reset check
       runs the case from unknown state (Project checks).
   * - A capture after a scan load ran with both domains in reset. Each
       synchronizer stage's scan input was tied low, and every stage stores
       the true reset level, so after any shift edge both synchronized
       resets were low for the first capture edges and every register with
       a reset captured its reset value.
     - serious
     - The top's scan step ties the stages of each synchronizer of a reset
       pin, and the core reset's delay register, to the value that each
       holds with the pin high, worked out from the inverters on the way
       (Ring node and crossing, Crossing registers).
     - the scan check, which now follows the load with one capture edge
       and checks both synchronized resets high at it (Project checks).
