// Clock buffer driving a long leaf net over its slew limit
module clock_network (clk, d_in);
  input clk;
  input d_in;
  wire clk_leaf, q_0, q_1, q_2;
  wire [3:0] q_load;

  BUFx2_ASAP7_75t_R cb (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R ff_k0 (.CLK(clk_leaf), .D(d_in), .QN(q_0));
  DFFHQNx1_ASAP7_75t_R ff_k1 (.CLK(clk_leaf), .D(q_0), .QN(q_1));
  DFFHQNx1_ASAP7_75t_R ff_k2 (.CLK(clk_leaf), .D(q_1), .QN(q_2));
  DFFHQNx1_ASAP7_75t_R ff_k3 (.CLK(clk_leaf), .D(q_2), .QN(q_load[3]));
endmodule
