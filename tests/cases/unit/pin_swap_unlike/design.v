// Late signal on OA21 input A2, beside the faster and unlike B
module pin_swap_unlike (clk, d_l, d_s, d_e, d_f, q_out);
  input clk;
  input d_l;
  input d_s;
  input d_e;
  input d_f;
  output q_out;
  wire q_l, q_s, q_e, q_f, n_late, n_y;

  DFFHQNx1_ASAP7_75t_SL ff_l (.CLK(clk), .D(d_l), .QN(q_l));
  DFFHQNx1_ASAP7_75t_SL ff_s (.CLK(clk), .D(d_s), .QN(q_s));
  OR5x1_ASAP7_75t_SL m (.A(q_l), .B(q_s), .C(q_s), .D(q_s), .E(q_s), .Y(n_late));
  DFFHQNx1_ASAP7_75t_SL ff_e (.CLK(clk), .D(d_e), .QN(q_e));
  DFFHQNx1_ASAP7_75t_SL ff_f (.CLK(clk), .D(d_f), .QN(q_f));
  OA21x2_ASAP7_75t_SL g (.A1(q_f), .A2(n_late), .B(q_e), .Y(n_y));
  DFFHQNx1_ASAP7_75t_SL ff_q (.CLK(clk), .D(n_y), .QN(q_out));
endmodule
