// Main-to-ring publish of the BIST results, four-phase
//
// The main side loads done, busy and the fail bits into a held register and
// raises request. The ring side copies the held register into its STATUS and
// RESULT registers in the cycle its synchronized request rises, and
// acknowledges. A publish asked for during a handshake waits for its end and
// then takes the newest values.
module hrf_ring_publish (
  input  logic        clk,
  input  logic        main_reset_n,
  input  logic        publish,
  input  logic        done,
  input  logic        busy,
  input  logic [71:0] fail,

  input  logic        ring_clock,
  input  logic        ring_reset_n,
  output logic        ring_done,
  output logic        ring_busy,
  output logic [71:0] ring_fail
);

  logic        wanted;
  logic        request;
  logic [5:0]  settle;
  logic        launch;
  logic [73:0] held;
  logic        acknowledge_sync;
  logic        request_sync;
  logic        acknowledge;

  // main half
  //
  // After a main reset the ring side may not yet have seen request fall, and
  // would take a new request for the old one while held changes. The first
  // launch therefore waits 63 cycles, more than three ring clocks.
  assign launch = wanted & ~request & ~acknowledge_sync & (&settle);

  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      wanted <= 1'b1;
      request <= 1'b0;
      settle <= 6'd0;
    end else begin
      wanted <= publish | (wanted & ~launch);
      request <= launch | (request & ~acknowledge_sync);
      if (!(&settle))
        settle <= settle + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch)
      held <= {done, busy, fail};
  end

  hrf_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ring half
  hrf_sync u_request_sync (
    .clk (ring_clock),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      acknowledge <= 1'b0;
      ring_done <= 1'b0;
      ring_busy <= 1'b0;
      ring_fail <= 72'd0;
    end else begin
      acknowledge <= request_sync;
      if (request_sync && !acknowledge)
        {ring_done, ring_busy, ring_fail} <= held;
    end
  end

endmodule
