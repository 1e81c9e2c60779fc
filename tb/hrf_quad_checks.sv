// Bench assertions inside each quadrant, bound into hrf_quad for the bench runs
module hrf_quad_checks #(
  parameter int COLLECTORS = 4
) (
  input logic                  clk,
  input logic                  reset_n,
  input logic                  taken,
  input logic [COLLECTORS-1:0] allocate,
  input logic [COLLECTORS-1:0] busy,
  input logic [COLLECTORS-1:0] issue,
  input logic [3:0]            new_warp,
  input logic [COLLECTORS-1:0][3:0] warp
);

  logic [COLLECTORS-1:0] idle;
  logic [COLLECTORS-1:0] lowest;

  assign idle = ~busy;
  assign lowest = |idle ? idle & (~idle + 1'b1) : issue & (~issue + 1'b1);

  logic taken_before = 1'b0;

  // From a random start state nothing holds until the first reset has been seen
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (reset_n === 1'b0)
      armed <= 1'b1;
  end

  // Each finding is printed as an ERROR line, which fails the run, and the run goes on
  // so that the bench's own checks still report.

  // RV-1: a descriptor taken at the pins in cycle k is allocated in k+1 to exactly one
  // collector, which is free or issues in that cycle
  always @(posedge clk) begin
    if (armed && reset_n === 1'b1 && taken_before) begin
      if ($countones(allocate) != 1)
        $display("ERROR: %m: descriptor taken in the last cycle, allocation %b in this one", allocate);
      else if ((allocate & busy & ~issue) != '0)
        $display("ERROR: %m: descriptor allocated to collector %b, busy with %b and issuing %b", allocate, busy, issue);

      // The collector that last served the warp, else the lowest-numbered idle one, and
      // the issuing one only when none is idle. Any other choice must hold the same warp.
      else if (allocate != lowest) begin
        for (int collector = 0; collector < COLLECTORS; collector++) begin
          if (allocate[collector] && warp[collector] != new_warp)
            $display("ERROR: %m: warp %0d allocated to collector %b of warp %0d, not to the lowest idle or the issuing %b",
                   new_warp, allocate, warp[collector], lowest);
        end
      end
    end
    if (armed && reset_n === 1'b1 && !taken_before && allocate !== '0)
      $display("ERROR: %m: allocation %b with no descriptor taken in the last cycle", allocate);
    taken_before <= reset_n === 1'b1 && taken === 1'b1;
  end

endmodule

bind hrf_quad hrf_quad_checks #(.COLLECTORS(COLLECTORS)) u_checks (
  .clk      (clk),
  .reset_n  (reset_n),
  .taken    (disp_taken),
  .allocate (u_collect.allocate),
  .busy     (u_collect.busy),
  .issue    (u_collect.issue_select),
  .new_warp (u_collect.new_warp),
  .warp     (u_collect.warp)
);
