// Two RVT branches into one endpoint, one of them behind a shared SLVT driver
module cone_enabling_loss (clk, d_a, d_b, q_e, q_x);
  input clk;
  input d_a;
  input d_b;
  output q_e;
  output q_x;
  wire q_a, r1, r2, r3, r4, q_b, n_d, p1, p2, p3, n_g;

  DFFHQNx1_ASAP7_75t_SL ff_a (.CLK(clk), .D(d_a), .QN(q_a));
  BUFx2_ASAP7_75t_R br1 (.A(q_a), .Y(r1));
  BUFx2_ASAP7_75t_R br2 (.A(r1), .Y(r2));
  BUFx2_ASAP7_75t_R br3 (.A(r2), .Y(r3));
  BUFx2_ASAP7_75t_R br4 (.A(r3), .Y(r4));
  DFFHQNx1_ASAP7_75t_SL ff_b (.CLK(clk), .D(d_b), .QN(q_b));
  INVx1_ASAP7_75t_SL d (.A(q_b), .Y(n_d));
  BUFx2_ASAP7_75t_R bp1 (.A(n_d), .Y(p1));
  BUFx2_ASAP7_75t_R bp2 (.A(p1), .Y(p2));
  BUFx2_ASAP7_75t_R bp3 (.A(p2), .Y(p3));
  AND2x2_ASAP7_75t_SL g (.A(p3), .B(r4), .Y(n_g));
  DFFHQNx1_ASAP7_75t_SL ff_e (.CLK(clk), .D(n_g), .QN(q_e));
  DFFHQNx1_ASAP7_75t_SL ff_x (.CLK(clk), .D(n_d), .QN(q_x));
endmodule
