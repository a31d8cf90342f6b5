// Hold endpoints whose delay costs more than their setup room
module a2_conflict (clk, clk2, d_long, d_short, d_alone, q_out, q_alone);
  input clk;
  input clk2;
  input d_long;
  input d_short;
  input d_alone;
  output q_out;
  output q_alone;
  wire q_l1, n_g1, n_g2, n_g3, q_l2, n_s1, n_m, q_l3, n_t1, n_t2;

  DFFHQNx1_ASAP7_75t_SL ff_l1 (.CLK(clk), .D(d_long), .QN(q_l1));
  INVx1_ASAP7_75t_SL g1 (.A(q_l1), .Y(n_g1));
  INVx1_ASAP7_75t_SL g2 (.A(n_g1), .Y(n_g2));
  BUFx2_ASAP7_75t_SL g3 (.A(n_g2), .Y(n_g3));
  DFFHQNx1_ASAP7_75t_SL ff_l2 (.CLK(clk), .D(d_short), .QN(q_l2));
  INVx1_ASAP7_75t_SL s1 (.A(q_l2), .Y(n_s1));
  NAND2xp5_ASAP7_75t_SL m (.A(n_g3), .B(n_s1), .Y(n_m));
  DFFHQNx1_ASAP7_75t_SL ff_e (.CLK(clk), .D(n_m), .QN(q_out));

  DFFHQNx1_ASAP7_75t_SL ff_l3 (.CLK(clk2), .D(d_alone), .QN(q_l3));
  INVx1_ASAP7_75t_SL t1 (.A(q_l3), .Y(n_t1));
  INVx1_ASAP7_75t_SL t2 (.A(n_t1), .Y(n_t2));
  DFFHQNx1_ASAP7_75t_SL ff_e2 (.CLK(clk2), .D(n_t2), .QN(q_alone));
endmodule
