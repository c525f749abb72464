Verification
============

The top-level testbench ``tb/smp_top_tb.sv`` (module ``smp_top_tb``, design instance ``dut``) checks ``smp_top`` at its
ports against the reference model in ``model/``. It drives the request and weight streams, takes the tokens, and compares
every token beat, in order, with the beats that the model produced from the same stimulus. You select a run with a plusarg
(``+test=NAME``), and the run reads its stimulus and its expected tokens from ``tests/cases/NAME/``.

Testbench
---------

All of the bench's work happens in one clocked process, so its order within a cycle is fixed:

1. The monitor checks the outputs of the cycle and counts every transfer.
2. The step interpreter releases request beats and row pairs to the two sources, waits for events, and applies resets.
3. The request source offers the released request beats in order.
4. The weight source generates the beats of each released row pair and offers them in order.
5. ``tok_ready`` is set for the next cycle.

Both sources hold valid and data until the beat is taken, and both drop valid for the whole of a reset. Random gaps in
either source and random low cycles of ``tok_ready`` are drawn with ``$urandom``, seeded by ``+seed=N`` (1 when not
given). The specification fixes the outcome for any timing of the streams, so the gaps move cycle counts but never the
expected tokens. For the same reason the bench runs unchanged on gate-level netlists that start from random register
states. It judges no output before its first reset has acted, and it gives every variable of its own a start value.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - Tokens
     - Each token taken (``tok_valid`` and ``tok_ready`` high) equals the next expected beat in all 64 bits: row tag,
       token ID and log-probability. A token beyond the expected count fails, including during the 400 cycles with
       ``tok_ready`` high that end every run.
   * - Token hold
     - After a cycle with ``tok_valid`` high and ``tok_ready`` low, ``tok_valid`` is still high and ``tok_data`` is
       unchanged, unless a reset came between.
   * - Weights before START
     - The weight beats taken since the last reset never outnumber the beats announced by the START packets taken since
       then (V/64 groups of H/2 + 1 beats each). A beat taken in the same cycle as its START payload fails.
   * - Reset
     - ``wgt_ready``, ``req_ready`` and ``tok_valid`` are low from the first clock edge that samples ``rst_n`` low until
       two cycles after it rises, and ``req_ready`` is high at least once within 8 cycles after ``rst_n`` rises.
   * - Completion
     - Every request beat and weight beat that the run released has been taken when it ends.
   * - Watchdog
     - A run fails after 20,000 cycles without a transfer on any interface, or past its cycle limit (three times the
       generator's estimate, plus 20,000).

A run ends with ``BENCH PASS`` as its last line. On the first failure it prints ``BENCH FAIL`` with the run, the cycle
and the expected and received values, and stops. While it runs it prints every START taken, the first and last beat of
each row pair, each token checked and each reset.

Weight stream
-------------

A weight beat is 1,024 bits, too large to keep in case files, so the bench generates the weights and ``gen_cases.py``
mirrors the generator exactly. Each row pair has a 384-bit descriptor in ``pairs.hex``. The generator is xorshift64
(``x ^= x << 13``, ``x ^= x >> 7``, ``x ^= x << 17``), started from the descriptor's seed. For every beat it steps 64
times, giving words w0 to w63, and column j takes the word w[j & mask]. In a scale beat the word gives column j's BF16
scale. In a data beat bits 31..0 of the word give the weight of position 2b (column bits 7..0) and bits 63..32 the weight
of position 2b + 1. When the repeat flag is set, the generator restarts from the seed at every scale beat, so every group
is the same.

.. list-table:: Row-pair descriptor
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Use
   * - 63..0
     - seed
     - xorshift64 start value, never 0
   * - 79..64
     - H/128 - 1
     - beats per group, as in START
   * - 95..80
     - V/64 - 1
     - groups, as in START
   * - 96
     - repeat
     - restart the generator at every group
   * - 97
     - own scales
     - scale beats ignore the mask, so columns with equal weights can have different scales
   * - 117..112
     - mask
     - column j takes word j & mask (63 for no ties)
   * - 135..128, 143..136
     - w_lo, w_span
     - weight exponent w_lo + (r[6:3] mod w_span), at most 15
   * - 151..144
     - w_neg
     - weight is negative when w[15:8] < w_neg
   * - 175..160 to 223..208
     - t_nan, t_max, t_sub, t_zero
     - cumulative thresholds on the weight selector w[31:16]
   * - 231..224, 239..232
     - s_lo, s_span
     - scale exponent s_lo + (w[15:8] mod s_span), held to 1..254
   * - 247..240
     - s_neg
     - scale is negative when w[23:16] < s_neg
   * - 255..248
     - boost
     - added to the scale exponent in the tiles of boost_tiles
   * - 271..256 to 335..320
     - st_nan, st_inf, st_big, st_sub, st_zero
     - cumulative thresholds on the scale selector w[47:32]
   * - 351..336
     - boost_tiles
     - one bit per tile

A weight code is made from a 32-bit word w with value bits r = w[7:0]. The selector w[31:16] picks, in this order: NaN
(magnitude 0x7F) below t_nan, 448 (0x7E) below t_max, a subnormal (mantissa r[2:0] with bit 0 set) below t_sub, zero
below t_zero, and otherwise an ordinary code. An ordinary code that would be NaN becomes 448. A scale is made from a
64-bit word with mantissa w[6:0]. The selector w[47:32] picks NaN (exponent 255, mantissa with bit 0 set), infinity,
exponent 254 (products overflow), a subnormal, zero, and otherwise an ordinary scale.

Cases
-----

``tests/cases/gen_cases.py`` writes the cases. It reads K from ``LIST_DEPTH`` in ``rtl/smp_pkg.sv``, builds each run's
request beats and weight descriptors, feeds them to ``SmpModel`` in the order in which their packets take effect, and
collects the tokens. Where a row's inverse temperature is left open, the generator first runs the row pair on a copy of
the model with 1/T = 1 and then sets 1/T so that the row's k-th best logit lies a few units below its best. The
probabilities then spread over the candidates and the draw depends on the noise, the top-p cut and every logit kept.

Each run's folder holds four ``$readmemh`` files, each opening with a comment that says it is generated:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Content
   * - ``steps.hex``
     - The steps of the run, one per line: code in bits 63..56, argument below.
   * - ``req.hex``
     - Request beats, in stream order.
   * - ``pairs.hex``
     - One weight descriptor per row pair, in stream order.
   * - ``tok.hex``
     - Expected token beats, in order.

.. list-table:: Steps
   :header-rows: 1
   :widths: 8 24 68

   * - Code
     - Step
     - Action
   * - 0x00
     - end
     - Wait until all N tokens are checked, then hold ``tok_ready`` high for 400 cycles and finish.
   * - 0x01
     - requests
     - Release the next N request beats.
   * - 0x02
     - row pairs
     - Release the next N row pairs to the weight source.
   * - 0x03
     - wait for tokens
     - Wait until N tokens in all have been checked.
   * - 0x04
     - wait for beats
     - Wait until N weight beats in all have been taken.
   * - 0x05
     - random wait
     - Wait arg[23:0] cycles plus a random number below arg[47:24].
   * - 0x06
     - reset
     - Drop what both sources hold, hold ``rst_n`` low for N cycles, and go on with the next steps in the cycle in which
       it rises.
   * - 0x07
     - traffic
     - Set the percentages of weight gaps (arg[7:0]), request gaps (arg[15:8]) and ``tok_ready`` low (arg[23:16]; 100
       holds it low).
   * - 0x08
     - figures
     - Print the throughput figures (bit 0) and the latency figure (bit 1) at the end.
   * - 0x09
     - limit
     - Set the run's cycle limit.

The folders are generated and committed. Do not edit them. After a change to the model, to the generator or to
``LIST_DEPTH``, write them again:

.. code-block:: sh

   python3 tests/cases/gen_cases.py            # every run
   python3 tests/cases/gen_cases.py ties       # one run

The generator prints, for each run, what it writes, the candidate count, kept count and winner of each row, and the
expected tokens.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 13 45 27 15

   * - Run
     - Stimulus
     - Covers
     - Figures
   * - ``workload``
     - Four row pairs at H = 256, V = 1,024, back to back, each with new CONFIG, ACT and eight history IDs per row. The
       weight source is always valid and ``tok_ready`` is always high.
     - Throughput, R10, R5. Activity for power.
     - ``group_cycles``, ``hidden_size``, ``latency_cycles``
   * - ``back_to_back``
     - Three row pairs at H = 128, V = 512 with new activations each time. Each row's history is a different quarter of
       the IDs (none for row 1 of the second pair), penalty factor 8. Then three row pairs at V = 128 in which every
       token of a row has the same negative sum and differs only by its column scale, and a factor of 0.5 lifts K
       history tokens, one per tile, above all others. The generator checks that the candidates are exactly the
       history tokens, so a penalty bit that reaches the wrong tile, column or group changes them. Two more such row
       pairs use weights of -256 to -448 and activations of 64 and 72, so every sum lies between -2^22 and -2^21.
       Row 0 lifts tiles 0 to 7 and row 1 tiles 8 to 15, then the other way round.
     - R4: a stale or OR-ed SRAM word changes the penalized set or the activations. Penalty bit routing. In every
       tile, the rounding of a candidate's sum whose leading one is at bit 39 of the accumulator.
     -
   * - ``scales``
     - Two row pairs at H = 128, V = 1,024. Column scales from 2^-11 to 2^0, a quarter of them negative, and about 300
       history IDs per row with penalty factors 4 and 1.5, so scales and penalty bits differ in every group. Then
       sixteen row pairs at V = 64 in which all columns have the same weights and differ only by their scales. With
       1/T set for a best logit of 192, one FP32 ulp is about one unit of Q16, so an error of one ulp in a candidate's
       rounding changes its distance. The weight exponent steps from 15 to 0 as the scale exponent rises, which sweeps
       the sums over bits 22 to 40 of the accumulator at one logit level. A last row pair at V = 64 has sums of -255
       in row 0 and -511 in row 1 in every column, from a few chosen activations of at most 15 units of 2^-9. Tile 0
       has 16 times larger negative scales, so its four columns are the candidates of both rows (top-k of 4).
     - R1: the holding bank. Bit-exact rounding of every product. Rounding of a sum whose leading one is in the lowest
       byte, and a negation that carries from bit 0 past bit 7.
     -
   * - ``one_tile``
     - Two row pairs at H = 128, V = 1,024. The column scales of two tiles are 64 times larger, and each row's history
       divides the other row's tile by 1,024, so the whole top-k of each row (k = K, given once as 0) lies in one tile.
       Tiles 5 and 10, then 0 and 15 with every group the same, so that the candidates also tie across groups. Then
       sixteen row pairs at V = 128, one for each tile, with equal sums everywhere and larger scales in that tile, so
       that every list of every tile is popped K times. Then sixteen row pairs at H = 128 and V = 64(K + 2) or more, in
       which row 0 uses tile t and row 1 tile (t + 8) mod 16. A factor of 2^-8 lifts K tokens of that tile, at most one
       per group, each ranked below the lifted tokens of the groups before it, so the n-th of them goes into slot n of
       its list whatever order a group's results take. 1/T is tuned so that the token changes when any candidate is
       replaced by the one ranked before it. The three activations of each row that are not zero, and all weights, lie
       between 4 and 7.5 in magnitude, so every sum is a negative multiple of 1/4 near -100.
     - R2: the merge waits for the exposed head. An insertion into every slot of every list. Negation of sums with
       16 or more trailing zero bits.
     -
   * - ``latency``
     - Five row pairs at H = 128, V = 64, top-k = K. Only the first carries ACT, and the fourth a CONFIG of row 0, so
       most STARTs wait only for the previous merge. ``tok_ready`` is always high.
     - R5, latency.
     - ``latency_cycles``
   * - ``reset_mid``
     - Two row pairs, then a third (V = 512) followed by a HISTORY for a later row pair that the block holds. After 212
       beats of the third row pair, a reset of 12 cycles, then a new row pair whose first request beat and first weight
       beat are offered in the first cycle after the reset.
     - R6, reset in mid-traffic, access right after reset.
     -
   * - ``malformed``
     - Unknown types (0x00, 0x05, 0x40, 0x7E, 0x84, 0xFF) with payloads that look like headers, CONFIG with L = 0, 1, 4
       and 6, START with L = 0, 2 and 3, HISTORY and ACT with L = 0, an ACT of 514 beats, and reserved bits set in the
       valid packets of the second row pair.
     - R6, dropped packets, reserved bits.
     -
   * - ``reset_min``
     - Gaps of 20% on both inputs and ``tok_ready`` held low. A short row pair whose tokens stay in the output buffer,
       then a second row pair. After 100 of its beats and a random 0 to 299 cycles, a reset of exactly 8 cycles, then a
       full row pair with ``tok_ready`` high.
     - R11, minimum reset from a busy state.
     -
   * - ``ties``
     - Ties across tiles (every tile shows the same four columns), within a tile (four equal columns), across groups
       (every group the same, V = 1,024), and one row pair at V = 4,096. Temperatures are flat, so tied candidates are
       drawn. Row 1 is greedy in the first two.
     - R8, token IDs and tie order.
     -
   * - ``stress``
     - Gaps of 30% on both inputs and ``tok_ready`` low half the time, drawn from ``+seed=N``. Twenty short row pairs:
       NaN, 448, subnormal and zero weights with NaN, infinite, overflowing, subnormal and zero column scales; top-p
       P = 0 and 0xFFFF; top-k 0, 1 and 31; greedy; about K/2 valid candidates; five row pairs with NaN weights in all
       but about 3K/4 of 128 columns; six with a single non-zero activation per row and mostly NaN column scales, so
       that the sums of the valid columns spread over bits 0 to 35 of the accumulator; a row without a valid candidate
       in each row position; logits below -2^31, where F(x) clamps; a subnormal row scale and an overflowing 1/T;
       signed zeros with a NaN factor, which drops penalized -0 and keeps penalized +0; column scales near 2^-126.
       Nine of the row pairs send only START. Reserved bits set.
     - Special values, sampling edges, backpressure.
     -
   * - ``next_pair``
     - All packets released at once. A row pair at V = 1,024 with dense history (IDs 0 to 511 in order with duplicates
       and empty slots, and pairs of IDs in one bitmap word). The next row pair's CONFIG, HISTORY, ACT and START arrive
       while it streams. A third row pair with CONFIG for both rows and no HISTORY, and ACT for row 0 only. A fourth
       with only a HISTORY for row 1 and START.
     - S2, the ordering table: CONFIG during a stream, held ACT and HISTORY, same-word and duplicate IDs, kept
       parameters and activations.
     -
   * - ``same_seed``
     - Four decode steps of one request per row: one seed, token positions p, p + 1, p + 2 and p again, each step with
       the previous token added to the history. Row 1's positions cross from 0x7FFFFFFF to 0x80000000. The last step
       repeats the first exactly, and the generator checks that its tokens are equal.
     - S1, noise keyed by position.
     -

Extra run
~~~~~~~~~

The twelve runs of the design description are the most that sign-off takes there, and none of them reads the upper
words of a bitmap bank. The sign-off configuration of the top therefore names the same bench once more as an extra bench,
with one run. Its runs count for mutants and coverage, but not at a release.

.. list-table::
   :header-rows: 1
   :widths: 13 45 27 15

   * - Run
     - Stimulus
     - Covers
     - Figures
   * - ``bitmap_clear``
     - A row pair at H = 128, V = 64 whose HISTORY sets the 64 bits of word 255 of bank 0 in both rows (IDs 32,640 to
       32,703, at or above its V). Then a row pair at H = 128, V = 32,704 with a new CONFIG for both rows, so its last
       group reads that word. Every token of a row has the same negative sum and differs only by its column scale, and
       a factor of 0.5 lifts K/2 history tokens per row, one per tile. The generator checks that no ID of word 255 is
       a candidate, and that with those 64 bits left set each row would give another token.
     - A CONFIG clears every word of its row's banks, the last one included.
     -

Running the bench
-----------------

The sign-off command builds and runs the bench from the project's root:

.. code-block:: sh

   signoff run signoff/smp_top.toml --only design,bench

To run it yourself, build it with Verilator and the SRAM model that writes plainly:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module smp_top_tb -Mdir build/tb/obj rtl/*.sv \
       tb/models/fakeram_256x128.sv $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
       tb/smp_top_tb.sv
   build/tb/obj/Vsmp_top_tb +test=stress +seed=7
   build/tb/obj/Vsmp_top_tb +test=bitmap_clear

``signoff run signoff/smp_top.toml --only mutants`` and ``--only coverage`` run the extra run as well.

Results
-------

The sign-off command ran all twelve runs on the RTL at K = 8 with Verilator 5.046, in 8.6 s of simulation together.
The seconds below are each run's own simulation time.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 54

   * - Run
     - Cycles
     - Seconds
     - Result
   * - ``workload``
     - 11,370
     - 1.4
     - pass. ``group_cycles`` 129 at H = 256, ``latency_cycles`` 186
   * - ``back_to_back``
     - 8,754
     - 0.5
     - pass
   * - ``scales``
     - 9,944
     - 0.7
     - pass
   * - ``one_tile``
     - 28,718
     - 2.5
     - pass
   * - ``latency``
     - 1,910
     - 0.1
     - pass. ``latency_cycles`` 197
   * - ``reset_mid``
     - 4,195
     - 0.3
     - pass
   * - ``malformed``
     - 2,111
     - 0.1
     - pass
   * - ``reset_min``
     - 3,284
     - 0.3
     - pass
   * - ``ties``
     - 8,008
     - 1.1
     - pass
   * - ``stress``
     - 9,248
     - 0.8
     - pass
   * - ``next_pair``
     - 7,675
     - 0.5
     - pass
   * - ``same_seed``
     - 4,086
     - 0.2
     - pass

The throughput goal holds with ``group_cycles - hidden_size/2`` = 1, and the worst latency, 197 cycles in ``latency``,
is within the limit of 360.

The extra run ``bitmap_clear`` passes on the RTL in 35,296 cycles and 5.4 s of simulation (Verilator 5.046, K = 8). The
mutant and coverage runs of the sign-off command ran it with the twelve, and the mutant draw and the coverage figures
below did not change with it. The sign-off command's gate simulation runs the twelve only. Run by hand on that check's
build of the top's synthesized netlist (commit b871ecf, tiles as RTL), ``bitmap_clear`` passed from a random start and
from all ones.

Known faults
~~~~~~~~~~~~

``scripts/fault_runs.py`` (``make fault-runs``, part of ``make ci``) builds the bench on a copy of the RTL with one line
replaced, for each fault in its table, and requires the runs named there to end in ``BENCH FAIL``, while the same runs
pass on the RTL as it stands. Its self-test replaces the line with itself plus a comment and must find that fault not
caught. These faults lie outside the sign-off command's mutant draw.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Fault
     - Run
     - Result
   * - ``rtl/smp_bitmap.sv`` line 112: the clear ends at count 0xFE instead of 0xFF, so word 255 of each bank keeps its
       bits
     - ``bitmap_clear``
     - ``BENCH FAIL`` at token 2: row 0 gives ID 32,701 (log-probability 0xBFDA3500) where the model gives ID 30,562,
       as the generator foresaw for a bitmap that keeps word 255. The same fault on row 1 alone fails at token 3.

In an earlier sign-off run the twelve runs covered 99.4% of the RTL's lines and 99.2% of its branches. The latest
mutant run caught 30 of 30 mutants over all modules and 18 of 20 in control logic (bars 85% and 70%). The survivors are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no run catches it
   * - Reset term of the stage-one clock gate in the multiplier of the post unit of tile 13, inverted
     - None can, because the mutant is equivalent at the multiplier's readers. SymbiYosys proves this with ABC PDR
       (``python3 tests/formal/run_mutant_proofs.py``, proof ``gate_reset``, under two minutes for all six
       proofs). Both copies of the multiplier start from one arbitrary state, every input is free, ``scan_en``
       included, and each clock gate carries the cell model of the reset simulation. ``out_valid`` matches in every
       cycle, and ``out_tag`` and ``out_product`` match whenever ``out_valid`` is high. They can differ while
       ``out_valid`` is low, because in a reset every gate of the original opens and the later stages take the
       stale stage-one registers. No reader sees this, since the post unit takes the product and its tag only with
       ``out_valid`` and the candidate lists use ``result_value`` only with ``result_valid``. The same set-up
       fails when the stage-one gate's enable term is inverted instead (``gate_enable``).
   * - Load enable of the result register of the sampler's serial multiplier held on
     - None can, because the mutant is equivalent at the sampler's outputs. The same command proves this in two
       parts. In the serial multiplier, k-induction in SymbiYosys with Z3 (``result_load``) shows that ``busy``,
       ``done`` and ``done_tag`` always match, and that ``result`` matches while ``done`` is high or the result is
       settled, which holds from a final add until the next start or active step. The sampler takes ``result``
       into ``threshold`` and ``total`` only with ``done``, but its weight banks take it on every shift. A second
       k-induction, with Yices on the merge and sampler from reset with ``scan_en`` low (``reads``), shows
       that the cut reads only bank entries that came in while ``done`` was high or the result was settled. The
       multiplier proof fails when the result register loads one cycle late, with ``done`` (``result_late``),
       and the read check fails when a bank gets one pad too few (``reads_control``). These two controls run the
       base case alone (SymbiYosys mode ``bmc`` at the same depth), since prove mode gives FAIL only from the base
       case and its induction half, when it fails first, stops with a solver error while it writes its witness on
       the multiplier's miter. An equivalent patch run as a control is reported as a failed check.

Limits
------

The twelve runs use H of 128 and 256 and V up to 4,096, to keep them within the time that sign-off allows, so they read
only words 0 to 31 of bank 0 of each row's bitmap. The extra run ``bitmap_clear`` reaches V = 32,704 and reads all 256
words of bank 0. No run reads banks 1 to 3 (IDs from 32,768 up), which a clear drives with the same address and
enables as bank 0. Larger sizes change only counters and addresses: every activation address is written by the
512-beat ACT of ``malformed``, but only the first 256 are read, and the highest token ID seen at the output is 131,071
from a row without candidates. Scan is not exercised here. The tile ports are checked at their own edge by the tile testbench below. The bench checks no cycle counts of the block's
internal timing, such as the delay from a START to the opening of the weight stream, beyond the figures it prints.

Tile testbench
--------------

The tile testbench ``tb/smp_tile_tb.sv`` (module ``smp_tile_tb``, design instance ``dut``) checks one ``smp_tile`` at its
own ports. Through the top, every list is cleared at START and popped only after every insertion, and a NaN logit never
leaves the tile, so some faults of the tile cannot show there. This bench drives beats, activations, penalty bits,
parameter writes, ``list_clear`` and pops as the Tile ports and Tile timing sections of the specification define them,
and it compares every list head that it reads with the lists of the reference model. You select a run with
``+test=NAME``, and the run reads its stimulus and its expected heads from ``tests/cases/NAME/``.

Stimulus and checks
~~~~~~~~~~~~~~~~~~~

The bench has the same structure as the top-level bench: one clocked process checks the outputs, interprets the steps
and drives the inputs for the next cycle. Its beat source offers the released beats in order, with random gaps drawn
from ``+seed=N``. Every input that has no meaning in a cycle carries random bits: ``beat_data``, ``beat_scale`` and
``beat_last`` without ``beat_valid``, ``act_data`` in scale beats, ``pen_bits`` outside scale beats, ``cfg_addr`` and
``cfg_data`` without ``cfg_valid``, ``cand_pop_row`` without ``cand_pop`` and ``cand_row`` outside head checks.

The bench keeps to the rules that the tile relies on. It writes parameters only while ``post_busy`` is low, no group
is open and not in the cycle after a ``beat_last``, it asserts ``list_clear`` only while ``post_busy`` is low and no
group is open, it pops only while ``post_busy`` is low, and every group has a scale beat and at least 64 data beats.
Because the tile registers ``rst_n`` once, the first input after a reset is driven in the second cycle in which
``rst_n`` is high.

.. list-table:: Checks in every run
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - Heads
     - For a head check of row r, ``cand_row`` is set to r and the head is read two cycles later. After a pop in cycle n
       the next head is read in cycle n + 3. ``cand_valid``, ``cand_value`` and ``cand_index`` must equal the model's
       head in all bits, and ``cand_valid`` must be low where the model's list is empty.
   * - ``post_busy``
     - High in cycle n + 2 after the ``beat_last`` beat of cycle n, then low within 64 cycles, and low at every other
       time. It falls once per group.
   * - Reset
     - ``cand_valid`` and ``post_busy`` are low from the third cycle of a reset until the tile takes its first input
       after it.
   * - Completion
     - Every released beat has been sent and every expected head has been checked.
   * - Watchdog
     - A run fails when one step waits more than 5,000 cycles, or past its cycle limit (twice the generator's estimate,
       plus 5,000).

A run ends with ``BENCH PASS`` as its last line. On the first failure it prints ``BENCH FAIL`` with the run, the cycle,
the row and the head as the model has it and as the tile shows it, and stops.

Tile cases
~~~~~~~~~~

``tests/cases/gen_tile_cases.py`` writes the cases. It reads K from ``LIST_DEPTH`` in ``rtl/smp_pkg.sv``, computes each
sum with ``e4m3_product``, each logit with ``logit_steps`` and the lists with ``TileList``, with the index
{group, column} counted from ``list_clear`` as the token. Sums with a given value are built on a ladder of activations
2^0 to 2^17 (in units of 2^-9), row 0 in the first 32 data beats and row 1 in the next 32, with weights chosen digit by
digit. Each run's folder holds three ``$readmemh`` files, each opening with a comment that says it is generated:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Content
   * - ``steps.hex``
     - The steps of the run, code in bits 63..56 and argument below.
   * - ``beats.hex``
     - Beat words: repeat count in bits 127..112, ``beat_last`` in 105 (on the last copy only), ``beat_scale`` in 104,
       ``pen_bits`` in 103..96, ``act_data`` in 95..64 and ``beat_data`` in 63..0.
   * - ``expect.hex``
     - Expected heads in order of checking: valid in bit 45, index in 44..32 and value in 31..0.

.. list-table:: Steps
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Step
     - Action
   * - 0x00
     - end
     - Check that everything was sent and checked, and finish.
   * - 0x01
     - beats
     - Release the next N beat words to the source.
   * - 0x02
     - wait for beats
     - Wait until N beat words in all have been sent.
   * - 0x03
     - idle
     - Wait until the source is empty and ``post_busy`` has fallen after the last group.
   * - 0x04
     - cfg
     - Write ``cfg_data`` = arg[31:0] to ``cfg_addr`` = arg[34:32] for one cycle.
   * - 0x05
     - clear
     - Assert ``list_clear`` for one cycle.
   * - 0x06
     - drain
     - Check and pop arg[7:0] heads of row arg[8], then check the head that is left.
   * - 0x07
     - reset
     - Drop the source's beats and hold ``rst_n`` low for N cycles.
   * - 0x08
     - wait
     - Wait N cycles.
   * - 0x09
     - traffic
     - Set the percentage of gap cycles in the beat source.
   * - 0x0A
     - limit
     - Set the run's cycle limit.

The folders are generated and committed. After a change to the model, to the generator or to ``LIST_DEPTH``, write
them again with ``python3 tests/cases/gen_tile_cases.py`` (or name one run). For each run the generator prints the
rounding classes of the sums and of the four multiplies (exact, ties to even and to odd, near ties, carries into the
exponent, range), the bits at which sums have their leading one, how many results use each parameter address, and the
positions at which results enter full lists.

Tile runs
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Stimulus
     - Covers
   * - ``tile_arith``
     - 45 groups, each read out in full before the next. Power-of-two parameters and scales first, so that the logit is
       the rounded sum times a power of two: sums with their leading one at every bit from 0 to 39, both signs;
       negative sums whose two's complement has its lowest one at q and the next one at r, within and across bytes;
       sums that round at ties, next to ties and across a binade; and one group of 2,048 data beats whose sums reach
       bits 40 to 47, with ties and byte patterns in their low bits. Then parameters and odd BF16 scales with short
       significands and sums searched so that each of the four multiplies meets exact ties to even and to odd, column
       scales that round the first multiply into the next binade, dense random groups under random parameters with a
       carry in the row-scale multiply, overflow to infinity, flushing to zero, a NaN factor, a subnormal reciprocal
       and 1/T, NaN and infinite scales, and NaN weights and activations. Each parameter set has eight different
       values, written in random order.
     - Rounding of the 49-bit sum, the FP32 multiplies, the parameter addresses, the penalty choice, NaN dropping.
   * - ``tile_lists``
     - Beat gaps of 20%. Four rounds of five groups of small sums with many equal logits, each read out in full; lists
       popped in part and filled again; signed zeros, infinities and NaN in one list; a count that starts again at
       ``list_clear``. The generator stops if a row has not seen an insertion at every position 0 to K of a full list.
     - Insertion at every position of a full list, ties across columns and groups, pops, ``list_clear``.
   * - ``tile_reset``
     - Beat gaps of 25%. Resets with full lists while the post unit works on a bank, in the middle of a group's data
       beats, while idle, and for 20 cycles. After each one the bench checks both lists before any ``list_clear``, and
       after one of them it writes the parameters from the first cycle that the tile takes.
     - Reset of the lists, the post unit and the dot pipeline, access right after reset.
   * - ``tile_clear_late``
     - Three groups fill both lists, then a fourth group's last beat is followed in the next cycle by ``list_clear``,
       while ``post_busy`` is still low. Both rows must be empty once ``post_busy`` has fallen, and one more group must
       come out as group 0.
     - A clear that drops a group which has closed but is not yet in the lists.
   * - ``tile_reset_late``
     - Beat gaps of 20%. Eight rounds: two groups fill both lists, then a third group's last beat is followed 0 to 3
       cycles later by a reset of 2 or 3 cycles. Both rows must be empty 80 cycles later, and one more group, after new
       parameters and without ``list_clear``, must come out as group 0. The bench cannot judge a reset of one cycle,
       because it checks ``cand_valid`` and ``post_busy`` in the next cycle, before the tile's registered reset has
       reached its output registers.
     - Reset of the record of closed groups in the dot pipeline.

Running the tile bench
~~~~~~~~~~~~~~~~~~~~~~

The sign-off configuration of the tile names this bench as an extra bench, so its runs count for mutants and
coverage. To run it yourself:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module smp_tile_tb -Mdir build/tile_tb/obj \
       $(python3 -c "import json; print(' '.join(json.load(open('designs/smp_tile.json'))['files']))") \
       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/smp_tile_tb.sv
   build/tile_tb/obj/Vsmp_tile_tb +test=tile_reset +seed=3

Tile results
~~~~~~~~~~~~

The five runs pass on the RTL at K = 8 with Verilator 5.046, in well under a second together. The first three also
passed on the flattened netlist of the tile's synthesis before the last two were added, from three random register
states and from all ones. ``tile_clear_late`` fails on the RTL before the clear dropped a closed group: row 0 then
shows group 3's result (value 0x3F400000, index 14) after the clear.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Run
     - Cycles
     - Result
   * - ``tile_arith``
     - 9,030
     - pass. 432 heads checked, ``post_busy`` high for at most 52 cycles
   * - ``tile_lists``
     - 3,317
     - pass. 124 heads checked
   * - ``tile_reset +seed=3``
     - 2,013
     - pass. 42 heads checked after four resets
   * - ``tile_clear_late``
     - 508
     - pass. 14 heads checked, both rows empty after the clear
   * - ``tile_reset_late``
     - 4,636
     - pass. 112 heads checked after eight resets

Together with the top-level bench, the tile's mutant draw catches 27 of 30 over all modules and 17 of 20 in control
logic. The top-level bench alone catches 26 of 30 and 17 of 20, and only that figure counts at a release. The tile bench
catches one fault of this draw that the top cannot show: a list that keeps its valid bits through a reset. The top
cannot show it, because every START clears the lists with ``list_clear`` before the first insertion, and the merge
reads them only after that. ``tile_reset_late`` catches a record of closed groups (``stage_last``) that a reset does not
clear, which the top cannot show either, because it holds ``rst_n`` low for at least 8 cycles and so empties the
record. That fault was a surviving control mutant of the draw on an earlier form of the ``list_clear`` repair. The
small sums at the end of ``scales`` catch the leading-zero count and the two's complement bit in the rounding of the
sum at the top as well. No test at the tile's ports can catch the six
that are left, for these reasons:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no run catches it
   * - Bit 1 of the post unit's operand index inverted
     - The index passes the register once per multiply, so the inversions cancel on every second pass. The passes that
       see a wrong column bit (row scale and 1/T) use only the row bit, and the penalty pass and the result see the
       right index.
   * - One bit of the rounding's NaN constant inverted
     - The value stays a NaN, and the next multiply returns the canonical NaN for any NaN operand. NaN logits are
       dropped, so the tile never shows one.
   * - The no-insert term of a list's ``stays`` flags stuck at 0
     - The entries are clocked without an insert only on a pop, which ignores the flags, and on a clear or a reset,
       which clears the valid bits. Only the contents of empty slots change.
   * - Reset term of the last multiplier stage's clock gate stuck at 1
     - The stage then loads in every cycle, but its contents are used only in the cycle after a valid product, when
       they are the same.
   * - A list slot that takes the new entry during a pop
     - It needs a pop in the cycle of an insertion. The specification rules this out and gives no outcome for it.
   * - A tie on equal values always ranked for the stored entry
     - The post unit inserts groups in order and each group's results in column order, so a stored entry with an
       equal value always has the smaller index. Only a group count past 2,047 without ``list_clear`` would break
       that order, and no vocabulary has that many groups.
