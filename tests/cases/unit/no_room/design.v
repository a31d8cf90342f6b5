// Hold violations with no usable site within reach
module no_room (clk, d_1, d_2, q_1, q_2);
  input clk;
  input d_1;
  input d_2;
  output q_1;
  output q_2;
  wire q_h1, q_h2;

  DFFHQNx1_ASAP7_75t_R ff_h1 (.CLK(clk), .D(d_1), .QN(q_h1));
  DFFHQNx1_ASAP7_75t_R ff_i1 (.CLK(clk), .D(q_h1), .QN(q_1));
  DFFHQNx1_ASAP7_75t_R ff_h2 (.CLK(clk), .D(d_2), .QN(q_h2));
  DFFHQNx1_ASAP7_75t_R ff_i2 (.CLK(clk), .D(q_h2), .QN(q_2));
endmodule
