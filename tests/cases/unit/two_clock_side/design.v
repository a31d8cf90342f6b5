// Endpoint whose side input carries only a path of a faster clock
module two_clock_side (clka, clkb, d_a, d_b, q_e);
  input clka;
  input clkb;
  input d_a;
  input d_b;
  output q_e;
  wire q_a, q_b, n1, n2, n3, n4, n5, n6, n_s, n_g;

  DFFHQNx1_ASAP7_75t_R ff_a (.CLK(clka), .D(d_a), .QN(q_a));
  DFFHQNx1_ASAP7_75t_R ff_b (.CLK(clkb), .D(d_b), .QN(q_b));
  BUFx2_ASAP7_75t_R u1 (.A(q_a), .Y(n1));
  BUFx2_ASAP7_75t_R u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R u6 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_SL s1 (.A(q_b), .Y(n_s));
  AND2x2_ASAP7_75t_SL g (.A(n6), .B(n_s), .Y(n_g));
  DFFHQNx1_ASAP7_75t_SL ff_e (.CLK(clka), .D(n_g), .QN(q_e));
endmodule
