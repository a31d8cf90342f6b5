// Weak SLVT driver on a long wire with free sites on its right
module upsize_setup (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire q_e, n8;

  DFFHQNx1_ASAP7_75t_SL ff_e (.CLK(clk), .D(d_in), .QN(q_e));
  INVx1_ASAP7_75t_SL u6 (.A(q_e), .Y(n8));
  DFFHQNx1_ASAP7_75t_SL ff_f (.CLK(clk), .D(n8), .QN(q_out));
endmodule
