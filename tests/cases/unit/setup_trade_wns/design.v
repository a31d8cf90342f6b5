// Upsizing a driver would take a shared net's endpoint below the starting WNS
module setup_trade_wns (clk, d_in, q_a1, q_a2, q_a3, q_b);
  input clk;
  input d_in;
  output q_a1;
  output q_a2;
  output q_a3;
  output q_b;
  wire q_l, n_y, n_x, n_z;

  DFFHQNx1_ASAP7_75t_SL ff_l (.CLK(clk), .D(d_in), .QN(q_l));
  INVx1_ASAP7_75t_SL y (.A(q_l), .Y(n_y));
  INVx1_ASAP7_75t_SL x (.A(n_y), .Y(n_x));
  BUFx2_ASAP7_75t_SL z (.A(n_y), .Y(n_z));
  DFFHQNx1_ASAP7_75t_SL ff_a1 (.CLK(clk), .D(n_x), .QN(q_a1));
  DFFHQNx1_ASAP7_75t_SL ff_a2 (.CLK(clk), .D(n_x), .QN(q_a2));
  DFFHQNx1_ASAP7_75t_SL ff_a3 (.CLK(clk), .D(n_x), .QN(q_a3));
  DFFHQNx1_ASAP7_75t_SL ff_b (.CLK(clk), .D(n_z), .QN(q_b));
endmodule
