// Reset synchronizers of the test layout
module reset_part (
  input  logic clk,
  input  logic ring_clock,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic main_reset_n,
  output logic ring_reset_n
);

  hrf_sync u_main_sync (
    .clk(clk),
    .d(rst_n),
    .q(main_reset_n)
  );

  hrf_sync u_ring_sync (
    .clk(ring_clock),
    .d(ring_rst_n),
    .q(ring_reset_n)
  );

endmodule
