// Full adder with a carry net over its limits and a separate sum net
module full_adder (clk, d_in);
  input clk;
  input [2:0] d_in;
  wire q_x, q_y, q_z, n_con, n_sn, q_s;
  wire [5:0] q_c;

  DFFHQNx1_ASAP7_75t_SL ff_x (.CLK(clk), .D(d_in[0]), .QN(q_x));
  DFFHQNx1_ASAP7_75t_SL ff_y (.CLK(clk), .D(d_in[1]), .QN(q_y));
  DFFHQNx1_ASAP7_75t_SL ff_z (.CLK(clk), .D(d_in[2]), .QN(q_z));
  FAx1_ASAP7_75t_SL u_fa (.A(q_x), .B(q_y), .CI(q_z), .CON(n_con), .SN(n_sn));
  DFFHQNx1_ASAP7_75t_SL ff_s (.CLK(clk), .D(n_sn), .QN(q_s));
  DFFHQNx1_ASAP7_75t_SL ff_c0 (.CLK(clk), .D(n_con), .QN(q_c[0]));
  DFFHQNx1_ASAP7_75t_SL ff_c1 (.CLK(clk), .D(n_con), .QN(q_c[1]));
  DFFHQNx1_ASAP7_75t_SL ff_c2 (.CLK(clk), .D(n_con), .QN(q_c[2]));
  DFFHQNx1_ASAP7_75t_SL ff_c3 (.CLK(clk), .D(n_con), .QN(q_c[3]));
  DFFHQNx1_ASAP7_75t_SL ff_c4 (.CLK(clk), .D(n_con), .QN(q_c[4]));
  DFFHQNx1_ASAP7_75t_SL ff_c5 (.CLK(clk), .D(n_con), .QN(q_c[5]));
endmodule
