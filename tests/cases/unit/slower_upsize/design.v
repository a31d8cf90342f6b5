// SLVT BUFx6f on a medium wire with room on its right for BUFx8 and BUFx10
module slower_upsize (clk, d_in, q_out, q_side1, q_side2);
  input clk;
  input d_in;
  output q_out;
  output q_side1;
  output q_side2;
  wire q_src, n_buf;

  DFFHQNx1_ASAP7_75t_SL ff_src (.CLK(clk), .D(d_in), .QN(q_src));
  BUFx6f_ASAP7_75t_SL u_buf (.A(q_src), .Y(n_buf));
  DFFHQNx1_ASAP7_75t_SL ff_dst (.CLK(clk), .D(n_buf), .QN(q_out));
  DFFHQNx1_ASAP7_75t_SL ff_side1 (.CLK(clk), .D(q_src), .QN(q_side1));
  DFFHQNx1_ASAP7_75t_SL ff_side2 (.CLK(clk), .D(q_src), .QN(q_side2));
endmodule
