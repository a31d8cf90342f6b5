// Setup and hold moves bounded by slow-corner hold and fast-corner setup
module p3_other_checks (clk, clk5, d_l3, d_l5, q_e3, q_e4, q_e5);
  input clk;
  input clk5;
  input d_l3;
  input d_l5;
  output q_e3;
  output q_e4;
  output q_e5;
  wire q_l3, n_s, n_t, q_l5;

  DFFHQNx1_ASAP7_75t_SL ff_l3 (.CLK(clk), .D(d_l3), .QN(q_l3));
  BUFx2_ASAP7_75t_R s (.A(q_l3), .Y(n_s));
  INVx1_ASAP7_75t_SL t (.A(n_s), .Y(n_t));
  DFFHQNx1_ASAP7_75t_SL ff_e3 (.CLK(clk), .D(n_t), .QN(q_e3));
  DFFHQNx1_ASAP7_75t_SL ff_e4 (.CLK(clk), .D(n_s), .QN(q_e4));

  DFFHQNx1_ASAP7_75t_SL ff_l5 (.CLK(clk5), .D(d_l5), .QN(q_l5));
  DFFHQNx1_ASAP7_75t_SL ff_e5 (.CLK(clk5), .D(q_l5), .QN(q_e5));
endmodule
