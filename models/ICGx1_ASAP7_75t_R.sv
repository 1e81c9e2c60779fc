// Simulation model of the kit's integrated clock gate, for RTL runs only
//
// The enable (ENA or the scan enable SE) passes a latch that is open while CLK
// is low, and GCLK is CLK gated by the latched enable.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
