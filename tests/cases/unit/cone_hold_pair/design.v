// Parallel branches where only two cells of the hold path can be swapped
module cone_hold_pair (clk, d_in, q_e, q_h, q_x);
  input clk;
  input d_in;
  output q_e;
  output q_h;
  output q_x;
  wire q_a, na1, na2, na3, na4, nb1, nb2, nb3, nb4, n_g;

  DFFHQNx1_ASAP7_75t_SL ff_a (.CLK(clk), .D(d_in), .QN(q_a));
  BUFx2_ASAP7_75t_SL a1 (.A(q_a), .Y(na1));
  BUFx2_ASAP7_75t_L a2 (.A(na1), .Y(na2));
  BUFx2_ASAP7_75t_L a3 (.A(na2), .Y(na3));
  BUFx2_ASAP7_75t_R a4 (.A(na3), .Y(na4));
  BUFx2_ASAP7_75t_SL b1 (.A(q_a), .Y(nb1));
  BUFx2_ASAP7_75t_L b2 (.A(nb1), .Y(nb2));
  BUFx2_ASAP7_75t_L b3 (.A(nb2), .Y(nb3));
  BUFx2_ASAP7_75t_R b4 (.A(nb3), .Y(nb4));
  AND2x2_ASAP7_75t_SL g (.A(na4), .B(nb4), .Y(n_g));
  DFFHQNx1_ASAP7_75t_SL ff_e (.CLK(clk), .D(n_g), .QN(q_e));
  DFFHQNx1_ASAP7_75t_SL ff_x (.CLK(clk), .D(na3), .QN(q_x));
  DFFHQNx1_ASAP7_75t_SL ff_h (.CLK(clk), .D(nb3), .QN(q_h));
endmodule
