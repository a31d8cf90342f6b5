// Weak SLVT AND gate on a long wire, with two free sites on its right and more on its left
module split_room (clk, d_in, enable, q_out);
  input clk;
  input d_in;
  input enable;
  output q_out;
  wire q_e, n8;

  DFFHQNx1_ASAP7_75t_SL ff_e (.CLK(clk), .D(d_in), .QN(q_e));
  AND2x2_ASAP7_75t_SL u6 (.A(q_e), .B(enable), .Y(n8));
  DFFHQNx1_ASAP7_75t_SL ff_f (.CLK(clk), .D(n8), .QN(q_out));
endmodule
