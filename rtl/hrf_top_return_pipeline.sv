// Read pipeline from the staging macros to the quadrants' load-return ports
//
// A read granted in cycle r reaches the macros from their input registers at
// the end of r+1. Its word is registered at the macros at the end of r+2 and
// again near the spine midpoint at the end of r+3, so it is at the quadrant
// pins in r+4. Address, mask and data go to every quadrant, and only the
// addressed quadrant's valid rises.
module hrf_top_return_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         read_enable,
  input  logic [1:0]   read_quad,
  input  logic [511:0] read_data,
  input  logic [9:0]   issued_addr,
  input  logic [15:0]  issued_mask,

  output logic [3:0]   lret_valid,
  output logic [9:0]   lret_addr,
  output logic [15:0]  lret_mask,
  output logic [511:0] lret_data,

  output logic         empty
);

  logic         issued_valid;
  logic [1:0]   issued_quad;
  logic         fetched_valid;
  logic [1:0]   fetched_quad;
  logic [25:0]  fetched_info;
  logic         buffer_valid;
  logic [1:0]   buffer_quad;
  logic [537:0] buffer_word;
  logic [3:0]   distribution_valid;
  logic [537:0] distribution_word;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_quad <= 2'd0;
      fetched_valid <= 1'b0;
      fetched_quad <= 2'd0;
      buffer_valid <= 1'b0;
      buffer_quad <= 2'd0;
      distribution_valid <= 4'd0;
    end else begin
      issued_valid <= read_enable;
      issued_quad <= read_quad;
      fetched_valid <= issued_valid;
      fetched_quad <= issued_quad;
      buffer_valid <= fetched_valid;
      buffer_quad <= fetched_quad;
      distribution_valid <= buffer_valid ? (4'd1 << buffer_quad) : 4'd0;
    end
  end

  // address and mask while the macros read
  hrf_top_gated_register #(
    .WIDTH       (26),
    .SLICE_WIDTH (26)
  ) u_fetched (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issued_valid | ~rst_n),
    .d       ({issued_addr, issued_mask}),
    .q       (fetched_info)
  );

  // register at the macros
  hrf_top_gated_register #(
    .WIDTH       (538),
    .SLICE_WIDTH (68)
  ) u_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (fetched_valid | ~rst_n),
    .d       ({fetched_info, read_data}),
    .q       (buffer_word)
  );

  // register near the spine midpoint
  hrf_top_gated_register #(
    .WIDTH       (538),
    .SLICE_WIDTH (68)
  ) u_distribution (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (buffer_valid | ~rst_n),
    .d       (buffer_word),
    .q       (distribution_word)
  );

  assign lret_valid = distribution_valid;
  assign {lret_addr, lret_mask, lret_data} = distribution_word;
  assign empty = ~issued_valid & ~fetched_valid & ~buffer_valid & ~(|distribution_valid);

endmodule
