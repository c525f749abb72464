// Weight stream input

module smp_wgt_in (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          ports_enabled,
  input  logic          wgt_valid,
  output logic          wgt_ready,
  input  logic [1023:0] wgt_data,
  input  logic          start_go,
  input  logic [4:0]    start_hidden,
  input  logic [10:0]   start_groups,
  input  logic          stream_go,
  output logic          stream_active,
  output logic          stream_last,
  output logic          port_scale,
  output logic [10:0]   port_beat,
  output logic [10:0]   port_group,
  output logic          port_last_word,
  output logic          act_load,
  output logic          pen_fetch,
  output logic          west_valid,
  output logic          west_scale,
  output logic          west_last,
  output logic [1023:0] west_data,
  output logic          east_valid,
  output logic          east_scale,
  output logic          east_last,
  output logic [511:0]  east_data
);

  logic [4:0]  hidden;
  logic [10:0] groups;
  logic        accept;
  logic        group_end;
  logic        stream_end;
  logic        next_word_first;

  // Keep the row pair's sizes from START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hidden <= '0;
      groups <= '0;
    end else if (start_go) begin
      hidden <= start_hidden;
      groups <= start_groups;
    end
  end

  // Find the last data beat of the group and of the row pair
  assign accept = wgt_valid & wgt_ready;
  assign group_end = ~port_scale & (port_beat == {hidden, 6'h3f});
  assign stream_end = group_end & (port_group == groups);
  assign port_last_word = (port_beat[10:3] == {hidden, 3'h7});

  // Take beats from the end of the START sequence to the last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_ready <= 1'b0;
    end else begin
      wgt_ready <= ports_enabled & (stream_go | (wgt_ready & ~(accept & stream_end)));
    end
  end

  // Hold the other users of the SRAMs and the lists from START to the last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
    end else if (start_go) begin
      stream_active <= 1'b1;
    end else if (accept & stream_end) begin
      stream_active <= 1'b0;
    end
  end

  // Count the scale beat, then H/2 data beats, per group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_scale <= 1'b1;
      port_beat <= '0;
      port_group <= '0;
    end else if (stream_go) begin
      port_scale <= 1'b1;
      port_beat <= '0;
      port_group <= '0;
    end else if (accept) begin
      if (port_scale) begin
        port_scale <= 1'b0;
      end else if (group_end) begin
        port_scale <= 1'b1;
        port_beat <= '0;
        port_group <= port_group + 11'd1;
      end else begin
        port_beat <= port_beat + 11'd1;
      end
    end
  end

  // Flag the last beat, a move into a new activation word and a bitmap fetch. The fetch waits for the
  // first data beat of an odd group, so both halves of the old word have met their scale beats.
  assign next_word_first = port_scale | ((port_beat[2:0] == 3'h7) & ~port_last_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_last <= 1'b0;
      act_load <= 1'b0;
      pen_fetch <= 1'b0;
    end else begin
      stream_last <= accept & stream_end;
      act_load <= accept & next_word_first;
      pen_fetch <= accept & ~port_scale & (port_beat == 11'd0) & port_group[0];
    end
  end

  // Register the beat controls at the west edge and at the middle of the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_scale <= 1'b0;
      west_last <= 1'b0;
      east_valid <= 1'b0;
      east_scale <= 1'b0;
      east_last <= 1'b0;
    end else begin
      west_valid <= accept;
      west_scale <= port_scale;
      west_last <= group_end;
      east_valid <= west_valid;
      east_scale <= west_scale;
      east_last <= west_last;
    end
  end

  // Register the beat data, one gate per tile column. The gates open while
  // the stream is ready, not on each accepted beat, because the port's 450 ps
  // budget leaves no time for a gate enable after wgt_valid. Data taken
  // without a beat is never used, since the tiles and the east stage take it
  // with west_valid only.
  for (genvar column = 0; column < 8; column++) begin : g_west
    logic         west_clk;
    logic [127:0] column_data;

    smp_clock_gate u_gate (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (wgt_ready),
      .test_enable(scan_en),
      .gated_clk  (west_clk)
    );

    always_ff @(posedge west_clk) begin
      column_data <= {wgt_data[64*column + 512 +: 64], wgt_data[64*column +: 64]};
    end

    assign west_data[64*column +: 64] = column_data[63:0];
    assign west_data[64*column + 512 +: 64] = column_data[127:64];
  end

  // Delay the eastern four tile columns by one more stage
  for (genvar column = 0; column < 4; column++) begin : g_east
    logic         east_clk;
    logic [127:0] column_data;

    smp_clock_gate u_gate (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (west_valid),
      .test_enable(scan_en),
      .gated_clk  (east_clk)
    );

    always_ff @(posedge east_clk) begin
      column_data <= {west_data[64*column + 768 +: 64], west_data[64*column + 256 +: 64]};
    end

    assign east_data[64*column +: 64] = column_data[63:0];
    assign east_data[64*column + 256 +: 64] = column_data[127:64];
  end

endmodule
