// Register output with a heavy fanout net over its slew and capacitance limits
module load_split_slew (clk, d_in);
  input clk;
  input d_in;
  wire n_fan;
  wire [11:0] q_load;

  DFFHQNx1_ASAP7_75t_SL ff_g (.CLK(clk), .D(d_in), .QN(n_fan));
  DFFHQNx1_ASAP7_75t_SL ff_l0 (.CLK(clk), .D(n_fan), .QN(q_load[0]));
  DFFHQNx1_ASAP7_75t_SL ff_l1 (.CLK(clk), .D(n_fan), .QN(q_load[1]));
  DFFHQNx1_ASAP7_75t_SL ff_l2 (.CLK(clk), .D(n_fan), .QN(q_load[2]));
  DFFHQNx1_ASAP7_75t_SL ff_l3 (.CLK(clk), .D(n_fan), .QN(q_load[3]));
  DFFHQNx1_ASAP7_75t_SL ff_l4 (.CLK(clk), .D(n_fan), .QN(q_load[4]));
  DFFHQNx1_ASAP7_75t_SL ff_l5 (.CLK(clk), .D(n_fan), .QN(q_load[5]));
  DFFHQNx1_ASAP7_75t_SL ff_l6 (.CLK(clk), .D(n_fan), .QN(q_load[6]));
  DFFHQNx1_ASAP7_75t_SL ff_l7 (.CLK(clk), .D(n_fan), .QN(q_load[7]));
  DFFHQNx1_ASAP7_75t_SL ff_l8 (.CLK(clk), .D(n_fan), .QN(q_load[8]));
  DFFHQNx1_ASAP7_75t_SL ff_l9 (.CLK(clk), .D(n_fan), .QN(q_load[9]));
  DFFHQNx1_ASAP7_75t_SL ff_l10 (.CLK(clk), .D(n_fan), .QN(q_load[10]));
  DFFHQNx1_ASAP7_75t_SL ff_l11 (.CLK(clk), .D(n_fan), .QN(q_load[11]));
endmodule
