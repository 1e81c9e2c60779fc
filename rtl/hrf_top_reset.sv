// Reset synchronizers of both clock domains and the main reset's logic copy
//
// The top's ready registers reset from the synchronizer itself, and the top's
// logic and the quadrants from one flop later. A ready is therefore already low
// in the first cycle of the logic's reset, and the logic leaves reset in the
// cycle in which a ready can first be high, so no port takes a transfer while
// the logic behind it is in reset.
module hrf_top_reset (
  input  logic clk,
  input  logic ring_clock,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic port_reset_n,
  output logic main_reset_n,
  output logic ring_reset_n
);

  hrf_sync u_main_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (port_reset_n)
  );

  always_ff @(posedge clk) begin
    main_reset_n <= port_reset_n;
  end

  hrf_sync u_ring_sync (
    .clk (ring_clock),
    .d   (ring_rst_n),
    .q   (ring_reset_n)
  );

endmodule
