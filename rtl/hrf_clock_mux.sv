// Test clock mux of the ring domain
//
// The kit has no clock mux cell, so the mux is one AO22 with an inverter on
// the select. Each clock enters a single AND term, so holding test_mode cuts
// the other clock off by case analysis, which a mux built by synthesis with a
// consensus term would not do. The select is the static test_mode pin.
module hrf_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock
);

  logic functional_select;

  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (test_mode),
    .A2 (test_clock),
    .B1 (functional_select),
    .B2 (functional_clock),
    .Y  (clock)
  );

endmodule
