// Serial multiplier miter

module serial_mul_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [1:0]  start_tag,
  input logic [16:0] start_a,
  input logic [23:0] start_b,
  input logic        start_short,
  input logic        start_ceiling
);

  logic        gold_busy;
  logic        gold_done;
  logic [1:0]  gold_done_tag;
  logic [21:0] gold_result;
  logic        gate_busy;
  logic        gate_done;
  logic [1:0]  gate_done_tag;
  logic [21:0] gate_result;

  smp_serial_mul #(
    .TAG_BITS(2)
  ) gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .start_tag    (start_tag),
    .start_a      (start_a),
    .start_b      (start_b),
    .start_short  (start_short),
    .start_ceiling(start_ceiling),
    .busy         (gold_busy),
    .done         (gold_done),
    .done_tag     (gold_done_tag),
    .result       (gold_result)
  );

  mutant_smp_serial_mul #(
    .TAG_BITS(2)
  ) gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .start_tag    (start_tag),
    .start_a      (start_a),
    .start_b      (start_b),
    .start_short  (start_short),
    .start_ceiling(start_ceiling),
    .busy         (gate_busy),
    .done         (gate_done),
    .done_tag     (gate_done_tag),
    .result       (gate_result)
  );

  // Track when the original's result is settled: from a final add until the next start or active step.
  // Until then the accumulator holds the final sum, so a result register loaded in every cycle would
  // hold the same value.
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    if (start || gold.active) begin
      settled <= 1'b0;
    end else if (gold.final_step) begin
      settled <= 1'b1;
    end
  end

  // Compare busy, done and the tag in every cycle, and the result while done is high or it is settled
  // The sampler takes the result into threshold and total only with done. Its weight banks take it on
  // every shift, and the read check on the merge and sampler shows that the cut reads only entries
  // shifted in while done was high or the result was settled.
  always_comb begin
    assert (gate_busy == gold_busy);
    assert (gate_done == gold_done);
    assert (gate_done_tag == gold_done_tag);
    if (gold_done || settled) begin
      assert (gate_result == gold_result);
    end
  end

  // Hold every other register equal as an induction lemma, since the patch touches only the result
  always_comb begin
    assert (gate.active == gold.active);
    assert (gate.final_step == gold.final_step);
    assert (gate.step == gold.step);
    assert (gate.factor == gold.factor);
    assert (gate.digits == gold.digits);
    assert (gate.tag == gold.tag);
    assert (gate.ceiling == gold.ceiling);
    assert (gate.accumulator_sum == gold.accumulator_sum);
    assert (gate.accumulator_carry == gold.accumulator_carry);
  end

endmodule
