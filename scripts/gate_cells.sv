// Sequential cell models for netlist simulation

// The kit's sequential models are built on UDP tables, which Verilator does not take, so the RVT flops, latches
// and clock gates are written out here. LVT and SLVT names reach them through generated wrappers.

`define FLOP_QN(name, edge_) \
  module name (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
    always @(edge_ CLK) QN <= ~D; \
  endmodule

`define FLOP_Q(name, edge_) \
  module name (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always @(edge_ CLK) Q <= D; \
  endmodule

`define SCAN_FLOP(name, edge_) \
  module name (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    always @(edge_ CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define LATCH(name, open_level) \
  module name (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always_latch if (CLK == open_level) Q = D; \
  endmodule

`define CLOCK_GATE(name) \
  module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg enable_latched; \
    always_latch if (!CLK) enable_latched = ENA | SE; \
    assign GCLK = CLK & enable_latched; \
  endmodule

// Flops
`FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

// Scan flops
`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// Latches
`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// Clock gates
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// Flop with asynchronous set and reset; SETN low drives QN low and wins over RESETN, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule

// Physical cells
module TAPCELL_ASAP7_75t_R; endmodule
module FILLERxp5_ASAP7_75t_R; endmodule
module FILLER_ASAP7_75t_R; endmodule
module DECAPx1_ASAP7_75t_R; endmodule
module DECAPx2_ASAP7_75t_R; endmodule
module DECAPx4_ASAP7_75t_R; endmodule
module DECAPx6_ASAP7_75t_R; endmodule
module DECAPx10_ASAP7_75t_R; endmodule
