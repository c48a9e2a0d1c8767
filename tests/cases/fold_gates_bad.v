// Clock gate copy whose enable comes from another net
module fold_bad (clk, enable, other, test, q_a, q_b);
  input clk;
  input enable;
  input other;
  input test;
  output q_a;
  output q_b;
  wire gclk;
  wire gclk_band1;

  ICGx4_ASAP7_75t_L \u_gate.u_icg  (.ENA(enable),
    .GCLK(gclk),
    .SE(test),
    .CLK(clk));
  ICGx4_ASAP7_75t_L \u_gate.u_icg_band1  (.ENA(other),
    .GCLK(gclk_band1),
    .SE(test),
    .CLK(clk));
  DFFHQNx1_ASAP7_75t_L reg_a (.CLK(gclk),
    .D(enable),
    .QN(q_a));
  DFFHQNx1_ASAP7_75t_L reg_b (.CLK(gclk_band1),
    .D(enable),
    .QN(q_b));
endmodule
