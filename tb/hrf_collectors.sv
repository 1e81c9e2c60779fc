// Collectors of every quadrant, for the bench's runs at fewer than four
module hrf_collectors;
  defparam hailstone_rf_tb.dut.u_quad0.COLLECTORS = `HRF_COLLECTORS;
  defparam hailstone_rf_tb.dut.u_quad1.COLLECTORS = `HRF_COLLECTORS;
  defparam hailstone_rf_tb.dut.u_quad2.COLLECTORS = `HRF_COLLECTORS;
  defparam hailstone_rf_tb.dut.u_quad3.COLLECTORS = `HRF_COLLECTORS;
endmodule
