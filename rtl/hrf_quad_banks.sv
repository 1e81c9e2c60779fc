// Four register file banks of four macros each, with the shared compare stage
//
// Macro i of the generate loop is bank i/4, slice i%4 (bits 128 x slice up).
// The expected value and the compare enable of a March read are registered once
// here for all sixteen collars, which compare in the cycle after the read.
module hrf_quad_banks (
  input  logic              clk,
  input  logic              reset_n,

  input  logic [3:0]        chip_enable,
  input  logic [3:0]        write_enable,
  input  logic [3:0][7:0]   address,
  input  logic [3:0][511:0] write_data,
  output logic [3:0][511:0] read_data,

  input  logic              bist_run,
  input  logic              bist_clear,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic              bist_cmp,
  input  logic              bist_data,
  input  logic [7:0]        bist_addr,
  output logic [15:0]       bist_fail
);

  logic bist_check;
  logic bist_expect;

  // March read compare stage
  always_ff @(posedge clk) begin
    if (!reset_n)
      bist_check <= 1'b0;
    else
      bist_check <= bist_run & bist_ce & ~bist_we & bist_cmp;
  end

  always_ff @(posedge clk) begin
    bist_expect <= bist_data;
  end

  for (genvar i = 0; i < 16; i++) begin : g_macro
    localparam int BANK = i / 4;
    localparam int SLICE = i % 4;

    hrf_sram_256x128 u_sram (
      .clk          (clk),
      .rst_n        (reset_n),
      .chip_enable  (chip_enable[BANK]),
      .write_enable (write_enable[BANK]),
      .address      (address[BANK]),
      .write_data   (write_data[BANK][128*SLICE +: 128]),
      .read_data    (read_data[BANK][128*SLICE +: 128]),
      .bist_run     (bist_run),
      .bist_clear   (bist_clear),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_data    (bist_data),
      .bist_addr    (bist_addr),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .bist_fail    (bist_fail[i])
    );
  end

endmodule
