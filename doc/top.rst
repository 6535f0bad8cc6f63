Top level
=========

``mxu_top`` holds the eight tiles, the six SRAMs and the units that feed and
drain them. Every unit below is one module in ``rtl/`` and runs on
``core_clk``, except the ring node and the ring side of the crossing. This
page gives the pipelines cycle by cycle, the sizes of the queues and
buffers, the latencies and the clock gates, so that you can relate a port
event to the cycle in which the design acts on it. Cycle n is the
``core_clk`` period that ends at rising edge e(n), as in Ring node and
crossing.

Units
-----

==================== ======================= =====================================================
Unit                 Module                  Contents
==================== ======================= =====================================================
command unit         ``mxu_command_unit``    input stage, decode, four queue entries and the skid
                                             entry, INJECT arming
order window         ``mxu_status_fifo``     one entry for every command from acceptance until its
                                             status leaves, check pointer, status output
load writer          ``mxu_load_writer``     input stage, 4-beat skid, fill step, bank ports of
                                             both buffers for writes and reads
buffer manager       ``mxu_buffer_manager``  state, written steps, consumed mark, hold and release
                                             order of each buffer, fill target
step sequencer       ``mxu_sequencer``       start, current result, rerun, abandon and restart,
                                             result record of each set, read stage
operand feeders      ``mxu_feeder``          SRAM output register, masking, feeder copies and step
                                             control for each tile, ``step_active_early``
drain collector      ``mxu_drain_collector`` word requests to the tiles, capture, beat assembly,
                                             beat FIFO and credits, drain port
drain column stages  ``mxu_drain_column``    answer registers of the two tiles of one physical
                                             column, four instances inside the drain collector
check unit           ``mxu_check_unit``      check delay, check word stage, checksum vectors,
                                             syndromes, retry, fault, retry log and checksum
                                             store writes
register file        ``mxu_reg_file``        registers, SRAM reads for the ring, CHK_DATA latch
SRAM wrappers        ``mxu_sram_operand``,   one macro each
                     ``mxu_sram_checksum``,
                     ``mxu_sram_log``
==================== ======================= =====================================================

The ring node, the crossing and the two reset synchronizers are described in
Ring node and crossing. Each tile gets its ``rst_n`` from its own register,
loaded from the synchronized core reset.

Step pipeline
-------------

The sequencer decides in cycle c to read step k. The step then moves as
follows, and every tile has it on its pins in cycle c+4, which is cycle n of
the tile's step pipeline (Tile, Step pipeline).

===== ====================== ===========================================================
Cycle Place                  Action
===== ====================== ===========================================================
c     sequencer              issue decision, loaded at e(c) into the bank port registers
                             and the read-stage control
c+1   operand banks          address and enable on the SRAM pins, read at e(c+1)
c+2   beside the banks       SRAM data out, bank select, loaded at e(c+2) into the SRAM
                             output register. ``step_active_early`` and the feeder gate
                             enables are loaded at e(c+2)
c+3   north strip            masking of the SRAM output register, loaded at e(c+3) into
                             the feeder copy and step control of each tile.
                             ``step_active_early`` is on the tile pins
c+4   tile pins              the step is on the tile pins
===== ====================== ===========================================================

The step control (valid, first, last, set, row and column enables, injection)
travels in the same stages as the data. Step k of buffer b is read from bank
k mod 2 at address 128b + k/2. A tile is active for a step when it has at
least one enabled row and one enabled column. Only the feeder copy of an
active tile is clocked, but the step control of every tile is loaded for
every step.

A command starts when it reaches the head of the queue, its buffer is FILLING
or FULL and not consumed, a set is free, and neither a result nor a rerun
occupies the sequencer. The start is decided from the registered buffer
state, and the command sends its step 0 in the same cycle. The first beat of
a panel that is taken at the load port at e(0) is written at e(2), and a
waiting command then reads it in cycle 3. A command that follows a result
reads its step 0 in the cycle after that result's last step. A reader that
starts on a fill opened in the cycle before stays one step behind the writer,
in the other bank, so the two do not meet.

Load path
---------

The load port is sampled by the input stage, whose data registers are gated
by the ready of the same cycle. A beat taken at e(n) is in the input stage in
cycle n+1 and in the skid from e(n+1). The writer takes the skid head, writes
it at the next step of the open fill, or opens a fill on the target that the
buffer manager names, and waits one cycle when the read of that cycle uses
the same bank.

``ld_ready`` is a register. It is high after e(n) when the skid could take a
beat at e(n+1) as well as one taken at e(n), and the fill of the next beat
has a buffer. A beat that closes a fill is seen in the input stage one cycle
after it was taken, so when no buffer qualifies for the next fill, at most one
beat of that fill is taken and waits in the skid before ``ld_ready`` falls.
``ld_ready`` rises at the third edge after the core reset ends. It takes the
early reset of the core synchronizer (Reset).

Command path
------------

The command port is sampled in the same way. A command taken at e(n) is
decoded in cycle n+1 and gets its entry in the order window at e(n+1). A
command that passes decode also takes a queue entry. The queue has the skid
entry and four more, so five commands that pass decode can wait for the
sequencer. The window has eight entries, which cover the queue, the results
in the sets and the statuses that wait for the status register. ``cmd_ready``
falls when either could not take a command at the next edge as well as one
taken at this edge. A window entry freed at this edge is not counted until
the next, so that ``cmd_sts_ready`` stays off the path to ``cmd_ready``.

The window keeps the command order. The sequencer marks an entry started or
rejected, the check unit writes the result code, and the drain collector
marks it drained at the edge after the one at which its last beat moves on
the drain port. The oldest entry, once finished, is loaded into
``cmd_sts_data`` at an edge at which the status register is empty or
``cmd_sts_ready`` is high, and the load frees its window entry. The status
then waits with ``cmd_sts_valid`` high until an edge with ``cmd_sts_ready``
high. The status of a result therefore moves at the earliest three edges
after its last drain beat. The window's registers that a load changes (the
done flags, the read pointer, the count and ``cmd_sts_valid``) take their
next state for each value of ``cmd_sts_ready``, which selects between the
two in one gate before them (``mxu_status_select``, kept whole in
synthesis), so that the input meets its 650 ps budget. No result starts its
check while four entries that the check pointer has passed wait for the
port. A finished entry that the check pointer has not reached, such as a
rejection behind the result in check, is not counted, because it cannot
leave before that result drains.

Check
-----

Only the oldest outstanding result is checked, and only after the older one
has drained. The check starts two cycles before its first request reaches
the tile pins, and that request comes ``TILE_CHECK_DELAY`` cycles after the
last step of its set was on the pins (Tile, Check and drain words). The check
asks the two tiles of one physical column at a time for word 8 and then word
9, in eight consecutive cycles. The check unit loads the syndromes of word
9 straight from the collector's capture registers. The residues of both
words first go into a stage register beside the residue adders and are
added modulo 2^16-1 into the row and column checksum vectors one cycle
later. Row checksum 4r+i is the sum of R_i of tiles (r, 0) and (r, 1), and
column checksum 8c+j the sum of C_j of the four tiles of column c. The
vectors hold the shadow's residues, which equal the accumulator sums of a
result that passes.

The vectors are summed without making each step canonical, so an entry
that stands for zero can hold 0x0000 or 0xFFFF. The addition with
end-around carry gives the right residue from either form. The words are
made canonical only where they leave the check unit for the checksum store,
which therefore receives exactly the words that a canonical sum would give.

With L the cycle of the last step on the tile pins:

======= =========================================================================
Cycle   Action
======= =========================================================================
L+4     check start
L+6     first check request on the tile pins
L+13    last check request on the tile pins
L+19    last check word in the capture registers, syndromes complete at e(L+19)
L+20    summary: the lowest failing tile, the failing-tile count and its syndrome.
        The last check word is in the stage register, vectors complete at e(L+20)
L+21    decision on the registered summary
L+22    on a pass or a second failure, row word written to the store at e(L+22)
L+23    column word written at e(L+23)
======= =========================================================================

On a pass, or on a second failure, the decision cycle drops the hold, writes
the result code into the window and starts the drain, and the checksum store
is written in the next two cycles (row word, then column word). The vectors
are complete two edges before the row word is written. The next check
cannot change them before its own check words arrive, which follow the
drain that the decision starts, so both words are stored from the same
result. A first failure writes a log entry and reruns the result into the
same set. Nothing is stored then, and the check of the rerun loads every
vector entry again. The sequencer stops for that cycle, the rerun sends its
first step in the next, and a computing result restarts from step 0 after
the rerun. A second failure also writes a log entry and sets ``fault``. The
buffer is released at the edge after the hold reaches 0 if its fill has
closed, which for a result that kept the sequencer busy is 26 cycles after
its last read.

Drain
-----

The collector asks for the data words of a result in drain order. In request
cycle k (0 to 32) it asks tile 2(k/8) for word k mod 8 and tile
2((k-1)/8)+1 for word (k-1) mod 8, so that the lower tile of a physical
column runs one word behind the upper one. The lower tile is not asked at
k = 0, nor the upper tile at k = 32. Every request cycle from k = 1 on
then completes one beat: an even word is held for a cycle and joined to the
odd word that follows it.

The answers of the two tiles of physical column p are registered in a column
stage of their own, ``u_drain/gen_column[p].u_column``, which stands in the
north strip above that column. A tile's word therefore travels only from its
pins to the strip above it in one cycle, and the column stage sends it along
the strip to the collector in the next. The stage's word registers are
clocked only in a cycle in which a tile of the column answers, so they can
still hold an older word. Each word is therefore zeroed at the stage output
unless the tile's ``drain_valid``, registered at the same edge on an ungated
clock, is high. The collector ORs the four column words and swaps the upper
and lower word where the request cycle asks for it. Check words take the same
path.

With d the cycle in which a request is decided:

===== ================ ==================================================================
Cycle Place            Action
===== ================ ==================================================================
d     collector        request decision against the credits, loaded at e(d) into the
                       tile request registers
d+1   tile pins        request on the tile pins
d+5   tile pins        ``drain_valid`` and ``drain_data``, loaded at e(d+5) into the
                       column stage above the tile
d+6   column stage     column words ORed and ordered, loaded at e(d+6) into the capture
                       registers
d+7   collector        beat written at e(d+7) into the beat FIFO
d+8   collector        FIFO head loaded at e(d+8) into ``dr_data`` when the output
                       register is empty or ``dr_ready`` is high at e(d+8)
d+9   drain port       ``dr_valid`` high, the beat moves at e(d+9)
===== ================ ==================================================================

The beat FIFO has nine entries and the collector nine credits. A request
cycle that completes a beat takes a credit, and a beat leaving the FIFO gives
it back. A credit taken in request cycle d can be taken again in request
cycle d+9 at the earliest, so nine credits keep a sink that holds
``dr_ready`` high at one beat per cycle (eight would give eight beats in nine
cycles, 36 cycles for a result). Every beat that holds a credit has an entry
of its own, and the output register holds its beat until ``dr_ready`` is
high, so a sink that drops ``dr_ready`` in any cycle never loses a beat.
``dr_ready`` reaches the FIFO's read pointer, the credits and the output
register's load enable in the same cycle, within its 450 ps input budget. The set is freed at the last request cycle, and the next result may
send its first step into it from the next cycle on.

Latencies
---------

These figures were measured in a simulation of the RTL of commit 6cea2f6
with K = 1, 16 and 256, full masks, ``dr_ready`` and ``cmd_sts_ready`` held
high and the load stream never stalled. They are counted in cycles from the
edge that takes the first beat of the panel, with the command already
waiting.

=========================================== =================
Event                                       Cycle
=========================================== =================
step 0 read                                 3
last step of a K-step result read           K+2
first drain beat moves                      K+38
last drain beat moves, with ``dr_last``     K+69
status word moves                           K+72
=========================================== =================

From the last step read to the last drain beat is 67 cycles. With
``ACC_SETS`` = 2 and operands streamed for every result, K = 256 results
follow each other every 256 cycles. For small K the check and the drain set
the rate, because the next check starts three cycles after the last beat of
the older result. Back-to-back commands on one kept panel then leave a
result every 62 cycles for K = 1, 16, 60, 61 and 62. From K = 62 on the
steps set the rate.

Register file
-------------

The register file answers a request from the crossing with ``reg_done`` in
the next cycle. A read of LOG_DATA or CHK_DATA0 waits while the check unit
writes the same SRAM, reads in the next free cycle, and is answered in the
cycle after the read. The check unit writes at most two store words in a row,
so ``reg_done`` comes at most five cycles after ``reg_req``.

Clock gating
------------

Every gate is an instance of ``mxu_clock_gate`` with its test enable on
``scan_en``. Every enable is a register that is loaded in the cycle before the
edge that it gates, and every enable register is set while the core domain is
in reset, so that every gate is open during reset.

=================== ==================================== ===================================================
Gate                Registers                            Enable, loaded in the cycle before
=================== ==================================== ===================================================
command input       command input stage                  ``cmd_ready`` of the next cycle
command queue       queue entries                        ``cmd_ready``
load input          load input stage                     ``ld_ready`` of the next cycle
load skid           skid entries                         ``ld_ready``
write data          SRAM write data register             the skid holds a beat
record              result records                       the queue holds a command
memory stage        memory-stage step control            a step read
SRAM output         SRAM output register and its control a step in the memory stage
step control        tile step control copies             a step in the output stage
feeder (eight)      feeder copy of one tile              a step for which the tile is active
tile requests       tile request words and sets          the request engine is busy
drain column (four) answer registers of one physical     a tile of that column answers in the next cycle
                    column
drain capture       capture registers                    a column stage holds a word in the next cycle
drain hold          even-word register                   an even word captured in the next cycle
beat FIFO (nine)    one FIFO entry                       a beat written into that entry in the next cycle
drain output        ``dr_data``                          the FIFO holds a beat
checksum vectors    check word stage, row and column     a check word in the capture registers in this or
                    vectors, syndromes, summary          the next cycle
checksum latch      CHK_DATA latch                       a CHK_DATA0 read of the store
=================== ==================================== ===================================================

The target of at least 90% gated flops is measured flat, over the top's own
flops and those of its eight tiles, as the project's gated-flop check
(Project checks) measures it. A flop counts as gated when its clock pin is
driven by a clock gate. The netlists of the flow's synthesis (``make synth``
of each level, Yosys with the tile and the SRAMs as black boxes at the top)
held 46,988 flops before the check word stage: 37,776 in the eight tiles
(35,080 gated) and 9,212 in the top (8,118 gated). The four column stages
hold 1,036 of the top's flops, of which 1,024 are gated. The check word
stage adds 260 flops to the top, all on the vector gate except its valid
flag, as a Yosys synthesis of the top's RTL with and without the stage
counts them. This gives 9,472 flops in the top (8,377 gated) and 47,248 in
all, of which 91.98% are behind a gate. The top's own flops alone reach
88.44%, because its control registers and the ring domain run ungated. The
check is repeated on the placed and routed netlists.

Reset
-----

The core reset reaches every top register through its synchronizer and one
more register, so the outputs follow it at the fourth edge after
``core_rst_n`` changes. From then on until the reset ends,
``cmd_sts_valid``, ``dr_valid``, ``dr_last`` and ``fault`` are low.
``cmd_ready`` and ``ld_ready`` take the early reset, the synchronizer's own
output, one edge ahead of the rest. They are therefore low from the third
edge after ``core_rst_n`` falls, so that neither port takes a word at an edge
at which the registers behind it are reset, and they rise at the third edge
after ``core_rst_n`` rises, when the logic behind them leaves reset. The tiles see their reset
one edge later. Data registers, the SRAM output, the feeder copies, the queue
and window contents, the drain column stages' words and the beat FIFO have no
reset, because a valid flag that is reset qualifies each of them.
