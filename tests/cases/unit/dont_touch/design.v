// Setup paths through dont-touch buffers
module dont_touch (clk, d_1, d_2, q_1, q_2);
  input clk;
  input d_1;
  input d_2;
  output q_1;
  output q_2;
  wire q_l1, n_dt, n_n, q_l2, n_dt2;

  DFFHQNx1_ASAP7_75t_SL ff_l1 (.CLK(clk), .D(d_1), .QN(q_l1));
  BUFx2_ASAP7_75t_R dt (.A(q_l1), .Y(n_dt));
  BUFx2_ASAP7_75t_R n (.A(n_dt), .Y(n_n));
  DFFHQNx1_ASAP7_75t_SL ff_e1 (.CLK(clk), .D(n_n), .QN(q_1));

  DFFHQNx1_ASAP7_75t_SL ff_l2 (.CLK(clk), .D(d_2), .QN(q_l2));
  BUFx2_ASAP7_75t_R dt2 (.A(q_l2), .Y(n_dt2));
  DFFHQNx1_ASAP7_75t_SL ff_e2 (.CLK(clk), .D(n_dt2), .QN(q_2));
endmodule
