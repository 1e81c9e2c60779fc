// Register behind clock gates, split into slices of at most SLICE_WIDTH flops
module hrf_top_gated_register #(
  parameter int WIDTH = 540,
  parameter int SLICE_WIDTH = 68
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int SLICES = (WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW = slice * SLICE_WIDTH;
    localparam int HIGH = (LOW + SLICE_WIDTH > WIDTH) ? WIDTH - 1 : LOW + SLICE_WIDTH - 1;

    logic              gated_clk;
    logic [HIGH-LOW:0] bits;

    hrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = bits;
  end

endmodule
