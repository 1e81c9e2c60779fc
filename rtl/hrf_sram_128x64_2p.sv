// Staging buffer macro with its input registers and MBIST collar
//
// Every macro input comes from a register beside the macro, so each input path
// is one register and a short wire, and the hold buffering that the macro needs
// sits on that path alone. A write or a read reaches the macro one cycle after
// the load-return stage presents it. The collar mux sits in front of the input
// registers, and while bist_run is high it loads them from the controller's
// broadcast. A compared read is checked over all 64 bits when its data leaves
// the macro, two cycles after the broadcast, and a mismatch sets the sticky fail
// bit.
module hrf_sram_128x64_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  output logic        busy,

  input  logic        bist_run,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic        bist_cmp,
  input  logic        bist_data,
  input  logic [6:0]  bist_addr,
  output logic        bist_fail
);

  logic        next_write_enable;
  logic [6:0]  next_write_address;
  logic [63:0] next_write_data;
  logic        next_read_enable;
  logic [6:0]  next_read_address;

  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        macro_read_enable;
  logic [6:0]  macro_read_address;

  logic        compare_issued;
  logic        expect_issued;
  logic        compare_valid;
  logic        expect_value;
  logic        fail;

  // collar mux
  assign next_write_enable = bist_run ? (bist_ce & bist_we) : write_enable;
  assign next_write_address = bist_run ? bist_addr : write_address;
  assign next_write_data = bist_run ? {64{bist_data}} : write_data;
  assign next_read_enable = bist_run ? (bist_ce & ~bist_we) : read_enable;
  assign next_read_address = bist_run ? bist_addr : read_address;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_write_enable <= 1'b0;
      macro_read_enable <= 1'b0;
    end else begin
      macro_write_enable <= next_write_enable;
      macro_read_enable <= next_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    macro_write_address <= next_write_address;
    macro_read_address <= next_read_address;
  end

  hrf_top_gated_register #(
    .WIDTH       (64),
    .SLICE_WIDTH (64)
  ) u_write_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (next_write_enable | ~rst_n),
    .d       (next_write_data),
    .q       (macro_write_data)
  );

  assign busy = macro_write_enable | macro_read_enable;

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

  // read compare, one cycle behind the input registers like the read itself
  always_ff @(posedge clk) begin
    expect_issued <= bist_data;
    expect_value <= expect_issued;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_issued <= 1'b0;
      compare_valid <= 1'b0;
      fail <= 1'b0;
    end else begin
      compare_issued <= bist_run & bist_ce & ~bist_we & bist_cmp;
      compare_valid <= compare_issued;
      if (bist_clear)
        fail <= 1'b0;
      else if (compare_valid && (read_data != {64{expect_value}}))
        fail <= 1'b1;
    end
  end

  assign bist_fail = fail;

endmodule
