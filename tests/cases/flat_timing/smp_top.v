// Small top for the flat timing selftest
module smp_top (clk, in_a, out_y);
  input clk;
  input in_a;
  output out_y;
  wire a_q, link_0, link_1, y_q;
  DFFHQNx1_ASAP7_75t_R a_reg (.CLK(clk), .D(in_a), .QN(a_q));
  smp_tile u_tile_0 (.clk(clk), .d(a_q), .q(link_0));
  smp_tile u_tile_1 (.clk(clk), .d(link_0), .q(link_1));
  DFFHQNx1_ASAP7_75t_R y_reg (.CLK(clk), .D(link_1), .QN(y_q));
  BUFx2_ASAP7_75t_R out_buf (.A(y_q), .Y(out_y));
endmodule
