// Weak SLVT NAND5 driving one far register over a long resistive wire
module repeat_arrival_bound (clk, d_in, en, q_out);
  input clk;
  input d_in;
  input en;
  output q_out;
  wire q_src, n_long;

  DFFHQNx1_ASAP7_75t_SL ff_src (.CLK(clk), .D(d_in), .QN(q_src));
  NAND5xp2_ASAP7_75t_SL u_drv (.A(q_src), .B(en), .C(en), .D(en), .E(en), .Y(n_long));
  DFFHQNx1_ASAP7_75t_SL ff_dst (.CLK(clk), .D(n_long), .QN(q_out));
endmodule
