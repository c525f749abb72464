Ettlingen-SMP interface
=======================

Ettlingen-SMP computes the logits of a whole vocabulary for two batch rows at a time (a row pair), applies scales, repetition
penalty and temperature, keeps the best candidates and draws one token per row. This document gives everything that can be
seen at the ports of ``smp_top`` and ``smp_tile``, and every number and rule that you need to verify the design. The Python
reference model in ``model/`` follows it bit for bit.

Conventions
-----------

All ports are sampled on the rising edge of ``clk``. A transfer on a valid/ready interface takes place in a cycle in which
both valid and ready are high. A source must hold valid and its data stable until the transfer. Ready never depends on
valid in the same cycle, because every ready output comes from a register. Bit fields are written ``[msb:lsb]``. Reserved
bits are ignored on input and are zero on output.

Top-level ports
---------------

All ports sit on the west edge of the block.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 70

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Functional clock, 1.111 ns. Scan shift runs at 10 ns.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``wgt_valid``
     - in
     - 1
     - A weight beat is offered.
   * - ``wgt_ready``
     - out
     - 1
     - The weight beat is taken.
   * - ``wgt_data``
     - in
     - 1024
     - Weight beat. Bits ``[16j+15:16j]`` belong to column j of the group (token 64g + j).
   * - ``req_valid``
     - in
     - 1
     - A request beat is offered.
   * - ``req_ready``
     - out
     - 1
     - The request beat is taken.
   * - ``req_data``
     - in
     - 64
     - Request beat (header or payload).
   * - ``tok_valid``
     - out
     - 1
     - A token is offered.
   * - ``tok_ready``
     - in
     - 1
     - The token is taken.
   * - ``tok_data``
     - out
     - 64
     - Row tag ``[63:49]``, token ID ``[48:32]``, FP32 log-probability ``[31:0]``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs.

Number formats
--------------

Weights and activations are OCP FP8 E4M3: a sign, four exponent bits with a bias of 7, and three mantissa bits. An
exponent of zero gives a subnormal, m/8 x 2^-6. The codes ``S.1111.111`` are NaN. There is no infinity, and the largest
magnitude is 448.

Column scales are BF16. Row scales, penalty factors, their reciprocals, the inverse temperature and every result are FP32.
A BF16 value widens to FP32 by appending 16 zero bits.

FP32 arithmetic
~~~~~~~~~~~~~~~

Every multiply in the design, written a ⊗ b below, is an IEEE 754 binary32 multiply with these rules, applied in order:

1. If either operand is NaN, the result is the canonical NaN ``0x7FC00000``.
2. A subnormal operand is taken as a zero of the same sign.
3. Infinity times zero is the canonical NaN. Infinity times a finite non-zero value is infinity, with the XOR of the signs.
4. Zero times a finite value is zero, with the XOR of the signs.
5. Otherwise the exact product is rounded to 24 significant bits, to nearest with ties to even, as if the exponent were
   unbounded. A rounded magnitude of 2^128 or more gives infinity. A rounded magnitude below 2^-126 gives zero. Both keep
   the sign.

Values are ordered as real numbers, so -0 equals +0 and infinity is the largest magnitude. NaN is never ordered, because a
NaN result is dropped before it is compared.

Operation of a row pair
-----------------------

A row pair runs in four phases:

1. You send ``CONFIG``, ``HISTORY`` and ``ACT`` packets for both rows on the request stream.
2. You send a ``START`` packet with the hidden size H and the vocabulary size V.
3. The weight stream delivers V/64 groups of H/2 + 1 beats each.
4. The block merges the tile candidates, samples, and returns two tokens, row 0 first.

Phases of consecutive row pairs overlap as the section on ordering allows.

Request stream
--------------

The request stream carries packets. A packet is one header beat followed by the number of payload beats that the header
states.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:56]``
     - Type: ``0x01`` CONFIG, ``0x02`` HISTORY, ``0x03`` ACT, ``0x04`` START. Every other code is unknown.
   * - ``[48]``
     - Row (CONFIG, HISTORY and ACT). Ignored by START.
   * - ``[15:0]``
     - Payload length L in beats.

A packet of unknown type is taken and dropped with its L payload beats. A CONFIG whose L is not 5 and a START whose L is not
1 are dropped the same way.

CONFIG
~~~~~~

CONFIG writes the parameters of one row for the next row pair and clears that row's token-presence bitmap.

.. list-table:: CONFIG payload (L = 5)
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - After reset
   * - 0
     - ``[31:0]``
     - Row scale, FP32
     - ``0x3F800000``
   * - 0
     - ``[63:32]``
     - Inverse temperature 1/T, FP32
     - ``0x3F800000``
   * - 1
     - ``[31:0]``
     - Penalty factor, FP32
     - ``0x3F800000``
   * - 1
     - ``[63:32]``
     - Reciprocal of the penalty factor, FP32
     - ``0x3F800000``
   * - 2
     - ``[63:0]``
     - Seed of the row's request
     - 0
   * - 3
     - ``[31:0]``
     - Token position within the request
     - 0
   * - 3
     - ``[47:32]``
     - Top-p field P (top-p = (P + 1) / 65536)
     - ``0xFFFF``
   * - 3
     - ``[52:48]``
     - Top-k. A value of 0 or above K is taken as K.
     - 0
   * - 3
     - ``[56]``
     - Greedy: take the most likely token instead of a draw
     - 0
   * - 4
     - ``[14:0]``
     - Row tag, returned with the row's token
     - 0

The reciprocal is not computed by the block. You must supply it.

HISTORY
~~~~~~~

Each payload beat carries two token IDs, in ``[31:0]`` and ``[63:32]``. A slot whose bit 31 is set is empty and ignored, so
a packet can carry an odd count. The ID is the slot's bits ``[16:0]``, and bits ``[30:17]`` are ignored. Each ID sets its bit
in the row's bitmap. Setting a bit twice has no further effect, so duplicate IDs are harmless, and two IDs in one bitmap word
in consecutive slots both take effect. An ID at or above V sets a bit that no token of the row pair reads.

Only CONFIG clears a bitmap. HISTORY packets without a CONFIG in between add to the bits already set.

ACT
~~~

Payload beat b carries activations 8b to 8b + 7 of the row, activation 8b + i in bits ``[8i+7:8i]``. Beats beyond beat 511
are taken and dropped. Activations that a packet does not reach keep their values.

START
~~~~~

.. list-table:: START payload (L = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[4:0]``
     - H/128 - 1, so H is 128 to 4,096 in steps of 128
   * - ``[42:32]``
     - V/64 - 1, so V is 64 to 131,072 in steps of 64

START begins a row pair with the parameters that the CONFIG packets have written. Every encoding is legal. The
parameters keep their values from one row pair to the next until a CONFIG changes them.

Weight stream
-------------

Group g covers tokens 64g to 64g + 63. For each group, in order g = 0 to V/64 - 1, the stream carries one scale beat followed
by H/2 data beats. The block counts beats from START, so the stream carries no framing.

.. list-table::
   :header-rows: 1

   * - Beat
     - Content of column j, bits ``[16j+15:16j]``
   * - Scale beat
     - BF16 scale of column j (token 64g + j)
   * - Data beat b
     - Weight for hidden position 2b in ``[16j+7:16j]``, for position 2b + 1 in ``[16j+15:16j+8]``, both E4M3

The block takes the weight stream only between an accepted START and the last beat of that row pair. Earlier beats wait with
``wgt_ready`` low.

Results
-------

Logits
~~~~~~

For token n = 64g + j and row r, with weights w and activations a of row r over hidden positions 0 to H - 1:

1. The dot product s = sum of w_i x a_i is exact. Each product is an integer multiple of 2^-18 and the sum is held in 49-bit
   two's complement, which cannot overflow at H up to 4,096.
2. If any weight or activation of the sum is NaN, the result is NaN. Otherwise v0 = s rounded to FP32 (to nearest, ties to
   even). A zero sum gives +0.
3. v1 = v0 ⊗ column scale of token n.
4. v2 = v1 ⊗ row scale.
5. If the token's bitmap bit is set, v3 = v2 ⊗ reciprocal when the sign bit of v2 is clear (+0 included) and v3 = v2 ⊗ factor
   when it is set. Otherwise v3 = v2.
6. The logit is v4 = v3 ⊗ inverse temperature.

A NaN logit is dropped and takes no part in the rest of the row pair.

Candidates
~~~~~~~~~~

Candidate a ranks ahead of candidate b if its logit is larger, or if the logits are equal and its token ID is smaller. Each
tile keeps the K best candidates of each row among its own tokens (K = ``LIST_DEPTH``, which is 8), and the block takes the
best k of the row over all tiles, where k is the row's top-k (0 or above K taken as K). If fewer than k logits are not NaN,
the row has fewer candidates. Because each tile keeps only K, every one of the row's k best candidates is found.

The candidates of a row, in rank order, are x_0 to x_{n-1} with token IDs t_0 to t_{n-1}, n at most k.

Sampling
~~~~~~~~

A row with n = 0 returns token ID 131,071 and log-probability -infinity (``0xFF800000``). Otherwise:

1. Infinite logits are replaced by the largest finite FP32 value of the same sign (``0x7F7FFFFF``).
2. F(x) = floor(x x 2^16), with a subnormal x taken as zero, clamped to the range -2^47 to 2^47 - 1. The distance of candidate i is
   d_i = min(F(x_0) - F(x_i), 2^22 - 1), a non-negative fixed-point number with 16 fractional bits (Q16).
3. The weight of candidate i is e_i = 0 if d_i >= 2^20. Otherwise, with a = d_i >> 8,
   e_i = (TH[a >> 6] x TL[a & 63] + 32768) >> 16. So e_0 = 65,536.
4. S = e_0 + ... + e_{n-1}, and C_j = e_0 + ... + e_{j-1}. Candidate j is kept if j = 0 or C_j x 65,536 < (P + 1) x S. The
   kept candidates are the prefix 0 to m - 1, and S_keep = C_m.
5. For each kept candidate j, the noise word u_j is the first output word of Threefry-2x32 with 20 rounds, keyed by the
   row's seed (key word 0 = seed[31:0], key word 1 = seed[63:32]), with counter word 0 = j and counter word 1 = the row's
   token position. Its Gumbel noise is g_j = -LN(E_j, 16), where E_j = -LN(2 u_j + 1, 33).
6. The score of candidate j is g_j - d_j, both Q16. The drawn candidate w is the kept candidate with the largest score, the
   lowest j on equal scores. In greedy mode w = 0.
7. The log-probability is L_q = -d_w - LN(S_keep, 16), a Q16 integer, and the output is the FP32 value L_q x 2^-16, which
   is exact, and L_q = 0 gives +0. The token ID is t_w.

Since the counter holds the token position, two consecutive decode steps of one request draw independent noise, although
their CONFIG carries the same seed.

LN(x, f) is the logarithm of x x 2^-f, for an integer x > 0, as a Q16 integer. Let p be the position of the most significant
set bit of x, and q the six bits of x below it (bits p-1 to p-6, with bits below bit 0 taken as zero). Then
LN(x, f) = (p - f) x 45,426 + TLN[q], where 45,426 is round(2^16 x ln 2).

Tables
~~~~~~

The three tables have 64 entries each, index j = 0 to 63, and are rounded to the nearest integer:
TH[j] = round(2^16 x exp(-j/4)), TL[j] = round(2^16 x exp(-j/256)) and TLN[j] = round(2^16 x ln(1 + j/64)). No entry lies
near a rounding tie. ``scripts/gen_tables.py`` prints them and writes ``rtl/smp_tables_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - Table
     - Entries 0 to 63
   * - TH
     - 65536 51039 39750 30957 24109 18776 14623 11388 8869 6907 5380 4190 3263 2541 1979 1541 1200 935 728 567 442 344
       268 209 162 127 99 77 60 47 36 28 22 17 13 10 8 6 5 4 3 2 2 1 1 1 1 1, then 16 zeros
   * - TL
     - 65536 65280 65026 64772 64520 64268 64018 63768 63520 63272 63025 62780 62535 62291 62048 61806 61565 61325 61086
       60848 60611 60375 60139 59905 59671 59439 59207 58976 58746 58517 58289 58062 57835 57610 57385 57162 56939 56717
       56496 56275 56056 55837 55620 55403 55187 54972 54757 54544 54331 54119 53908 53698 53489 53280 53073 52866 52660
       52454 52250 52046 51843 51641 51440 51239
   * - TLN
     - 0 1016 2017 3002 3973 4930 5873 6802 7719 8623 9515 10394 11262 12119 12965 13800 14624 15438 16242 17037 17821
       18597 19364 20121 20870 21611 22343 23067 23783 24492 25193 25886 26573 27252 27924 28589 29248 29900 30546 31185
       31818 32445 33067 33682 34292 34896 35494 36087 36675 37258 37835 38407 38975 39537 40095 40648 41196 41740 42280
       42815 43345 43872 44394 44912

Threefry-2x32-20
~~~~~~~~~~~~~~~~

The generator is the published Threefry-2x32 with 20 rounds. With key words k0 and k1, k2 = k0 ^ k1 ^ ``0x1BD11BDA``. The state
starts at x0 = c0 + k0 and x1 = c1 + k1. Round r (0 to 19) does x0 += x1, x1 = rotl(x1, R[r mod 8]), x1 ^= x0, with
R = 13, 15, 26, 6, 17, 29, 16, 24. After rounds 3, 7, 11, 15 and 19, with s = (r + 1)/4, x0 += k[s mod 3] and
x1 += k[(s + 1) mod 3] + s. All additions are modulo 2^32. The output is (x0, x1), and only x0 is used.

Merge timing
~~~~~~~~~~~~

The merge serves the rows in turn and reads each row's sixteen heads once every 8 cycles (L = 8), so each row gives one
candidate every 8 cycles. The last row ends at most 8k + 7 cycles after the merge starts, for the larger top-k k of the two rows.

Token output
------------

Each row pair returns two tokens, row 0 first, each as one beat of ``tok_data``: the row's tag, the token ID and the
log-probability. The block holds a token until ``tok_ready`` takes it, and the next row pair's merge waits for room.

Ordering and hazards
--------------------

Packets take effect in the order of the request stream. The block stalls ``req_ready`` where a packet would touch state that
is still in use, so that the outcome is always the one below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - CONFIG after a row pair's START, until its tokens are produced
     - Taken into the next row pair's parameters without waiting for the current row pair. The current row pair keeps
       the parameters that it took at its START, through sampling.
   * - Bitmap clear of that CONFIG, and every ACT and HISTORY, while a row pair streams
     - Held until the last weight beat of the current row pair has been taken. The streaming row pair reads its own penalty
       bits and activations.
   * - HISTORY after a CONFIG of the same row
     - Sets its bits after the clear. The bitmap holds exactly the IDs of that row's HISTORY packets since its last CONFIG.
   * - Two IDs in one bitmap word back to back, and duplicate IDs
     - Both bits are set.
   * - START while an earlier row pair still streams, merges, clears a bitmap or writes history or activations
     - Held until all of these are done. The next row pair's weights wait with ``wgt_ready`` low.
   * - Weight beats before START
     - Held with ``wgt_ready`` low.
   * - ``tok_ready`` held low
     - The sampler holds its result, the next merge waits, and the weight stream of the next row pair goes on.
   * - Header of unknown type, CONFIG with L other than 5, START with L other than 1
     - Taken and dropped with its stated payload.
   * - Top-k of 0 or above K
     - Taken as K.
   * - NaN weight, activation, scale or parameter
     - The affected logits are NaN and dropped.
   * - Overflow of a product or a scale
     - Infinity, which ranks above every finite logit and is saturated before sampling.
   * - Signed zeros
     - -0 and +0 are equal in every comparison. A +0 logit with its penalty bit set is multiplied by the reciprocal.
   * - Subnormal FP32 or BF16 operands and results
     - Taken as zero and flushed to zero.
   * - Equal logits within a tile and across tiles
     - The smaller token ID ranks first.
   * - Fewer than top-k valid candidates
     - Sampling uses those there are.
   * - A row with no valid candidate
     - Token ID 131,071 with log-probability -infinity.

Reset
-----

``rst_n`` resets every control and parameter register of the block. The SRAM contents, and data registers that are read
only together with a valid flag, are not reset, and the bitmaps and activations are undefined after any reset. After a
reset you must therefore send a CONFIG, and ACT packets that cover activations 0 to H - 1, for each row before the first
START.

``rst_n`` must be held low for at least 8 cycles. ``wgt_ready``, ``req_ready`` and ``tok_valid`` are low from the first
clock edge at which ``rst_n`` is sampled low through the third cycle in which it is high again. ``req_ready`` rises within
8 cycles after ``rst_n`` rises, and ``wgt_ready`` rises only after a START, unless the rules above hold them. A reset
clears every valid and every pending packet, empties the candidate lists and the output buffer, and returns the
parameters to the values in the CONFIG table.

Neither stream carries framing. After a reset the feeder and the scheduler must both restart at a row-pair boundary: the
scheduler with a header beat, and the feeder with the first scale beat of the next row pair's first group.

Throughput
----------

The block takes a HISTORY payload beat every four cycles and any other payload beat in one cycle. A CONFIG clears its
row's bitmap in 256 cycles. These rates hold while no ordering rule holds the packet or one ahead of it. A CONFIG
payload beat also waits during the 8 cycles in which a START loads the tiles' parameters.

Packets are taken in order, so a START waits behind a packet that the block holds, and the packets behind it wait until
it takes effect. A START takes effect once the ordering rules allow, at the earliest in the cycle in which its payload
beat is taken, and the weight stream opens 10 cycles after it takes effect.

A group needs H/2 beats of weights and one beat of column scales on the same bus, so the block takes one group every
H/2 + 1 cycles when the feeder never stalls. The requirement's figure of one group every H/2 cycles cannot be reached by any
design on this bus. The extra beat costs 1/(H/2) of the time: 0.05% at H = 4,096 and 1.6% at H = 128.

Tile ports
----------

The tile faces the spine with every port. Every input is captured by a register at the tile edge and every output leaves
from one.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock and synchronous reset. The tile registers ``rst_n`` once, so it ignores its inputs in the first cycle in
       which ``rst_n`` is high and takes them from the next. A reset empties both lists, drops the holding bank,
       restarts the group count at 0 and sets the eight parameters to 1.0.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan shift enable and the eight chains.
   * - ``beat_valid``
     - in
     - 1
     - A beat of the tile's slice is present.
   * - ``beat_scale``
     - in
     - 1
     - The beat is a scale beat.
   * - ``beat_last``
     - in
     - 1
     - The beat is the last data beat of its group.
   * - ``beat_data``
     - in
     - 64
     - The tile's 64 bits of the weight beat. Column c uses bits ``[16c+15:16c]``.
   * - ``act_data``
     - in
     - 32
     - Activations of the data beat: row 0 positions 2b and 2b + 1 in ``[7:0]`` and ``[15:8]``, row 1 in ``[23:16]`` and
       ``[31:24]``.
   * - ``pen_bits``
     - in
     - 8
     - Bitmap bit of column c and row r at bit 4r + c, present with the scale beat.
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 3, 32
     - Row parameter write: address 4r + 0 row scale, 4r + 1 penalty factor, 4r + 2 reciprocal, 4r + 3 inverse temperature.
   * - ``list_clear``
     - in
     - 1
     - Empties both lists and restarts the group count at 0.
   * - ``cand_row``
     - in
     - 1
     - Row whose list head is shown.
   * - ``cand_valid``, ``cand_value``, ``cand_index``
     - out
     - 1, 32, 13
     - The shown head: valid, logit, and index {group[10:0], column[1:0]}.
   * - ``cand_pop``, ``cand_pop_row``
     - in
     - 1, 1
     - Removes the head of row ``cand_pop_row``.
   * - ``post_busy``
     - out
     - 1
     - The tile holds results that are not yet in its lists.

Tile t takes ``wgt_data[64t+63:64t]``, so the top forms the token ID of a tile's head as
{index[12:2], t[3:0], index[1:0]} = 64g + 4t + c. The tile needs no identity input.

The tile counts groups from ``list_clear``. A scale beat loads the four column scales and the eight penalty bits of the next
group. Data beats carry ``act_data`` in the same cycle. On the beat marked ``beat_last`` the tile moves the eight sums, NaN
flags, scales, penalty bits and group number into a holding bank, so that the next group can start in the next cycle. The
post unit inserts the eight results of the bank into the lists within 64 cycles, the shortest group (H = 128).

``list_clear`` must come only while ``post_busy`` is low and no group is open, because it clears the lists and the group
count but not the post unit. A ``list_clear`` in the cycle of a group's ``beat_last`` or in the cycle after it drops
that group. Its sums are not handed to the post unit, so none of its results reach the lists, and the next group is
inserted as group 0. A pop never meets an insertion, because the top merges only after every ``post_busy`` has fallen.

A write on ``cfg_*`` takes effect on every group whose ``beat_last`` comes in its cycle or later. Write ``cfg_*`` only
while ``post_busy`` is low and not in the cycle after ``beat_last``, because the post unit reads the parameters as it
works on a bank.

Tile timing
~~~~~~~~~~~

An input that the tile samples at edge n has acted on the tile's state at edge n + 1, and the output registers show that
state after edge n + 2. So a new ``cand_row`` presented in cycle n shows its head on ``cand_*`` from cycle n + 2, and after a
``cand_pop`` in cycle n the next head of that row shows from cycle n + 3. ``post_busy`` follows the same rule: it is high
from cycle n + 2 after the ``beat_last`` beat of cycle n until the last result of the bank is in its list. ``cand_*``
show the complete lists from the cycle after ``post_busy`` falls. While ``post_busy`` is high, ``cand_*`` are not
defined. After a ``list_clear`` in cycle n or n + 1, ``post_busy`` still rises in cycle n + 2 and is low again from
cycle n + 3 or n + 4 respectively.
