// SLVT driver of eight critical loads with no room to grow
module clone_setup (clk, d_in);
  input clk;
  input d_in;
  wire q_src, n_c;
  wire [7:0] q_load;

  DFFHQNx1_ASAP7_75t_SL ff_src (.CLK(clk), .D(d_in), .QN(q_src));
  INVx1_ASAP7_75t_SL u_drv (.A(q_src), .Y(n_c));
  DFFHQNx1_ASAP7_75t_SL ff_m0 (.CLK(clk), .D(n_c), .QN(q_load[0]));
  DFFHQNx1_ASAP7_75t_SL ff_m1 (.CLK(clk), .D(n_c), .QN(q_load[1]));
  DFFHQNx1_ASAP7_75t_SL ff_m2 (.CLK(clk), .D(n_c), .QN(q_load[2]));
  DFFHQNx1_ASAP7_75t_SL ff_m3 (.CLK(clk), .D(n_c), .QN(q_load[3]));
  DFFHQNx1_ASAP7_75t_SL ff_m4 (.CLK(clk), .D(n_c), .QN(q_load[4]));
  DFFHQNx1_ASAP7_75t_SL ff_m5 (.CLK(clk), .D(n_c), .QN(q_load[5]));
  DFFHQNx1_ASAP7_75t_SL ff_m6 (.CLK(clk), .D(n_c), .QN(q_load[6]));
  DFFHQNx1_ASAP7_75t_SL ff_m7 (.CLK(clk), .D(n_c), .QN(q_load[7]));
endmodule
