// Four hold violations and an area budget for one delay cell
module area_budget (clk, d_in);
  input clk;
  input [3:0] d_in;
  wire [3:0] q_h;
  wire [3:0] q_i;

  DFFHQNx1_ASAP7_75t_R ff_h0 (.CLK(clk), .D(d_in[0]), .QN(q_h[0]));
  DFFHQNx1_ASAP7_75t_R ff_i0 (.CLK(clk), .D(q_h[0]), .QN(q_i[0]));
  DFFHQNx1_ASAP7_75t_R ff_h1 (.CLK(clk), .D(d_in[1]), .QN(q_h[1]));
  DFFHQNx1_ASAP7_75t_R ff_i1 (.CLK(clk), .D(q_h[1]), .QN(q_i[1]));
  DFFHQNx1_ASAP7_75t_R ff_h2 (.CLK(clk), .D(d_in[2]), .QN(q_h[2]));
  DFFHQNx1_ASAP7_75t_R ff_i2 (.CLK(clk), .D(q_h[2]), .QN(q_i[2]));
  DFFHQNx1_ASAP7_75t_R ff_h3 (.CLK(clk), .D(d_in[3]), .QN(q_h[3]));
  DFFHQNx1_ASAP7_75t_R ff_i3 (.CLK(clk), .D(q_h[3]), .QN(q_i[3]));
endmodule
