// Capture register whose worst data edge is rising
module edge_setup_swap (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire q_l, n1, n2, n3, n4;

  DFFHQNx1_ASAP7_75t_SL ff_l (.CLK(clk), .D(d_in), .QN(q_l));
  INVx1_ASAP7_75t_SL u1 (.A(q_l), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
  DFFHQx4_ASAP7_75t_R ff_c (.CLK(clk), .D(n4), .Q(q_out));
endmodule
