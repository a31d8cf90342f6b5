// Register to register hold violation with no gate between
module hold_delay (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire q_h;

  DFFHQNx1_ASAP7_75t_R ff_h (.CLK(clk), .D(d_in), .QN(q_h));
  DFFHQNx1_ASAP7_75t_R ff_i (.CLK(clk), .D(q_h), .QN(q_out));
endmodule
