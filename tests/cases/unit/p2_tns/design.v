// Two failing endpoints that share the weak driver f
module p2_tns (clk, d_a, d_b, d_en, q_a, q_b);
  input clk;
  input d_a;
  input d_b;
  input d_en;
  output q_a;
  output q_b;
  wire q_la, n_a1, n_a2, q_en, n_f, n_x, q_lb, n_h, n_g;

  DFFHQNx1_ASAP7_75t_R ff_la (.CLK(clk), .D(d_a), .QN(q_la));
  INVx1_ASAP7_75t_R a1 (.A(q_la), .Y(n_a1));
  INVx1_ASAP7_75t_R a2 (.A(n_a1), .Y(n_a2));
  DFFHQNx1_ASAP7_75t_SL ff_en (.CLK(clk), .D(d_en), .QN(q_en));
  // No larger NOR2 has the width of f, so f cannot be upsized in place,
  // which would make the extra load of an upsized g harmless.
  NOR2xp33_ASAP7_75t_SL f (.A(n_a2), .B(q_en), .Y(n_f));
  INVx1_ASAP7_75t_SL x (.A(n_f), .Y(n_x));
  DFFHQNx1_ASAP7_75t_SL ff_a (.CLK(clk), .D(n_x), .QN(q_a));

  DFFHQNx1_ASAP7_75t_SL ff_lb (.CLK(clk), .D(d_b), .QN(q_lb));
  BUFx3_ASAP7_75t_SL h (.A(q_lb), .Y(n_h));
  NAND2xp5_ASAP7_75t_SL g (.A(n_f), .B(n_h), .Y(n_g));
  DFFHQNx1_ASAP7_75t_SL ff_b (.CLK(clk), .D(n_g), .QN(q_b));
endmodule
