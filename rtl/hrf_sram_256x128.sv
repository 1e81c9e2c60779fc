// Register file macro with its MBIST collar
//
// While bist_run is high the collar drives the macro from the controller's
// broadcast. A compared March read is checked over all 128 bits in the cycle
// after it, against the expected value that the quadrant registers once for all
// its macros, and a mismatch sets the sticky fail bit until bist_clear.
module hrf_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,

  input  logic         bist_run,
  input  logic         bist_clear,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic         bist_data,
  input  logic [7:0]   bist_addr,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_fail
);

  logic         macro_chip_enable;
  logic         macro_write_enable;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;
  logic         fail;

  // collar mux
  assign macro_chip_enable = bist_run ? bist_ce : chip_enable;
  assign macro_write_enable = bist_run ? bist_we : write_enable;
  assign macro_address = bist_run ? bist_addr : address;
  assign macro_write_data = bist_run ? {128{bist_data}} : write_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_chip_enable),
    .we_in   (macro_write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

  // read compare
  always_ff @(posedge clk) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (bist_clear)
      fail <= 1'b0;
    else if (bist_check && (read_data != {128{bist_expect}}))
      fail <= 1'b1;
  end

  assign bist_fail = fail;

endmodule
