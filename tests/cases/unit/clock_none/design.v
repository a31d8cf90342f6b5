// Port-to-port path timed against a virtual clock
module clock_none (d_in, q_out);
  input d_in;
  output q_out;

  BUFx2_ASAP7_75t_SL u1 (.A(d_in), .Y(q_out));
endmodule
