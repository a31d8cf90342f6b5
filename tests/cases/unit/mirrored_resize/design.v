// Weak SLVT inverters in mirrored orientations on long wires, two with room on their right and two on their left only
module mirrored_resize (clk, d_1, d_2, d_3, d_4, q_1, q_2, q_3, q_4);
  input clk;
  input d_1;
  input d_2;
  input d_3;
  input d_4;
  output q_1;
  output q_2;
  output q_3;
  output q_4;
  wire q_l1, q_l2, q_l3, q_l4, n_1, n_2, n_3, n_4;

  DFFHQNx1_ASAP7_75t_SL ff_l1 (.CLK(clk), .D(d_1), .QN(q_l1));
  INVx1_ASAP7_75t_SL u_fn (.A(q_l1), .Y(n_1));
  DFFHQNx1_ASAP7_75t_SL ff_e1 (.CLK(clk), .D(n_1), .QN(q_1));

  DFFHQNx1_ASAP7_75t_SL ff_l2 (.CLK(clk), .D(d_2), .QN(q_l2));
  INVx1_ASAP7_75t_SL u_s (.A(q_l2), .Y(n_2));
  DFFHQNx1_ASAP7_75t_SL ff_e2 (.CLK(clk), .D(n_2), .QN(q_2));

  DFFHQNx1_ASAP7_75t_SL ff_l3 (.CLK(clk), .D(d_3), .QN(q_l3));
  INVx1_ASAP7_75t_SL u_m (.A(q_l3), .Y(n_3));
  DFFHQNx1_ASAP7_75t_SL ff_e3 (.CLK(clk), .D(n_3), .QN(q_3));

  DFFHQNx1_ASAP7_75t_SL ff_l4 (.CLK(clk), .D(d_4), .QN(q_l4));
  INVx1_ASAP7_75t_SL u_t (.A(q_l4), .Y(n_4));
  DFFHQNx1_ASAP7_75t_SL ff_e4 (.CLK(clk), .D(n_4), .QN(q_4));
endmodule
