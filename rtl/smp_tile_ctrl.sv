// Tile beat sequencing and parameters

module smp_tile_ctrl #(
  parameter int GROUP_BITS = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  beat_valid,
  input  logic                  beat_scale,
  input  logic                  beat_last,
  input  logic [63:0]           beat_data,
  input  logic [7:0]            pen_bits,
  input  logic                  cfg_valid,
  input  logic [2:0]            cfg_addr,
  input  logic [31:0]           cfg_data,
  input  logic                  list_clear,
  output logic [3:0]            stage_load,
  output logic                  beat_first,
  output logic                  group_close,
  output logic                  bank_load,
  output logic                  closing,
  output logic [63:0]           column_scale,
  output logic [7:0]            penalty,
  output logic [GROUP_BITS-1:0] group,
  output logic [7:0][31:0]      row_param
);

  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;

  logic scale_beat;
  logic data_beat;
  logic last_beat;
  logic first_pending;

  logic [2:0] stage_valid;
  logic [3:0] stage_last;

  logic scale_clk;

  assign scale_beat = beat_valid & beat_scale;
  assign data_beat = beat_valid & ~beat_scale;
  assign last_beat = data_beat & beat_last;

  // Mark the first data beat after a scale beat or the end of a group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
    end else if (scale_beat) begin
      first_pending <= 1'b1;
    end else if (data_beat) begin
      first_pending <= beat_last;
    end
  end

  // Track data beats through the dot pipeline. list_clear drops a closed group
  // still in it: post_busy is low in the cycle after beat_last, so a clear is
  // allowed there, and the bank would reach the post unit after the lists and
  // the group count were cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], data_beat};
      stage_last <= list_clear ? '0 : {stage_last[2:0], last_beat};
    end
  end

  assign stage_load = {stage_valid, data_beat};
  assign beat_first = data_beat & first_pending;

  // Close a group at its last beat, and hand over its sums once they are complete
  assign group_close = last_beat;
  assign bank_load = stage_last[3];
  assign closing = last_beat | (|stage_last);

  // Count groups from reset or list_clear
  always_ff @(posedge clk) begin
    if (!rst_n || list_clear) begin
      group <= '0;
    end else if (last_beat) begin
      group <= group + 1'b1;
    end
  end

  // Latch column scales and penalty bits of the next group
  smp_clock_gate u_gate_scale (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (scale_beat),
    .test_enable(scan_en),
    .gated_clk  (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    column_scale <= beat_data;
    penalty <= pen_bits;
  end

  // Write row parameters, one gated register each
  for (genvar address = 0; address < 8; address++) begin : g_param
    logic        param_write;
    logic        param_clk;
    logic [31:0] param;

    assign param_write = cfg_valid && (cfg_addr == address);

    smp_clock_gate u_gate_param (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (param_write),
      .test_enable(scan_en),
      .gated_clk  (param_clk)
    );

    always_ff @(posedge param_clk) begin
      if (!rst_n) begin
        param <= FP32_ONE;
      end else begin
        param <= cfg_data;
      end
    end

    assign row_param[address] = param;
  end

endmodule
