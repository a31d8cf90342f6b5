// Leaf clock buffer whose faster variant would take a capturing sink below its floor
module clock_resize_floor (clk, clkq, d_in, q_out, q_out_c);
  input clk;
  input clkq;
  input d_in;
  output q_out;
  output q_out_c;
  wire clk_t2, clk_leaf_r, clk_leaf_b;
  wire q_l, q_x, n1, n2, n3, n4, n5, n6, c1, c2, c3, c4, c5, c6, c7;
  wire q_q2;

  BUFx2_ASAP7_75t_R cb_r (.A(clk), .Y(clk_leaf_r));
  BUFx4f_ASAP7_75t_SL cb_t2 (.A(clkq), .Y(clk_t2));
  BUFx2_ASAP7_75t_R cb_b (.A(clk_t2), .Y(clk_leaf_b));

  DFFHQNx1_ASAP7_75t_SL ff_l (.CLK(clk_leaf_r), .D(d_in), .QN(q_l));
  BUFx2_ASAP7_75t_SL u1 (.A(q_l), .Y(n1));
  BUFx2_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_SL u5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_SL u6 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_SL ff_q (.CLK(clk_leaf_b), .D(n6), .QN(q_out));

  DFFHQNx1_ASAP7_75t_SL ff_q2 (.CLK(clk_leaf_b), .D(n6), .QN(q_q2));

  DFFHQNx1_ASAP7_75t_SL ff_x (.CLK(clk_leaf_b), .D(d_in), .QN(q_x));
  BUFx2_ASAP7_75t_SL v1 (.A(q_x), .Y(c1));
  BUFx2_ASAP7_75t_SL v2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_SL v3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_SL v4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_SL v5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_SL v6 (.A(c5), .Y(c6));
  BUFx2_ASAP7_75t_SL v7 (.A(c6), .Y(c7));
  DFFHQNx1_ASAP7_75t_SL ff_c (.CLK(clk_leaf_r), .D(c7), .QN(q_out_c));
endmodule
