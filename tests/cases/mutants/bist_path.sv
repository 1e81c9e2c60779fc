// MBIST controller with a quadrant's banks and one staging collar, as the top connects them
module bist_path (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic              refresh,
  input  logic              stage_idle,
  input  logic [3:0]        quad_idle,
  input  logic [63:16]      other_quad_fail,
  input  logic [7:1]        other_stage_fail,

  input  logic [3:0]        bank_chip_enable,
  input  logic [3:0]        bank_write_enable,
  input  logic [3:0][7:0]   bank_address,
  input  logic [3:0][511:0] bank_write_data,
  output logic [3:0][511:0] bank_read_data,

  input  logic              stage_write_enable,
  input  logic [6:0]        stage_write_address,
  input  logic [63:0]       stage_write_data,
  input  logic              stage_read_enable,
  input  logic [6:0]        stage_read_address,
  output logic [63:0]       stage_read_data,
  output logic              stage_busy,

  output logic              bist_hold,
  output logic              bist_run,
  output logic              bist_clear,
  output logic              bist_ce,
  output logic              stage_ce,
  output logic [7:0]        bist_addr,
  output logic              done,
  output logic              busy,
  output logic [71:0]       fail,
  output logic              publish,

  output logic [2:0]        state,
  output logic [7:0]        address,
  output logic              second,
  output logic [3:0]        flush_count,
  output logic [3:0]        quad_idle_seen,
  output logic [2:0]        march_element,
  output logic [15:0]       quad_fail,
  output logic              stage_fail
);

  logic        bist_we;
  logic        bist_cmp;
  logic        bist_data;
  logic [2:0]  element;

  hrf_mbist_controller u_mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .refresh        (refresh),
    .stage_idle     (stage_idle),
    .quad_idle      (quad_idle),
    .quad_fail      ({other_quad_fail, quad_fail}),
    .stage_fail     ({other_stage_fail, stage_fail}),
    .bist_hold      (bist_hold),
    .bist_run       (bist_run),
    .bist_clear     (bist_clear),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_cmp       (bist_cmp),
    .bist_data      (bist_data),
    .bist_addr      (bist_addr),
    .stage_ce       (stage_ce),
    .done           (done),
    .busy           (busy),
    .fail           (fail),
    .publish        (publish),
    .state          (state),
    .element        (element),
    .address        (address),
    .second         (second),
    .flush_count    (flush_count),
    .quad_idle_seen (quad_idle_seen)
  );

  // The copies may hold different elements outside MARCH, because the move
  // from DRAIN into MARCH clears it. Comparing it only in MARCH, with the rest
  // of the sequence, makes the proof inductive.
  assign march_element = (state == 3'd2) ? element : 3'd0;

  // quadrant port registers, as in hrf_quad
  logic       bist_run_q;
  logic       bist_clear_q;
  logic       bist_ce_q;
  logic       bist_we_q;
  logic       bist_cmp_q;
  logic       bist_data_q;
  logic [7:0] bist_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_run_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_run_q <= bist_run;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_ce_q <= bist_ce;
    bist_we_q <= bist_we;
    bist_cmp_q <= bist_cmp;
    bist_data_q <= bist_data;
    bist_addr_q <= bist_addr;
  end

  hrf_quad_banks u_banks (
    .clk          (clk),
    .reset_n      (rst_n),
    .chip_enable  (bank_chip_enable),
    .write_enable (bank_write_enable),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data),
    .bist_run     (bist_run_q),
    .bist_clear   (bist_clear_q),
    .bist_ce      (bist_ce_q),
    .bist_we      (bist_we_q),
    .bist_cmp     (bist_cmp_q),
    .bist_data    (bist_data_q),
    .bist_addr    (bist_addr_q),
    .bist_fail    (quad_fail)
  );

  hrf_sram_128x64_2p u_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (stage_write_enable),
    .write_address (stage_write_address),
    .write_data    (stage_write_data),
    .read_enable   (stage_read_enable),
    .read_address  (stage_read_address),
    .read_data     (stage_read_data),
    .busy          (stage_busy),
    .bist_run      (bist_run),
    .bist_clear    (bist_clear),
    .bist_ce       (stage_ce),
    .bist_we       (bist_we),
    .bist_cmp      (bist_cmp),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr[6:0]),
    .bist_fail     (stage_fail)
  );

endmodule
