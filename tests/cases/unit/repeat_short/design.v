// The single-load and shared shapes of the long-wire cases on short wires
module repeat_short (clk, d_a, d_b, en, q_a, q_b, q_t1, q_t2, q_t3);
  input clk;
  input d_a;
  input d_b;
  input en;
  output q_a;
  output q_b;
  output q_t1;
  output q_t2;
  output q_t3;
  wire q_src_a, n_a, q_src_b, n_b;

  // one load
  DFFHQNx1_ASAP7_75t_SL ff_a (.CLK(clk), .D(d_a), .QN(q_src_a));
  NOR5xp2_ASAP7_75t_SL u_a (.A(q_src_a), .B(en), .C(en), .D(en), .E(en), .Y(n_a));
  DFFHQNx1_ASAP7_75t_SL ff_ha (.CLK(clk), .D(n_a), .QN(q_a));

  // shared net
  DFFHQNx1_ASAP7_75t_SL ff_b (.CLK(clk), .D(d_b), .QN(q_src_b));
  INVx1_ASAP7_75t_SL u_b (.A(q_src_b), .Y(n_b));
  DFFHQNx1_ASAP7_75t_SL ff_hb (.CLK(clk), .D(n_b), .QN(q_b));
  DFFHQNx1_ASAP7_75t_SL ff_t1 (.CLK(clk), .D(n_b), .QN(q_t1));
  DFFHQNx1_ASAP7_75t_SL ff_t2 (.CLK(clk), .D(n_b), .QN(q_t2));
  DFFHQNx1_ASAP7_75t_SL ff_t3 (.CLK(clk), .D(n_b), .QN(q_t3));
endmodule
