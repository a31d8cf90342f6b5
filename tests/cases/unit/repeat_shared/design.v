// SLVT inverter on a long shared net, with its critical register alone on the far left
module repeat_shared (clk, d_in, q_p, q_s1, q_s2, q_s3);
  input clk;
  input d_in;
  output q_p;
  output q_s1;
  output q_s2;
  output q_s3;
  wire q_src, n_shared;

  DFFHQNx1_ASAP7_75t_SL ff_src (.CLK(clk), .D(d_in), .QN(q_src));
  INVx1_ASAP7_75t_SL u_drv (.A(q_src), .Y(n_shared));
  DFFHQNx1_ASAP7_75t_SL ff_p (.CLK(clk), .D(n_shared), .QN(q_p));
  DFFHQNx1_ASAP7_75t_SL ff_s1 (.CLK(clk), .D(n_shared), .QN(q_s1));
  DFFHQNx1_ASAP7_75t_SL ff_s2 (.CLK(clk), .D(n_shared), .QN(q_s2));
  DFFHQNx1_ASAP7_75t_SL ff_s3 (.CLK(clk), .D(n_shared), .QN(q_s3));
endmodule
