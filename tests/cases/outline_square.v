module ingot_rtmr (core_clk, pipe_rx_data);
  input core_clk;
  input [0:0] pipe_rx_data;
  wire [127:0] rd;
  wire [63:0] rf;
  fakeram_256x128 \u_deinterleaver.g_bank[0].u_sram.u_macro  (.clk(core_clk), .rd_out(rd));
  fakeregfile_64x64 \u_decoder.u_rf0.u_macro  (.wclk(core_clk), .rdata_out(rf));
  INVx1_ASAP7_75t_L u_inverter (.A(pipe_rx_data[0]), .Y());
endmodule
