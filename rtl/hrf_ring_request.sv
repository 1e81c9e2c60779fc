// Ring-to-main command handshake, four-phase
//
// The ring side raises request with the opcode held in a flop, and drops it on
// the synchronized acknowledge. The main side acknowledges its synchronized
// request one cycle later and, in the cycle between, turns the opcode into a
// start or refresh pulse, so the opcode is only sampled while it is stable.
// Either side's reset clears its own half, and the other half follows.
module hrf_ring_request (
  input  logic ring_clock,
  input  logic ring_reset_n,
  input  logic launch,
  input  logic launch_start,
  output logic busy,

  input  logic clk,
  input  logic main_reset_n,
  output logic start,
  output logic refresh
);

  logic request;
  logic opcode_start;
  logic acknowledge_sync;
  logic request_sync;
  logic acknowledge;
  logic [5:0] settle;
  logic settled;
  logic execute;

  // ring half
  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
    else if (acknowledge_sync)
      request <= 1'b0;
  end

  always_ff @(posedge ring_clock) begin
    if (launch)
      opcode_start <= launch_start;
  end

  hrf_sync u_acknowledge_sync (
    .clk (ring_clock),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign busy = request | acknowledge_sync;

  // main half
  hrf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // When both resets start together, the main reset can end before the ring
  // reset has reached request (three ring clocks), and request holds its
  // power-up value until then. The main half therefore neither acknowledges
  // nor executes for 63 cycles after its reset, and a request still high
  // after that is taken as usual.
  assign settled = &settle;
  assign execute = request_sync & settled & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      acknowledge <= 1'b0;
      start <= 1'b0;
      refresh <= 1'b0;
      settle <= 6'd0;
    end else begin
      acknowledge <= request_sync & settled;
      start <= execute & opcode_start;
      refresh <= execute & ~opcode_start;
      if (!settled)
        settle <= settle + 6'd1;
    end
  end

endmodule
