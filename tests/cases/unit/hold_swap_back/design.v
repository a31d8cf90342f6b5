// Short SLVT path with a hold violation and setup room
module hold_swap_back (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire q_c, n5, n6;

  DFFHQNx1_ASAP7_75t_SL ff_c (.CLK(clk), .D(d_in), .QN(q_c));
  BUFx2_ASAP7_75t_SL u4 (.A(q_c), .Y(n5));
  BUFx2_ASAP7_75t_SL u5 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_SL ff_d (.CLK(clk), .D(n6), .QN(q_out));
endmodule
