// Test clock mux of the ring domain
//
// The ASAP7 library has no clock mux cell, so this is plain logic. The select
// is the static test_mode pin, so the mux never switches while a clock runs.
module hrf_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock
);

  assign clock = test_mode ? test_clock : functional_clock;

endmodule
