// Hailstone-RF, the operand register file of one streaming multiprocessor
//
// Four quadrant partitions sit at the corners. The spine between them holds the
// load-return stage with its eight staging macros, the MBIST controller, the
// fill bus station and the configuration ring node, which alone runs on
// ring_clk. The quadrant ports pass straight through to the partitions, whose
// own port registers take them.
module hailstone_rf (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [71:0]   scan_in,
  output logic [71:0]   scan_out,
  input  logic          q0_disp_valid,
  output logic          q0_disp_ready,
  input  logic [63:0]   q0_disp_desc,
  output logic          q0_opnd_valid,
  output logic [1535:0] q0_opnd_data,
  output logic [23:0]   q0_opnd_tag,
  input  logic          q0_wb_valid,
  output logic          q0_wb_ready,
  input  logic [9:0]    q0_wb_addr,
  input  logic [15:0]   q0_wb_mask,
  input  logic [511:0]  q0_wb_data,
  output logic          q0_ldone_valid,
  output logic [9:0]    q0_ldone_addr,

  input  logic          q1_disp_valid,
  output logic          q1_disp_ready,
  input  logic [63:0]   q1_disp_desc,
  output logic          q1_opnd_valid,
  output logic [1535:0] q1_opnd_data,
  output logic [23:0]   q1_opnd_tag,
  input  logic          q1_wb_valid,
  output logic          q1_wb_ready,
  input  logic [9:0]    q1_wb_addr,
  input  logic [15:0]   q1_wb_mask,
  input  logic [511:0]  q1_wb_data,
  output logic          q1_ldone_valid,
  output logic [9:0]    q1_ldone_addr,

  input  logic          q2_disp_valid,
  output logic          q2_disp_ready,
  input  logic [63:0]   q2_disp_desc,
  output logic          q2_opnd_valid,
  output logic [1535:0] q2_opnd_data,
  output logic [23:0]   q2_opnd_tag,
  input  logic          q2_wb_valid,
  output logic          q2_wb_ready,
  input  logic [9:0]    q2_wb_addr,
  input  logic [15:0]   q2_wb_mask,
  input  logic [511:0]  q2_wb_data,
  output logic          q2_ldone_valid,
  output logic [9:0]    q2_ldone_addr,

  input  logic          q3_disp_valid,
  output logic          q3_disp_ready,
  input  logic [63:0]   q3_disp_desc,
  output logic          q3_opnd_valid,
  output logic [1535:0] q3_opnd_data,
  output logic [23:0]   q3_opnd_tag,
  input  logic          q3_wb_valid,
  output logic          q3_wb_ready,
  input  logic [9:0]    q3_wb_addr,
  input  logic [15:0]   q3_wb_mask,
  input  logic [511:0]  q3_wb_data,
  output logic          q3_ldone_valid,
  output logic [9:0]    q3_ldone_addr,

  input  logic          l1_ret_valid,
  output logic          l1_ret_ready,
  input  logic [1:0]    l1_ret_quad,
  input  logic [9:0]    l1_ret_addr,
  input  logic [15:0]   l1_ret_mask,
  input  logic [511:0]  l1_ret_data,

  input  logic          sfu_ret_valid,
  output logic          sfu_ret_ready,
  input  logic [1:0]    sfu_ret_quad,
  input  logic [9:0]    sfu_ret_addr,
  input  logic [15:0]   sfu_ret_mask,
  input  logic [511:0]  sfu_ret_data,

  input  logic          fill_in_valid,
  input  logic [575:0]  fill_in_data,
  output logic          fill_out_valid,
  output logic [575:0]  fill_out_data,

  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data
);

  logic         ring_clock;
  logic         port_reset_n;
  logic         main_reset_n;
  logic         ring_reset_n;

  logic         stage_write_enable;
  logic [6:0]   stage_write_address;
  logic [511:0] stage_write_data;
  logic         stage_read_enable;
  logic [6:0]   stage_read_address;
  logic [511:0] stage_read_data;
  logic [7:0]   stage_busy;
  logic         stage_idle;

  logic [3:0]   lret_valid;
  logic [9:0]   lret_addr;
  logic [15:0]  lret_mask;
  logic [511:0] lret_data;
  logic [3:0]   lret_credit;

  logic         bist_hold;
  logic         bist_run;
  logic         bist_clear;
  logic         bist_ce;
  logic         bist_we;
  logic         bist_cmp;
  logic         bist_data;
  logic [7:0]   bist_addr;
  logic         stage_ce;
  logic [3:0]   quad_idle;
  logic [63:0]  quad_fail;
  logic [7:0]   stage_fail;
  logic         bist_start;
  logic         bist_refresh;
  logic         bist_publish;
  logic         bist_done;
  logic         bist_busy;
  logic [71:0]  bist_result;

  // clocks and resets
  hrf_clock_mux u_ring_clock_mux (
    .functional_clock (ring_clk),
    .test_clock       (clk),
    .test_mode        (test_mode),
    .clock            (ring_clock)
  );

  hrf_top_reset u_reset (
    .clk          (clk),
    .ring_clock   (ring_clock),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .port_reset_n (port_reset_n),
    .main_reset_n (main_reset_n),
    .ring_reset_n (ring_reset_n)
  );

  // fill bus station
  hrf_fill_station u_fill (
    .clk            (clk),
    .scan_en        (scan_en),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data)
  );

  // load-return stage
  hrf_top_load_return u_load_return (
    .clk           (clk),
    .port_rst_n    (port_reset_n),
    .rst_n         (main_reset_n),
    .scan_en       (scan_en),
    .hold          (bist_hold),
    .l1_ret_valid  (l1_ret_valid),
    .l1_ret_ready  (l1_ret_ready),
    .l1_ret_quad   (l1_ret_quad),
    .l1_ret_addr   (l1_ret_addr),
    .l1_ret_mask   (l1_ret_mask),
    .l1_ret_data   (l1_ret_data),
    .sfu_ret_valid (sfu_ret_valid),
    .sfu_ret_ready (sfu_ret_ready),
    .sfu_ret_quad  (sfu_ret_quad),
    .sfu_ret_addr  (sfu_ret_addr),
    .sfu_ret_mask  (sfu_ret_mask),
    .sfu_ret_data  (sfu_ret_data),
    .write_enable  (stage_write_enable),
    .write_address (stage_write_address),
    .write_data    (stage_write_data),
    .read_enable   (stage_read_enable),
    .read_address  (stage_read_address),
    .read_data     (stage_read_data),
    .macros_busy   (|stage_busy),
    .lret_valid    (lret_valid),
    .lret_addr     (lret_addr),
    .lret_mask     (lret_mask),
    .lret_data     (lret_data),
    .lret_credit   (lret_credit),
    .idle          (stage_idle)
  );

  // staging macros, bits 64k+63:64k of the return word
  for (genvar k = 0; k < 8; k++) begin : g_stage
    hrf_sram_128x64_2p u_sram (
      .clk           (clk),
      .rst_n         (main_reset_n),
      .scan_en       (scan_en),
      .write_enable  (stage_write_enable),
      .write_address (stage_write_address),
      .write_data    (stage_write_data[64*k +: 64]),
      .read_enable   (stage_read_enable),
      .read_address  (stage_read_address),
      .read_data     (stage_read_data[64*k +: 64]),
      .busy          (stage_busy[k]),
      .bist_run      (bist_run),
      .bist_clear    (bist_clear),
      .bist_ce       (stage_ce),
      .bist_we       (bist_we),
      .bist_cmp      (bist_cmp),
      .bist_data     (bist_data),
      .bist_addr     (bist_addr[6:0]),
      .bist_fail     (stage_fail[k])
    );
  end

  // MBIST controller
  hrf_mbist_controller u_mbist (
    .clk        (clk),
    .rst_n      (main_reset_n),
    .start      (bist_start),
    .refresh    (bist_refresh),
    .stage_idle (stage_idle),
    .quad_idle  (quad_idle),
    .quad_fail  (quad_fail),
    .stage_fail (stage_fail),
    .bist_hold  (bist_hold),
    .bist_run   (bist_run),
    .bist_clear (bist_clear),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_cmp   (bist_cmp),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .stage_ce   (stage_ce),
    .done       (bist_done),
    .busy       (bist_busy),
    .fail       (bist_result),
    .publish    (bist_publish)
  );

  // configuration ring node
  hrf_ring_node u_ring (
    .ring_clock     (ring_clock),
    .ring_reset_n   (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .main_reset_n   (main_reset_n),
    .bist_start     (bist_start),
    .bist_refresh   (bist_refresh),
    .bist_publish   (bist_publish),
    .bist_done      (bist_done),
    .bist_busy      (bist_busy),
    .bist_fail      (bist_result)
  );

  // quadrants
  hrf_quad u_quad0 (
    .clk         (clk),
    .rst_n       (main_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:0]),
    .scan_out    (scan_out[15:0]),
    .disp_valid  (q0_disp_valid),
    .disp_ready  (q0_disp_ready),
    .disp_desc   (q0_disp_desc),
    .opnd_valid  (q0_opnd_valid),
    .opnd_data   (q0_opnd_data),
    .opnd_tag    (q0_opnd_tag),
    .wb_valid    (q0_wb_valid),
    .wb_ready    (q0_wb_ready),
    .wb_addr     (q0_wb_addr),
    .wb_mask     (q0_wb_mask),
    .wb_data     (q0_wb_data),
    .ldone_valid (q0_ldone_valid),
    .ldone_addr  (q0_ldone_addr),
    .lret_valid  (lret_valid[0]),
    .lret_addr   (lret_addr),
    .lret_mask   (lret_mask),
    .lret_data   (lret_data),
    .lret_credit (lret_credit[0]),
    .bist_hold   (bist_hold),
    .bist_run    (bist_run),
    .bist_clear  (bist_clear),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_cmp    (bist_cmp),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (quad_fail[15:0]),
    .bist_idle   (quad_idle[0])
  );

  hrf_quad u_quad1 (
    .clk         (clk),
    .rst_n       (main_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:16]),
    .scan_out    (scan_out[31:16]),
    .disp_valid  (q1_disp_valid),
    .disp_ready  (q1_disp_ready),
    .disp_desc   (q1_disp_desc),
    .opnd_valid  (q1_opnd_valid),
    .opnd_data   (q1_opnd_data),
    .opnd_tag    (q1_opnd_tag),
    .wb_valid    (q1_wb_valid),
    .wb_ready    (q1_wb_ready),
    .wb_addr     (q1_wb_addr),
    .wb_mask     (q1_wb_mask),
    .wb_data     (q1_wb_data),
    .ldone_valid (q1_ldone_valid),
    .ldone_addr  (q1_ldone_addr),
    .lret_valid  (lret_valid[1]),
    .lret_addr   (lret_addr),
    .lret_mask   (lret_mask),
    .lret_data   (lret_data),
    .lret_credit (lret_credit[1]),
    .bist_hold   (bist_hold),
    .bist_run    (bist_run),
    .bist_clear  (bist_clear),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_cmp    (bist_cmp),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (quad_fail[31:16]),
    .bist_idle   (quad_idle[1])
  );

  hrf_quad u_quad2 (
    .clk         (clk),
    .rst_n       (main_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[47:32]),
    .scan_out    (scan_out[47:32]),
    .disp_valid  (q2_disp_valid),
    .disp_ready  (q2_disp_ready),
    .disp_desc   (q2_disp_desc),
    .opnd_valid  (q2_opnd_valid),
    .opnd_data   (q2_opnd_data),
    .opnd_tag    (q2_opnd_tag),
    .wb_valid    (q2_wb_valid),
    .wb_ready    (q2_wb_ready),
    .wb_addr     (q2_wb_addr),
    .wb_mask     (q2_wb_mask),
    .wb_data     (q2_wb_data),
    .ldone_valid (q2_ldone_valid),
    .ldone_addr  (q2_ldone_addr),
    .lret_valid  (lret_valid[2]),
    .lret_addr   (lret_addr),
    .lret_mask   (lret_mask),
    .lret_data   (lret_data),
    .lret_credit (lret_credit[2]),
    .bist_hold   (bist_hold),
    .bist_run    (bist_run),
    .bist_clear  (bist_clear),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_cmp    (bist_cmp),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (quad_fail[47:32]),
    .bist_idle   (quad_idle[2])
  );

  hrf_quad u_quad3 (
    .clk         (clk),
    .rst_n       (main_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[63:48]),
    .scan_out    (scan_out[63:48]),
    .disp_valid  (q3_disp_valid),
    .disp_ready  (q3_disp_ready),
    .disp_desc   (q3_disp_desc),
    .opnd_valid  (q3_opnd_valid),
    .opnd_data   (q3_opnd_data),
    .opnd_tag    (q3_opnd_tag),
    .wb_valid    (q3_wb_valid),
    .wb_ready    (q3_wb_ready),
    .wb_addr     (q3_wb_addr),
    .wb_mask     (q3_wb_mask),
    .wb_data     (q3_wb_data),
    .ldone_valid (q3_ldone_valid),
    .ldone_addr  (q3_ldone_addr),
    .lret_valid  (lret_valid[3]),
    .lret_addr   (lret_addr),
    .lret_mask   (lret_mask),
    .lret_data   (lret_data),
    .lret_credit (lret_credit[3]),
    .bist_hold   (bist_hold),
    .bist_run    (bist_run),
    .bist_clear  (bist_clear),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_cmp    (bist_cmp),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (quad_fail[63:48]),
    .bist_idle   (quad_idle[3])
  );

  // the top's own chains are stitched after placement
  assign scan_out[71:64] = 8'd0;

endmodule
