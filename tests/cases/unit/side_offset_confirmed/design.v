// Two near-critical branches meet at an SLVT OR3
module side_offset_confirmed (clk, d_a, d_s, d_e, d_l, q_t, q_w);
  input clk;
  input d_a;
  input d_s;
  input d_e;
  input d_l;
  output q_t;
  output q_w;
  wire q_a, q_s, q_e, q_l, n_c, n_s, n_l, n_g, n_k;

  DFFHQNx1_ASAP7_75t_SL ff_a (.CLK(clk), .D(d_a), .QN(q_a));
  DFFHQNx1_ASAP7_75t_SL ff_s (.CLK(clk), .D(d_s), .QN(q_s));
  DFFHQNx1_ASAP7_75t_SL ff_e (.CLK(clk), .D(d_e), .QN(q_e));
  DFFHQNx1_ASAP7_75t_SL ff_l (.CLK(clk), .D(d_l), .QN(q_l));
  BUFx2_ASAP7_75t_R u_c (.A(q_a), .Y(n_c));
  BUFx2_ASAP7_75t_SL s1 (.A(q_s), .Y(n_s));
  OR3x1_ASAP7_75t_SL g (.A(n_c), .B(n_s), .C(q_e), .Y(n_g));
  DFFHQNx1_ASAP7_75t_SL ff_t (.CLK(clk), .D(n_g), .QN(q_t));
  BUFx2_ASAP7_75t_SL l1 (.A(q_l), .Y(n_l));
  AND2x2_ASAP7_75t_SL k (.A(n_l), .B(n_g), .Y(n_k));
  DFFHQNx1_ASAP7_75t_SL ff_w (.CLK(clk), .D(n_k), .QN(q_w));
endmodule
