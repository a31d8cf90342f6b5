// Two equal RVT branches that reconverge before one endpoint
module cone_parallel (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire q_a, p1, p2, p3, p4, r1, r2, r3, r4, n_g;

  DFFHQNx1_ASAP7_75t_SL ff_a (.CLK(clk), .D(d_in), .QN(q_a));
  BUFx2_ASAP7_75t_R bp1 (.A(q_a), .Y(p1));
  BUFx2_ASAP7_75t_R bp2 (.A(p1), .Y(p2));
  BUFx2_ASAP7_75t_R bp3 (.A(p2), .Y(p3));
  BUFx2_ASAP7_75t_R bp4 (.A(p3), .Y(p4));
  BUFx2_ASAP7_75t_R br1 (.A(q_a), .Y(r1));
  BUFx2_ASAP7_75t_R br2 (.A(r1), .Y(r2));
  BUFx2_ASAP7_75t_R br3 (.A(r2), .Y(r3));
  BUFx2_ASAP7_75t_R br4 (.A(r3), .Y(r4));
  AND2x2_ASAP7_75t_SL g (.A(p4), .B(r4), .Y(n_g));
  DFFHQNx1_ASAP7_75t_SL ff_e (.CLK(clk), .D(n_g), .QN(q_out));
endmodule
