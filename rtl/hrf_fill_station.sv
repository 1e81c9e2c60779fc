// Fill bus register station, no reset and no backpressure
//
// The 576 data flops hold while fill_in_valid is low. They sit behind eight
// clock gates of 72 flops each, so that the enable from the north pins meets
// the gate's setup ahead of a small gated tree.
module hrf_fill_station (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         fill_in_valid,
  input  logic [575:0] fill_in_data,
  output logic         fill_out_valid,
  output logic [575:0] fill_out_data
);

  logic valid;

  always_ff @(posedge clk) begin
    valid <= fill_in_valid;
  end

  assign fill_out_valid = valid;

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic        gated_clk;
    logic [71:0] data;

    hrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_in_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= fill_in_data[72*slice +: 72];
    end

    assign fill_out_data[72*slice +: 72] = data;
  end

endmodule
