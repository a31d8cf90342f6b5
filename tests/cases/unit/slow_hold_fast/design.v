// Setup swap on a cell that also feeds a slow-corner hold endpoint
module slow_hold_fast (clk, d_in, en, q_e, q_h);
  input clk;
  input d_in;
  input en;
  output q_e;
  output q_h;
  wire q_l, n_p, n_s, n_t1, n_t2, n_u;

  DFFHQNx1_ASAP7_75t_SL ff_l (.CLK(clk), .D(d_in), .QN(q_l));
  BUFx2_ASAP7_75t_SL p (.A(q_l), .Y(n_p));
  NAND3xp33_ASAP7_75t_R s (.A(n_p), .B(en), .C(en), .Y(n_s));
  BUFx2_ASAP7_75t_SL t1 (.A(n_s), .Y(n_t1));
  BUFx2_ASAP7_75t_SL t2 (.A(n_t1), .Y(n_t2));
  DFFHQNx1_ASAP7_75t_SL ff_e (.CLK(clk), .D(n_t2), .QN(q_e));
  BUFx2_ASAP7_75t_SL u (.A(n_s), .Y(n_u));
  DFFHQNx1_ASAP7_75t_SL ff_h (.CLK(clk), .D(n_u), .QN(q_h));
endmodule
