// Register output with a heavy fanout net over its slew and capacitance limits
module load_split_slew (clk, d_in);
  input clk;
  input d_in;
  wire n_fan;
  wire [9:0] n_inv;
  wire [9:0] q_load;

  DFFHQNx1_ASAP7_75t_SL ff_g (.CLK(clk), .D(d_in), .QN(n_fan));
  INVx8_ASAP7_75t_SL u_l0 (.A(n_fan), .Y(n_inv[0]));
  DFFHQNx1_ASAP7_75t_SL ff_l0 (.CLK(clk), .D(n_inv[0]), .QN(q_load[0]));
  INVx8_ASAP7_75t_SL u_l1 (.A(n_fan), .Y(n_inv[1]));
  DFFHQNx1_ASAP7_75t_SL ff_l1 (.CLK(clk), .D(n_inv[1]), .QN(q_load[1]));
  INVx8_ASAP7_75t_SL u_l2 (.A(n_fan), .Y(n_inv[2]));
  DFFHQNx1_ASAP7_75t_SL ff_l2 (.CLK(clk), .D(n_inv[2]), .QN(q_load[2]));
  INVx8_ASAP7_75t_SL u_l3 (.A(n_fan), .Y(n_inv[3]));
  DFFHQNx1_ASAP7_75t_SL ff_l3 (.CLK(clk), .D(n_inv[3]), .QN(q_load[3]));
  INVx8_ASAP7_75t_SL u_l4 (.A(n_fan), .Y(n_inv[4]));
  DFFHQNx1_ASAP7_75t_SL ff_l4 (.CLK(clk), .D(n_inv[4]), .QN(q_load[4]));
  INVx8_ASAP7_75t_SL u_l5 (.A(n_fan), .Y(n_inv[5]));
  DFFHQNx1_ASAP7_75t_SL ff_l5 (.CLK(clk), .D(n_inv[5]), .QN(q_load[5]));
  INVx8_ASAP7_75t_SL u_l6 (.A(n_fan), .Y(n_inv[6]));
  DFFHQNx1_ASAP7_75t_SL ff_l6 (.CLK(clk), .D(n_inv[6]), .QN(q_load[6]));
  INVx8_ASAP7_75t_SL u_l7 (.A(n_fan), .Y(n_inv[7]));
  DFFHQNx1_ASAP7_75t_SL ff_l7 (.CLK(clk), .D(n_inv[7]), .QN(q_load[7]));
  INVx8_ASAP7_75t_SL u_l8 (.A(n_fan), .Y(n_inv[8]));
  DFFHQNx1_ASAP7_75t_SL ff_l8 (.CLK(clk), .D(n_inv[8]), .QN(q_load[8]));
  INVx8_ASAP7_75t_SL u_l9 (.A(n_fan), .Y(n_inv[9]));
  DFFHQNx1_ASAP7_75t_SL ff_l9 (.CLK(clk), .D(n_inv[9]), .QN(q_load[9]));
endmodule
