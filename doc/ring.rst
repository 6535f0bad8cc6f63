Ring node and crossing
======================

The register ring enters ``mxu_top`` at ``mxu_ring_node``, which runs on
``ring_clk``. The node frames the bytes on ``ring_in_data``, checks them,
forwards frames for other nodes and answers its own requests. A request for
this node goes through ``mxu_ring_crossing`` to the register file on
``core_clk`` and its answer comes back the same way, in time for the reply
slot. Frame formats, reply codes and registers are given in Register ring and
Registers (Interface page). This page gives the timing that you need to drive
and check the ring, and the reset outcomes.

Ring cycle n is the ``ring_clk`` period that ends at rising edge e(n), which
samples the byte on ``ring_in_data``. Core edges are counted the same way on
``core_clk``.

Ports
-----

``mxu_ring_node`` (every port on ``ring_clk``):

=============== ===== ===== ===================================================
Port            Dir   Width Meaning
=============== ===== ===== ===================================================
ring_clk        in    1     ring clock
ring_rst_n      in    1     synchronized ring reset, active low
ring_in_valid   in    1     ring byte valid, read by a register
ring_in_data    in    8     ring byte, read by a register
ring_out_valid  out   1     ring byte valid, from a register
ring_out_data   out   8     ring byte, from a register, 0x00 while not valid
request_valid   out   1     raise a request to the crossing at this edge
request_write   out   1     the request is a write
request_address out   8     register address
request_data    out   32    write data
reply_close     out   1     the reply slot closes at this edge
crossing_idle   in    1     the crossing can take a request
reply_code      in    2     code of the last request
reply_data      in    32    read data of the last request, zero for a write
=============== ===== ===== ===================================================

``mxu_ring_crossing`` takes the node's request ports, returns
``crossing_idle``, ``reply_code`` and ``reply_data``, and drives the core
register file:

=========== ===== ===== ========= ===========================================
Port        Dir   Width Clock     Meaning
=========== ===== ===== ========= ===========================================
ring_clk    in    1               ring clock
ring_rst_n  in    1     ring_clk  synchronized ring reset, active low
core_clk    in    1               core clock
core_rst_n  in    1     core_clk  synchronized core reset, active low
reg_req     out   1     core_clk  one-cycle pulse, a register access
reg_write   out   1     core_clk  the access is a write
reg_addr    out   8     core_clk  register address
reg_wdata   out   32    core_clk  write data
reg_done    in    1     core_clk  one-cycle pulse, the access is finished
reg_rdata   in    32    core_clk  read data, valid with ``reg_done``
reg_code    in    2     core_clk  0x00 done or 0x02 no register, with ``reg_done``
=========== ===== ===== ========= ===========================================

``reg_write``, ``reg_addr`` and ``reg_wdata`` are registers that change only at
the edge that raises ``reg_req`` and hold until the next one. The register file
must raise ``reg_done`` exactly once for each ``reg_req``, in the same cycle or
at most 20 cycles later, and never while the core domain is in reset. Connect
``core_rst_n`` of the crossing to the same reset as the register file, so that
both leave reset at the same edge, because a request taken while the register
file is still in reset would never be answered.

``mxu_reset_sync`` passes ``core_rst_n`` or ``ring_rst_n`` through two
flip-flops of its own clock and gives ``rst_sync_n``. Both edges of the reset
are synchronized, so the clock must run while the reset input is low. In the
core domain (parameter ``DELAYED``) ``rst_sync_n`` is the synchronizer's
output registered once more, and ``cmd_ready`` and ``ld_ready`` take the
synchronizer's output itself (``rst_early_n``), one edge ahead. In the ring
domain ``rst_sync_n`` is the synchronizer's output.

Frame timing
------------

A frame whose byte 0 is on ``ring_in_data`` in cycle n moves through the node
as follows.

==================== ==========================================================
Edge                 Action
==================== ==========================================================
e(n+m)               byte m enters the pin register (m = 0 to 7)
e(n+8)               the check byte is compared, and the pin register takes
                     the idle cycle that must follow byte 7
e(n+9)               the frame is dropped, marked for forwarding or taken. A
                     request for this node is raised to the crossing with its
                     data held.
e(n+10) to e(n+14)   the answer is captured from the crossing at the first
                     edge that sees the acknowledge
e(n+14)              the reply slot closes. A request that is not answered is
                     dropped and answered 0x01.
e(n+15)              byte 0 enters the output register, and the reply replaces
                     bytes 1 and 3 to 6 of the frame
e(n+15+m)            byte m enters the output register (m = 1 to 7). Byte 7 is
                     the XOR of bytes 0 to 6 as sent.
==================== ==========================================================

Byte m is therefore on ``ring_out_data`` in cycle n+16+m for every frame that
leaves. A forwarded request leaves with its hop count one lower, a reply frame
leaves unchanged, and a reply of this node leaves with byte 0 = 0x80. Every
byte passes through a 14-stage delay line between the two pin registers, so
that the node holds up to two frames (one leaving while the next arrives)
without a frame buffer.

The node counts the bytes of a frame from the idle cycle before it. It drops a
frame without a trace when the count at the next idle cycle is not 8 or when
the check byte is wrong, and the count saturates at 9, so a frame of any
length other than 8 is dropped. Because the node decides only in the idle cycle
after byte 7, frames must be separated by at least one idle cycle, and a new
frame may start in cycle n+9.

A request for this node (byte 0 = 0x00) is answered as follows.

======================================= ============ ==========================
Case                                    Byte 1       Bytes 3 to 6
======================================= ============ ==========================
read answered by e(n+14)                ``reg_code`` ``reg_rdata``
write answered by e(n+14)               ``reg_code`` zero
operation other than 0x01 and 0x02      0x03         zero
no answer by e(n+14)                    0x01         zero
crossing still busy at e(n+9)           0x01         zero
======================================= ============ ==========================

Nothing crosses to the core for the operation code 0x03 or for a busy crossing.
The register file is expected to return zero read data with code 0x02. The
crossing is busy at e(n+9) only after an earlier request was answered later
than its own slot, which never happens while the register file keeps its
20-cycle budget.

Reply slot
----------

The request rises at e(n+9), and the answer must be captured by e(n+14), five
ring cycles later. The crossing's paths are bounded to 1.0 ns, and a
synchronizer whose first stage samples a changing input may need one more edge
to settle. Counting from e(n+9) at time T in the worst case:

* The request reaches the core side's first synchronizer stage by T + 1 ns and
  is sampled cleanly by T + 2 ns. The second stage has it by T + 3 ns.
* The core side takes it at the next edge, by T + 4 ns, and ``reg_req`` is
  high in the following cycle.
* ``reg_done`` comes L cycles after ``reg_req``, which may include a wait of
  one cycle behind a store write and the store's read cycle. The acknowledge
  rises at T + 4 + L ns and reaches the ring side's first stage by
  T + 5 + L ns.
* For the answer to be captured at e(n+14), the first stage must sample it
  cleanly at e(n+12) (T + 30 ns) and the second stage at e(n+13).

This gives L of at most 24 core cycles. The 20-cycle budget of the register
file leaves 4 ns for clock jitter and for the set-up time of the first stage.
With the register file's usual one to three cycles, the answer is captured at
e(n+12) or e(n+13).

The request falls at the edge that captures the answer, at e(n+14) at the
latest. The core side sees it low by 4 ns later and lowers its acknowledge,
which the ring side has in its second stage by e(n+16). The crossing is
therefore idle again by e(n+17), before the next frame's request at e(n+18)
at the earliest, so back-to-back requests separated by one idle cycle are all
executed.

Handshake
---------

The crossing is a four-phase request and acknowledge handshake in which both
directions carry held data:

#. At e(n+9) the ring side loads ``held_write``, ``held_address`` and
   ``held_data`` and raises ``request``. It does this only while
   ``crossing_idle`` is high, that is while ``request`` and the synchronized
   acknowledge are both low.
#. The core side sees the synchronized request, copies the held request into
   ``reg_write``, ``reg_addr`` and ``reg_wdata`` and pulses ``reg_req``.
#. At ``reg_done`` it loads ``answer_code`` and ``answer_data`` and raises
   ``acknowledge``.
#. The ring side sees the synchronized acknowledge, loads ``reply_code`` and
   ``reply_data`` (read data only for a read) and lowers ``request``.
#. The core side sees the request low and lowers ``acknowledge``.

The ring side may also lower ``request`` before it is acknowledged, at the
slot close or in a ring reset. The core side then finishes any access that it
has begun but never acknowledges it, and takes the next request only when the
request line rises again. This withdrawal rule keeps the two sides in step
whichever side is reset, without depending on the reset lengths.

The core side takes a request only after it has seen the request line low since
its own reset. A request that is already up when the core reset ends is
therefore never executed. The core side also clears ``armed`` at every edge
at which ``ring_rst_n``, synchronized to ``core_clk`` by ``u_ring_reset_sync``,
is low, and it takes the next request only after it has seen the request line
low with the pin high. The take at the first such edge still uses ``armed`` as
it was, so a request that reaches the core side together with the pin's fall
can be taken (Resets, below). Until the ring's synchronized reset acts, two ring edges after the
pin falls, the node runs from the state that it had, which after power-up is
arbitrary and can raise a request that nobody sent.

The withdrawal rule needs the core side to see a withdrawn request low before
the next request can rise, four ring cycles after the slot close. This holds
for any ``core_clk`` period up to 8 ns. With a slower core clock, an
acknowledge of a withdrawn request can arrive after the next request has risen
and be taken as its answer.

Resets
------

Each side of the crossing is reset by its own domain's synchronized reset. The
handshake synchronizers have no reset, so that each side sees the other's true
level as soon as its own reset ends. The ring pin registers have no reset,
because nothing may stand between a pin and its register.

======================================== =======================================
Case                                     Outcome
======================================== =======================================
ring reset at any time                   ``ring_out_valid`` is low from the
                                         first edge at which the synchronized
                                         reset is low. Frames in the node are
                                         lost, and a frame that is leaving is
                                         cut short, so the next node drops it.
ring reset while a request crosses       The request is withdrawn. If the core
                                         side had taken it, the access takes
                                         effect. No reply is sent.
ring reset released                      The node ignores its input until it
                                         samples an idle cycle out of reset
                                         (below).
core reset while a request is up         No acknowledge. The request is
                                         answered 0x01 at the slot close. An
                                         access that the register file had
                                         begun is lost with the rest of the
                                         core domain's state.
request up when the core reset ends      Never executed, answered 0x01.
request raised after the core reset      Executed and answered normally.
both resets together                     Both sides return to idle. No reply.
``ring_rst_n`` low, core side running    A request that the node raises more
                                         than 2 ns after the pin falls is never
                                         taken, including one raised before the
                                         node's own synchronized reset acts.
                                         One raised within 2 ns of the fall may
                                         or may not take effect (below).
======================================== =======================================

When ``ring_rst_n`` is first sampled high at e(k), the synchronized reset rises
after e(k+1), and the node's first edge out of reset is e(k+2). That edge reads
the pin register loaded at e(k+1), so the first idle cycle that counts is cycle
k+1, and the first frame that the node can take starts in cycle k+2. A frame
whose byte 0 is in cycle k+1 or earlier is ignored.

When ``core_rst_n`` is first sampled high at core edge e(k), the core side's
first edge out of reset is e(k+3), and it reads the request level that the
request synchronizer sampled at e(k+1). The request is executed if that level
was low and answered 0x01 if it was high. Seen from the pins, a request is
executed when ``core_rst_n`` rises 3 ns or more before e(n+9) of its frame and
answered 0x01 when it rises 1 ns or more after that edge. Between the two
either outcome is correct.

When ``ring_rst_n`` falls at time P, the pin reaches the first stage of
``u_ring_reset_sync`` by P + 1 ns (the crossing's 1.0 ns bound) and is sampled
cleanly by P + 2 ns. A request raised after P + 2 ns reaches ``u_request_sync``
no earlier, so it is first sampled at a later core edge than the pin. At the
edge at which the request level would be seen, ``armed`` has already been
cleared, and the request is never taken. A request raised within 2 ns of the
fall can be sampled at the same edge as the pin; the take at the edge that
clears ``armed`` then uses ``armed`` as it was, so the request may or may not
take effect, and no reply is sent. The figure counts one core period of 1 ns;
with a slower ``core_clk`` it is that period plus 1 ns.

Minimum reset lengths
---------------------

A reset input must be low across two rising edges of its clock so that at least
one of them samples it cleanly. The synchronized reset is then low for at
least one edge, which clears every register of the node and of the crossing
side in that domain. No handshake needs a longer reset, because a withdrawn
request is closed by the rule above. After a ring reset the node cannot raise
a new request before ten ring cycles have passed (an idle cycle, eight bytes
and the idle after them), while an acknowledge from before the reset falls
within 5 ns of the request drop.

============== ============================ ====================================
Reset          Needed by these units        Specified (Resets, Interface page)
============== ============================ ====================================
ring_rst_n     2 ring_clk cycles            4 ring_clk cycles
core_rst_n     2 core_clk cycles            16 core_clk cycles, set by the
                                            reset pipeline into the tiles
============== ============================ ====================================

Crossing registers
------------------

The synchronizer stages are ``stage1`` and ``stage2`` of each ``mxu_sync``
instance. They stay off the scan chains, and the paths into each first stage
are bounded to 1.0 ns. The scan input of each stage is tied to the value that
the stage holds while its input is inactive: low for the request and
acknowledge synchronizers, and for the three synchronizers of a reset pin the
value that leaves their output high. A capture after a scan load therefore
runs with both domains out of reset.

=================== ====================== ========== ==========================
Module              Instance               Clock      Input of ``stage1``
=================== ====================== ========== ==========================
mxu_ring_crossing   ``u_request_sync``     core_clk   ``request`` (ring_clk)
mxu_ring_crossing   ``u_acknowledge_sync`` ring_clk   ``acknowledge`` (core_clk)
mxu_ring_crossing   ``u_ring_reset_sync``  core_clk   ``ring_rst_n`` (port)
mxu_reset_sync      ``u_sync``             its clock  the reset port
=================== ====================== ========== ==========================

Held data crosses without a synchronizer. Its source registers are stable
whenever the destination loads them, and the destination's load enable follows
from a synchronized handshake signal of the source domain.

+---------------------------------+---------------------------------+------------------------+
| Source registers                | Destination registers           | Load enable from       |
+=================================+=================================+========================+
| ``held_write``, ``held_address``| ``reg_write``, ``reg_addr``,    | ``u_request_sync``     |
| and ``held_data`` (ring_clk)    | ``reg_wdata`` (core_clk)        |                        |
+---------------------------------+---------------------------------+------------------------+
| ``answer_code`` and             | ``reply_code`` and              | ``u_acknowledge_sync`` |
| ``answer_data`` (core_clk)      | ``reply_data`` (ring_clk)       |                        |
+---------------------------------+---------------------------------+------------------------+

The held request changes only when a request is raised, which needs the
crossing idle. The held answer changes only at the edge that raises the
acknowledge, and the ring side loads it only while the synchronized
acknowledge is high.
