// Shared gate whose side input lies on a worse endpoint's paths
module arrival_side_gain (clk, d_a, d_s, q_t, q_w);
  input clk;
  input d_a;
  input d_s;
  output q_t;
  output q_w;
  wire q_a, q_s, n1, n2, n3, n_s, n_g, w1, w2, w3, w4, w5, w6;

  DFFHQNx1_ASAP7_75t_R ff_a (.CLK(clk), .D(d_a), .QN(q_a));
  DFFHQNx1_ASAP7_75t_R ff_s (.CLK(clk), .D(d_s), .QN(q_s));
  BUFx2_ASAP7_75t_R u1 (.A(q_a), .Y(n1));
  BUFx2_ASAP7_75t_R u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R s1 (.A(q_s), .Y(n_s));
  AND2x2_ASAP7_75t_R g (.A(n3), .B(n_s), .Y(n_g));
  DFFHQNx1_ASAP7_75t_R ff_t (.CLK(clk), .D(n_g), .QN(q_t));
  BUFx2_ASAP7_75t_R b1 (.A(n_g), .Y(w1));
  BUFx2_ASAP7_75t_R b2 (.A(w1), .Y(w2));
  BUFx2_ASAP7_75t_R b3 (.A(w2), .Y(w3));
  BUFx2_ASAP7_75t_R b4 (.A(w3), .Y(w4));
  BUFx2_ASAP7_75t_R b5 (.A(w4), .Y(w5));
  BUFx2_ASAP7_75t_R b6 (.A(w5), .Y(w6));
  DFFHQNx1_ASAP7_75t_R ff_w (.CLK(clk), .D(w6), .QN(q_w));
endmodule
