// Endpoint with a long RVT setup path and a short hold path that join at M
module a1_shared_endpoint (clk, d_long, d_short, q_out);
  input clk;
  input d_long;
  input d_short;
  output q_out;
  wire q_l1, n_g1, n_g2, n_g3, q_l2, n_s1, n_m;

  DFFHQNx1_ASAP7_75t_R ff_l1 (.CLK(clk), .D(d_long), .QN(q_l1));
  INVx1_ASAP7_75t_R g1 (.A(q_l1), .Y(n_g1));
  INVx1_ASAP7_75t_R g2 (.A(n_g1), .Y(n_g2));
  BUFx2_ASAP7_75t_R g3 (.A(n_g2), .Y(n_g3));
  DFFHQNx1_ASAP7_75t_SL ff_l2 (.CLK(clk), .D(d_short), .QN(q_l2));
  INVx1_ASAP7_75t_SL s1 (.A(q_l2), .Y(n_s1));
  NAND2xp5_ASAP7_75t_R m (.A(n_g3), .B(n_s1), .Y(n_m));
  DFFHQNx1_ASAP7_75t_SL ff_e (.CLK(clk), .D(n_m), .QN(q_out));
endmodule
