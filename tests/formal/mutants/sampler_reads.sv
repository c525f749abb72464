// Weight bank reads

module sampler_reads
  import smp_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         start_valid,
  input logic [9:0]   start_top_k,
  input logic [15:0]  cand_valid,
  input logic [511:0] cand_value,
  input logic [207:0] cand_index,
  input logic [31:0]  top_p,
  input logic [1:0]   greedy,
  input logic [127:0] seed,
  input logic [63:0]  position,
  input logic [29:0]  tag,
  input logic         out_ready
);

  localparam int DEPTH = LIST_DEPTH;

  // Sampler states, in the order of its state_t
  localparam logic [3:0] S_IDLE = 4'd0;
  localparam logic [3:0] S_FILL = 4'd1;
  localparam logic [3:0] S_PAD = 4'd2;
  localparam logic [3:0] S_THRESHOLD = 4'd3;
  localparam logic [3:0] S_THRESHOLD_WAIT = 4'd4;
  localparam logic [3:0] S_CUT = 4'd5;

  logic scan_en;

  // Hold scan_en low. The RTL has no scan multiplexers, so a high scan_en would load functional
  // data into every gated register, which the netlist never does.
  assign scan_en = 1'b0;

  // Start from a reset, as the top does after power-up
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Wire the merge and the sampler as the top does
  logic         start_ready;
  logic         merge_done;
  logic [15:0]  cand_row;
  logic [15:0]  cand_pop;
  logic [15:0]  cand_pop_row;
  logic         entry_valid;
  logic         entry_row;
  logic [4:0]   entry_rank;
  logic [31:0]  entry_value;
  logic [16:0]  entry_token;
  logic [1:0]   row_done;
  logic         idle;
  logic         out_valid;
  logic [63:0]  out_data;

  smp_merge merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_valid (start_valid),
    .start_ready (start_ready),
    .start_top_k (start_top_k),
    .sampler_idle(idle),
    .done        (merge_done),
    .cand_row    (cand_row),
    .cand_pop    (cand_pop),
    .cand_pop_row(cand_pop_row),
    .cand_valid  (cand_valid),
    .cand_value  (cand_value),
    .cand_index  (cand_index),
    .entry_valid (entry_valid),
    .entry_row   (entry_row),
    .entry_rank  (entry_rank),
    .entry_value (entry_value),
    .entry_token (entry_token),
    .row_done    (row_done),
    .scan_en     (scan_en)
  );

  smp_sampler sampler (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start_valid & start_ready),
    .top_p      (top_p),
    .greedy     (greedy),
    .seed       (seed),
    .position   (position),
    .tag        (tag),
    .entry_valid(entry_valid),
    .entry_row  (entry_row),
    .entry_rank (entry_rank),
    .entry_value(entry_value),
    .entry_token(entry_token),
    .row_done   (row_done),
    .idle       (idle),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .scan_en    (scan_en)
  );

  // Track when the multiplier's result is settled, as the serial multiplier miter does
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    if (sampler.multiply_start || sampler.u_multiplier.active) begin
      settled <= 1'b0;
    end else if (sampler.u_multiplier.final_step) begin
      settled <= 1'b1;
    end
  end

  // Mark each weight bank entry that came in while done was high or the result was settled, shifting
  // wherever the bank's clock gate opens. Every entry starts unmarked.
  logic                  clean_in;
  logic [1:0][DEPTH-1:0] clean = '0;

  assign clean_in = sampler.multiply_done || settled;

  always_ff @(posedge clk) begin
    if (sampler.g_bank[0].u_weight_bank.u_gate.open) begin
      clean[0] <= {clean_in, clean[0][DEPTH-1:1]};
    end
    if (sampler.g_bank[1].u_weight_bank.u_gate.open) begin
      clean[1] <= {clean_in, clean[1][DEPTH-1:1]};
    end
  end

  // Require a marked head wherever the cut takes it, which it does only outside reset
  always_comb begin
    if (rst_n && sampler.cut_go) begin
      assert (clean[sampler.row_select][0]);
    end
  end

  // Induction lemmas, checked once the first reset has cleared the arbitrary start state
  // A row that is done gets no more entries from the merge, and past the fill both rows are done. In
  // the fill, and in the pad once the row pair has entries, the newest weight_count bank entries are
  // marked. From the threshold on, every entry of both banks is marked.
  logic                  filling;
  logic                  padding;
  logic                  cutting;
  logic                  any_entry;
  logic [1:0][DEPTH-1:0] recent;

  assign filling = sampler.state == S_FILL;
  assign padding = sampler.state == S_PAD;
  assign cutting = sampler.state == S_THRESHOLD || sampler.state == S_THRESHOLD_WAIT
                || sampler.state == S_CUT;
  assign any_entry = sampler.entries[0] != 5'd0 || sampler.entries[1] != 5'd0;

  for (genvar r = 0; r < 2; r++) begin : g_recent
    assign recent[r] = ~({DEPTH{1'b1}} >> sampler.weight_count[r]);
  end

  always_comb begin
    if (!first && !filling && sampler.state != S_IDLE) begin
      assert (sampler.done_seen == 2'b11);
    end
    for (int r = 0; r < 2; r++) begin
      if (!first && sampler.done_seen[r] && sampler.state != S_IDLE) begin
        assert (!merge.active[r]);
      end
      if (!first && (filling || (padding && any_entry))) begin
        assert ((clean[r] & recent[r]) == recent[r]);
      end
      if (!first && cutting && any_entry) begin
        assert (clean[r] == '1);
      end
    end
  end

endmodule
