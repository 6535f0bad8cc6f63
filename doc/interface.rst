Interface
=========

Wadebridge-MXU computes a 16x16 INT32 result C from an operand panel A
(K steps of 16 signed bytes, one per row) and a panel B (K steps of 16 signed
bytes, one per column):

   C[i][j] = sum over k < K of A[k][i] x B[k][j]

Products are signed 8-bit by 8-bit and the sum wraps as two's-complement
INT32. A row i whose row mask bit is 0 or a column j whose column mask bit is
0 reads as zero. This page gives what you see at the ports and in the
registers of ``mxu_top``, with every rule that a testbench needs. All cycles
are ``core_clk`` cycles unless a ring cycle is named.

Ports
-----

============== ===== ============ ========== =====================================
Port           Dir   Width        Clock      Meaning
============== ===== ============ ========== =====================================
core_clk       in    1                       core clock, 1.0 GHz
core_rst_n     in    1            async      core domain reset, active low
ring_clk       in    1                       register ring clock, 100 MHz
ring_rst_n     in    1            async      ring domain reset, active low
cmd_valid      in    1            core_clk   command offered
cmd_ready      out   1            core_clk   command accepted at this edge
cmd_data       in    64           core_clk   command word
cmd_sts_valid  out   1            core_clk   status word offered
cmd_sts_ready  in    1            core_clk   status sink ready
cmd_sts_data   out   16           core_clk   status word
ld_valid       in    1            core_clk   load beat offered
ld_ready       out   1            core_clk   load beat accepted at this edge
ld_data        in    256          core_clk   load beat, one step of A and B
ld_last        in    1            core_clk   last beat of a fill
dr_valid       out   1            core_clk   drain beat offered
dr_ready       in    1            core_clk   drain sink ready
dr_data        out   256          core_clk   drain beat, eight INT32
dr_last        out   1            core_clk   last (32nd) beat of a result
fault          out   1            core_clk   a result failed its check twice
ring_in_valid  in    1            ring_clk   ring byte valid
ring_in_data   in    8            ring_clk   ring byte
ring_out_valid out   1            ring_clk   ring byte valid
ring_out_data  out   8            ring_clk   ring byte
scan_en        in    1                       scan shift enable, 0 in functional mode
scan_in        in    SCAN_CHAINS             scan chain inputs
scan_out       out   SCAN_CHAINS             scan chain outputs
============== ===== ============ ========== =====================================

Every output is driven by a register. Every input is read by a register with
no logic between the pin and the register, except ``cmd_sts_ready`` and
``dr_ready``, which also hold the status and drain output registers.

The scan ports carry every chain of the macro. ``SCAN_CHAINS`` is set in
``mxu_pkg`` as 8 x ``TILE_SCAN_CHAINS`` + ``CORE_SCAN_CHAINS`` +
``RING_SCAN_CHAINS`` = 8 x 8 + 16 + 1 = 81, and the bits of ``scan_in`` and
``scan_out`` belong to the chains as follows.

============ ==================================== ============
Bits         Chains                               Clock
============ ==================================== ============
8t to 8t+7   tile t = 2r + c, on its own ports    core_clk
64 to 79     core chains of the top               core_clk
80           ring chain                           ring_clk
============ ==================================== ============

Handshakes
----------

All four streams are valid/ready in the usual sense. A word moves at each
rising edge at which both valid and ready are high. The source holds valid
and the data until that edge.

On the command port and the load stream you are the source. ``cmd_ready`` and
``ld_ready`` come from registers, so each port has a skid entry behind it that
takes the word offered in the cycle in which ready falls.

On the status port and the drain stream the design is the source. A word
offered while ready is low stays offered, with ``cmd_sts_valid`` or
``dr_valid`` high and ``cmd_sts_data``, or ``dr_data`` and ``dr_last``,
unchanged, until an edge at which ready is high. After that edge the port
shows the next word or drops valid. With ``dr_ready`` held high, one beat
moves at every edge at which a beat is ready.

Command word
------------

====== ========== ==================================================
Bits   Field      Meaning
====== ========== ==================================================
7:0    tag        returned in the status
8      buffer     operand buffer that the command reads (0 or 1)
9      keep       keep the buffer FULL after this command
15:10  reserved   must be 0
24:16  depth      K, the number of steps, 1 to 256
31:25  reserved   must be 0
47:32  row mask   bit i set computes row i, clear reads row i as zero
63:48  col mask   bit j set computes column j, clear reads it as zero
====== ========== ==================================================

A command is rejected when a reserved bit is set, when K is 0 or above 256, or
when the fill of its buffer closes with fewer than K steps. A rejected command
has no drain beats and returns the status code "rejected" in its place in the
command order. It never changes its buffer, so a FULL buffer stays FULL with
its panel and a filling buffer goes on filling. A command that had started
early on a filling buffer is abandoned when that fill closes short, and its
accumulator set is freed.

The command queue holds four commands behind the skid entry. A command
rejected at decode takes no queue entry, only its place in the status order.
The order window holds eight commands. A command takes its entry at the edge
after the one that takes it from the port, and frees it at the edge that loads
its status into ``cmd_sts_data``. ``cmd_ready`` is low while the window could
not take one more command, and an entry freed at an edge counts for it from
the next edge. A status that waits in ``cmd_sts_data`` for
``cmd_sts_ready`` holds no entry, so up to nine commands can be outstanding,
from the edge that takes them until the edge at which their status moves.

Status word
-----------

====== ========== ===================================================
Bits   Field      Meaning
====== ========== ===================================================
7:0    tag        tag of the command
9:8    code       0 done, 1 done after retry, 2 fault, 3 rejected
12:10  tile       first failing tile (t = 2r + c), 0 for done and rejected
15:13  reserved   0
====== ========== ===================================================

For "done after retry" the tile is the lowest-numbered tile that failed the
first check. For "fault" it is the lowest-numbered tile that failed the second
check. Statuses leave in command order, one for every accepted command. The
status of a drained result is loaded into ``cmd_sts_data`` no earlier than two
edges after the edge at which its last drain beat moves. The status FIFO
holds four words, and while it is full no further result starts its drain. A
status enters the FIFO once it is finished and the status of every older
command has entered it, so the status of a rejected command that waits behind
an older result still in flight does not count towards the four words.

Load stream
-----------

A load beat is one step. Bits 127:0 hold A (byte i is row i) and bits 255:128
hold B (byte j, bits 128+8j+7:128+8j, is column j). Consecutive beats fill
one operand buffer at steps 0, 1, 2 and so on. ``ld_last`` on a beat closes
the fill, and its depth is the number of beats including that one. A fill
also closes by itself at its 256th beat, whatever ``ld_last`` says, and the
next beat starts a new fill.

A fill goes to a buffer that is EMPTY and held by no result. When both
buffers qualify, it goes to the one that was released first, and after reset
this is buffer 0. While no buffer qualifies, ``ld_ready`` is low. The beat
after the one that closes a fill may still be taken before ``ld_ready``
falls, and it then waits in the skid until a buffer qualifies. Buffer
ownership, the keep bit, the early start on a filling buffer, and release are
specified in Buffer ownership and replay (Protocol page). In short:

* A command on buffer b starts when b is FILLING or FULL and no earlier
  command with the keep bit clear has taken the panel.
* The command reads step k only after step k has been written, and inserts a
  bubble otherwise.
* A panel taken by a command with the keep bit clear is released, and its
  buffer becomes EMPTY, once its fill has closed and every result that reads
  it has passed its check or failed it twice. Beats after step K-1 still go to
  the same buffer until the fill closes.
* With the keep bit set, the panel stays FULL for later commands on the same
  buffer, which start at once.

The load skid holds four beats.

Drain stream
------------

Each accepted command that is not rejected produces exactly one result of 32
beats, and results leave in command order. Beat n (0 to 31) holds row n/2,
columns 8(n mod 2) to 8(n mod 2)+7, with column 8(n mod 2)+m in bits
32m+31:32m. ``dr_last`` is high on beat 31. A result that failed its check
twice is drained all the same, with the values of its second attempt, and its
status says "fault".

Check, retry and fault
----------------------

Each tile keeps row and column residues of its accumulators modulo 2^16-1 in a
shadow checker that runs two cycles behind the grid on the same operands. The
drain of a result starts with its check, in which every tile compares its
accumulator sums with its residues and returns a 12-bit syndrome and its
partial residues.

* When every syndrome is zero, the result drains.
* On a first mismatch the design writes a retry log entry, discards the
  result and computes it again from its held buffer. A result that was
  computing at that moment is abandoned and restarted from its first step
  after the rerun, so that the drain order is kept.
* On a second mismatch it writes a second log entry, sets ``fault`` and
  drains the result with the status "fault".

``fault`` stays high until it is cleared by a ring write to FAULT_CLEAR or by
the core reset. When a new fault and a clear fall on the same edge, ``fault``
stays high.

Checksum store
--------------

For each result, in drain order, the design writes two 256-bit words into the
checksum store: the row checksums and then the column checksums. Result n
since the core reset uses words 2(n mod 32) and 2(n mod 32)+1. Bits
16i+15:16i of the row word hold the checksum of row i, the sum of C[i][j] over
all 16 columns modulo 2^16-1, canonical (0xFFFF is written as 0x0000). The
column word holds the column checksums in the same way. Rejected commands
write nothing. The words are formed from the shadow's residues, which equal
these checksums for every result that passes its check. For a result that
failed twice they are the checksums of the products that the shadow saw.

Retry log
---------

Each mismatch writes one 28-bit entry at address (LOG_COUNT mod 64), and
LOG_COUNT then counts up.

====== ========== ===================================================
Bits   Field      Meaning
====== ========== ===================================================
7:0    tag        tag of the command
10:8   tile       lowest-numbered failing tile
11     attempt    0 first check, 1 check of the rerun
23:12  syndrome   that tile's syndrome: bits 3:0 rows, bits 11:4 columns
27:24  tiles      number of failing tiles, 1 to 8
====== ========== ===================================================

Register ring
-------------

The register ring is a byte-wide daisy chain on ``ring_clk``. A frame is
exactly eight bytes with ``ring_in_valid`` high, and at least one cycle with
``ring_in_valid`` low must follow each frame.

==== =================================================================
Byte Request frame
==== =================================================================
0    bit 7 reply (0 in a request), bits 6:0 hop count
1    operation: 0x01 read, 0x02 write
2    register address
3-6  write data, little-endian (byte 3 holds bits 7:0)
7    check byte: XOR of bytes 0 to 6
==== =================================================================

Every frame leaves a node exactly 16 ring cycles after it entered: byte m of a
frame that enters in ring cycle n leaves in cycle n + 16 + m. A request with
hop count 0 is for this node. The node executes it and sends, in the same
slot, a reply frame with byte 0 = 0x80, byte 1 the reply code, byte 2 the
address, bytes 3 to 6 the read data (zero for a write) and a new check byte. A
request with a hop count above 0 is forwarded with the hop count one lower and
a new check byte. A reply frame (bit 7 of byte 0 set) is forwarded unchanged.

===== ================================================================
Code  Reply
===== ================================================================
0x00  done
0x01  core domain in reset, no access made
0x02  no register at that address, or a write to a read-only register
0x03  unknown operation
===== ================================================================

A frame that is shorter or longer than eight bytes, or whose check byte is
wrong, is dropped whole. Nothing of it leaves the node and nothing reaches the
core domain. After its own reset a node ignores its input until it has seen
one cycle with ``ring_in_valid`` low.

Registers
---------

Registers are 32 bits wide and live in the core domain. A read returns the
register as it was before the core edge that takes the request.

======== ============ ====== =================================================
Address  Name         Access Contents
======== ============ ====== =================================================
0x00     ID           R      0x4D585501
0x01     CONFIG       R      bits 1:0 ACC_SETS
0x02     STATUS       R      bit 0 fault, bit 1 idle, bit 2 injection armed
0x03     FAULT_CLEAR  W      writing bit 0 = 1 clears ``fault``, reads as
                             zero
0x04     INJECT       RW     bit 0 arm, bit 1 both attempts, bits 4:2 tile,
                             bits 9:5 position (8 x local row + local column),
                             bits 14:10 accumulator bit
0x05     LOG_COUNT    R      bits 15:0 log entries written since core reset
0x06     LOG_ADDR     RW     bits 5:0 log address
0x07     LOG_DATA     R      bits 27:0 log entry at LOG_ADDR
0x08     CHK_COUNT    R      bits 15:0 results written to the checksum store
0x09     CHK_ADDR     RW     bits 5:0 checksum store word address
0x10-17  CHK_DATA0-7  R      bits 32n+31:32n of the latched checksum word
======== ============ ====== =================================================

A read of CHK_DATA0 reads the word at CHK_ADDR from the checksum store and
latches all 256 bits, so that CHK_DATA1 to CHK_DATA7 return the same word even
if the store is written in between. Before the first CHK_DATA0 read after a
core reset, the latch reads as zero. STATUS bit 1 (idle) is 0 from the edge
that takes a command on the command port until the edge that loads the status
of the last outstanding command into ``cmd_sts_data``, and 1 otherwise. A write
to a writable register (FAULT_CLEAR, INJECT, LOG_ADDR or CHK_ADDR) and a read
of any register are answered with code 0x00. Bits that a register does
not list read as zero and are ignored on a write.

Fault injection
---------------

With INJECT bit 0 set, the next command accepted on the command port takes the
injection and bit 0 clears at that edge. A command accepted at the same edge
as the INJECT write does not take it. The design inverts accumulator bit
``bits 14:10`` of position ``bits 9:5`` in tile ``bits 4:2`` when the first
step of the result's first attempt is accumulated, and also on the rerun when
bit 1 is set. A result that is abandoned and restarted is inverted again on
the restart. An injection into a disabled row or column, or into a rejected
command, has no effect.

Resets
------

Each reset clears only its own domain. Both reset inputs are asynchronous and
are synchronized inside by two flip-flops.

While the core domain is in reset, ``cmd_ready``, ``ld_ready``,
``cmd_sts_valid``, ``dr_valid``, ``dr_last`` and ``fault`` are low. Let
``core_rst_n`` fall between edges f-1 and f, so that edge f samples it low
first. The synchronized reset clears the core domain's registers at edge f+3,
and ``cmd_sts_valid``, ``dr_valid``, ``dr_last`` and ``fault`` are low after
that edge. ``cmd_ready`` and ``ld_ready`` are cleared one edge earlier, at
f+2, so no word is taken at f+3 or at any later edge of the reset. A word
taken at f+2 or earlier is lost with the rest of the domain's state. The core
reset empties the command queue, the buffers, the accumulator sets, the status
FIFO and the drain, clears ``fault``, LOG_COUNT, LOG_ADDR, CHK_COUNT,
CHK_ADDR, the INJECT register and the CHK_DATA latch. The checksum store and
the retry log keep their contents. ``cmd_ready`` and ``ld_ready`` rise no
earlier than the third edge after ``core_rst_n`` rises. A ring request that
reaches the core side while it is in reset is answered with code 0x01, and a
request that is pending when the core reset ends is never executed.

While the ring domain is in reset, ``ring_out_valid`` is low and frames are
neither forwarded nor answered. A request that was crossing to the core when
the ring reset began may or may not take effect, and its reply is not sent.
The ring reset changes no register. Until its synchronized reset acts, two
``ring_clk`` edges after ``ring_rst_n`` falls, the ring node runs from the
state that it had, which after power-up is arbitrary. The core side therefore
takes no ring request after the first edge at which it sees ``ring_rst_n``,
synchronized to ``core_clk``, low, and it takes the next one only after it has
seen the request line low with the pin high. A request that the node raises
more than 2 ns (one ``core_clk`` period plus 1 ns) after ``ring_rst_n`` falls
is never taken; one raised within 2 ns of the fall may or may not take effect
(Ring node and crossing, Resets).

============== ===================================================
Reset          Minimum length with the input low
============== ===================================================
core_rst_n     16 core_clk cycles
ring_rst_n     4 ring_clk cycles
============== ===================================================

These lengths cover the two synchronizer stages, the reset pipeline into the
tiles and one edge for every gated register (gates are open during reset).
Both resets may be applied together or alone, at any point of any transfer.
At power-up both must be applied, and ``ring_rst_n`` must be low no later
than ``core_rst_n`` rises, so that the core side sees the ring reset before
its own reset ends.

Where requests meet
-------------------

============================================ =====================================================
Requests                                     Outcome
============================================ =====================================================
Load write and step read on the same         The reader uses the bank of its step and the writer
operand bank                                 the other. A write that would meet a read waits one
                                             cycle in the load skid, and both then run in
                                             opposite phase.
Command on a buffer that is still filling    The command starts early and reads each step after
                                             it is written.
Fill target when one buffer is kept          The fill goes to the other, EMPTY, buffer. It waits
                                             (``ld_ready`` low) while neither qualifies.
Both buffers EMPTY                           The buffer released first is filled first.
Both buffers released at the same edge       Buffer 0 counts as released first, so the next fill
                                             goes to buffer 0.
Ring read and check-unit write on the        The write goes first and the read takes the next
checksum store or the log                    cycle. It returns the new word if the address is the
                                             same.
FAULT_CLEAR and a new fault on one edge      ``fault`` stays high.
INJECT write and command acceptance on one   The command does not take the injection.
edge
LOG_COUNT or CHK_COUNT read and a write to   The read returns the count before the write.
the store on one edge
Mismatch while another result computes       That result is abandoned and restarted after the
                                             rerun.
Core reset after a ring write has taken      The reply is code 0x01 although the write was made.
effect but before its reply has crossed      A write that the reset then clears (LOG_ADDR,
                                             CHK_ADDR, INJECT) is lost with it.
============================================ =====================================================

Throughput
----------

With ``ACC_SETS`` = 2 and operands streamed for every result, a result with
K = 256 leaves every 256 cycles, back to back. The bench prints this figure as
``FIGURE result_cycles N``, the mean interval between the last beats of
consecutive K = 256 results. For small K the check and the drain set the
rate. Latencies, this rate and the sizes are given in Top level.
