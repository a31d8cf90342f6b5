// Late leaf clock on the launching register of a failing path
module clock_tap_launch (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire clk_t1, clk_t2, clk_leaf_a, clk_leaf_b;
  wire q_a1, q_a2, q_b1;
  wire q_l, n1, n2, n3, n4, n5, n6;

  BUFx4f_ASAP7_75t_SL cb_t1 (.A(clk), .Y(clk_t1));
  BUFx4f_ASAP7_75t_SL cb_t2 (.A(clk), .Y(clk_t2));
  BUFx2_ASAP7_75t_SL cb_a (.A(clk_t1), .Y(clk_leaf_a));
  BUFx2_ASAP7_75t_R cb_b (.A(clk_t2), .Y(clk_leaf_b));

  DFFHQNx1_ASAP7_75t_SL ff_l (.CLK(clk_leaf_a), .D(d_in), .QN(q_l));
  DFFHQNx1_ASAP7_75t_SL ff_a1 (.CLK(clk_leaf_a), .D(d_in), .QN(q_a1));
  DFFHQNx1_ASAP7_75t_SL ff_a2 (.CLK(clk_leaf_a), .D(d_in), .QN(q_a2));
  BUFx2_ASAP7_75t_SL u1 (.A(q_l), .Y(n1));
  BUFx2_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_SL u5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_SL u6 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_SL ff_q (.CLK(clk_leaf_b), .D(n6), .QN(q_out));
  DFFHQNx1_ASAP7_75t_SL ff_b1 (.CLK(clk_leaf_b), .D(d_in), .QN(q_b1));
endmodule
