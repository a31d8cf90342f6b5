// Full adder with a carry net over its limits and a separate sum net
module full_adder (clk, d_in);
  input clk;
  input [2:0] d_in;
  wire q_x, q_y, q_z, n_con, n_sn, q_s;
  wire [5:0] n_inv;
  wire [5:0] q_c;

  DFFHQNx1_ASAP7_75t_SL ff_x (.CLK(clk), .D(d_in[0]), .QN(q_x));
  DFFHQNx1_ASAP7_75t_SL ff_y (.CLK(clk), .D(d_in[1]), .QN(q_y));
  DFFHQNx1_ASAP7_75t_SL ff_z (.CLK(clk), .D(d_in[2]), .QN(q_z));
  FAx1_ASAP7_75t_SL u_fa (.A(q_x), .B(q_y), .CI(q_z), .CON(n_con), .SN(n_sn));
  DFFHQNx1_ASAP7_75t_SL ff_s (.CLK(clk), .D(n_sn), .QN(q_s));
  INVx8_ASAP7_75t_SL u_c0 (.A(n_con), .Y(n_inv[0]));
  DFFHQNx1_ASAP7_75t_SL ff_c0 (.CLK(clk), .D(n_inv[0]), .QN(q_c[0]));
  INVx8_ASAP7_75t_SL u_c1 (.A(n_con), .Y(n_inv[1]));
  DFFHQNx1_ASAP7_75t_SL ff_c1 (.CLK(clk), .D(n_inv[1]), .QN(q_c[1]));
  INVx8_ASAP7_75t_SL u_c2 (.A(n_con), .Y(n_inv[2]));
  DFFHQNx1_ASAP7_75t_SL ff_c2 (.CLK(clk), .D(n_inv[2]), .QN(q_c[2]));
  INVx8_ASAP7_75t_SL u_c3 (.A(n_con), .Y(n_inv[3]));
  DFFHQNx1_ASAP7_75t_SL ff_c3 (.CLK(clk), .D(n_inv[3]), .QN(q_c[3]));
  INVx8_ASAP7_75t_SL u_c4 (.A(n_con), .Y(n_inv[4]));
  DFFHQNx1_ASAP7_75t_SL ff_c4 (.CLK(clk), .D(n_inv[4]), .QN(q_c[4]));
  INVx8_ASAP7_75t_SL u_c5 (.A(n_con), .Y(n_inv[5]));
  DFFHQNx1_ASAP7_75t_SL ff_c5 (.CLK(clk), .D(n_inv[5]), .QN(q_c[5]));
endmodule
