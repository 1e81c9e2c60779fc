// Collector slot loaded through its crossbar leg from the bank of its source
//
// The bank select is one-hot, decoded when the collector was allocated.
module hrf_quad_slot (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              load,
  input  logic [3:0]        bank,
  input  logic [3:0][511:0] bank_data,
  output logic [511:0]      data
);

  logic enable;

  assign enable = load | ~reset_n;

  // one gate a slice, beside that slice's macros
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic         slice_clk;
    logic [127:0] slice_data;

    hrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    logic [127:0] slice_next;

    always_comb begin
      slice_next = '0;
      for (int source = 0; source < 4; source++) begin
        if (bank[source])
          slice_next = slice_next | bank_data[source][128*slice +: 128];
      end
    end

    always_ff @(posedge slice_clk) begin
      slice_data <= slice_next;
    end

    assign data[128*slice +: 128] = slice_data;
  end

endmodule
