// The miter of both copies, with one clock edge in every proof step
module clock_steps (
  input logic clk
);

  // Other miter inputs stay open and become free in every step.
  miter u_miter (
    .in_clk (clk)
  );

  // Without this the clock could stand still for any number of steps while
  // the copies hold different hidden state, and induction would never close.
  logic clock_started = 1'b0;
  logic last_clk;

  always @($global_clock) begin
    clock_started <= 1'b1;
    last_clk <= clk;
    if (clock_started)
      assume (clk != last_clk);
  end

endmodule
