// Hold endpoint whose fast and slow corners bind on different paths
module slow_hold_binding (clk, d_l, d_f, q_e, q_h);
  input clk;
  input d_l;
  input d_f;
  output q_e;
  output q_h;
  wire q_l, n_p, n_s, n_t1, n_t2, n_u, q_f, n_g;

  DFFHQNx1_ASAP7_75t_SL ff_l (.CLK(clk), .D(d_l), .QN(q_l));
  BUFx2_ASAP7_75t_SL p (.A(q_l), .Y(n_p));
  BUFx2_ASAP7_75t_R s (.A(n_p), .Y(n_s));
  BUFx2_ASAP7_75t_SL t1 (.A(n_s), .Y(n_t1));
  BUFx2_ASAP7_75t_SL t2 (.A(n_t1), .Y(n_t2));
  DFFHQNx1_ASAP7_75t_SL ff_e (.CLK(clk), .D(n_t2), .QN(q_e));
  BUFx2_ASAP7_75t_SL u (.A(n_s), .Y(n_u));
  DFFHQNx1_ASAP7_75t_SL ff_f (.CLK(clk), .D(d_f), .QN(q_f));
  AND2x2_ASAP7_75t_SL g (.A(n_u), .B(q_f), .Y(n_g));
  DFFHQNx1_ASAP7_75t_SL ff_h (.CLK(clk), .D(n_g), .QN(q_h));
endmodule
