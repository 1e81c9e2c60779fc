// Behavioural models of the kit's sequential cells in the netlists, for the scan shift run
`timescale 1ns / 10ps

`define HRF_SCAN_FLOP(name) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  logic state; \
  always @(posedge CLK) state <= SE ? SI : D; \
  assign QN = ~state; \
endmodule

`define HRF_LOW_LATCH(name) \
module name (output logic Q, input logic D, input logic CLK); \
  logic state; \
  always_latch if (!CLK) state = D; \
  assign Q = state; \
endmodule

`define HRF_CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`HRF_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`HRF_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`HRF_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`HRF_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`HRF_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`HRF_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`HRF_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`HRF_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`HRF_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`HRF_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`HRF_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`HRF_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)
`HRF_LOW_LATCH(DLLx1_ASAP7_75t_R)
`HRF_LOW_LATCH(DLLx2_ASAP7_75t_R)
`HRF_LOW_LATCH(DLLx3_ASAP7_75t_R)
`HRF_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`HRF_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`HRF_CLOCK_GATE(ICGx3_ASAP7_75t_R)
