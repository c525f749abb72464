// FP32 multiplier miter

module fp32_mul_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        in_valid,
  input logic [4:0]  in_tag,
  input logic [31:0] in_a,
  input logic [31:0] in_b
);

  logic        gold_valid;
  logic [4:0]  gold_tag;
  logic [31:0] gold_product;
  logic        gate_valid;
  logic [4:0]  gate_tag;
  logic [31:0] gate_product;

  smp_fp32_mul gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .in_a       (in_a),
    .in_b       (in_b),
    .out_valid  (gold_valid),
    .out_tag    (gold_tag),
    .out_product(gold_product)
  );

  mutant_smp_fp32_mul gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .in_a       (in_a),
    .in_b       (in_b),
    .out_valid  (gate_valid),
    .out_tag    (gate_tag),
    .out_product(gate_product)
  );

  // Compare the valid in every cycle, and the tag and product while they are valid
  // During a reset every gate of the original opens, so its later stages take whatever the stage-one
  // registers hold, and the two products can differ while out_valid is low. The post unit reads the
  // product and its tag only with out_valid.
  always_comb begin
    assert (gate_valid == gold_valid);
    if (gold_valid) begin
      assert (gate_tag == gold_tag);
      assert (gate_product == gold_product);
    end
  end

endmodule
