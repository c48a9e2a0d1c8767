// Eight logic cells, three of them SLVT (37.5%), and one RAM that is not counted
module ingot_rtmr (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire n1, n2, n3, n4, n5, n6;
  wire [127:0] rd;
  INVx1_ASAP7_75t_SL u_inv_fast (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u_nand_fast (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf_fast (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf (.A(n4), .Y(n5));
  NOR2x1_ASAP7_75t_R u_nor (.A(n5), .B(a), .Y(n6));
  DFFHQNx1_ASAP7_75t_L \z_reg$_DFF_P_  (.CLK(clk), .D(n6), .QN(z));
  BUFx2_ASAP7_75t_R u_out (.A(n6), .Y(y));
  fakeram_256x128 \u_ram.u_macro  (.clk(clk), .rd_out(rd));
endmodule
