// Small tile for the flat timing selftest
module smp_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf, d_buf, q_n, spare;
  BUFx4_ASAP7_75t_R clk_buf (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_R in_buf (.A(d), .Y(d_buf));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk_leaf), .D(d_buf), .QN(q_n));
  INVx1_ASAP7_75t_R out_inv (.A(q_n), .Y(q));
  INVx1_ASAP7_75t_R clk_load (.A(clk_leaf), .Y());
  BUFx2_ASAP7_75t_R spare_buf (.A(d_buf), .Y(spare));
endmodule
