// Token sampler

module smp_sampler
  import smp_pkg::*;
  import smp_tables_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic [31:0]   top_p,
  input  logic [1:0]    greedy,
  input  logic [127:0]  seed,
  input  logic [63:0]   position,
  input  logic [29:0]   tag,
  input  logic          entry_valid,
  input  logic          entry_row,
  input  logic [4:0]    entry_rank,
  input  logic [31:0]   entry_value,
  input  logic [16:0]   entry_token,
  input  logic [1:0]    row_done,
  output logic          idle,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [63:0]   out_data,
  input  logic          scan_en
);

  localparam int DEPTH = LIST_DEPTH;
  localparam logic [4:0] DEPTH_COUNT = 5'(LIST_DEPTH);
  localparam logic [16:0] EMPTY_TOKEN = 17'h1_FFFF;
  localparam logic [31:0] NEGATIVE_INFINITY = 32'hFF80_0000;

  // Logarithm operations
  localparam logic [1:0] LN_EXPONENTIAL = 2'd0;
  localparam logic [1:0] LN_GUMBEL = 2'd1;
  localparam logic [1:0] LN_FINAL = 2'd2;

  typedef enum logic [3:0] {
    S_IDLE,
    S_FILL,
    S_PAD,
    S_THRESHOLD,
    S_THRESHOLD_WAIT,
    S_CUT,
    S_DRAW,
    S_FINAL,
    S_OUT
  } state_t;

  // Keep the state encoding as written, so that the netlist has the same state register as the RTL
  (* fsm_encoding = "none" *) state_t state;
  state_t state_next;
  logic   row_select;

  // Row parameters of the running row pair
  logic         parameter_clk;
  logic [31:0]  top_p_q;
  logic [1:0]   greedy_q;
  logic [127:0] seed_q;
  logic [63:0]  position_q;
  logic [29:0]  tag_q;
  logic         start_delayed;

  smp_clock_gate u_parameter_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    top_p_q <= top_p;
    greedy_q <= greedy;
    seed_q <= seed;
    position_q <= position;
    tag_q <= tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
    end else begin
      start_delayed <= start;
    end
  end

  // Split the entry value for F(x)
  // x x 2^16 is the significand times 2^(exponent - 134), so it is the window below shifted right by 157 - exponent.
  logic [7:0]  entry_exponent;
  logic [46:0] entry_window;
  logic [7:0]  entry_shift;
  logic        entry_clamp;
  logic        entry_zero;
  logic        entry_far;
  logic [46:0] entry_truncated;
  logic [46:0] entry_dropped_mask;
  logic        entry_dropped;

  assign entry_exponent = entry_value[30:23];
  assign entry_window = {1'b1, entry_value[22:0], 23'd0};
  assign entry_shift = 8'd157 - entry_exponent;
  assign entry_clamp = entry_exponent >= 8'd158;
  assign entry_zero = entry_exponent == 8'd0;
  assign entry_far = entry_shift >= 8'd47;
  assign entry_truncated = entry_window >> entry_shift[5:0];
  assign entry_dropped_mask = ~({47{1'b1}} << entry_shift[5:0]);
  assign entry_dropped = |(entry_window & entry_dropped_mask);

  // Register the adder operand of F(x0), or of F(x0) - F(x)
  // For a negative x, F(x) = -(magnitude + fraction), so both forms are a base plus the magnitude or its
  // complement plus a carry.
  logic        entry_first;
  logic        entry_sign;
  logic [47:0] entry_magnitude;
  logic        entry_fraction;
  logic        entry_invert;
  logic        fixed_valid;
  logic        fixed_row;
  logic        fixed_first;
  logic [16:0] fixed_token;
  logic [48:0] fixed_operand;
  logic        fixed_carry;

  assign entry_first = entry_rank == 5'd0;

  always_comb begin
    entry_sign = entry_value[31];
    entry_fraction = 1'b0;
    if (entry_zero) begin
      entry_sign = 1'b0;
      entry_magnitude = 48'd0;
    end else if (entry_clamp) begin
      entry_magnitude = entry_value[31] ? 48'h8000_0000_0000 : 48'h7FFF_FFFF_FFFF;
    end else if (entry_far) begin
      entry_magnitude = 48'd0;
      entry_fraction = 1'b1;
    end else begin
      entry_magnitude = {1'b0, entry_truncated};
      entry_fraction = entry_dropped;
    end
  end

  assign entry_invert = entry_first ? entry_sign : !entry_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixed_valid <= 1'b0;
    end else begin
      fixed_valid <= entry_valid;
    end
  end

  // Select the base F(x0) of the row here, a stage early, since the next entry of a row comes much later
  // than the F(x0) write of its first entry
  logic [47:0] best_fixed [2];
  logic [48:0] fixed_base;

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      fixed_row <= entry_row;
      fixed_first <= entry_first;
      fixed_token <= entry_token;
      fixed_operand <= {1'b0, entry_magnitude} ^ {49{entry_invert}};
      fixed_carry <= entry_first ? (entry_sign && !entry_fraction) : (!entry_sign || entry_fraction);
      fixed_base <= entry_first ? 49'd0 : {best_fixed[entry_row][47], best_fixed[entry_row]};
    end
  end

  // Add, keeping F(x0) for the row and the distance d = F(x0) - F(x)
  // Only the low 20 bits of d are kept, with a flag for 2^20 and above, where the weight is zero. Such a
  // candidate is never kept after rank 0, because every later one has zero weight too, so the saturation
  // at 2^22 - 1 is never seen.
  logic [49:0] fixed_extended;
  logic [48:0] fixed_sum;

  assign fixed_extended = {fixed_base, 1'b1} + {fixed_operand, fixed_carry};
  assign fixed_sum = fixed_extended[49:1];

  // Test bits 48 to 20 of the sum for zero without waiting for the sum
  // With the carry c into bit 20, a + b + c = 0 holds for c = 0 when (a ^ b) = (a | b) << 1, and for c = 1
  // when a = ~b.
  logic [21:0] fixed_low;
  logic [28:0] fixed_high_a;
  logic [28:0] fixed_high_b;
  logic        fixed_zero_carry;
  logic        fixed_zero_plain;
  logic        fixed_far;

  assign fixed_low = {1'b0, fixed_base[19:0], 1'b1} + {1'b0, fixed_operand[19:0], fixed_carry};
  assign fixed_high_a = fixed_base[48:20];
  assign fixed_high_b = fixed_operand[48:20];
  assign fixed_zero_plain = (fixed_high_a ^ fixed_high_b) == ((fixed_high_a | fixed_high_b) << 1);
  assign fixed_zero_carry = fixed_high_a == ~fixed_high_b;
  assign fixed_far = fixed_low[21] ? !fixed_zero_carry : !fixed_zero_plain;

  always_ff @(posedge clk) begin
    if (fixed_valid && fixed_first) begin
      best_fixed[fixed_row] <= fixed_sum[47:0];
    end
  end

  logic        candidate_valid;
  logic        candidate_row;
  logic [19:0] candidate_distance;
  logic        candidate_far;
  logic [16:0] candidate_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= fixed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fixed_valid) begin
      candidate_row <= fixed_row;
      candidate_distance <= fixed_first ? 20'd0 : fixed_sum[19:0];
      candidate_far <= !fixed_first && fixed_far;
      candidate_token <= fixed_token;
    end
  end

  // Row bookkeeping
  logic [1:0]  done_seen;
  logic [4:0]  entries [2];
  logic [20:0] total [2];
  logic [4:0]  kept [2];
  logic [20:0] kept_total [2];
  logic [21:0] threshold;

  // Weight TH x TL of each candidate, and (P + 1) x S for the top-p threshold
  // The merge sends at most one entry every four cycles, the time of one weight, so no queue is needed.
  logic        multiply_start;
  logic [1:0]  multiply_tag;
  logic [16:0] multiply_a;
  logic [23:0] multiply_b;
  logic        multiply_threshold;
  logic        multiply_busy;
  logic        multiply_done;
  logic [1:0]  multiply_done_tag;
  logic [21:0] multiply_result;
  logic [11:0] weight_step;
  logic        weight_far;

  assign weight_step = candidate_distance[19:8];
  assign weight_far = candidate_far;
  assign multiply_threshold = state == S_THRESHOLD;
  assign multiply_start = candidate_valid || (state == S_THRESHOLD && entries[row_select] != 5'd0);

  always_comb begin
    if (multiply_threshold) begin
      multiply_tag = {1'b1, row_select};
      multiply_a = {1'b0, row_select ? top_p_q[31:16] : top_p_q[15:0]} + 17'd1;
      multiply_b = {3'd0, total[row_select]};
    end else begin
      multiply_tag = {1'b0, candidate_row};
      multiply_a = weight_far ? 17'd0 : th_entry(weight_step[11:6]);
      multiply_b = {7'd0, tl_entry(weight_step[5:0])};
    end
  end

  smp_serial_mul #(
    .TAG_BITS(2)
  ) u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .start_tag    (multiply_tag),
    .start_a      (multiply_a),
    .start_b      (multiply_b),
    .start_short  (!multiply_threshold),
    .start_ceiling(multiply_threshold),
    .busy         (multiply_busy),
    .done         (multiply_done),
    .done_tag     (multiply_done_tag),
    .result       (multiply_result)
  );

  logic [1:0] weight_write;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      weight_write[r] = multiply_done && !multiply_done_tag[1] && multiply_done_tag[0] == 1'(r);
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_done && multiply_done_tag[1]) begin
      threshold <= multiply_result;
    end
  end

  // Candidate, weight and noise banks per row
  // Each bank is padded to DEPTH shifts after its last write, which puts rank 0 at the head.
  logic [1:0]  candidate_shift;
  logic [1:0]  weight_shift;
  logic [1:0]  noise_shift;
  logic [36:0] candidate_head [2];
  logic [16:0] weight_head [2];
  logic [19:0] noise_head [2];
  logic [19:0] gumbel;

  for (genvar r = 0; r < 2; r++) begin : g_bank
    smp_shift_bank #(
      .WIDTH(37),
      .DEPTH(DEPTH)
    ) u_candidate_bank (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .shift  (candidate_shift[r]),
      .in_data({candidate_distance, candidate_token}),
      .head   (candidate_head[r])
    );

    smp_shift_bank #(
      .WIDTH(17),
      .DEPTH(DEPTH)
    ) u_weight_bank (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .shift  (weight_shift[r]),
      .in_data(multiply_result[16:0]),
      .head   (weight_head[r])
    );

    smp_shift_bank #(
      .WIDTH(20),
      .DEPTH(DEPTH)
    ) u_noise_bank (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .shift  (noise_shift[r]),
      .in_data(gumbel),
      .head   (noise_head[r])
    );
  end

  // Noise words, drawn while the row is merged
  logic [1:0]  noise_active;
  logic [1:0]  want;
  logic [1:0]  noise_busy;
  logic [1:0]  noise_done;
  logic [4:0]  issued [2];
  logic [1:0]  rng_busy;
  logic        rng_valid;
  logic        rng_row;
  logic [31:0] rng_value;
  logic [1:0]  in_flight [3];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      want[r] = noise_active[r] && issued[r] < DEPTH_COUNT && !(done_seen[r] && issued[r] >= entries[r]);
    end
  end

  smp_rng u_rng (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (start),
    .want     (want),
    .key      (seed_q),
    .position (position_q),
    .issued   (issued),
    .busy     (rng_busy),
    .out_valid(rng_valid),
    .out_row  (rng_row),
    .out_value(rng_value)
  );

  assign noise_busy = want | rng_busy | in_flight[0] | in_flight[1] | in_flight[2];

  // Share one logarithm unit
  // A finished first pass re-enters at once, and generator words come at least four cycles apart, so
  // neither needs a holding register.
  logic        ln_in_valid;
  logic [2:0]  ln_in_tag;
  logic [32:0] ln_in_value;
  logic        ln_in_wide;
  logic        ln_out_valid;
  logic [2:0]  ln_out_tag;
  logic [21:0] ln_out_value;
  logic [1:0]  ln_out_op;
  logic        ln_out_row;
  logic        final_request;
  logic        final_take;

  assign ln_out_op = ln_out_tag[2:1];
  assign ln_out_row = ln_out_tag[0];

  always_comb begin
    ln_in_valid = 1'b0;
    ln_in_tag = {LN_GUMBEL, ln_out_row};
    ln_in_value = {11'd0, ln_out_value};
    ln_in_wide = 1'b0;
    final_take = 1'b0;
    if (ln_out_valid && ln_out_op == LN_EXPONENTIAL) begin
      ln_in_valid = 1'b1;
    end else if (rng_valid) begin
      ln_in_valid = 1'b1;
      ln_in_tag = {LN_EXPONENTIAL, rng_row};
      ln_in_value = {rng_value, 1'b1};
      ln_in_wide = 1'b1;
    end else if (final_request) begin
      ln_in_valid = 1'b1;
      ln_in_tag = {LN_FINAL, row_select};
      ln_in_value = {12'd0, kept_total[row_select]};
      final_take = 1'b1;
    end
  end

  smp_ln #(
    .TAG_BITS(3)
  ) u_ln (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (ln_in_valid),
    .in_tag   (ln_in_tag),
    .in_value (ln_in_value),
    .in_wide  (ln_in_wide),
    .out_valid(ln_out_valid),
    .out_tag  (ln_out_tag),
    .out_value(ln_out_value)
  );

  assign gumbel = ln_out_value[19:0];

  // Track noise work inside the logarithm unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        in_flight[i] <= 2'b00;
      end
    end else begin
      in_flight[1] <= in_flight[0];
      in_flight[2] <= in_flight[1];
      in_flight[0] <= 2'b00;
      if (ln_in_valid && ln_in_tag[2:1] != LN_FINAL) begin
        in_flight[0][ln_in_tag[0]] <= 1'b1;
      end
    end
  end

  // Shift the banks
  logic [1:0] noise_write;
  logic [1:0] noise_pad;
  logic [1:0] candidate_pad;
  logic [1:0] weight_pad;
  logic [4:0] candidate_count [2];
  logic [4:0] weight_count [2];
  logic [4:0] noise_count [2];
  logic       cut_go;
  logic       draw_go;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      noise_write[r] = ln_out_valid && ln_out_op == LN_GUMBEL && ln_out_row == 1'(r);
      noise_pad[r] = noise_active[r] && !noise_busy[r] && noise_count[r] != DEPTH_COUNT;
      noise_done[r] = noise_count[r] == DEPTH_COUNT;
      candidate_pad[r] = state == S_PAD && candidate_count[r] != DEPTH_COUNT;
      weight_pad[r] = state == S_PAD && weight_count[r] != DEPTH_COUNT;
      candidate_shift[r] = (candidate_valid && candidate_row == 1'(r))
                        || candidate_pad[r]
                        || (draw_go && row_select == 1'(r));
      weight_shift[r] = weight_write[r] || weight_pad[r] || (cut_go && row_select == 1'(r));
      noise_shift[r] = noise_write[r] || noise_pad[r] || (draw_go && row_select == 1'(r));
    end
  end

  // Keep the prefix below the top-p threshold
  logic [4:0]  cut_index;
  logic [4:0]  cut_kept;
  logic [20:0] cut_total;
  logic        cut_keep;
  logic [16:0] cut_weight;

  assign cut_go = state == S_CUT;
  assign cut_weight = weight_head[row_select];
  assign cut_keep = cut_index == 5'd0 || {1'b0, cut_total} < threshold;

  // Score the kept candidates
  // The comparison g - d - best - 1 >= 0 is formed in carry-save form, in parallel with the score itself.
  logic [4:0]         draw_index;
  logic [4:0]         draw_length;
  logic               draw_ready;
  logic [19:0]        draw_distance;
  logic [16:0]        draw_token;
  logic [24:0]        draw_gumbel;
  logic [24:0]        draw_negated;
  logic [24:0]        draw_best;
  logic [24:0]        margin_sum;
  logic [24:0]        margin_carry;
  logic [24:0]        margin;
  logic signed [23:0] draw_score;
  logic signed [23:0] best_score;
  logic               draw_better;
  logic [19:0]        winner_distance;
  logic [16:0]        winner_token;

  assign draw_ready = greedy_q[row_select] || noise_done[row_select];
  assign draw_go = state == S_DRAW && draw_ready && entries[row_select] != 5'd0;
  assign draw_length = greedy_q[row_select] ? 5'd1 : kept[row_select];
  assign draw_distance = candidate_head[row_select][36:17];
  assign draw_token = candidate_head[row_select][16:0];
  assign draw_score = 24'(signed'(noise_head[row_select])) - signed'({4'd0, draw_distance});

  assign draw_gumbel = 25'(signed'(noise_head[row_select]));
  assign draw_negated = ~{5'd0, draw_distance};
  assign draw_best = ~25'(best_score);
  assign margin_sum = draw_gumbel ^ draw_negated ^ draw_best;
  assign margin_carry = {((draw_gumbel[23:0] & draw_negated[23:0])
                        | (draw_gumbel[23:0] & draw_best[23:0])
                        | (draw_negated[23:0] & draw_best[23:0])), 1'b1};
  assign margin = margin_sum + margin_carry;
  assign draw_better = draw_index == 5'd0 || (!greedy_q[row_select] && !margin[24]);

  logic winner_clk;

  smp_clock_gate u_winner_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (draw_go && draw_better),
    .test_enable(scan_en),
    .gated_clk  (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    best_score <= draw_score;
    winner_distance <= draw_distance;
    winner_token <= draw_token;
  end

  // Convert -L_q = d_w + LN(S_keep, 16) to FP32, exact below 2^24
  logic [23:0] magnitude;
  logic        magnitude_valid;
  logic [4:0]  magnitude_lead;
  logic [4:0]  lead;
  logic        lead_valid;
  logic [23:0] normalized;
  logic [31:0] log_prob_bits;

  always_comb begin
    magnitude_lead = 5'd0;
    for (int i = 1; i < 24; i++) begin
      if (magnitude[i]) begin
        magnitude_lead = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ln_out_valid && ln_out_op == LN_FINAL) begin
      magnitude <= {4'd0, winner_distance} - 24'(signed'(ln_out_value));
    end
    if (magnitude_valid) begin
      lead <= magnitude_lead;
    end
  end

  assign normalized = magnitude << (5'd23 - lead);
  assign log_prob_bits = (magnitude == 24'd0) ? 32'd0 : {1'b1, 8'(lead) + 8'd111, normalized[22:0]};

  // Result register
  logic        result_valid;
  logic        result_row;
  logic [16:0] result_token;
  logic [31:0] result_bits;
  logic        result_load;
  logic        result_empty;

  assign result_empty = entries[row_select] == 5'd0;
  assign result_load = state == S_FINAL && !result_valid && (lead_valid || result_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_row <= 1'b0;
    end else if (result_load) begin
      result_valid <= 1'b1;
      result_row <= row_select;
    end else if (out_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      result_token <= result_empty ? EMPTY_TOKEN : winner_token;
      result_bits <= result_empty ? NEGATIVE_INFINITY : log_prob_bits;
    end
  end

  assign out_valid = result_valid;
  assign out_data = {result_row ? tag_q[29:15] : tag_q[14:0], result_token, result_bits};

  // Sequence the row pair
  // A row that is empty or cut short can still have noise words in flight when its token is out, so the
  // sampler reports idle only once they have landed, to keep them out of the next row pair's banks.
  logic fill_busy;

  assign fill_busy = fixed_valid || candidate_valid || multiply_busy || multiply_done;

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (start) begin
          state_next = S_FILL;
        end
      end
      S_FILL: begin
        if (done_seen == 2'b11 && !fill_busy) begin
          state_next = S_PAD;
        end
      end
      S_PAD: begin
        if (candidate_pad == 2'b00 && weight_pad == 2'b00) begin
          state_next = S_THRESHOLD;
        end
      end
      S_THRESHOLD: begin
        if (entries[row_select] != 5'd0) begin
          state_next = S_THRESHOLD_WAIT;
        end else if (row_select) begin
          state_next = S_DRAW;
        end
      end
      S_THRESHOLD_WAIT: begin
        if (multiply_done) begin
          state_next = S_CUT;
        end
      end
      S_CUT: begin
        if (cut_index == entries[row_select] - 5'd1 && row_select) begin
          state_next = S_DRAW;
        end else if (cut_index == entries[row_select] - 5'd1) begin
          state_next = S_THRESHOLD;
        end
      end
      S_DRAW: begin
        if (entries[row_select] == 5'd0) begin
          state_next = S_FINAL;
        end else if (draw_go && draw_index == draw_length - 5'd1) begin
          state_next = S_FINAL;
        end
      end
      S_FINAL: begin
        if (result_load && row_select) begin
          state_next = S_OUT;
        end else if (result_load) begin
          state_next = S_DRAW;
        end
      end
      S_OUT: begin
        if (!result_valid && noise_busy == 2'b00) begin
          state_next = S_IDLE;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      idle <= 1'b0;
      row_select <= 1'b0;
    end else begin
      state <= state_next;
      idle <= state_next == S_IDLE;
      if (state == S_PAD) begin
        row_select <= 1'b0;
      end else if (state == S_THRESHOLD && entries[row_select] == 5'd0) begin
        row_select <= ~row_select;
      end else if (state == S_CUT && state_next != S_CUT) begin
        row_select <= ~row_select;
      end else if (state == S_FINAL && result_load) begin
        row_select <= ~row_select;
      end
    end
  end

  // Count entries, weights, noise words and bank shifts per row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 2'b00;
      noise_active <= 2'b00;
      for (int r = 0; r < 2; r++) begin
        entries[r] <= 5'd0;
        total[r] <= 21'd0;
        candidate_count[r] <= 5'd0;
        weight_count[r] <= 5'd0;
        noise_count[r] <= 5'd0;
      end
    end else if (start) begin
      done_seen <= 2'b00;
      noise_active <= 2'b00;
      for (int r = 0; r < 2; r++) begin
        entries[r] <= 5'd0;
        total[r] <= 21'd0;
        candidate_count[r] <= 5'd0;
        weight_count[r] <= 5'd0;
        noise_count[r] <= 5'd0;
      end
    end else begin
      done_seen <= done_seen | row_done;
      if (start_delayed) begin
        noise_active <= ~greedy_q;
      end
      if (entry_valid) begin
        entries[entry_row] <= entries[entry_row] + 5'd1;
      end
      for (int r = 0; r < 2; r++) begin
        if (weight_write[r]) begin
          total[r] <= total[r] + {4'd0, multiply_result[16:0]};
        end
        if ((candidate_valid && candidate_row == 1'(r)) || candidate_pad[r]) begin
          candidate_count[r] <= candidate_count[r] + 5'd1;
        end
        if (weight_write[r] || weight_pad[r]) begin
          weight_count[r] <= weight_count[r] + 5'd1;
        end
        if (noise_write[r] || noise_pad[r]) begin
          noise_count[r] <= noise_count[r] + 5'd1;
        end
      end
    end
  end

  // Step through the cut and the draw
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_index <= 5'd0;
      cut_kept <= 5'd0;
      cut_total <= 21'd0;
      draw_index <= 5'd0;
      final_request <= 1'b0;
      magnitude_valid <= 1'b0;
      lead_valid <= 1'b0;
      for (int r = 0; r < 2; r++) begin
        kept[r] <= 5'd0;
        kept_total[r] <= 21'd0;
      end
    end else begin
      if (state == S_THRESHOLD_WAIT) begin
        cut_index <= 5'd0;
        cut_kept <= 5'd0;
        cut_total <= 21'd0;
      end else if (cut_go) begin
        cut_index <= cut_index + 5'd1;
        if (cut_keep) begin
          cut_kept <= cut_kept + 5'd1;
          cut_total <= cut_total + {4'd0, cut_weight};
        end
      end

      if (state == S_CUT && state_next != S_CUT) begin
        kept[row_select] <= cut_keep ? cut_kept + 5'd1 : cut_kept;
        kept_total[row_select] <= cut_keep ? cut_total + {4'd0, cut_weight} : cut_total;
      end else if (state == S_THRESHOLD && entries[row_select] == 5'd0) begin
        kept[row_select] <= 5'd0;
        kept_total[row_select] <= 21'd0;
      end

      if (state != S_DRAW) begin
        draw_index <= 5'd0;
      end else if (draw_go) begin
        draw_index <= draw_index + 5'd1;
      end

      if (state == S_DRAW && state_next == S_FINAL && entries[row_select] != 5'd0) begin
        final_request <= 1'b1;
      end else if (final_take) begin
        final_request <= 1'b0;
      end

      magnitude_valid <= ln_out_valid && ln_out_op == LN_FINAL;
      if (magnitude_valid) begin
        lead_valid <= 1'b1;
      end else if (result_load) begin
        lead_valid <= 1'b0;
      end
    end
  end

endmodule
