// Like pins held by dont-touch and clock nets
module pin_swap_protected (clk, d_l1, d_l2, d_l3, d_d, d_e, q_1, q_2, q_3);
  input clk;
  input d_l1;
  input d_l2;
  input d_l3;
  input d_d;
  input d_e;
  output q_1;
  output q_2;
  output q_3;
  wire q_l1, q_l2, q_l3, q_d, q_e, n_y1, n_y2, n_y3;

  DFFHQNx1_ASAP7_75t_SL ff_l1 (.CLK(clk), .D(d_l1), .QN(q_l1));
  DFFHQNx1_ASAP7_75t_SL ff_d (.CLK(clk), .D(d_d), .QN(q_d));
  OR5x1_ASAP7_75t_SL g_dt (.A(q_d), .B(q_d), .C(q_d), .D(q_d), .E(q_l1), .Y(n_y1));
  DFFHQNx1_ASAP7_75t_SL ff_q1 (.CLK(clk), .D(n_y1), .QN(q_1));

  DFFHQNx1_ASAP7_75t_SL ff_l2 (.CLK(clk), .D(d_l2), .QN(q_l2));
  DFFHQNx1_ASAP7_75t_SL ff_e (.CLK(clk), .D(d_e), .QN(q_e));
  OR5x1_ASAP7_75t_SL g_late (.A(q_e), .B(q_e), .C(q_e), .D(q_e), .E(q_l2), .Y(n_y2));
  DFFHQNx1_ASAP7_75t_SL ff_q2 (.CLK(clk), .D(n_y2), .QN(q_2));

  DFFHQNx1_ASAP7_75t_SL ff_l3 (.CLK(clk), .D(d_l3), .QN(q_l3));
  OR5x1_ASAP7_75t_SL g_ck (.A(clk), .B(clk), .C(clk), .D(clk), .E(q_l3), .Y(n_y3));
  DFFHQNx1_ASAP7_75t_SL ff_q3 (.CLK(clk), .D(n_y3), .QN(q_3));
endmodule
