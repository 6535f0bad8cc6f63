Tile
====

``mxu_tile`` is the logic-only partition that the top places eight times.
Tile (r, c), instance ``u_tile_r<r>_c<c>``, owns rows 4r to 4r+3 and columns
8c to 8c+7 of the 16x16 result. Its tile number is t = 2r + c, which is also
the order in which the drain visits the tiles. The tile contains the operand
register, the 4x8 array of multiply-accumulate positions with ``ACC_SETS``
accumulator sets, the shadow checker, the result check and the drain word
multiplexer. Every constant named below is in ``mxu_pkg``.

Every input is registered at the tile pins and every output is driven by a
register, so that the top can budget the wires between its feeders, its drain
collector and the tile pins as whole cycles.

Ports
-----

Local row i is 0 to 3 and local column j is 0 to 7. A position is p = 8i + j.

================== ===== ================ ====================================================
Port               Dir   Width            Meaning
================== ===== ================ ====================================================
core_clk           in    1                core clock
rst_n              in    1                synchronous reset, active low, from the top
step_active_early  in    1                the next cycle carries a step for which this tile has
                                          at least one enabled row and one enabled column
step_valid         in    1                a step is on the step inputs
step_first         in    1                first step of a result (or of its rerun)
step_set           in    SET_BITS         accumulator set of the step
step_row_en        in    4                enabled rows of the result, constant over the result
step_col_en        in    8                enabled columns of the result, constant over the result
step_a             in    32               byte i is A[4r+i] of the step, already masked
step_b             in    64               byte j is B[8c+j] of the step, already masked
step_inject        in    1                invert one accumulator bit at this first step
inject_position    in    5                position p that is inverted
inject_bit         in    5                accumulator bit that is inverted
drain_req          in    1                a drain or check word is requested from this tile
drain_set          in    SET_BITS         set of the requested word
drain_word         in    4                0 to 7 data words, 8 and 9 check words
drain_valid        out   1                drain_data carries the requested word
drain_data         out   128              the word
scan_en            in    1                scan shift enable
scan_in            in    TILE_SCAN_CHAINS scan chain inputs
scan_out           out   TILE_SCAN_CHAINS scan chain outputs
================== ===== ================ ====================================================

The step inputs other than ``step_active_early`` change together and belong to
one step. ``step_active_early`` belongs to the step one cycle later. The top
drives ``step_row_en`` and ``step_col_en`` with every step of a result, and the
tile captures them into the step's set at ``step_first``. Bytes of disabled
rows and columns arrive as zero.

Step pipeline
-------------

A step that is on the tile pins in cycle n moves as follows. Edge e(n) is the
rising edge at the end of cycle n.

========= =======================================================================
Edge      Action
========= =======================================================================
e(n)      operand register, step control and the gate enables of the next stage
e(n+1)    8x8 signed products of the enabled positions, and the shadow's operand sums
e(n+2)    accumulate: acc = (first ? 0 : acc) + product, INT32 wrapping, and the
          shadow terms a_i x sum(B) and b_j x sum(A) modulo 2^16-1, as sum and carry
e(n+3)    shadow terms: sum and carry added with end-around carry
e(n+4)    residues of the set: res = (first ? 0 : res) + term, end-around carry
========= =======================================================================

The residues of a step are written exactly two edges after its accumulate.
The RTL may spread the shadow stages differently, as long as the residue write
of a step lands at e(n+4). The set masks of a result are captured at e(n+2) of
its first step, together with its first accumulate.

The accumulate with its first-step and mask select is one cycle and is never
split. When ``step_inject`` is set with ``step_first``, the accumulate of
position ``inject_position`` of the step's set stores the product with bit
``inject_bit`` inverted. The shadow never sees the inversion. An inversion at a
disabled position has no effect, because that position is gated and reads as
zero.

Residues
--------

Arithmetic is modulo M = 2^16 - 1 on 16-bit values with end-around carry, so
that 0x0000 and 0xFFFF both stand for zero. Every value that leaves the tile or
is compared is canonical: 0xFFFF is replaced by 0x0000.

The residue of a signed 32-bit accumulator x is
res(x) = x[31:16] + x[15:0] - x[31] modulo M, which equals the signed value of
x modulo M. For row i the shadow keeps R_i = sum over steps of
a_i x (b_0 + ... + b_7), and for column j it keeps C_j = sum over steps of
b_j x (a_0 + ... + a_3), each modulo M and each in the bank of the step's set.
Because operands of disabled rows and columns arrive as zero, R_i and C_j count
only enabled positions.

An inverted accumulator bit b changes res(x) by 2^(b mod 16) or, for bit 31,
by 2^15 plus or minus 1, which is never 0 modulo M, so every single-bit error
of the accumulators is seen by the check.

Check and drain words
---------------------

A request on the tile pins in cycle n is answered with ``drain_valid`` high in
cycle n + ``TILE_DRAIN_LATENCY``, which is 4. Requests may come in consecutive
cycles.

Every request of word 8 or 9 computes, for the requested set, the row sums
S_i = sum over j of res(acc[i][j]) and the column sums T_j = sum over i of
res(acc[i][j]), with disabled positions read as zero, and compares them with
the set's residues. The two words can therefore be requested in either order,
alone or in consecutive cycles, and return the same syndrome.

================ ==================================================================
Edge             Action for a request on the pins in cycle n
================ ==================================================================
e(n)             request register (``drain_req``, ``drain_set``, ``drain_word``)
e(n+1)           check words: carry-save row and column totals of the set
e(n+2)           check words: syndrome
e(n+3)           ``drain_data``, with ``drain_valid`` high in cycle n+4
================ ==================================================================

Data words read the accumulators and masks in cycle n+3, the syndrome stage
reads the residues and masks in cycle n+2, and the totals stage reads the
accumulators in cycle n+1. Words 10 to 15 are not used, and a request for one
returns word 8 when its bit 0 is clear and word 9 when it is set.

==== ======================================================================
Word drain_data
==== ======================================================================
0-7  row w/2, columns 4(w mod 2) to 4(w mod 2)+3, INT32 each, column
     4(w mod 2) in bits 31:0. Disabled positions read as zero.
8    bits 16i+15:16i hold R_i for i = 0 to 3, bits 64+16j+15:64+16j hold C_j
     for j = 0 to 3
9    bits 16j+15:16j hold C_(4+j) for j = 0 to 3, bits 75:64 the syndrome,
     the rest zero
==== ======================================================================

Syndrome bit i (0 to 3) is set when canonical S_i differs from canonical R_i,
and bit 4+j (j = 0 to 7) when canonical T_j differs from canonical C_j. A row
of a result is disabled when its enable is clear or the result has no enabled
column, and a column likewise. A disabled row or column contributes zero on
both sides and never sets a bit. The residues in words 8 and 9 are canonical,
and a disabled row or column reads as zero.

The top may put a request for check words of a set on the tile pins no
earlier than ``TILE_CHECK_DELAY`` cycles after that set's last step was there,
and ``TILE_CHECK_DELAY`` is 6. It never sends a step
into a set whose words it still requests, and the first step of the next
result in a set may be on the pins in the cycle after the last word request of
that set.

Clock gating
------------

The tile tree has its clock gates right after its root, and every gate enable
is a tile register loaded one cycle ahead. A shadow enable is the grid enable
of the same step delayed by the two edges between the accumulate and the
residue write. The step control, the set masks, the set selects and the drain
request pipeline are never gated. The gate enable registers reset to 1, so
every gate is open while ``rst_n`` is low. Every gate is an instance of
``mxu_clock_gate`` with its test enable on ``scan_en``.

=================== ============== ==============================================
Gate                Count          Enable, loaded in the cycle before the edge
=================== ============== ==============================================
operand             1              ``step_active_early``
product             32             ``step_valid`` and the row and column enable
                                   of the position
accumulate          32 x ACC_SETS  valid, set and the row and column enable of
                                   the position, from the operand stage
shadow sum          1              the operand enable, one edge later
shadow term         1              the shadow sum enable, one edge later
shadow reduce       1              the shadow term enable, one edge later
residue             12 x ACC_SETS  the accumulate enables of the row or column,
                                   two edges later
check totals        1              a request for word 8 or 9
syndrome            1              the check totals enable, one edge later
drain word          1              any request, two edges later
=================== ============== ==============================================

With ``ACC_SETS`` = 2 the tile has 127 gates.

Reset
-----

``rst_n`` clears the step control, the drain request pipeline and the set
masks, and opens the gates. Accumulators, residues and the datapath
have no reset, because a result starts with ``step_first`` and disabled
positions read as zero. ``drain_valid`` is low from the first edge with
``rst_n`` low.

Scan
----

The RTL drives ``scan_out`` low and reads ``scan_in`` nowhere, because the
chains are stitched into the synthesized netlist. Register names stay those of
the RTL, so that the chains and the register-by-register comparison can find
them.
