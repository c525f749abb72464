// Threefry-2x32-20 noise generator

module smp_rng (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic [1:0]   want,
  input  logic [127:0] key,
  input  logic [63:0]  position,
  output logic [4:0]   issued [2],
  output logic [1:0]   busy,
  output logic         out_valid,
  output logic         out_row,
  output logic [31:0]  out_value
);

  localparam logic [31:0] PARITY = 32'h1BD11BDA;
  localparam logic [2:0] LAST_PASS = 3'd4;

  // Key schedule words of both rows
  logic [31:0] key_word [2][3];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      key_word[r][0] = key[64*r +: 32];
      key_word[r][1] = key[64*r+32 +: 32];
      key_word[r][2] = key_word[r][0] ^ key_word[r][1] ^ PARITY;
    end
  end

  // Ring of an injection stage and four round stages
  // A word makes five passes. Stage 0 adds the key words of injection p, and stage s = 1 to 4 does round
  // 4p + s - 1. Register s follows stage s, and register 4 is the input of stage 0, whose word is
  // described by the stage_* registers.
  logic        ring_valid [4];
  logic        ring_row [4];
  logic [2:0]  ring_pass [4];
  logic [31:0] ring_0 [5];
  logic [31:0] ring_1 [5];

  // Plan three cycles ahead what stage 0 takes, from the word now in register 1
  // A new word enters at most once in four cycles, so finished words leave at least four cycles apart.
  logic       returning;
  logic       finishing;
  logic       slot_free;
  logic [1:0] cooldown;
  logic       prefer;
  logic       enter;
  logic       enter_row;

  assign returning = ring_valid[1] && ring_pass[1] != LAST_PASS;
  assign finishing = ring_valid[3] && ring_pass[3] == LAST_PASS;
  assign slot_free = !returning && cooldown == 2'd0;

  always_comb begin
    enter = 1'b0;
    enter_row = prefer;
    if (slot_free && want[prefer]) begin
      enter = 1'b1;
    end else if (slot_free && want[~prefer]) begin
      enter = 1'b1;
      enter_row = ~prefer;
    end
  end

  // Select the injection words: k[p mod 3] and k[(p + 1) mod 3] + p
  logic [2:0] pass_next;
  logic [1:0] select_next_0;

  assign pass_next = returning ? ring_pass[1] + 3'd1 : 3'd0;

  always_comb begin
    case (pass_next)
      3'd0: begin
        select_next_0 = 2'd0;
      end
      3'd1: begin
        select_next_0 = 2'd1;
      end
      3'd2: begin
        select_next_0 = 2'd2;
      end
      3'd3: begin
        select_next_0 = 2'd0;
      end
      default: begin
        select_next_0 = 2'd1;
      end
    endcase
  end

  // Carry the plan through the key selection and the +p add
  logic        plan_valid;
  logic        plan_enter;
  logic        plan_row;
  logic [2:0]  plan_pass;
  logic [4:0]  plan_index;
  logic [1:0]  select_0;
  logic [1:0]  select_1;
  logic        hold_valid;
  logic        hold_enter;
  logic        hold_row;
  logic [2:0]  hold_pass;
  logic [4:0]  hold_index;
  logic [31:0] key_a;
  logic [31:0] key_b;
  logic        stage_valid;
  logic        stage_row;
  logic [2:0]  stage_pass;
  logic [31:0] inject_0;
  logic [31:0] inject_1;

  // Read the two key words of the plan
  // The second select follows from the first, and the unused code 3 reads word 2, so that no select
  // reads outside the key schedule.
  logic [31:0] pick_a;
  logic [31:0] pick_b;

  assign select_1 = (select_0 == 2'd2) ? 2'd0 : select_0 + 2'd1;

  always_comb begin
    case (select_0)
      2'd0: pick_a = key_word[plan_row][0];
      2'd1: pick_a = key_word[plan_row][1];
      default: pick_a = key_word[plan_row][2];
    endcase
    case (select_1)
      2'd0: pick_b = key_word[plan_row][0];
      2'd1: pick_b = key_word[plan_row][1];
      default: pick_b = key_word[plan_row][2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      plan_enter <= 1'b0;
      hold_valid <= 1'b0;
      hold_enter <= 1'b0;
      stage_valid <= 1'b0;
      cooldown <= 2'd0;
      prefer <= 1'b0;
      issued[0] <= 5'd0;
      issued[1] <= 5'd0;
    end else if (clear) begin
      plan_valid <= 1'b0;
      plan_enter <= 1'b0;
      hold_valid <= 1'b0;
      hold_enter <= 1'b0;
      stage_valid <= 1'b0;
      cooldown <= 2'd0;
      prefer <= 1'b0;
      issued[0] <= 5'd0;
      issued[1] <= 5'd0;
    end else begin
      plan_valid <= returning || enter;
      plan_enter <= enter;
      hold_valid <= plan_valid;
      hold_enter <= plan_enter;
      stage_valid <= hold_valid;
      if (enter) begin
        cooldown <= 2'd3;
        prefer <= ~enter_row;
        issued[enter_row] <= issued[enter_row] + 5'd1;
      end else if (cooldown != 2'd0) begin
        cooldown <= cooldown - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    plan_row <= returning ? ring_row[1] : enter_row;
    plan_pass <= pass_next;
    plan_index <= issued[enter_row];
    select_0 <= select_next_0;
    hold_row <= plan_row;
    hold_pass <= plan_pass;
    hold_index <= plan_index;
    key_a <= pick_a;
    key_b <= pick_b;
    stage_row <= hold_row;
    stage_pass <= hold_pass;
    inject_0 <= key_a;
    inject_1 <= key_b + {29'd0, hold_pass};
  end

  // Stage 0 adds the key words, stages 1 to 4 do plain rounds, rotating by R[r mod 8]
  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  logic [31:0] next_0 [5];
  logic [31:0] next_1 [5];

  always_comb begin
    next_0[0] = ring_0[4] + inject_0;
    next_1[0] = ring_1[4] + inject_1;
    for (int s = 1; s < 5; s++) begin
      next_0[s] = ring_0[s-1] + ring_1[s-1];
    end
    next_1[1] = (ring_pass[0][0] ? rotate_left(ring_1[0], 17) : rotate_left(ring_1[0], 13)) ^ next_0[1];
    next_1[2] = (ring_pass[1][0] ? rotate_left(ring_1[1], 29) : rotate_left(ring_1[1], 15)) ^ next_0[2];
    next_1[3] = (ring_pass[2][0] ? rotate_left(ring_1[2], 16) : rotate_left(ring_1[2], 26)) ^ next_0[3];
    next_1[4] = (ring_pass[3][0] ? rotate_left(ring_1[3], 24) : rotate_left(ring_1[3], 6)) ^ next_0[4];
  end

  // Ring registers, gated while the ring is empty
  // An entering word's counter words (rank, position) take the place of the slot's last stage result.
  logic ring_clk;
  logic ring_busy;
  logic final_valid;

  assign ring_busy = plan_valid || hold_valid || stage_valid
                  || ring_valid[0] || ring_valid[1] || ring_valid[2] || ring_valid[3];

  smp_clock_gate u_ring_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (ring_busy),
    .test_enable(scan_en),
    .gated_clk  (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int s = 0; s < 4; s++) begin
      ring_0[s] <= next_0[s];
      ring_1[s] <= next_1[s];
    end
    ring_0[4] <= hold_enter ? {27'd0, hold_index} : next_0[4];
    ring_1[4] <= hold_enter ? position[32*hold_row +: 32] : next_1[4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        ring_valid[s] <= 1'b0;
      end
      final_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (clear) begin
      for (int s = 0; s < 4; s++) begin
        ring_valid[s] <= 1'b0;
      end
      final_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      ring_valid[0] <= stage_valid;
      for (int s = 1; s < 4; s++) begin
        ring_valid[s] <= ring_valid[s-1];
      end
      final_valid <= finishing;
      out_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_row[0] <= stage_row;
    ring_pass[0] <= stage_pass;
    for (int s = 1; s < 4; s++) begin
      ring_row[s] <= ring_row[s-1];
      ring_pass[s] <= ring_pass[s-1];
    end
  end

  // Take x0 of a finished word and apply the last injection, k2
  logic [31:0] final_0;
  logic        final_row;

  always_ff @(posedge clk) begin
    if (finishing) begin
      final_0 <= next_0[4];
      final_row <= ring_row[3];
    end
    if (final_valid) begin
      out_row <= final_row;
      out_value <= final_0 + key_word[final_row][2];
    end
  end

  // Report words in flight per row
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      busy[r] = (plan_valid && plan_row == 1'(r))
             || (hold_valid && hold_row == 1'(r))
             || (stage_valid && stage_row == 1'(r))
             || (final_valid && final_row == 1'(r))
             || (out_valid && out_row == 1'(r));
      for (int s = 0; s < 4; s++) begin
        busy[r] = busy[r] || (ring_valid[s] && ring_row[s] == 1'(r));
      end
    end
  end

endmodule
