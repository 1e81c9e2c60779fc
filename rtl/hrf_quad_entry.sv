// Write buffer entry payload: address, lane mask and 512 data bits
//
// A fill loads all three from the write port register. A merge loads the bank's
// read data into the lanes whose mask bit is zero and sets those mask bits, so
// the entry then holds a full-mask write. Each lane has its own clock gate,
// which spares a hold mux on every data bit.
module hrf_quad_entry (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         fill,
  input  logic [9:0]   fill_address,
  input  logic [15:0]  fill_mask,
  input  logic [511:0] fill_data,
  input  logic         merge,
  input  logic [511:0] merge_data,
  output logic [9:0]   address,
  output logic [15:0]  mask,
  output logic [511:0] data
);

  logic address_clk;

  hrf_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (fill | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= fill_address;
  end

  // lanes
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic        lane_clk;
    logic        lane_mask;
    logic [31:0] lane_data;

    hrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill | (merge & ~lane_mask) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    // The fill selects the data, so merge only drives the sixteen enables.
    always_ff @(posedge lane_clk) begin
      lane_mask <= fill ? fill_mask[lane] : 1'b1;
      lane_data <= fill ? fill_data[32*lane +: 32] : merge_data[32*lane +: 32];
    end

    assign mask[lane] = lane_mask;
    assign data[32*lane +: 32] = lane_data;
  end

endmodule
