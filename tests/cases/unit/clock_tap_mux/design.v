// Late leaf clocks on either side of a clock mux
module clock_tap_mux (clk, clk_phy, sel, sel_n, d_in, q_out_x, q_out_m);
  input clk;
  input clk_phy;
  input sel;
  input sel_n;
  input d_in;
  output q_out_x;
  output q_out_m;
  wire clk_phy_in, clk_mux, clk_t2, clk_leaf_x, clk_leaf_m, clk_leaf_b;
  wire q_x, q_x1, q_m, q_m1, q_b1;
  wire x1, x2, x3, x4, x5, x6, m1, m2, m3, m4, m5, m6;

  BUFx4f_ASAP7_75t_SL cb_p (.A(clk_phy), .Y(clk_phy_in));
  AO22x1_ASAP7_75t_SL u_mux (.A1(clk_phy_in), .A2(sel_n), .B1(clk), .B2(sel), .Y(clk_mux));
  BUFx2_ASAP7_75t_SL cb_x (.A(clk_phy_in), .Y(clk_leaf_x));
  BUFx2_ASAP7_75t_SL cb_m (.A(clk_mux), .Y(clk_leaf_m));
  BUFx4f_ASAP7_75t_SL cb_t2 (.A(clk), .Y(clk_t2));
  BUFx2_ASAP7_75t_R cb_b (.A(clk_t2), .Y(clk_leaf_b));

  DFFHQNx1_ASAP7_75t_SL ff_x (.CLK(clk_leaf_x), .D(d_in), .QN(q_x));
  DFFHQNx1_ASAP7_75t_SL ff_x1 (.CLK(clk_leaf_x), .D(d_in), .QN(q_x1));
  BUFx2_ASAP7_75t_SL ux1 (.A(q_x), .Y(x1));
  BUFx2_ASAP7_75t_SL ux2 (.A(x1), .Y(x2));
  BUFx2_ASAP7_75t_SL ux3 (.A(x2), .Y(x3));
  BUFx2_ASAP7_75t_SL ux4 (.A(x3), .Y(x4));
  BUFx2_ASAP7_75t_SL ux5 (.A(x4), .Y(x5));
  BUFx2_ASAP7_75t_SL ux6 (.A(x5), .Y(x6));
  DFFHQNx1_ASAP7_75t_SL ff_qx (.CLK(clk_leaf_b), .D(x6), .QN(q_out_x));

  DFFHQNx1_ASAP7_75t_SL ff_m (.CLK(clk_leaf_m), .D(d_in), .QN(q_m));
  DFFHQNx1_ASAP7_75t_SL ff_m1 (.CLK(clk_leaf_m), .D(d_in), .QN(q_m1));
  BUFx2_ASAP7_75t_SL um1 (.A(q_m), .Y(m1));
  BUFx2_ASAP7_75t_SL um2 (.A(m1), .Y(m2));
  BUFx2_ASAP7_75t_SL um3 (.A(m2), .Y(m3));
  BUFx2_ASAP7_75t_SL um4 (.A(m3), .Y(m4));
  BUFx2_ASAP7_75t_SL um5 (.A(m4), .Y(m5));
  BUFx2_ASAP7_75t_SL um6 (.A(m5), .Y(m6));
  DFFHQNx1_ASAP7_75t_SL ff_qm (.CLK(clk_leaf_b), .D(m6), .QN(q_out_m));
  DFFHQNx1_ASAP7_75t_SL ff_b1 (.CLK(clk_leaf_b), .D(d_in), .QN(q_b1));
endmodule
