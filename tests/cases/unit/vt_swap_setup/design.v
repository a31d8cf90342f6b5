// Setup path of RVT cells with no free sites near it
module vt_swap_setup (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire q_a, n1, n2, n3;

  DFFHQNx1_ASAP7_75t_R ff_a (.CLK(clk), .D(d_in), .QN(q_a));
  INVx1_ASAP7_75t_R u1 (.A(q_a), .Y(n1));
  INVx1_ASAP7_75t_R u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R ff_b (.CLK(clk), .D(n3), .QN(q_out));
endmodule
