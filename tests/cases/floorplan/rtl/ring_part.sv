// Handshake synchronizers of the test layout
module ring_part (
  input  logic clk,
  input  logic ring_clock,
  output logic command
);

  logic request;
  logic request_main;
  logic acknowledge_ring;
  logic command_q;

  always_ff @(posedge ring_clock) begin
    command_q <= acknowledge_ring;
  end

  hrf_sync u_request_sync (
    .clk(clk),
    .d(command_q),
    .q(request_main)
  );

  hrf_sync u_acknowledge_sync (
    .clk(ring_clock),
    .d(request_main),
    .q(acknowledge_ring)
  );

  assign command = command_q;

endmodule
