// Staging collar against its copy with the write-data clock gate always enabled
module staging_write_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        bist_run,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic        bist_cmp,
  input  logic        bist_data,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] macro_read_data
);

  logic        reference_busy;
  logic        reference_fail;
  logic [63:0] reference_read_data;
  logic        reference_wen;
  logic [6:0]  reference_waddr;
  logic [63:0] reference_wdata;
  logic [63:0] reference_wmask;
  logic        reference_ren;
  logic [6:0]  reference_raddr;

  logic        mutant_busy;
  logic        mutant_fail;
  logic [63:0] mutant_read_data;
  logic        mutant_wen;
  logic [6:0]  mutant_waddr;
  logic [63:0] mutant_wdata;
  logic [63:0] mutant_wmask;
  logic        mutant_ren;
  logic [6:0]  mutant_raddr;

  reference u_reference (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .write_data           (write_data),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_data            (reference_read_data),
    .busy                 (reference_busy),
    .bist_run             (bist_run),
    .bist_clear           (bist_clear),
    .bist_ce              (bist_ce),
    .bist_we              (bist_we),
    .bist_cmp             (bist_cmp),
    .bist_data            (bist_data),
    .bist_addr            (bist_addr),
    .bist_fail            (reference_fail),
    .\u_macro.wclk        (),
    .\u_macro.rclk        (),
    .\u_macro.wen_in      (reference_wen),
    .\u_macro.waddr_in    (reference_waddr),
    .\u_macro.wdata_in    (reference_wdata),
    .\u_macro.wmask_in    (reference_wmask),
    .\u_macro.ren_in      (reference_ren),
    .\u_macro.raddr_in    (reference_raddr),
    .\u_macro.rdata_out   (macro_read_data)
  );

  mutant u_mutant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .write_data           (write_data),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_data            (mutant_read_data),
    .busy                 (mutant_busy),
    .bist_run             (bist_run),
    .bist_clear           (bist_clear),
    .bist_ce              (bist_ce),
    .bist_we              (bist_we),
    .bist_cmp             (bist_cmp),
    .bist_data            (bist_data),
    .bist_addr            (bist_addr),
    .bist_fail            (mutant_fail),
    .\u_macro.wclk        (),
    .\u_macro.rclk        (),
    .\u_macro.wen_in      (mutant_wen),
    .\u_macro.waddr_in    (mutant_waddr),
    .\u_macro.wdata_in    (mutant_wdata),
    .\u_macro.wmask_in    (mutant_wmask),
    .\u_macro.ren_in      (mutant_ren),
    .\u_macro.raddr_in    (mutant_raddr),
    .\u_macro.rdata_out   (macro_read_data)
  );

  // one clock edge every step, so no hidden state waits out the induction
  logic clock_started = 1'b0;
  logic last_clk;

  always @($global_clock) begin
    clock_started <= 1'b1;
    last_clk <= clk;
    if (clock_started)
      assume (clk != last_clk);
  end

  // The macro ignores its write data while its write enable is low, so the
  // data pins are compared only under a write. CONTROL compares them always
  // and must fail.
  always_comb begin
    assert (mutant_busy == reference_busy);
    assert (mutant_fail == reference_fail);
    assert (mutant_read_data == reference_read_data);
    assert (mutant_wen == reference_wen);
    assert (mutant_waddr == reference_waddr);
    assert (mutant_wmask == reference_wmask);
    assert (mutant_ren == reference_ren);
    assert (mutant_raddr == reference_raddr);
`ifdef CONTROL
    assert (mutant_wdata == reference_wdata);
`else
    if (reference_wen)
      assert (mutant_wdata == reference_wdata);
`endif
  end

endmodule
