// Weak driver whose fanout fails slew, with one load that also fails hold
module a3_dependants (clk, d_in);
  input clk;
  input d_in;
  wire q_s, n_fan;
  wire [14:0] q_load;

  // ff_s and f are RVT and of the smallest size, so that no swap or resize
  // of them can slow the hold path to ff_h.
  DFFHQNx1_ASAP7_75t_R ff_s (.CLK(clk), .D(d_in), .QN(q_s));
  INVxp33_ASAP7_75t_R f (.A(q_s), .Y(n_fan));

  // setup-critical loads
  DFFHQNx1_ASAP7_75t_SL ff_c0 (.CLK(clk), .D(n_fan), .QN(q_load[0]));
  DFFHQNx1_ASAP7_75t_SL ff_c1 (.CLK(clk), .D(n_fan), .QN(q_load[1]));
  DFFHQNx1_ASAP7_75t_SL ff_c2 (.CLK(clk), .D(n_fan), .QN(q_load[2]));
  DFFHQNx1_ASAP7_75t_SL ff_c3 (.CLK(clk), .D(n_fan), .QN(q_load[3]));
  DFFHQNx1_ASAP7_75t_SL ff_c4 (.CLK(clk), .D(n_fan), .QN(q_load[4]));
  DFFHQNx1_ASAP7_75t_SL ff_c5 (.CLK(clk), .D(n_fan), .QN(q_load[5]));

  // loads with setup and hold room
  DFFHQNx1_ASAP7_75t_SL ff_n0 (.CLK(clk), .D(n_fan), .QN(q_load[6]));
  DFFHQNx1_ASAP7_75t_SL ff_n1 (.CLK(clk), .D(n_fan), .QN(q_load[7]));
  DFFHQNx1_ASAP7_75t_SL ff_n2 (.CLK(clk), .D(n_fan), .QN(q_load[8]));
  DFFHQNx1_ASAP7_75t_SL ff_n3 (.CLK(clk), .D(n_fan), .QN(q_load[9]));
  DFFHQNx1_ASAP7_75t_SL ff_n4 (.CLK(clk), .D(n_fan), .QN(q_load[10]));
  DFFHQNx1_ASAP7_75t_SL ff_n5 (.CLK(clk), .D(n_fan), .QN(q_load[11]));
  DFFHQNx1_ASAP7_75t_SL ff_n6 (.CLK(clk), .D(n_fan), .QN(q_load[12]));
  DFFHQNx1_ASAP7_75t_SL ff_n7 (.CLK(clk), .D(n_fan), .QN(q_load[13]));

  // load that fails hold
  DFFHQNx1_ASAP7_75t_SL ff_h (.CLK(clk), .D(n_fan), .QN(q_load[14]));
endmodule
