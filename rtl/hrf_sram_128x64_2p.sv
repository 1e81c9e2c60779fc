// Staging buffer macro with its MBIST collar
//
// While bist_run is high the collar drives both ports of the macro from the
// controller's broadcast, and a compared read checks all 64 bits one cycle
// later against the expected value, setting the sticky fail bit on a mismatch.
module hrf_sram_128x64_2p (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  input  logic        bist_run,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic        bist_cmp,
  input  logic        bist_data,
  input  logic [6:0]  bist_addr,
  output logic        bist_fail
);

  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        macro_read_enable;
  logic [6:0]  macro_read_address;

  logic        expect_valid;
  logic        expect_value;
  logic        fail;

  // collar mux
  assign macro_write_enable = bist_run ? (bist_ce & bist_we) : write_enable;
  assign macro_write_address = bist_run ? bist_addr : write_address;
  assign macro_write_data = bist_run ? {64{bist_data}} : write_data;
  assign macro_read_enable = bist_run ? (bist_ce & ~bist_we) : read_enable;
  assign macro_read_address = bist_run ? bist_addr : read_address;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data)
  );

  // read compare
  always_ff @(posedge clk) begin
    expect_value <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_valid <= 1'b0;
      fail <= 1'b0;
    end else begin
      expect_valid <= bist_run & bist_ce & ~bist_we & bist_cmp;
      if (bist_clear)
        fail <= 1'b0;
      else if (expect_valid && (read_data != {64{expect_value}}))
        fail <= 1'b1;
    end
  end

  assign bist_fail = fail;

endmodule
