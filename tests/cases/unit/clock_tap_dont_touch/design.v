// Late leaf clocks below a dont-touch net and behind a dont-touch leaf buffer
module clock_tap_dont_touch (clk, clkq, d_in, q_out_n, q_out_o);
  input clk;
  input clkq;
  input d_in;
  output q_out_n;
  output q_out_o;
  wire clk_t_dt, clk_t_o, clk_t2, clk_leaf_n, clk_leaf_o, clk_leaf_b;
  wire q_n, q_n1, q_o, q_o1, q_b1;
  wire n1, n2, n3, n4, n5, n6, o1, o2, o3, o4, o5, o6;

  BUFx4f_ASAP7_75t_SL cb_tn (.A(clk), .Y(clk_t_dt));
  BUFx4f_ASAP7_75t_SL cb_to (.A(clk), .Y(clk_t_o));
  BUFx4f_ASAP7_75t_SL cb_t2 (.A(clkq), .Y(clk_t2));
  BUFx2_ASAP7_75t_SL cb_n (.A(clk_t_dt), .Y(clk_leaf_n));
  BUFx2_ASAP7_75t_SL cb_o (.A(clk_t_o), .Y(clk_leaf_o));
  BUFx2_ASAP7_75t_R cb_b (.A(clk_t2), .Y(clk_leaf_b));

  DFFHQNx1_ASAP7_75t_SL ff_n (.CLK(clk_leaf_n), .D(d_in), .QN(q_n));
  DFFHQNx1_ASAP7_75t_SL ff_n1 (.CLK(clk_leaf_n), .D(d_in), .QN(q_n1));
  BUFx2_ASAP7_75t_SL un1 (.A(q_n), .Y(n1));
  BUFx2_ASAP7_75t_SL un2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL un3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL un4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_SL un5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_SL un6 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_SL ff_qn (.CLK(clk_leaf_b), .D(n6), .QN(q_out_n));

  DFFHQNx1_ASAP7_75t_SL ff_o (.CLK(clk_leaf_o), .D(d_in), .QN(q_o));
  DFFHQNx1_ASAP7_75t_SL ff_o1 (.CLK(clk_leaf_o), .D(d_in), .QN(q_o1));
  BUFx2_ASAP7_75t_SL uo1 (.A(q_o), .Y(o1));
  BUFx2_ASAP7_75t_SL uo2 (.A(o1), .Y(o2));
  BUFx2_ASAP7_75t_SL uo3 (.A(o2), .Y(o3));
  BUFx2_ASAP7_75t_SL uo4 (.A(o3), .Y(o4));
  BUFx2_ASAP7_75t_SL uo5 (.A(o4), .Y(o5));
  BUFx2_ASAP7_75t_SL uo6 (.A(o5), .Y(o6));
  DFFHQNx1_ASAP7_75t_SL ff_qo (.CLK(clk_leaf_b), .D(o6), .QN(q_out_o));
  DFFHQNx1_ASAP7_75t_SL ff_b1 (.CLK(clk_leaf_b), .D(d_in), .QN(q_b1));
endmodule
