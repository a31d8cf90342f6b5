// Capturing register whose only later clock is a weak delay buffer over a tight transition limit
module clock_delay_slew (clkd, clkq, d_in, q_out);
  input clkd;
  input clkq;
  input d_in;
  output q_out;
  wire clk_leaf_l, clk_leaf_q;
  wire q_l, q_q1, n1, n2, n3, n4, n5, n6;

  BUFx4f_ASAP7_75t_SL cb_l (.A(clkd), .Y(clk_leaf_l));
  BUFx4f_ASAP7_75t_R cb_q (.A(clkq), .Y(clk_leaf_q));

  DFFHQNx1_ASAP7_75t_SL ff_l (.CLK(clk_leaf_l), .D(d_in), .QN(q_l));
  BUFx2_ASAP7_75t_SL u1 (.A(q_l), .Y(n1));
  BUFx2_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_SL u5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_SL u6 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_SL ff_q (.CLK(clk_leaf_q), .D(n6), .QN(q_out));
  DFFHQNx1_ASAP7_75t_SL ff_q1 (.CLK(clk_leaf_q), .D(d_in), .QN(q_q1));
endmodule
