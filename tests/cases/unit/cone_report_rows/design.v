// Two RVT branches into one endpoint, one behind a buffer that also feeds a hold endpoint
module cone_report_rows (clk, d_in, q_e, q_h);
  input clk;
  input d_in;
  output q_e;
  output q_h;
  wire q_a, n_u, p1, p2, p3, r1, r2, r3, r4, n_g;

  DFFHQNx1_ASAP7_75t_SL ff_a (.CLK(clk), .D(d_in), .QN(q_a));
  BUFx2_ASAP7_75t_L u (.A(q_a), .Y(n_u));
  BUFx2_ASAP7_75t_R bp1 (.A(n_u), .Y(p1));
  BUFx2_ASAP7_75t_R bp2 (.A(p1), .Y(p2));
  BUFx2_ASAP7_75t_R bp3 (.A(p2), .Y(p3));
  BUFx2_ASAP7_75t_R br1 (.A(q_a), .Y(r1));
  BUFx2_ASAP7_75t_R br2 (.A(r1), .Y(r2));
  BUFx2_ASAP7_75t_R br3 (.A(r2), .Y(r3));
  BUFx2_ASAP7_75t_R br4 (.A(r3), .Y(r4));
  AND2x2_ASAP7_75t_SL g (.A(p3), .B(r4), .Y(n_g));
  DFFHQNx1_ASAP7_75t_SL ff_e (.CLK(clk), .D(n_g), .QN(q_e));
  DFFHQNx1_ASAP7_75t_SL ff_h (.CLK(clk), .D(n_u), .QN(q_h));
endmodule
