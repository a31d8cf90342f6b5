// Weak SLVT driver on a long wire, abutted on its right, with free sites on its left only
module left_room_only (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire q_e, n8;

  DFFHQNx1_ASAP7_75t_SL ff_e (.CLK(clk), .D(d_in), .QN(q_e));
  INVx1_ASAP7_75t_SL u6 (.A(q_e), .Y(n8));
  DFFHQNx1_ASAP7_75t_SL ff_f (.CLK(clk), .D(n8), .QN(q_out));
endmodule
