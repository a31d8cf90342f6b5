// Launch register on a long wire with a free site on its left only
module a5_left_gap (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire q_p;

  DFFHQNx1_ASAP7_75t_SL ff_p (.CLK(clk), .D(d_in), .QN(q_p));
  DFFHQNx1_ASAP7_75t_SL ff_q (.CLK(clk), .D(q_p), .QN(q_out));
endmodule
