// Self-checking testbench of hailstone_rf
module hailstone_rf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hrf_ref_pkg::*;

  localparam int ALU_LATENCY = 4;
  localparam int BIST_QUIET = 2000;
  localparam int ERROR_LIMIT = 40;
  localparam int LATENCY = 5;
  localparam int LOAD_PATH = 7;

  // Run settings
  string test_name = "random";
  int seed = 1;
  real period_ns = 0.833;
  real clk_high_ns = 0.416;
  real clk_low_ns = 0.417;
  real watchdog_us = 200.0;

  // Collectors a quadrant has in this build, warps of the workload's rotation, and the
  // least ipc_milli that the workload run accepts (none by default)
  int collectors = 4;
  int rotation_warps = 4;
  int ipc_min = -1;

  // Pins
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [71:0] scan_in = '0;
  wire [71:0] scan_out;

  logic disp_valid [4];
  wire disp_ready [4];
  logic [63:0] disp_desc [4];
  wire opnd_valid [4];
  wire [1535:0] opnd_data [4];
  wire [23:0] opnd_tag [4];
  logic wb_valid [4];
  wire wb_ready [4];
  logic [9:0] wb_addr [4];
  logic [15:0] wb_mask [4];
  logic [511:0] wb_data [4];
  wire ldone_valid [4];
  wire [9:0] ldone_addr [4];

  // Return channels: 0 is the L1, 1 the shared-function unit
  logic ret_valid [2];
  wire ret_ready [2];
  logic [1:0] ret_quad [2];
  logic [9:0] ret_addr [2];
  logic [15:0] ret_mask [2];
  logic [511:0] ret_data [2];

  logic fill_in_valid = 1'b0;
  logic [575:0] fill_in_data = '0;
  wire fill_out_valid;
  wire [575:0] fill_out_data;

  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

`define HRF_QUAD_PINS(N) \
    .q``N``_disp_valid  (disp_valid[N]), \
    .q``N``_disp_ready  (disp_ready[N]), \
    .q``N``_disp_desc   (disp_desc[N]), \
    .q``N``_opnd_valid  (opnd_valid[N]), \
    .q``N``_opnd_data   (opnd_data[N]), \
    .q``N``_opnd_tag    (opnd_tag[N]), \
    .q``N``_wb_valid    (wb_valid[N]), \
    .q``N``_wb_ready    (wb_ready[N]), \
    .q``N``_wb_addr     (wb_addr[N]), \
    .q``N``_wb_mask     (wb_mask[N]), \
    .q``N``_wb_data     (wb_data[N]), \
    .q``N``_ldone_valid (ldone_valid[N]), \
    .q``N``_ldone_addr  (ldone_addr[N]),

  hailstone_rf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    `HRF_QUAD_PINS(0)
    `HRF_QUAD_PINS(1)
    `HRF_QUAD_PINS(2)
    `HRF_QUAD_PINS(3)
    .l1_ret_valid   (ret_valid[0]),
    .l1_ret_ready   (ret_ready[0]),
    .l1_ret_quad    (ret_quad[0]),
    .l1_ret_addr    (ret_addr[0]),
    .l1_ret_mask    (ret_mask[0]),
    .l1_ret_data    (ret_data[0]),
    .sfu_ret_valid  (ret_valid[1]),
    .sfu_ret_ready  (ret_ready[1]),
    .sfu_ret_quad   (ret_quad[1]),
    .sfu_ret_addr   (ret_addr[1]),
    .sfu_ret_mask   (ret_mask[1]),
    .sfu_ret_data   (ret_data[1]),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

`undef HRF_QUAD_PINS

  // Errors
  int errors = 0;
  longint cyc = 0;
  longint rcyc = 0;

  // Every failure is listed, and the run ends with one $error once the limit is reached
  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0t] cycle %0d ring %0d: %s", $time, cyc, rcyc, message);
    if (errors == ERROR_LIMIT) begin
      $error("%0d errors, run stopped", errors);
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] cycle %0d: %s", $time, cyc, message);
  endfunction

  // Clocks
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The ring clock's phase drifts against clk by about 4 ps a cycle
  initial begin
    #(3.2171);
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    string text;
    if ($value$plusargs("watchdog_us=%s", text)) watchdog_us = text.atoreal();
    #(watchdog_us * 1000.0);
    $error("watchdog: run still going after %0.1f us", watchdog_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Models
  hrf_quad_ref quad_ref [4];
  hrf_ring_ref ring_ref;
  hrf_random rng;
  hrf_random ring_rng;

  // Drivers' items
  typedef struct {
    logic [63:0] desc;
    longint at;
    bit exact;
    bit strict;
    bit own_tag;
    int label;
  } disp_item_t;

  typedef struct {
    int addr;
    logic [15:0] mask;
    logic [511:0] data;
    longint at;
    bit exact;
    int label;
  } wb_item_t;

  typedef struct {
    int quad;
    int addr;
    logic [15:0] mask;
    logic [511:0] data;
    longint at;
    bit exact;
    int label;
  } ret_item_t;

  disp_item_t disp_fifo [4][$];
  wb_item_t wb_fifo [4][$];
  ret_item_t ret_fifo [2][$];
  disp_item_t disp_cur [4];
  wb_item_t wb_cur [4];
  ret_item_t ret_cur [2];

  logic nxt_disp_valid [4];
  logic [63:0] nxt_disp_desc [4];
  logic nxt_wb_valid [4];
  logic [9:0] nxt_wb_addr [4];
  logic [15:0] nxt_wb_mask [4];
  logic [511:0] nxt_wb_data [4];
  logic nxt_ret_valid [2];
  logic [1:0] nxt_ret_quad [2];
  logic [9:0] nxt_ret_addr [2];
  logic [15:0] nxt_ret_mask [2];
  logic [511:0] nxt_ret_data [2];
  logic nxt_fill_valid = 1'b0;
  logic [575:0] nxt_fill_data = '0;

  int tag_count [4];

  // Labelled items: when they were accepted and when their operands left
  longint label_accept [int];
  longint label_out [int];
  longint ldone_seen [4][int];

  // Traffic mix of the random generators
  typedef struct {
    int disp_pct;
    int srcv_pct;
    int reuse_pct;
    int same_bank_pct;
    int warps;
    int pool;
    int local_pct;
    int wb_pct;
    int partial_pct;
    int zero_mask_pct;
    int ret_pct;
    int ret_focus;
    int ret_partial_pct;
    int fill_pct;
  } mix_t;

  mix_t mix;
  bit gen_disp [4];
  bit gen_wb [4];
  bit gen_ret [2];
  bit gen_fill = 1'b1;
  int pair_bank_pct = 0;
  bit conflict_quad [4];
  bit one_bank_quad [4];
  int recent [4][$];

  // Sustained workload
  bit workload_on = 1'b0;
  int workload_warp [4];
  longint count_from = -1;
  longint count_to = -1;
  longint issued_in_window [4];
  bit predict_hits = 1'b0;

  // Main reset state seen at the pins
  bit main_armed = 1'b0;
  bit main_in_reset = 1'b1;
  longint main_low_from = 0;
  longint main_release_at = -100000;
  bit ready_seen [10];

  // BIST detection from the readies
  int bist_expect = 0;
  int all_low_run = 0;
  int max_all_low_run = 0;
  int bist_boundaries = 0;
  longint bist_boundary_at = -1;
  int drain_held = -1;
  int drain_pending_writes = 0;
  longint last_output_at = -1;

  // Operand hold check
  bit opnd_held [4];
  logic [1535:0] opnd_last_data [4];
  logic [23:0] opnd_last_tag [4];

  // Fill station
  logic fill_expect_valid = 1'b0;
  logic [575:0] fill_expect_data = '0;
  bit fill_expect_known = 1'b0;
  longint fill_words = 0;

  // Statistics
  longint stat_disp = 0;
  longint stat_wb = 0;
  longint stat_loads = 0;
  longint stat_ldone = 0;
  longint stat_conflict_free = 0;
  longint stat_latency_max = 0;
  longint stat_ret_blocked [2];
  longint stat_ret_passed [2];
  int ret_blocked_run [2];
  longint last_ret_at = -1;
  longint ret_fall_at = -1;
  longint ret_fall_gap = -1;
  bit ret_both_low = 1'b0;
  int max_loads_in_flight [4];
  longint stat_same_cycle_ports = 0;

  // History for the latency assertion
  typedef struct {
    longint cycle;
    bit disp;
    logic [63:0] desc;
    longint out;
    bit wr0;
    int wr0_addr;
    bit wr1;
    int wr1_addr;
    bit wb_ready;
    bit ldone;
    bit reset;
  } hist_t;

  hist_t hist [4][64];

  function automatic bit hist_ok(int q, longint c);
    if (c < 0) return 1'b0;
    return hist[q][int'(c & 63)].cycle == c;
  endfunction

  // A source is a sure reuse hit when the same warp's previous instruction, at most three
  // other warps back, latched that register, issued no later than this one's allocation
  // cycle (a collector takes a new descriptor in its issue cycle), and no write to the
  // register came in between. The bench predicts hits only in the rotation of the
  // sustained workload and the latency test, and only where the warps in rotation divide
  // the collectors, since only then does each warp keep its collector.
  function automatic bit sure_hit(int q, longint d, int s);
    logic [63:0] desc;
    logic [63:0] prev;
    longint p;
    int others;
    int reg_index;
    if (!predict_hits || collectors % rotation_warps != 0) return 1'b0;
    desc = hist[q][int'(d & 63)].desc;
    reg_index = src_of(desc, s);
    p = -1;
    others = 0;
    for (longint k = d - 1; k >= d - 8; k--) begin
      if (!hist_ok(q, k)) return 1'b0;
      if (!hist[q][int'(k & 63)].disp) continue;
      if (warp_of(hist[q][int'(k & 63)].desc) == warp_of(desc)) begin
        p = k;
        break;
      end
      others++;
    end
    if (p < 0 || others > 3) return 1'b0;
    prev = hist[q][int'(p & 63)].desc;
    if (!(reuse_of(prev, s) && srcv_of(prev, s) && src_of(prev, s) == reg_index)) return 1'b0;
    if (hist[q][int'(p & 63)].out < 0 || hist[q][int'(p & 63)].out > d + 2) return 1'b0;
    for (longint k = p; k <= d; k++) begin
      if (hist[q][int'(k & 63)].wr0 && hist[q][int'(k & 63)].wr0_addr == reg_index) return 1'b0;
      if (hist[q][int'(k & 63)].wr1 && hist[q][int'(k & 63)].wr1_addr == reg_index) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit banks_distinct(int q, longint d);
    logic [3:0] used;
    logic [63:0] desc;
    used = '0;
    desc = hist[q][int'(d & 63)].desc;
    for (int s = 0; s < 3; s++) begin
      if (!srcv_of(desc, s)) continue;
      if (sure_hit(q, d, s)) continue;
      if (used[src_of(desc, s) & 3]) return 1'b0;
      used[src_of(desc, s) & 3] = 1'b1;
    end
    return 1'b1;
  endfunction

  // The bench counts an instruction dispatched in cycle d as without a bank conflict when,
  // from what it drove and saw at the pins:
  //   its sources that are not sure reuse hits name different banks, and so do those of
  //   every instruction dispatched to the quadrant in the eight cycles before it;
  //   no write (port 0 by its handshake, port 1 by its load-done cycle less one) aged
  //   d-16 to d+4 names a register that an instruction of the same or a later age in that
  //   window reads, because a read waiting for a write makes the write take its bank first;
  //   wb_ready was high from d-1 to d+5 and fewer than four load-done pulses came from
  //   d-15 to d+5, so neither write port's four entries can all be full and urgent;
  //   no main reset fell in the window.
  function automatic bit conflict_free(int q, longint d);
    int reads [$];
    longint read_age [$];
    if (!hist_ok(q, d) || !hist[q][int'(d & 63)].disp) return 1'b0;
    for (longint k = d - 16; k <= d + 6; k++) begin
      if (!hist_ok(q, k) || hist[q][int'(k & 63)].reset) return 1'b0;
    end
    if (!banks_distinct(q, d)) return 1'b0;
    for (longint k = d - 8; k < d; k++) begin
      if (hist[q][int'(k & 63)].disp && !banks_distinct(q, k)) return 1'b0;
    end
    for (longint k = d - 1; k <= d + 5; k++) begin
      if (!hist[q][int'(k & 63)].wb_ready) return 1'b0;
    end
    begin
      int pulses;
      pulses = 0;
      for (longint k = d - 15; k <= d + 5; k++) begin
        if (hist[q][int'(k & 63)].ldone) pulses++;
      end
      if (pulses >= 4) return 1'b0;
    end
    for (longint k = d - 16; k <= d + 4; k++) begin
      if (!hist[q][int'(k & 63)].disp) continue;
      for (int s = 0; s < 3; s++) begin
        if (srcv_of(hist[q][int'(k & 63)].desc, s)) begin
          reads.push_back(src_of(hist[q][int'(k & 63)].desc, s));
          read_age.push_back(k);
        end
      end
    end
    for (longint k = d - 16; k <= d + 4; k++) begin
      for (int r = 0; r < reads.size(); r++) begin
        if (read_age[r] < k) continue;
        if (hist[q][int'(k & 63)].wr0 && hist[q][int'(k & 63)].wr0_addr == reads[r]) return 1'b0;
        if (hist[q][int'(k & 63)].wr1 && hist[q][int'(k & 63)].wr1_addr == reads[r]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Main clock: sample at the rising edge, drive at the falling edge
  event cycle_done;

  always @(posedge clk) begin
    main_sample();
    cyc++;
    main_plan();
    -> cycle_done;
  end

  always @(negedge clk) begin
    for (int q = 0; q < 4; q++) begin
      disp_valid[q] <= nxt_disp_valid[q];
      disp_desc[q] <= nxt_disp_desc[q];
      wb_valid[q] <= nxt_wb_valid[q];
      wb_addr[q] <= nxt_wb_addr[q];
      wb_mask[q] <= nxt_wb_mask[q];
      wb_data[q] <= nxt_wb_data[q];
    end
    for (int c = 0; c < 2; c++) begin
      ret_valid[c] <= nxt_ret_valid[c];
      ret_quad[c] <= nxt_ret_quad[c];
      ret_addr[c] <= nxt_ret_addr[c];
      ret_mask[c] <= nxt_ret_mask[c];
      ret_data[c] <= nxt_ret_data[c];
    end
    fill_in_valid <= nxt_fill_valid;
    fill_in_data <= nxt_fill_data;
  end

  function automatic bit readies_all_low();
    for (int q = 0; q < 4; q++) begin
      if (disp_ready[q] !== 1'b0 || wb_ready[q] !== 1'b0) return 1'b0;
    end
    return ret_ready[0] === 1'b0 && ret_ready[1] === 1'b0;
  endfunction

  longint trace_from = -1;
  longint trace_to = -1;
  longint ring_trace_from = -1;
  longint ring_trace_to = -1;

  function automatic void trace_cycle();
    string line;
    line = $sformatf("TRACE %0d rst %b", cyc, rst_n);
    for (int q = 0; q < 4; q++) begin
      line = {line, $sformatf(" | q%0d d%b%b w%b%b o%b:%06h l%b", q, disp_valid[q], disp_ready[q],
                              wb_valid[q], wb_ready[q], opnd_valid[q], opnd_tag[q], ldone_valid[q])};
      if (ldone_valid[q] === 1'b1) line = {line, $sformatf(":R%0d", ldone_addr[q])};
    end
    line = {line, $sformatf(" | ret %b%b %b%b", ret_valid[0], ret_ready[0], ret_valid[1], ret_ready[1])};
    $display("%s", line);
  endfunction

  function automatic bit main_reset_window(int from, int to);
    if (cyc < main_low_from + from) return 1'b0;
    if (main_in_reset) return 1'b1;
    return main_release_at > main_low_from && cyc <= main_release_at + to;
  endfunction

  function automatic void main_sample();
    bit disp_hs [4];
    bit wb_hs [4];
    bit ret_hs [2];
    string message;

    if (cyc >= trace_from && cyc <= trace_to) trace_cycle();

    // Reset at the pin
    if (rst_n !== 1'b1) begin
      if (!main_in_reset) begin
        main_in_reset = 1'b1;
        main_low_from = cyc;
      end
      // Reset opens the output register's clock gate, so hold is judged again from the next issue
      for (int q = 0; q < 4; q++) opnd_held[q] = 1'b0;
    end
    else if (main_in_reset) begin
      main_in_reset = 1'b0;
      main_release_at = cyc;
      main_released();
    end

    for (int q = 0; q < 4; q++) begin
      hist[q][int'(cyc & 63)] = '{cycle: cyc, out: -1, default: 0};
      hist[q][int'(cyc & 63)].wb_ready = (wb_ready[q] === 1'b1);
      hist[q][int'(cyc & 63)].reset = main_in_reset || (cyc - main_release_at < 4);
      disp_hs[q] = disp_valid[q] === 1'b1 && disp_ready[q] === 1'b1;
      wb_hs[q] = wb_valid[q] === 1'b1 && wb_ready[q] === 1'b1;
    end
    for (int c = 0; c < 2; c++) ret_hs[c] = ret_valid[c] === 1'b1 && ret_ready[c] === 1'b1;

    // While the reset acts nothing may be accepted or given out. With c0 the cycle whose
    // closing edge first samples rst_n low and c1 the one that first samples it high, the
    // top's readies are low in c0+3 to c1+2, the quadrants' readies in c0+5 to c1+4, and the
    // quadrants' valids, loaded at the edges of their logic, in c0+6 to c1+5.
    if (main_reset_window(3, 2)) begin
      for (int c = 0; c < 2; c++) begin
        if (ret_ready[c] !== 1'b0) fail($sformatf("%s_ret_ready is %b in reset", c == 0 ? "l1" : "sfu", ret_ready[c]));
      end
    end
    if (main_reset_window(5, 4)) begin
      for (int q = 0; q < 4; q++) begin
        if (disp_ready[q] !== 1'b0) fail($sformatf("q%0d_disp_ready is %b in reset", q, disp_ready[q]));
        if (wb_ready[q] !== 1'b0) fail($sformatf("q%0d_wb_ready is %b in reset", q, wb_ready[q]));
      end
    end
    if (main_reset_window(6, 5)) begin
      for (int q = 0; q < 4; q++) begin
        if (opnd_valid[q] !== 1'b0) fail($sformatf("q%0d_opnd_valid is %b in reset", q, opnd_valid[q]));
        if (ldone_valid[q] !== 1'b0) fail($sformatf("q%0d_ldone_valid is %b in reset", q, ldone_valid[q]));
      end
    end

    // Readies rise soon after the reset ends
    if (!main_in_reset && main_armed) begin
      for (int q = 0; q < 4; q++) begin
        if (disp_ready[q] === 1'b1) ready_seen[q] = 1'b1;
        if (wb_ready[q] === 1'b1) ready_seen[4 + q] = 1'b1;
      end
      for (int c = 0; c < 2; c++) if (ret_ready[c] === 1'b1) ready_seen[8 + c] = 1'b1;
      if (cyc == main_release_at + 16 && bist_expect == 0) begin
        for (int i = 0; i < 10; i++) begin
          if (!ready_seen[i]) fail($sformatf("ready %0d not high within 16 cycles of the reset's end", i));
        end
      end
    end

    // Work held in the quadrants when the drain begins
    if (bist_expect == 1 && drain_held < 0 && ret_ready[0] === 1'b0 && ret_ready[1] === 1'b0) begin
      drain_held = quad_ref[2].instr.size();
      drain_pending_writes = quad_ref[2].rf.pending.size();
    end

    for (int q = 0; q < 4; q++) begin
      if (opnd_valid[q] === 1'b1 || ldone_valid[q] === 1'b1) last_output_at = cyc;
    end

    // A BIST run shows as every ready low for the length of the March
    if (!main_in_reset && main_armed) begin
      if (readies_all_low()) begin
        all_low_run++;
        if (all_low_run > max_all_low_run) max_all_low_run = all_low_run;
      end
      else begin
        if (all_low_run >= BIST_QUIET) bist_boundary();
        all_low_run = 0;
      end
    end
    else begin
      all_low_run = 0;
    end

    if (main_armed) begin
      // Port 0 writes
      for (int q = 0; q < 4; q++) begin
        if (wb_hs[q]) begin
          quad_ref[q].rf.write(cyc, 0, int'(wb_addr[q]), wb_mask[q], wb_data[q]);
          hist[q][int'(cyc & 63)].wr0 = 1'b1;
          hist[q][int'(cyc & 63)].wr0_addr = int'(wb_addr[q]);
          stat_wb++;
          if (wb_cur[q].exact && wb_cur[q].at != cyc)
            fail($sformatf("q%0d writeback planned for cycle %0d accepted in %0d", q, wb_cur[q].at, cyc));
          if (wb_cur[q].label != 0) label_accept[wb_cur[q].label] = cyc;
        end
      end

      // Load-return done: port 1 writes, aged one cycle before the pulse
      for (int q = 0; q < 4; q++) begin
        if (ldone_valid[q] === 1'b1) begin
          if (^ldone_addr[q] === 1'bx) begin
            fail($sformatf("q%0d_ldone_addr unknown", q));
          end
          else begin
            message = quad_ref[q].load_done(cyc, int'(ldone_addr[q]));
            if (message != "") fail($sformatf("q%0d: %s", q, message));
            ldone_seen[q][int'(ldone_addr[q])] = cyc;
            stat_ldone++;
            hist[q][int'(cyc & 63)].ldone = 1'b1;
            if (hist_ok(q, cyc - 1)) begin
              hist[q][int'((cyc - 1) & 63)].wr1 = 1'b1;
              hist[q][int'((cyc - 1) & 63)].wr1_addr = int'(ldone_addr[q]);
              if (hist[q][int'((cyc - 1) & 63)].wr0 && hist[q][int'((cyc - 1) & 63)].wr0_addr == int'(ldone_addr[q]))
                stat_same_cycle_ports++;
            end
          end
        end
        else if (ldone_valid[q] !== 1'b0) begin
          fail($sformatf("q%0d_ldone_valid is %b", q, ldone_valid[q]));
        end
      end

      // Dispatch
      for (int q = 0; q < 4; q++) begin
        if (disp_hs[q]) begin
          message = quad_ref[q].dispatch(cyc, disp_desc[q], disp_cur[q].strict, disp_cur[q].label);
          if (message != "") fail($sformatf("q%0d: %s", q, message));
          hist[q][int'(cyc & 63)].disp = 1'b1;
          hist[q][int'(cyc & 63)].desc = disp_desc[q];
          stat_disp++;
          if (disp_cur[q].exact && disp_cur[q].at != cyc)
            fail($sformatf("q%0d descriptor planned for cycle %0d accepted in %0d", q, disp_cur[q].at, cyc));
          if (disp_cur[q].label != 0) label_accept[disp_cur[q].label] = cyc;
        end
      end

      // Operands
      for (int q = 0; q < 4; q++) check_operands(q);

      // Loads accepted on the return channels
      for (int c = 0; c < 2; c++) begin
        if (ret_hs[c]) begin
          message = quad_ref[int'(ret_quad[c])].accept_load(cyc, c, int'(ret_addr[c]), ret_mask[c], ret_data[c]);
          if (message != "") fail($sformatf("%s return: %s", c == 0 ? "l1" : "sfu", message));
          stat_loads++;
          if (ret_cur[c].exact && ret_cur[c].at != cyc)
            fail($sformatf("return %0d planned for cycle %0d accepted in %0d", c, ret_cur[c].at, cyc));
          if (ret_cur[c].label != 0) label_accept[ret_cur[c].label] = cyc;
        end
        else if (ret_valid[c] === 1'b1) begin
          stat_ret_blocked[c]++;
        end
      end

      // A channel taken while the other has waited four cycles or more for another quadrant
      for (int c = 0; c < 2; c++) begin
        if (ret_hs[c] && ret_blocked_run[1 - c] >= 4 && ret_quad[c] !== ret_quad[1 - c]) stat_ret_passed[c]++;
        if (ret_hs[c]) last_ret_at = cyc;
      end
      for (int c = 0; c < 2; c++) ret_blocked_run[c] = ret_valid[c] === 1'b1 && !ret_hs[c] ? ret_blocked_run[c] + 1 : 0;

      // Where both return readies last fell, and how long after the last return taken
      if (ret_ready[0] === 1'b0 && ret_ready[1] === 1'b0) begin
        if (!ret_both_low) begin
          ret_fall_at = cyc;
          ret_fall_gap = cyc - last_ret_at;
        end
        ret_both_low = 1'b1;
      end
      else begin
        ret_both_low = 1'b0;
      end
      for (int q = 0; q < 4; q++) begin
        if (quad_ref[q].loads_in_flight > max_loads_in_flight[q]) max_loads_in_flight[q] = quad_ref[q].loads_in_flight;
      end

      // Latency of instructions without a bank conflict
      for (int q = 0; q < 4; q++) begin
        longint d;
        d = cyc - 6;
        if (hist_ok(q, d) && hist[q][int'(d & 63)].disp && conflict_free(q, d)) begin
          stat_conflict_free++;
          assert (hist[q][int'(d & 63)].out >= 0)
          else fail($sformatf("q%0d instruction tag %06h dispatched in cycle %0d without a bank conflict is not at the operand port within 6 cycles",
                              q, tag_of(hist[q][int'(d & 63)].desc), d));
        end
      end

      // Liveness
      for (int q = 0; q < 4; q++) begin
        if (!main_in_reset && quad_ref[q].oldest_age(cyc) < cyc - 4000)
          fail($sformatf("q%0d instruction outstanding for 4000 cycles", q));
      end

      for (int q = 0; q < 4; q++) quad_ref[q].rf.fold(quad_ref[q].oldest_age(cyc - 1));
    end

    fill_check();
  endfunction

  function automatic void check_operands(int q);
    hrf_instr_t item;
    string message;
    longint latency;
    if (opnd_valid[q] === 1'b1) begin
      message = quad_ref[q].check_operands(int'(opnd_tag[q]), opnd_data[q], item);
      if (message != "") fail($sformatf("q%0d: %s", q, message));
      if (item.tag >= 0) begin
        latency = cyc - item.age;
        if (cyc >= trace_from && cyc <= trace_to)
          $display("TRACE %0d q%0d issue tag %06h age %0d latency %0d desc %016h", cyc, q, item.tag, item.age, latency, item.desc);
        if (latency > stat_latency_max && !hist_ok(q, item.age)) ;
        else if (latency > stat_latency_max) stat_latency_max = latency;
        if (latency < 2) fail($sformatf("q%0d tag %06h left %0d cycles after its dispatch", q, item.tag, latency));
        if (hist_ok(q, item.age)) hist[q][int'(item.age & 63)].out = cyc;
        if (item.label != 0) label_out[item.label] = cyc;
        if (workload_on) workload_writeback(q);
      end
      if (count_from >= 0 && cyc >= count_from && cyc < count_to) issued_in_window[q]++;
      opnd_held[q] = 1'b1;
      opnd_last_data[q] = opnd_data[q];
      opnd_last_tag[q] = opnd_tag[q];
    end
    else if (opnd_valid[q] === 1'b0) begin
      if (opnd_held[q] && (opnd_data[q] !== opnd_last_data[q] || opnd_tag[q] !== opnd_last_tag[q]))
        fail($sformatf("q%0d operand register changed while opnd_valid was low", q));
    end
    else begin
      fail($sformatf("q%0d_opnd_valid is %b", q, opnd_valid[q]));
    end
  endfunction

  function automatic void fill_check();
    if (cyc >= 2) begin
      if (fill_out_valid !== fill_expect_valid)
        fail($sformatf("fill_out_valid is %b, expected %b", fill_out_valid, fill_expect_valid));
      if (fill_expect_known && fill_out_data !== fill_expect_data)
        fail("fill_out_data differs from the last valid fill_in_data");
    end
    fill_expect_valid = fill_in_valid;
    if (fill_in_valid === 1'b1) begin
      fill_expect_data = fill_in_data;
      fill_expect_known = 1'b1;
      fill_words++;
    end
  endfunction

  function automatic void main_released();
    int lost;
    if (!main_armed) begin
      main_armed = 1'b1;
      note("main reset released, checks armed");
    end
    else begin
      lost = 0;
      for (int q = 0; q < 4; q++) lost += quad_ref[q].drop_all();
      if (bist_expect != 0) begin
        // A run stopped by the reset leaves the macros undefined
        for (int q = 0; q < 4; q++) begin
          for (int r = 0; r < REGS; r++) quad_ref[q].rf.known[r] = '0;
        end
        lost = 4 * REGS;
      end
      note($sformatf("main reset released after %0d cycles, %0d registers may have lost a write",
                     cyc - main_low_from, lost));
    end
    for (int q = 0; q < 4; q++) opnd_held[q] = 1'b0;
    for (int i = 0; i < 10; i++) ready_seen[i] = 1'b0;
    ring_ref.fail = '0;
    ring_ref.done = 1'b0;
  endfunction

  // At the end of a BIST run every accepted transfer has completed and every entry reads
  // zero, save a bit that a fault still holds.
  function automatic void bist_boundary();
    int outstanding;
    int loads;
    bist_boundaries++;
    bist_boundary_at = cyc;
    outstanding = 0;
    loads = 0;
    for (int q = 0; q < 4; q++) begin
      outstanding += quad_ref[q].instr.size();
      loads += quad_ref[q].loads_in_flight;
    end
    if (outstanding != 0) fail($sformatf("%0d accepted instructions never left before BIST", outstanding));
    if (loads != 0) fail($sformatf("%0d accepted load returns never reached their quadrant before BIST", loads));
    if (bist_expect == 0) fail("every ready stayed low for a BIST run that nobody started");

    // The readies come back after the March's 2,560 cycles, and all work drains before it
    if (last_output_at > cyc - 2560)
      fail($sformatf("operands or a load-done left in cycle %0d, inside the March before the readies came back in %0d",
                     last_output_at, cyc));
    for (int q = 0; q < 4; q++) quad_ref[q].drop_all();
    for (int q = 0; q < 4; q++) quad_ref[q].rf.zero();
    for (int m = 0; m < 64; m++) begin
      if (hrf_fault_pkg::fault_mask[m])
        quad_ref[macro_quad(m)].rf.forget_lane(hrf_fault_pkg::fault_entry[m] * 4 + macro_bank(m),
                                               macro_slice(m) * 4 + hrf_fault_pkg::fault_bit[m] / 32);
    end
    bist_expect = 0;
    note($sformatf("BIST boundary: readies back after %0d cycles low", all_low_run));
  endfunction

  // Sustained workload: each issued instruction writes back a full word a fixed time later
  function automatic int workload_register(int q, int w);
    return 4 * (200 + w) + w;
  endfunction

  function automatic bit workload_reserved(int addr);
    for (int w = 0; w < 4; w++) if (addr == workload_register(0, w)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int random_register_in_bank(int bank);
    int addr;
    do addr = 4 * rng.below(256) + bank;
    while (workload_on && workload_reserved(addr));
    return addr;
  endfunction

  function automatic int random_free_register();
    int addr;
    do addr = rng.below(REGS);
    while (workload_on && workload_reserved(addr));
    return addr;
  endfunction

  function automatic void workload_writeback(int q);
    wb_item_t item;
    item.addr = random_free_register();
    item.mask = 16'hFFFF;
    item.data = rng.word();
    item.at = cyc + ALU_LATENCY;
    item.exact = 1'b0;
    item.label = 0;
    wb_fifo[q].push_back(item);
  endfunction

  function automatic disp_item_t workload_descriptor(int q);
    disp_item_t item;
    int w;
    int first_bank;
    int second_bank;
    int first;
    int second;
    w = workload_warp[q];
    workload_warp[q] = (w + 1) % rotation_warps;
    first_bank = rng.below(4);
    second_bank = (first_bank + 1 + rng.below(3)) % 4;
    first = random_register_in_bank(first_bank);
    second = random_register_in_bank(second_bank);
    item.desc = make_desc(workload_register(q, w), first, second, 3'b111, 3'b001, w, 0);
    item.at = -1;
    item.exact = 1'b0;
    item.strict = 1'b0;
    item.own_tag = 1'b0;
    item.label = 0;
    return item;
  endfunction

  // Random traffic
  function automatic int pick_register(int q);
    int addr;
    if (recent[q].size() > 0 && rng.chance(mix.local_pct)) return recent[q][rng.below(recent[q].size())];
    if (mix.pool < REGS) addr = rng.below(mix.pool);
    else addr = rng.below(REGS);
    recent[q].push_back(addr);
    if (recent[q].size() > 12) void'(recent[q].pop_front());
    return addr;
  endfunction

  function automatic logic [15:0] pick_mask(int partial_pct);
    if (rng.chance(mix.zero_mask_pct)) return 16'h0000;
    if (rng.chance(partial_pct)) return rng.mask();
    return 16'hFFFF;
  endfunction

  function automatic disp_item_t random_descriptor(int q);
    disp_item_t item;
    int src [3];
    logic [2:0] valid;
    logic [2:0] reuse;
    bit same_bank;
    same_bank = conflict_quad[q] ? rng.chance(80) : rng.chance(mix.same_bank_pct);
    for (int s = 0; s < 3; s++) begin
      src[s] = pick_register(q);
      if (same_bank && s > 0) src[s] = (src[s] & ~3) | (src[0] & 3);
      if (one_bank_quad[q]) src[s] = src[s] & ~3;
      valid[s] = rng.chance(mix.srcv_pct);
      reuse[s] = rng.chance(mix.reuse_pct);
    end
    // Random draws for the bank pairs only where a run asks for them, so that other runs
    // keep their sequences
    if (pair_bank_pct > 0 && !same_bank && rng.chance(pair_bank_pct)) src[2] = (src[2] & ~3) | (src[1] & 3);
    item.desc = make_desc(src[0], src[1], src[2], valid, reuse, rng.below(mix.warps), 0);
    item.at = -1;
    item.exact = 1'b0;
    item.strict = 1'b0;
    item.own_tag = 1'b0;
    item.label = 0;
    return item;
  endfunction

  function automatic bit random_return(int c, output ret_item_t item);
    int q;
    int addr;
    q = mix.ret_focus >= 0 ? mix.ret_focus : rng.below(4);
    for (int attempt = 0; attempt < 8; attempt++) begin
      addr = workload_on ? random_free_register() : pick_register(q);
      if (!quad_ref[q].load[addr].reserved) begin
        quad_ref[q].load[addr].reserved = 1'b1;
        item.quad = q;
        item.addr = addr;
        item.mask = workload_on ? rng.mask() : pick_mask(mix.ret_partial_pct);
        item.data = rng.word();
        item.at = -1;
        item.exact = 1'b0;
        item.label = 0;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [23:0] next_tag(int q);
    tag_count[q]++;
    return 24'(tag_count[q] * 24'h9E3779 + q * 24'h400001);
  endfunction

  // Plan the values of the cycle that starts now
  function automatic void main_plan();
    for (int q = 0; q < 4; q++) begin
      bit free;
      free = disp_valid[q] !== 1'b1 || disp_ready[q] === 1'b1;
      if (free) begin
        nxt_disp_valid[q] = 1'b0;
        if (disp_fifo[q].size() > 0 && disp_fifo[q][0].at <= cyc) begin
          disp_cur[q] = disp_fifo[q].pop_front();
        end
        else if (workload_on) begin
          disp_cur[q] = workload_descriptor(q);
        end
        else if (gen_disp[q] && rng.chance(mix.disp_pct)) begin
          disp_cur[q] = random_descriptor(q);
        end
        else begin
          disp_cur[q].label = -1;
        end
        if (disp_cur[q].label >= 0) begin
          if (!disp_cur[q].own_tag) disp_cur[q].desc[63:40] = next_tag(q);
          nxt_disp_valid[q] = 1'b1;
          nxt_disp_desc[q] = disp_cur[q].desc;
        end
        else begin
          disp_cur[q].label = 0;
          disp_cur[q].exact = 1'b0;
          nxt_disp_desc[q] = {rng.next()};
        end
      end

      free = wb_valid[q] !== 1'b1 || wb_ready[q] === 1'b1;
      if (free) begin
        nxt_wb_valid[q] = 1'b0;
        if (wb_fifo[q].size() > 0 && wb_fifo[q][0].at <= cyc) begin
          wb_cur[q] = wb_fifo[q].pop_front();
          nxt_wb_valid[q] = 1'b1;
        end
        else if (gen_wb[q] && !workload_on && rng.chance(mix.wb_pct)) begin
          wb_cur[q].addr = pick_register(q);
          wb_cur[q].mask = pick_mask(mix.partial_pct);
          wb_cur[q].data = rng.word();
          wb_cur[q].at = -1;
          wb_cur[q].exact = 1'b0;
          wb_cur[q].label = 0;
          nxt_wb_valid[q] = 1'b1;
        end
        if (nxt_wb_valid[q]) begin
          nxt_wb_addr[q] = 10'(wb_cur[q].addr);
          nxt_wb_mask[q] = wb_cur[q].mask;
          nxt_wb_data[q] = wb_cur[q].data;
        end
        else begin
          wb_cur[q].exact = 1'b0;
          wb_cur[q].label = 0;
          nxt_wb_addr[q] = 10'(rng.next());
          nxt_wb_mask[q] = 16'(rng.next());
        end
      end
    end

    for (int c = 0; c < 2; c++) begin
      bit free;
      ret_item_t item;
      free = ret_valid[c] !== 1'b1 || ret_ready[c] === 1'b1;
      if (free) begin
        nxt_ret_valid[c] = 1'b0;
        if (ret_fifo[c].size() > 0 && ret_fifo[c][0].at <= cyc) begin
          ret_cur[c] = ret_fifo[c].pop_front();
          nxt_ret_valid[c] = 1'b1;
        end
        else if (gen_ret[c] && rng.chance(workload_on ? 12 + (rng.below(2)) : mix.ret_pct)) begin
          if (random_return(c, item)) begin
            ret_cur[c] = item;
            nxt_ret_valid[c] = 1'b1;
          end
        end
        if (nxt_ret_valid[c]) begin
          nxt_ret_quad[c] = 2'(ret_cur[c].quad);
          nxt_ret_addr[c] = 10'(ret_cur[c].addr);
          nxt_ret_mask[c] = ret_cur[c].mask;
          nxt_ret_data[c] = ret_cur[c].data;
        end
        else begin
          ret_cur[c].exact = 1'b0;
          ret_cur[c].label = 0;
          nxt_ret_quad[c] = 2'(rng.next());
          nxt_ret_addr[c] = 10'(rng.next());
        end
      end
    end

    // Fill data changes every cycle so that a hold shows
    if (gen_fill) begin
      nxt_fill_valid = rng.chance(mix.fill_pct);
      for (int i = 0; i < 9; i++) nxt_fill_data[64*i +: 64] = rng.next();
    end
  endfunction

  // Ring: sample at the rising edge, drive at the falling edge
  typedef struct {
    int length;
    logic [7:0] bytes [8];
    int gap;
    int id;
  } frame_t;

  typedef struct {
    longint at;
    bit allow_idle;
    bit allow_byte;
    bit any_value;
    logic [7:0] value;
    int id;
    bit capture;
    bit last;
    bit need_reply;
  } ring_expect_t;

  frame_t ring_tx [$];
  ring_expect_t ring_expect [$];
  event ring_cycle_done;
  int ring_next_id = 1;
  logic [7:0] ring_reply [int];
  bit ring_finished [int];
  int ring_executed [int];

  frame_t ring_frame;
  int ring_hold = 0;
  int ring_index = 0;
  int ring_gap = 4;
  bit ring_busy = 1'b0;
  int ring_mode = 0;
  logic nxt_ring_valid = 1'b0;
  logic [7:0] nxt_ring_data = '0;
  bit ring_in_reset = 1'b1;
  longint ring_pin_cycle [16];
  bit ring_pin_low [16];
  bit ring_pin_ambiguous [16];
  realtime ring_rst_changed_at = 0.0;
  realtime ring_last_sample_at = -1.0;
  bit frame_reset_certain = 1'b0;
  bit frame_reset_maybe = 1'b0;

  always @(ring_rst_n) ring_rst_changed_at = $realtime;
  longint ring_low_from = 0;
  longint ring_release_at = -1000;
  longint ring_frames = 0;
  longint ring_bytes_out = 0;

  always @(posedge ring_clk) begin
    ring_sample();
    rcyc++;
    ring_plan();
    -> ring_cycle_done;
  end

  always @(negedge ring_clk) begin
    ring_in_valid <= nxt_ring_valid;
    ring_in_data <= nxt_ring_data;
  end

  function automatic void ring_sample();
    ring_expect_t item;
    bit have;
    int index;

    // The pin as this edge samples it; a change in the same time step is a race
    index = int'(rcyc & 15);
    ring_pin_cycle[index] = rcyc;
    ring_pin_low[index] = ring_rst_n !== 1'b1;
    ring_pin_ambiguous[index] = ring_rst_changed_at == $realtime;
    if (ring_rst_changed_at == ring_last_sample_at && rcyc > 0) ring_pin_ambiguous[int'((rcyc - 1) & 15)] = 1'b1;
    ring_last_sample_at = $realtime;
    if (ring_rst_n !== 1'b1) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_low_from = rcyc;
      end
    end
    else if (ring_in_reset) begin
      ring_in_reset = 1'b0;
      ring_release_at = rcyc;
    end

    have = ring_expect.size() > 0 && ring_expect[0].at == rcyc;
    if (rcyc >= ring_trace_from && rcyc <= ring_trace_to)
      $display("RTRACE %0d rst %b in %b:%02h out %b:%02h expect %s idle %b byte %b any %b value %02h frame %0d",
               rcyc, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, have ? "yes" : "no",
               have ? ring_expect[0].allow_idle : 1'b1, have ? ring_expect[0].allow_byte : 1'b0,
               have ? ring_expect[0].any_value : 1'b0, have ? ring_expect[0].value : 8'h00,
               have ? ring_expect[0].id : 0);
    if (have) item = ring_expect.pop_front();
    else begin
      item.allow_idle = 1'b1;
      item.allow_byte = 1'b0;
      item.any_value = 1'b0;
      item.capture = 1'b0;
      item.last = 1'b0;
      item.need_reply = 1'b0;
      item.id = 0;
    end
    while (ring_expect.size() > 0 && ring_expect[0].at < rcyc) void'(ring_expect.pop_front());
    if (rcyc < 3) return;

    if (ring_out_valid === 1'b1) begin
      ring_bytes_out++;
      if (!item.allow_byte)
        fail($sformatf("ring_out carries %02h where the ring should be idle", ring_out_data));
      else if (!item.any_value && ring_out_data !== item.value)
        fail($sformatf("ring_out carries %02h, expected %02h", ring_out_data, item.value));
      else if (item.need_reply && ring_out_data[7] !== 1'b1)
        fail($sformatf("ring_out carries %02h for a short taken frame, a request", ring_out_data));
      if (item.capture) ring_reply[item.id] = ring_out_data;
    end
    else if (ring_out_valid === 1'b0) begin
      if (!item.allow_idle) fail($sformatf("ring_out idle, expected byte %02h", item.value));
    end
    else begin
      fail($sformatf("ring_out_valid is %b", ring_out_valid));
    end
    if (have && item.last) ring_finished[item.id] = 1'b1;
  endfunction

  // The command unit's reset seen by the byte of ring cycle r is the pin as sampled at the
  // end of cycle r - 2 (two-flop synchronizer): 0 running, 1 in reset, 2 either, when the pin
  // moved on the sampling edge itself.
  function automatic int command_reset_for(longint r);
    int index;
    if (r < 2) return 2;
    index = int'((r - 2) & 15);
    if (ring_pin_cycle[index] != r - 2 || ring_pin_ambiguous[index]) return 2;
    return ring_pin_low[index] ? 1 : 0;
  endfunction

  function automatic void ring_plan();
    ring_expect_t item;
    logic [7:0] value;
    int state;
    nxt_ring_valid = 1'b0;
    nxt_ring_data = 8'(ring_rng.next());
    if (!ring_busy && ring_gap > 0) begin
      ring_gap--;
    end
    else if (!ring_busy) begin
      if (ring_tx.size() > 0 && ring_hold == 0) begin
        ring_frame = ring_tx.pop_front();
        ring_busy = 1'b1;
        ring_index = 0;
        ring_frames++;
        ring_mode = (ring_frame.bytes[0][7] || ring_frame.bytes[0][6:0] != 0) ? 0 : 1;
        frame_reset_certain = 1'b0;
        frame_reset_maybe = 1'b0;
        ring_executed[ring_frame.id] = 0;
      end
    end

    item.at = rcyc + 1;
    item.allow_idle = 1'b1;
    item.allow_byte = 1'b0;
    item.any_value = 1'b0;
    item.value = 8'h00;
    item.id = 0;
    item.capture = 1'b0;
    item.last = 1'b0;
    item.need_reply = 1'b0;
    if (ring_busy) begin
      nxt_ring_valid = 1'b1;
      nxt_ring_data = ring_frame.bytes[ring_index];
      item.id = ring_frame.id;
      item.last = ring_index == ring_frame.length - 1;
      if (ring_mode == 0) begin
        item.allow_idle = 1'b0;
        item.allow_byte = 1'b1;
        item.value = ring_frame.bytes[ring_index];
        if (ring_index == 0 && !ring_frame.bytes[0][7]) item.value = ring_frame.bytes[0] - 8'd1;
      end
      else begin
        // A frame taken by this node comes back as its reply, byte for byte, and its bytes
        // are dropped while the command unit is in reset. After a reset byte the rest of
        // the frame is free.
        state = command_reset_for(rcyc);
        if (ring_index == 0) item.value = 8'h80;
        else if (ring_index == 1) item.value = ring_frame.bytes[1];
        else if (ring_index == 2) item.value = ring_frame.bytes[2];
        else if (ring_index == 3) begin
          item.capture = 1'b1;
          if (ring_frame.bytes[1] != 8'h01) item.value = ring_frame.bytes[3];
          else if (ring_ref.fixed_value(ring_frame.bytes[2], value)) item.value = value;
          else item.any_value = 1'b1;
        end
        if (ring_index >= 4 || state == 1) begin
          item.allow_idle = 1'b1;
          item.allow_byte = 1'b0;
        end
        else if (ring_frame.length < 4) begin
          // What a short taken frame sends is free, but it is never a request
          item.allow_idle = 1'b1;
          item.allow_byte = 1'b1;
          item.any_value = 1'b1;
          item.need_reply = ring_index == 0;
        end
        else if (state == 0 && !frame_reset_certain && !frame_reset_maybe) begin
          item.allow_idle = 1'b0;
          item.allow_byte = 1'b1;
        end
        else begin
          item.allow_idle = 1'b1;
          item.allow_byte = 1'b1;
        end
        if (ring_index < 4 && state == 1) frame_reset_certain = 1'b1;
        if (ring_index < 4 && state == 2) frame_reset_maybe = 1'b1;
        if (ring_index == 3 && ring_frame.length >= 4)
          ring_executed[ring_frame.id] = frame_reset_certain ? 0 : frame_reset_maybe ? 2 : 1;
      end
      ring_index++;
      if (ring_index == ring_frame.length) begin
        ring_busy = 1'b0;
        ring_gap = ring_frame.gap < 1 ? 1 : ring_frame.gap;
      end
    end
    ring_expect.push_back(item);
  endfunction

  // Ring transactions
  task automatic ring_send(input frame_t frame, output int id);
    frame.id = ring_next_id++;
    id = frame.id;
    ring_finished[id] = 1'b0;
    ring_tx.push_back(frame);
  endtask

  task automatic ring_wait(input int id);
    int limit;
    limit = 0;
    while (!ring_finished[id]) begin
      @(ring_cycle_done);
      limit++;
      if (limit > 200) begin
        fail($sformatf("ring frame %0d never finished", id));
        return;
      end
    end
    @(ring_cycle_done);
  endtask

  function automatic frame_t request(logic [7:0] hop, logic [7:0] command, logic [7:0] addr, logic [7:0] data);
    frame_t frame;
    frame.length = 4;
    for (int i = 0; i < 8; i++) frame.bytes[i] = 8'(ring_rng.next());
    frame.bytes[0] = hop;
    frame.bytes[1] = command;
    frame.bytes[2] = addr;
    frame.bytes[3] = data;
    frame.gap = 1 + ring_rng.below(3);
    frame.id = 0;
    return frame;
  endfunction

  task automatic ring_read(input logic [7:0] addr, output logic [7:0] value, output bit valid);
    int id;
    ring_send(request(8'h00, 8'h01, addr, 8'(ring_rng.next())), id);
    ring_wait(id);
    valid = ring_reply.exists(id);
    value = valid ? ring_reply[id] : 8'h00;
    if (ring_reply.exists(id)) ring_reply.delete(id);
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [7:0] value, output int executed);
    int id;
    ring_send(request(8'h00, 8'h02, addr, value), id);
    ring_wait(id);
    executed = ring_executed[id];
    if (ring_reply.exists(id)) ring_reply.delete(id);
  endtask

  task automatic ring_status(output logic [7:0] status);
    bit valid;
    ring_read(RING_STATUS, status, valid);
    if (!valid) fail("STATUS read got no reply");
    if (status[7:4] != 4'h0) fail($sformatf("STATUS reads %02h with reserved bits set", status));
  endtask

  task automatic wait_command_idle();
    logic [7:0] status;
    for (int i = 0; i < 40; i++) begin
      ring_status(status);
      if (!status[0]) return;
    end
    fail("STATUS.cmd_busy never cleared");
  endtask

  task automatic bist_start();
    int executed;
    wait_command_idle();
    bist_expect = 1;
    ring_write(RING_CTRL, 8'h01, executed);
    if (executed != 1) fail("START frame was not taken");
  endtask

  // Wait until a run that has begun reports done, then check the results
  task automatic bist_finish(input logic [71:0] expect_fail, input bit must_see_busy);
    logic [7:0] status;
    logic [7:0] value;
    bit valid;
    bit seen_busy;
    int polls;
    seen_busy = !must_see_busy;
    polls = 0;
    while (1) begin
      ring_status(status);
      polls++;
      if (status[2]) seen_busy = 1'b1;
      if (seen_busy && !status[2] && status[1] && !status[0]) break;
      if (polls > 200) begin
        fail($sformatf("BIST not done after %0d polls, STATUS %02h", polls, status));
        return;
      end
    end
    ring_ref.fail = expect_fail;
    ring_ref.done = 1'b1;
    if (status != ring_ref.status_value())
      fail($sformatf("STATUS after BIST is %02h, expected %02h", status, ring_ref.status_value()));
    for (int k = 0; k < 9; k++) begin
      ring_read(8'(RING_RESULT0 + k), value, valid);
      if (!valid || value !== ring_ref.result_value(k))
        fail($sformatf("RESULT%0d reads %02h, expected %02h", k, value, ring_ref.result_value(k)));
    end
    note($sformatf("BIST done after %0d polls, results %018h", polls, expect_fail));
  endtask

  // Test program tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(ring_cycle_done);
  endtask

  function automatic bit traffic_idle();
    for (int q = 0; q < 4; q++) begin
      if (disp_fifo[q].size() != 0 || wb_fifo[q].size() != 0) return 1'b0;
      if (nxt_disp_valid[q] || nxt_wb_valid[q]) return 1'b0;
      if (quad_ref[q].instr.size() != 0 || quad_ref[q].loads_in_flight != 0) return 1'b0;
    end
    for (int c = 0; c < 2; c++) if (ret_fifo[c].size() != 0 || nxt_ret_valid[c]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic generators(input bit on);
    for (int q = 0; q < 4; q++) begin
      gen_disp[q] = on;
      gen_wb[q] = on;
    end
    gen_ret[0] = on;
    gen_ret[1] = on;
  endtask

  task automatic drain(input int limit);
    int waited;
    generators(1'b0);
    workload_on = 1'b0;
    waited = 0;
    while (!traffic_idle()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        return;
      end
    end
    wait_cycles(8);
  endtask

  function automatic disp_item_t directed(logic [63:0] desc, longint at, int label);
    disp_item_t item;
    item.desc = desc;
    item.at = at;
    item.exact = at >= 0;
    item.strict = 1'b1;
    item.own_tag = 1'b0;
    item.label = label;
    return item;
  endfunction

  task automatic put_disp(input int q, input logic [63:0] desc, input longint at, input int label);
    disp_fifo[q].push_back(directed(desc, at, label));
  endtask

  task automatic put_wb(input int q, input int addr, input logic [15:0] mask, input logic [511:0] data,
                        input longint at, input int label);
    wb_item_t item;
    item.addr = addr;
    item.mask = mask;
    item.data = data;
    item.at = at;
    item.exact = at >= 0;
    item.label = label;
    wb_fifo[q].push_back(item);
  endtask

  task automatic put_ret(input int c, input int q, input int addr, input logic [15:0] mask,
                         input logic [511:0] data, input longint at, input int label);
    ret_item_t item;
    item.quad = q;
    item.addr = addr;
    item.mask = mask;
    item.data = data;
    item.at = at;
    item.exact = at >= 0;
    item.label = label;
    quad_ref[q].load[addr].reserved = 1'b1;
    ret_fifo[c].push_back(item);
  endtask

  function automatic logic [63:0] read3(int a, int b, int c, int warp);
    return make_desc(a, b, c, 3'b111, 3'b000, warp, 0);
  endfunction

  // Every register of the given quadrants gets a known value
  task automatic init_registers(input logic [3:0] quads);
    for (int r = 0; r < REGS; r++) begin
      for (int q = 0; q < 4; q++) begin
        if (quads[q]) put_wb(q, r, 16'hFFFF, rng.word(), -1, 0);
      end
    end
    drain(4000);
  endtask

  // Read every register of the given quadrants and count those the model could not check
  task automatic read_back(input logic [3:0] quads, input bit expect_known);
    longint baseline;
    baseline = 0;
    for (int q = 0; q < 4; q++) baseline += quad_ref[q].unknown_words;
    for (int r = 0; r < REGS; r += 3) begin
      for (int q = 0; q < 4; q++) begin
        if (!quads[q]) continue;
        disp_fifo[q].push_back(directed(make_desc(r, (r + 1) % REGS, (r + 2) % REGS, 3'b111, 3'b000,
                                                  r % 16, 0), -1, 0));
        disp_fifo[q][$].strict = expect_known;
      end
    end
    drain(4000);
    for (int q = 0; q < 4; q++) baseline -= quad_ref[q].unknown_words;
    note($sformatf("read back every register, %0d words not known to the model", -baseline));
  endtask

  task automatic main_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Both resets at their minimum length, together
  // The two counts share one loop rather than a fork: Verilator's coverage
  // build mis-splits a fork inlined into the long initial process.
  task automatic reset_both();
    int main_edges;
    int ring_edges;
    logic clk_before;
    logic ring_clk_before;
    main_edges = 0;
    ring_edges = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    while (!rst_n || !ring_rst_n) begin
      clk_before = clk;
      ring_clk_before = ring_clk;
      @(negedge clk or negedge ring_clk);
      if (clk_before && !clk && !rst_n) begin
        main_edges++;
        if (main_edges == 16) rst_n = 1'b1;
      end
      if (ring_clk_before && !ring_clk && !ring_rst_n) begin
        ring_edges++;
        if (ring_edges == 4) ring_rst_n = 1'b1;
      end
    end
    wait_ring_cycles(4);
    wait_cycles(20);
  endtask

  // Faults named by +faults=M,M,... go into the macro models one at a time, the first at time 0
  int fault_list [$];

  function automatic void add_fault(int macro);
    if (macro < 0 || macro >= MACROS) begin
      fail($sformatf("no macro %0d to fault", macro));
      return;
    end
    hrf_fault_pkg::fault_mask[macro] = 1'b1;
    hrf_fault_pkg::fault_entry[macro] = macro < 64 ? rng.below(256) : rng.below(128);
    hrf_fault_pkg::fault_bit[macro] = macro < 64 ? rng.below(128) : rng.below(64);
    hrf_fault_pkg::fault_value[macro] = 1'(rng.below(2));
    note($sformatf("fault in macro %0d: entry %0d bit %0d reads %0d", macro, hrf_fault_pkg::fault_entry[macro],
                   hrf_fault_pkg::fault_bit[macro], hrf_fault_pkg::fault_value[macro]));
  endfunction

  function automatic void set_fault(int macro);
    hrf_fault_pkg::clear_faults();
    add_fault(macro);
  endfunction

  function automatic void fault_setup();
    string text;
    int value;
    bit digits;
    hrf_fault_pkg::clear_faults();
    if (!$value$plusargs("faults=%s", text)) return;
    value = 0;
    digits = 1'b0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text.getc(i) >= "0" && text.getc(i) <= "9") begin
        value = value * 10 + (text.getc(i) - "0");
        digits = 1'b1;
      end
      else begin
        if (digits) fault_list.push_back(value);
        value = 0;
        digits = 1'b0;
      end
    end
    if (fault_list.size() > 0) set_fault(fault_list[0]);
  endfunction

  function automatic logic [71:0] fault_bits(int macro);
    logic [71:0] bits;
    bits = '0;
    if (macro >= 0 && macro < MACROS) bits[macro] = 1'b1;
    return bits;
  endfunction

  // Ordering table, review cases
  int load_path = -1;
  task automatic preload(input int first, input int count);
    for (int r = first; r < first + count; r++) begin
      for (int q = 0; q < 4; q++) put_wb(q, r, 16'hFFFF, rng.word(), -1, 0);
    end
    drain(3000);
  endtask

  // A read of R and a port 0 write to R at every offset around it
  task automatic case_read_and_write();
    longint t;
    int addr;
    for (int k = -3; k <= 3; k++) begin
      for (int q = 0; q < 4; q++) begin
        t = cyc + 8;
        addr = 16 + 4 * (k + 3) + q;
        if (k <= 0) begin
          put_wb(q, addr, q == 3 ? 16'h5A5A : 16'hFFFF, rng.word(), t + k, 0);
          put_disp(q, make_desc(addr, 100 + q, 201 + q, 3'b111, 3'b000, q, 0), t, 0);
        end
        else begin
          put_disp(q, make_desc(101 + q, addr, 202 + q, 3'b111, 3'b000, q, 0), t, 0);
          put_wb(q, addr, q == 3 ? 16'hA5A5 : 16'hFFFF, rng.word(), t + k, 0);
        end
      end
      drain(200);
    end
  endtask

  // Reads of R in every cycle around a load return to R, on both channels
  task automatic case_load_window();
    longint t;
    for (int c = 0; c < 2; c++) begin
      for (int q = 0; q < 4; q++) begin
        t = cyc + 6;
        put_ret(c, q, 48 + q, c == 0 ? 16'hFFFF : 16'h0FF0, rng.word(), t, 0);
        ret_fifo[c][$].label = 800 + 4 * c + q;
        // The reads stall behind the load's write, so only their order is planned
        for (int k = -2; k <= 14; k++) begin
          put_disp(q, make_desc(48 + q, 120 + 4 * k + q + 1, 250 + q, 3'b011, 3'b000, k & 7, 0), t + k, 0);
          disp_fifo[q][$].exact = 1'b0;
        end
        drain(300);
        if (label_accept.exists(800 + 4 * c + q) && ldone_seen[q].exists(48 + q)) begin
          if (load_path < 0 || ldone_seen[q][48 + q] - label_accept[800 + 4 * c + q] < load_path)
            load_path = int'(ldone_seen[q][48 + q] - label_accept[800 + 4 * c + q]);
        end
      end
    end
    note($sformatf("load path from handshake to load-done: %0d cycles", load_path));
    if (load_path != LOAD_PATH) fail($sformatf("shortest load path %0d cycles, expected %0d", load_path, LOAD_PATH));
  endtask

  // Two writes to R in age order, lane by lane, with port 0 and port 1 meeting in one cycle
  task automatic case_two_writes();
    longint t;
    int addr;
    for (int j = 0; j < 6; j++) begin
      for (int q = 0; q < 4; q++) begin
        t = cyc + 6 + 2 * (q >> 1);
        addr = 64 + 4 * j + q;
        put_ret(q & 1, q, addr, 16'hFF00, rng.word(), t, 0);
        put_wb(q, addr, 16'h0FF0, rng.word(), t + 3 + j, 0);
        put_disp(q, make_desc(addr, 0, 0, 3'b001, 3'b000, 1, 0), t + 30, 0);
      end
      drain(300);
    end
    if (stat_same_cycle_ports == 0) fail("no port 0 and port 1 write met on one register in one cycle");
  endtask

  // Back-to-back partial writes merge lane by lane
  task automatic case_partial();
    longint t;
    int addr;
    for (int q = 0; q < 4; q++) begin
      t = cyc + 6;
      addr = 96 + q;
      put_wb(q, addr, 16'h00FF, rng.word(), t, 0);
      put_wb(q, addr, 16'hFF00, rng.word(), t + 1, 0);
      put_wb(q, addr, 16'h0F0F, rng.word(), t + 2, 0);
      put_wb(q, addr, 16'h0000, rng.word(), t + 3, 0);
      put_wb(q, addr, 16'hF0F0, rng.word(), t + 4, 0);
      put_wb(q, addr, 16'h8001, rng.word(), t + 6, 0);
      put_ret(q & 1, q, addr, 16'h3C3C, rng.word(), t + 2 + 2 * (q >> 1), 0);
      put_disp(q, make_desc(addr, 0, 0, 3'b001, 3'b000, 2, 0), t + 1, 0);
      put_disp(q, make_desc(0, addr, 0, 3'b010, 3'b000, 2, 0), t + 3, 0);
      put_disp(q, make_desc(0, 0, addr, 3'b100, 3'b000, 2, 0), t + 5, 0);
      put_disp(q, make_desc(addr, addr, addr, 3'b111, 3'b000, 2, 0), t + 7, 0);
      put_disp(q, make_desc(addr, 4, 8, 3'b111, 3'b000, 2, 0), t + 40, 0);
    end

    // Partial writes take the write buffer longer, so only their order is planned
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < wb_fifo[q].size(); i++) wb_fifo[q][i].exact = 1'b0;
      for (int i = 0; i < disp_fifo[q].size(); i++) disp_fifo[q][i].exact = 1'b0;
    end
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < ret_fifo[c].size(); i++) ret_fifo[c][i].exact = 1'b0;
    end
    drain(300);
  endtask

  // Reuse hit against a write in the port register in the cycle of allocation
  task automatic case_reuse_cancel();
    longint t;
    int addr;
    for (int k = 3; k <= 7; k++) begin
      for (int q = 0; q < 4; q++) begin
        t = cyc + 6;
        addr = 128 + 4 * (k - 3) + q;
        put_disp(q, make_desc(addr, 140 + q, 145 + q, 3'b111, 3'b001, 3, 0), t, 0);
        put_wb(q, addr, q[0] ? 16'hFFFF : 16'hC003, rng.word(), t + k, 0);
        put_disp(q, make_desc(addr, 150 + q, 155 + q, 3'b111, 3'b001, 3, 0), t + 5, 0);
        put_disp(q, make_desc(addr, 160 + q, 165 + q, 3'b111, 3'b001, 3, 0), t + 10, 0);
      end
      drain(200);
    end
  endtask

  // DR-1: A reads R4 and sets reuse flag 0, a full write to R4 comes in cycle 3, and B of
  // the same warp comes in cycle 4 and must not hit a latch armed with the old value.
  task automatic case_stale_latch();
    longint t;
    int addr;
    for (int variant = 0; variant < 8; variant++) begin
      for (int q = 0; q < 4; q++) begin
        int write_at;
        int second_at;
        t = cyc + 6;
        addr = variant == 0 ? 4 : 172 + 4 * variant + q;
        write_at = variant == 0 ? 3 : 1 + variant % 4;
        second_at = variant == 0 ? 4 : write_at + 1 + variant / 4;
        put_disp(q, make_desc(addr, 0, 0, 3'b001, 3'b001, 1, 0), t, 0);
        put_wb(q, addr, 16'hFFFF, rng.word(), t + write_at, 0);
        put_disp(q, make_desc(addr, 0, 0, 3'b001, 3'b001, 1, 0), t + second_at, 0);
        put_disp(q, make_desc(addr, 0, 0, 3'b001, 3'b001, 1, 0), t + second_at + 5, 0);
      end
      drain(200);
    end
  endtask

  // DR-4: two older instructions and A's own sources keep bank 1 busy, so A's read of R5
  // comes late. A write to R5 just after A must wait for that read even when a younger read
  // of R5 makes it urgent; a write just before A must reach it.
  task automatic case_late_read();
    longint t;
    int addr;
    for (int k = -2; k <= 4; k++) begin
      for (int q = 0; q < 4; q++) begin
        t = cyc + 8;
        addr = (k == 2 && q == 1) ? 5 : 205 + 16 * (k + 2) + 4 * q;
        put_wb(q, addr, 16'hFFFF, rng.word(), t - 6, 0);
        put_disp(q, make_desc(1 + 4 * q, 33 + 4 * q, 65 + 4 * q, 3'b111, 3'b000, 6, 0), t - 2, 0);
        put_disp(q, make_desc(17 + 4 * q, 49 + 4 * q, 81 + 4 * q, 3'b111, 3'b000, 7, 0), t - 1, 0);
        if (k < 0) put_wb(q, addr, q[1] ? 16'h00F0 : 16'hFFFF, rng.word(), t + k, 0);
        put_disp(q, make_desc(addr + 4, addr + 8, addr, 3'b111, 3'b000, 2, 0), t, 0);
        if (k >= 0) put_wb(q, addr, q[1] ? 16'h00F0 : 16'hFFFF, rng.word(), t + k, 0);
        put_disp(q, make_desc(addr, 0, 0, 3'b001, 3'b000, 3, 0), t + (k < 0 ? 1 : k + 1), 0);
        put_disp(q, make_desc(addr, 0, 0, 3'b001, 3'b000, 2, 0), t + 20, 0);
        for (int i = 0; i < disp_fifo[q].size(); i++) disp_fifo[q][i].exact = 1'b0;
      end
      drain(300);
    end
  endtask

  // A read accepted before a load's handshake keeps the old value even when the load reaches
  // the quadrant before the read is served. Four older instructions keep bank 2 busy and X
  // reads R350 last of its three bank-2 sources. Three earlier loads to other bank-2
  // registers wait in port 1, so the load to R350 fills it and every entry turns urgent
  // while X still waits; a younger read of R350 makes that write urgent too.
  task automatic case_load_overtakes_read();
    int label;
    int waited;
    for (int q = 0; q < 4; q++) begin
      label = 900 + q;
      for (int i = 0; i < 4; i++) begin
        put_disp(q, make_desc(258 + 12 * i, 262 + 12 * i, 266 + 12 * i, 3'b111, 3'b000, 4 + i, 0), -1, 0);
      end
      put_disp(q, make_desc(354, 358, 350, 3'b111, 3'b000, 12, 0), -1, label);
      for (int i = 0; i < 3; i++) put_ret(q & 1, q, 374 + 4 * i, 16'hFFFF, rng.word(), -1, 0);
      waited = 0;
      while (!label_accept.exists(label) && waited < 100) begin
        wait_cycles(1);
        waited++;
      end
      put_ret(q & 1, q, 350, 16'hFFFF, rng.word(), -1, 950 + q);
      waited = 0;
      while (!label_accept.exists(950 + q) && waited < 100) begin
        wait_cycles(1);
        waited++;
      end

      // A younger read in the cycle the load reaches the quadrant, as soon as it can be
      put_disp(q, make_desc(350, 0, 0, 3'b001, 3'b000, 14, 0), label_accept[950 + q] + load_path - 1, 960 + q);
      waited = 0;
      while (!ldone_seen[q].exists(350) && waited < 100) begin
        wait_cycles(1);
        waited++;
      end
      put_disp(q, make_desc(350, 0, 0, 3'b001, 3'b000, 13, 0), -1, 0);
      drain(300);
      if (!label_out.exists(label) || !ldone_seen[q].exists(350)) fail($sformatf("q%0d load overtaking case did not run", q));
      else if (ldone_seen[q][350] > label_out[label] - 3)
        fail($sformatf("q%0d load reached the quadrant in cycle %0d, not before the read served at about %0d",
                       q, ldone_seen[q][350] - 1, label_out[label] - 3));
      else note($sformatf("q%0d load at the quadrant in cycle %0d, older read left in %0d", q,
                          ldone_seen[q][350] - 1, label_out[label]));
      if (label_accept.exists(960 + q) && ldone_seen[q].exists(350) && label_accept[960 + q] != ldone_seen[q][350] - 1)
        fail($sformatf("q%0d younger read of R350 accepted in %0d, not with the load at the quadrant in %0d",
                       q, label_accept[960 + q], ldone_seen[q][350] - 1));
      ldone_seen[q].delete(350);
    end
  endtask

  // Four stalled instructions of warps 8 to 11 leave each collector with one of those warps,
  // so that an instruction of warp 8 + i later goes to the same collector whenever it is free.
  task automatic steer_collectors(input int q);
    for (int i = 0; i < 4; i++)
      put_disp(q, make_desc(1 + 12 * i, 5 + 12 * i, 9 + 12 * i, 3'b111, 3'b000, 8 + i, 0), -1, 0);
    drain(200);
  endtask

  // A load that fills the last port 1 entry must wait for an older read of its register,
  // here from every collector and source slot. Three older collectors keep bank 2 busy, and
  // the read's other sources wait for writes that then go first as urgent, so the read of
  // R446 comes after the load has filled. The loads to R450 to R458 wait behind older writes
  // to their registers, so port 1 stays full and the load to R446 is urgent once it fills.
  task automatic case_reader_holds_last_entry();
    int q;
    int label;
    int other;
    longint t;
    logic [63:0] desc;
    q = 0;
    steer_collectors(q);
    for (int source = 0; source < 3; source++) begin
      for (int i = 0; i < 4; i++) begin
        label = 1100 + 4 * source + i;
        t = cyc + 6;
        for (int k = 1; k < 4; k++) begin
          put_disp(q, make_desc(454 + 12 * k, 458 + 12 * k, 462 + 12 * k, 3'b111, 3'b000, 8 + (i + k) % 4, 0),
                   t + k - 1, 0);
          disp_fifo[q][$].exact = 1'b0;
        end
        desc = make_desc(0, 0, 0, 3'b111, 3'b000, 8 + i, 0);
        other = 0;
        for (int s = 0; s < 3; s++) begin
          desc[10 * s +: 10] = s == source ? 10'd446 : 10'(502 + 4 * other);
          if (s != source) other++;
        end
        put_disp(q, desc, t + 3, label);
        put_wb(q, 502, 16'hFFFF, rng.word(), t, 0);
        put_wb(q, 506, 16'hFFFF, rng.word(), t + 1, 0);
        for (int k = 0; k < 3; k++) begin
          put_wb(q, 450 + 4 * k, 16'hFFFF, rng.word(), t + 2 + k, 0);
          put_ret(1, q, 450 + 4 * k, 16'hFFFF, rng.word(), t + 1 + k, 0);
        end
        put_ret(0, q, 446, 16'hFFFF, rng.word(), t + 4, label + 100);
        drain(300);
        if (!label_out.exists(label) || !ldone_seen[q].exists(446))
          fail($sformatf("q%0d read of R446 in source %0d before a load did not run", q, source));
        else if (ldone_seen[q][446] - 1 > label_out[label] - 6)
          fail($sformatf("q%0d load to R446 reached the quadrant in cycle %0d, too late to meet the read that left in %0d",
                         q, ldone_seen[q][446] - 1, label_out[label]));
        else
          note($sformatf("q%0d source %0d warp %0d: load at the quadrant in cycle %0d, older read left in %0d", q, source,
                         8 + i, ldone_seen[q][446] - 1, label_out[label]));
        ldone_seen[q].delete(446);
      end
    end
  endtask

  // A read of R337 taken one cycle before the handshake of a load to R337 returns the old
  // value, also when the load fills the fourth port 1 entry while the read still waits for
  // its bank. The read is the first source of collector 3. Three older collectors read nine
  // bank 1 registers, three of them behind partial writes taken with their descriptors, so
  // the read comes several cycles after the load has filled. The loads ahead of it are
  // blocked by older writes to their registers, which bank 1's reads hold off, so port 1
  // stays full and the load is urgent from its fill on.
  task automatic case_load_fills_port();
    int label;
    longint t;
    for (int q = 0; q < 4; q++) begin
      label = 1300 + q;
      steer_collectors(q);
      t = cyc + 8;
      for (int k = 0; k < 3; k++) begin
        put_disp(q, make_desc(301 + 12 * k, 305 + 12 * k, 309 + 12 * k, 3'b111, 3'b000, 8 + k, 0), t + k, 0);
        put_wb(q, 301 + 12 * k, 16'h00FF, rng.word(), t + k, 0);
      end
      put_disp(q, make_desc(337, 0, 0, 3'b001, 3'b000, 11, 0), t + 3, label);
      for (int k = 0; k < 3; k++) begin
        put_ret(0, q, 341 + 4 * k, 16'hFFFF, rng.word(), t + 1 + k, 0);
        put_wb(q, 341 + 4 * k, 16'hFFFF, rng.word(), t + 3 + k, 0);
      end
      put_ret(0, q, 337, 16'hFFFF, rng.word(), t + 4, label + 10);
      put_disp(q, make_desc(337, 341, 345, 3'b111, 3'b000, 11, 0), t + 40, 0);
      drain(300);

      // Read and load met in the buffer
      if (!label_out.exists(label) || !ldone_seen[q].exists(337))
        fail($sformatf("q%0d read of R337 before a load in the last port 1 entry did not run", q));
      else if (label_out[label] - (ldone_seen[q][337] - 1) < 9)
        fail($sformatf("q%0d read of R337 left in %0d, too soon after the load reached the quadrant in %0d",
                       q, label_out[label], ldone_seen[q][337] - 1));
      else
        note($sformatf("q%0d load to R337 at the quadrant in cycle %0d, older read left in %0d", q,
                       ldone_seen[q][337] - 1, label_out[label]));
      for (int k = 0; k < 3; k++) begin
        if (ldone_seen[q].exists(337) && (!ldone_seen[q].exists(341 + 4 * k) || ldone_seen[q][341 + 4 * k] >= ldone_seen[q][337]))
          fail($sformatf("q%0d load to R%0d did not reach the quadrant ahead of the load to R337", q, 341 + 4 * k));
        ldone_seen[q].delete(341 + 4 * k);
      end
      ldone_seen[q].delete(337);
    end
  endtask

  // A full write to R that is younger than a partial load to R in the last port 1 entry
  // waits for the load's merge and write, here from entry 1. The older write in entry 0 and
  // the loads in entries 8 to 10 wait behind three collectors' reads of bank 3.
  task automatic case_write_behind_merge();
    longint t;
    longint pins;
    int gap;
    for (int q = 0; q < 4; q++) begin
      gap = 1 + (q & 1);
      t = cyc + 8;
      for (int k = 0; k < 3; k++)
        put_disp(q, make_desc(3 + 12 * k, 7 + 12 * k, 11 + 12 * k, 3'b111, 3'b000, 8 + k, 0), t + k, 0);
      put_wb(q, 39, 16'hFFFF, rng.word(), t + 3, 0);
      for (int k = 0; k < 3; k++) put_ret(1, q, 43 + 4 * k, 16'hFFFF, rng.word(), t + k - (load_path - 4), 0);
      pins = t + 6;
      put_ret(0, q, 462, 16'h0FF0, rng.word(), pins - (load_path - 1), 0);
      put_wb(q, 462, 16'hFFFF, rng.word(), pins + gap, 0);
      put_disp(q, make_desc(462, 0, 0, 3'b001, 3'b000, 11, 0), pins + 30, 0);
      drain(300);
      expect_at_quadrant(q, 462, pins);
    end
  endtask

  // The pipeline model's counterexamples, at the pins. A load word planned at the quadrant's
  // pins in cycle k is sent on l1_ret load_path - 1 cycles earlier.
  task automatic expect_at_quadrant(input int q, input int addr, input longint at);
    if (!ldone_seen[q].exists(addr) || ldone_seen[q][addr] != at + 1)
      fail($sformatf("q%0d load to R%0d was planned at the quadrant in cycle %0d, came in %0d", q, addr, at,
                     ldone_seen[q].exists(addr) ? ldone_seen[q][addr] - 1 : -1));
    if (ldone_seen[q].exists(addr)) ldone_seen[q].delete(addr);
  endtask

  task automatic case_model_findings();
    longint t;
    int r0;
    int r1;
    for (int q = 0; q < 4; q++) begin
      r0 = 480 + 4 * q;
      r1 = 496 + 4 * q;

      // A: a write filled in the cycle its older reader is granted must still drain
      t = cyc + 8;
      put_disp(q, make_desc(r0, 0, 0, 3'b001, 3'b000, 1, 0), t, 0);
      put_wb(q, r0, 16'hFFFF, rng.word(), t + 1, 0);
      put_disp(q, make_desc(r0, 0, 0, 3'b001, 3'b000, 2, 0), t + 4, 0);
      drain(200);

      // B: a read allocated in the cycle its older write drains
      t = cyc + 8;
      put_wb(q, r0, 16'hFFFF, rng.word(), t, 0);
      put_disp(q, make_desc(r0, 0, 0, 3'b001, 3'b000, 1, 0), t + 1, 0);
      drain(200);

      // C: a latch on R0 and a write to R0 in a port register at the next allocation
      t = cyc + 8;
      put_disp(q, make_desc(r0, 0, 0, 3'b001, 3'b001, 3, 0), t, 0);
      put_disp(q, make_desc(r0, 0, 0, 3'b001, 3'b000, 3, 0), t + 4, 0);
      put_wb(q, r0, 16'hFFFF, rng.word(), t + 4, 0);
      drain(200);
      t = cyc + 10;
      put_disp(q, make_desc(r1, 0, 0, 3'b001, 3'b001, 3, 0), t, 0);
      put_disp(q, make_desc(r1, 0, 0, 3'b001, 3'b000, 3, 0), t + 4, 0);
      put_ret(0, q, r1, 16'hFFFF, rng.word(), t + 4 - (load_path - 1), 0);
      drain(200);
      expect_at_quadrant(q, r1, t + 4);

      // D: an urgent write held back by its older reader
      t = cyc + 10;
      put_ret(1, q, r0, 16'hFFFF, rng.word(), t - (load_path - 1), 0);
      put_disp(q, make_desc(r0, 0, 0, 3'b001, 3'b000, 4, 0), t, 0);
      put_disp(q, make_desc(r0, 0, 0, 3'b001, 3'b000, 5, 0), t + 1, 0);
      put_wb(q, r0, 16'hFFFF, rng.word(), t + 1, 0);
      drain(200);
      expect_at_quadrant(q, r0, t);
    end
  endtask

  // DR-5: a return behind a full staging queue, with reads of its register all along and one
  // released by its load-done pulse as a scheduler would
  task automatic case_full_queue();
    longint t;
    int waited;
    longint blocked;
    blocked = stat_ret_blocked[0] + stat_ret_blocked[1];
    for (int i = 0; i < 48; i++) put_ret(i & 1, 1, 384 + i, 16'hFFFF, rng.word(), -1, 0);
    put_ret(0, 1, 440, 16'hFFFF, rng.word(), -1, 0);
    t = cyc + 2;
    for (int k = 0; k < 60; k++) begin
      put_disp(1, make_desc(440, 384 + k % 48, 4 * k + 1, 3'b111, 3'b000, k & 3, 0), t + 2 * k, 0);
      disp_fifo[1][$].exact = 1'b0;
    end
    waited = 0;
    while (!ldone_seen[1].exists(440) && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    put_disp(1, make_desc(440, 440, 440, 3'b111, 3'b000, 9, 0), -1, 0);
    drain(600);
    if (max_loads_in_flight[1] < 32) fail($sformatf("staging queue of q1 never filled (%0d in flight)", max_loads_in_flight[1]));
    if (stat_ret_blocked[0] + stat_ret_blocked[1] == blocked) fail("no return was held back by its ready");
  endtask

  // A collector takes its next descriptor in its issue cycle. A (warp 3, source 0 = R in
  // bank 1 with its reuse flag) is taken in t and issues in t+4. Fillers whose three
  // sources share bank 3 keep every other collector busy through t+4, so B, taken in t+3
  // while every collector is busy, can only go to A's collector in A's issue cycle. B reads
  // R and R2, both in bank 1, and its hit on the latch that A arms leaves one bank read, so
  // B is at the pins in t+8, also when a write to R comes after the hit. A writeback to R taken in t-1 to t+5 puts R in the port
  // register in each cycle from A's handshake to past its issue and must clear A's reuse
  // flag, the latch or B's hit as the ordering rules say (RV-2); D of warp 3 reads R once
  // more from B's collector. The reference model checks every value read.
  task automatic case_issue_overlap();
    longint t;
    int entry;
    int label;
    int r;
    for (int variant = 0; variant < 8; variant++) begin
      int offset;
      offset = variant - 2;
      t = cyc + 8;
      for (int q = 0; q < 4; q++) begin
        entry = 10 + 4 * variant + q;
        r = 4 * entry + 1;
        label = 2000 + 20 * variant + 4 * q;
        put_disp(q, make_desc(4 * (100 + 3 * q) + 3, 4 * (101 + 3 * q) + 3, 4 * (102 + 3 * q) + 3,
                              3'b111, 3'b000, 8, 0), t - 1, 0);
        put_disp(q, make_desc(r, 4 * (entry + 80), 4 * (entry + 80) + 2, 3'b111, 3'b001, 3, 0), t, label);
        for (int i = 1; i < collectors - 1; i++)
          put_disp(q, make_desc(4 * (112 + 3 * i) + 3, 4 * (113 + 3 * i) + 3, 4 * (114 + 3 * i) + 3,
                                3'b111, 3'b000, 8 + i, 0), t + i, 0);
        put_disp(q, make_desc(r, r + 160, 0, 3'b011, 3'b001, 3, 0), t + 3, label + 1);
        // A write older than A delays A, so B then waits for a collector
        if (offset >= -1 && offset <= 0) disp_fifo[q][$].exact = 1'b0;
        put_disp(q, make_desc(r, 0, 0, 3'b001, 3'b000, 3, 0), t + 12, label + 2);
        disp_fifo[q][$].exact = 1'b0;
        if (offset >= -1) put_wb(q, r, q[0] ? 16'hC003 : 16'hFFFF, rng.word(), t + offset, 0);
      end
      drain(300);
      for (int q = 0; q < 4; q++) begin
        label = 2000 + 20 * variant + 4 * q;
        if (!label_out.exists(label) || !label_out.exists(label + 1) || !label_out.exists(label + 2)) begin
          fail($sformatf("q%0d issue-cycle case %0d did not complete", q, variant));
          continue;
        end
        if ((offset < -1 || offset >= 1) && label_out[label] != t + LATENCY)
          fail($sformatf("q%0d issue-cycle case %0d: A at the pins in %0d, planned %0d", q, variant,
                         label_out[label], t + LATENCY));
        if ((offset < -1 || offset >= 4) && label_out[label + 1] != t + 3 + LATENCY)
          fail($sformatf("q%0d issue-cycle case %0d: B at the pins in %0d, not %0d as with a hit on A's latch",
                         q, variant, label_out[label + 1], t + 3 + LATENCY));
      end
    end
  endtask

  // The pipeline model's counterexample to a bare "some collector granted" ready test, at
  // two collectors: D0 reads R in t, D1 reads R in t+1 with a full writeback to R taken in
  // the same cycle, and D2 and D3 read R in t+3 and t+4, as early as the ready allows. D1
  // waits for the write, so only D0's collector is granted at the end of t+3. Once more
  // with a bank conflict in D1 instead of the write. The allocation assertion and the
  // reference model judge the outcome.
  task automatic case_ready_counterexample();
    longint t;
    int r;
    for (int variant = 0; variant < 2; variant++) begin
      for (int q = 0; q < 4; q++) begin
        t = cyc + 8;
        r = 4 * (60 + 4 * variant + q) + 2;
        put_disp(q, make_desc(r, 0, 0, 3'b001, 3'b000, 1, 0), t, 0);
        put_disp(q, make_desc(r, variant == 0 ? 0 : r + 64, 0, variant == 0 ? 3'b001 : 3'b011, 3'b000, 2, 0), t + 1, 0);
        if (variant == 0) put_wb(q, r, 16'hFFFF, rng.word(), t + 1, 0);
        for (int k = 3; k <= 5; k++) begin
          put_disp(q, make_desc(r, 0, 0, 3'b001, 3'b000, k, 0), t + k, 0);
          disp_fifo[q][$].exact = 1'b0;
        end
        disp_fifo[q][1].exact = 1'b0;
      end
      drain(200);
    end
  endtask

  // RV-2 and the issue-cycle cases on their own, for runs at fewer collectors
  task automatic test_overlap();
    preload(0, 512);
    case_issue_overlap();
    case_ready_counterexample();
    case_stale_latch();
    case_reuse_cancel();
    read_back_range(4'b1111, 0, 512, 1'b1);
  endtask

  // RV-1: descriptors every cycle from two warps, with one-cycle bank stalls from two
  // sources in one bank, writebacks and returns, and then four warps
  task automatic test_stalls();
    longint issued_before;
    longint cycles;
    mix = '{disp_pct: 100, srcv_pct: 100, reuse_pct: 60, same_bank_pct: 0, warps: 2, pool: REGS,
            local_pct: 20, wb_pct: 40, partial_pct: 20, zero_mask_pct: 2, ret_pct: 10,
            ret_focus: -1, ret_partial_pct: 30, fill_pct: 50};
    pair_bank_pct = 30;
    init_registers(4'b1111);
    generators(1'b1);
    issued_before = stat_disp;
    cycles = cyc;
    wait_cycles(1500);
    note($sformatf("two warps: %0d descriptors taken in %0d cycles over four quadrants",
                   stat_disp - issued_before, cyc - cycles));
    mix.warps = 4;
    wait_cycles(800);
    drain(3000);
    pair_bank_pct = 0;
    read_back(4'b1111, 1'b1);
  endtask

  task automatic test_ordering();
    preload(0, 512);
    case_read_and_write();
    case_load_window();
    case_model_findings();
    case_two_writes();
    case_partial();
    case_reuse_cancel();
    case_stale_latch();
    case_issue_overlap();
    case_ready_counterexample();
    case_late_read();
    case_load_overtakes_read();
    case_reader_holds_last_entry();
    case_load_fills_port();
    case_write_behind_merge();
    case_full_queue();
    read_back_range(4'b1111, 0, 512, 1'b1);
  endtask

  // DR-3: instructions without a bank conflict at the port within six cycles
  task automatic test_latency();
    longint t;
    longint baseline;
    int count;
    preload(0, 256);

    // One instruction alone, three sources in three banks
    for (int q = 0; q < 4; q++) put_disp(q, make_desc(8 + q, 13 + q, 18 + q, 3'b111, 3'b000, 1, 0), cyc + 6, 990 + q);
    drain(100);
    begin
      longint shortest;
      shortest = -1;
      for (int q = 0; q < 4; q++) begin
        if (!label_out.exists(990 + q)) continue;
        if (shortest < 0 || label_out[990 + q] - label_accept[990 + q] < shortest)
          shortest = label_out[990 + q] - label_accept[990 + q];
        if (label_out[990 + q] - label_accept[990 + q] != LATENCY)
          fail($sformatf("q%0d lone instruction at the port %0d cycles after dispatch, expected %0d", q,
                         label_out[990 + q] - label_accept[990 + q], LATENCY));
      end
      $display("FIGURE latency_cycles %0d", shortest);
      if (shortest < 0) fail("no lone instruction left");
    end

    // The review's case: warp 5 dispatched in two consecutive cycles
    for (int q = 0; q < 4; q++) begin
      t = cyc + 6;
      put_disp(q, make_desc(4, 9, 14, 3'b111, 3'b000, 5, 0), t, 1000 + q);
      put_disp(q, make_desc(20, 25, 30, 3'b111, 3'b000, 5, 0), t + 1, 1010 + q);
    end
    drain(100);
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 2; i++) begin
        int label;
        label = 1000 + 10 * i + q;
        if (!label_out.exists(label) || label_out[label] - label_accept[label] > 6)
          fail($sformatf("q%0d warp 5 instruction %0d not at the port within 6 cycles", q, i));
      end
    end

    // One a cycle, random warps, three sources in three banks
    baseline = stat_conflict_free;
    count = 0;
    for (int q = 0; q < 4; q++) begin
      t = cyc + 6;
      for (int k = 0; k < 300; k++) begin
        int skip;
        int entry [3];
        int reuse;
        int warp;
        skip = rng.below(4);
        for (int s = 0; s < 3; s++) entry[s] = rng.below(64);
        reuse = rng.below(8);
        warp = rng.below(16);
        put_disp(q, make_desc(4 * entry[0] + skip, 4 * entry[1] + (skip + 1) % 4, 4 * entry[2] + (skip + 2) % 4,
                              3'b111, 3'(reuse), warp, 0), t + k, 0);
        count++;
      end
    end
    drain(600);
    if (stat_conflict_free - baseline < count * 9 / 10)
      fail($sformatf("only %0d of %0d conflict-free instructions were counted", stat_conflict_free - baseline, count));

    // The same warp every cycle, and sources that are all reuse hits or invalid
    for (int q = 0; q < 4; q++) begin
      t = cyc + 6;
      for (int k = 0; k < 40; k++) begin
        put_disp(q, make_desc(4 * k + q, 4 * k + (q + 1) % 4, 4 * k + (q + 3) % 4, 3'b111, 3'b000, 5, 0), t + k, 0);
      end
      for (int k = 0; k < 40; k++) begin
        put_disp(q, make_desc(0, 0, 0, 3'(k % 2 == 0 ? 0 : 1 << (k % 3)), 3'b111, 7, 0), t + 40 + k, 0);
      end
    end
    drain(300);

    // Four warps in rotation, each reusing its source 0
    predict_hits = 1'b1;
    baseline = stat_conflict_free;
    for (int q = 0; q < 4; q++) begin
      t = cyc + 6;
      for (int k = 0; k < 200; k++) begin
        int w;
        int bank;
        int other;
        int first;
        int second;
        w = k % 4;
        bank = rng.below(4);
        other = (bank + 1 + rng.below(3)) % 4;
        // The first round has no latch yet, so its sources keep off source 0's bank
        if (k < 4) begin
          bank = (w + 1) % 4;
          other = (w + 2) % 4;
        end
        first = rng.below(50);
        second = rng.below(50);
        put_disp(q, make_desc(4 * (60 + w) + w, 4 * first + bank, 4 * second + other, 3'b111, 3'b001, w, 0), t + k, 0);
      end
    end
    drain(400);
    predict_hits = 1'b0;
    if (stat_conflict_free - baseline < 700)
      fail($sformatf("only %0d rotation instructions were counted as without a bank conflict", stat_conflict_free - baseline));
  endtask

  task automatic read_back_range(input logic [3:0] quads, input int first, input int count, input bit expect_known);
    longint baseline;
    baseline = 0;
    for (int q = 0; q < 4; q++) baseline += quad_ref[q].unknown_words;
    for (int r = first; r < first + count; r += 3) begin
      for (int q = 0; q < 4; q++) begin
        if (!quads[q]) continue;
        disp_fifo[q].push_back(directed(make_desc(r, r + 1 < first + count ? r + 1 : first,
                                                  r + 2 < first + count ? r + 2 : first, 3'b111, 3'b000,
                                                  (r / 3) % 16, 0), -1, 0));
        disp_fifo[q][$].strict = expect_known;
      end
    end
    drain(4000);
    for (int q = 0; q < 4; q++) baseline -= quad_ref[q].unknown_words;
    note($sformatf("read back R%0d to R%0d, %0d words not known to the model", first, first + count - 1, -baseline));
  endtask

  // Random traffic with backpressure, a full staging queue and no credits
  task automatic test_random();
    init_registers(4'b1111);
    generators(1'b1);
    wait_cycles(2500);
    mix.ret_focus = 0;
    mix.ret_pct = 95;
    wait_cycles(400);
    mix.ret_focus = -1;
    mix.ret_pct = 15;
    conflict_quad[3] = 1'b1;
    mix.partial_pct = 70;
    wait_cycles(800);
    conflict_quad[3] = 1'b0;
    drain(3000);
    if (max_loads_in_flight[0] < 32) fail($sformatf("staging queue of q0 never filled (%0d in flight)", max_loads_in_flight[0]));
    read_back(4'b1111, 1'b1);
  endtask

  // Few registers, many hazards
  task automatic test_hazard();
    mix = '{disp_pct: 85, srcv_pct: 90, reuse_pct: 60, same_bank_pct: 30, warps: 4, pool: 24,
            local_pct: 40, wb_pct: 70, partial_pct: 60, zero_mask_pct: 5, ret_pct: 30,
            ret_focus: -1, ret_partial_pct: 60, fill_pct: 80};
    preload(0, 24);
    generators(1'b1);
    wait_cycles(1500);
    mix.ret_focus = 2;
    mix.ret_pct = 90;
    wait_cycles(500);
    mix.ret_focus = -1;
    mix.ret_pct = 30;
    conflict_quad[1] = 1'b1;
    mix.warps = 12;
    wait_cycles(700);
    drain(3000);
    read_back_range(4'b1111, 0, 24, 1'b1);
  endtask

  // A word is read from staging in the first cycle after its write, so with empty queues
  // every return takes the shortest load path, also four in a row to one quadrant on one
  // channel, whose reads then follow their writes cycle by cycle. The staging entries still
  // hold older words, and reads of the registers after load-done check the new ones.
  task automatic case_return_earliest();
    longint t;
    int label;
    for (int c = 0; c < 2; c++) begin
      for (int q = 0; q < 4; q++) begin
        t = cyc + 6;
        for (int i = 0; i < 4; i++) begin
          label = 3000 + 100 * c + 10 * q + i;
          put_ret(c, q, 4 * (8 * c + i) + q, i[0] ? 16'hFFFF : 16'h5AA5, rng.word(), t + i, label);
        end
        drain(100);
        for (int i = 0; i < 4; i++) begin
          label = 3000 + 100 * c + 10 * q + i;
          if (!label_accept.exists(label) || !ldone_seen[q].exists(4 * (8 * c + i) + q))
            fail($sformatf("q%0d return %0d on channel %0d never completed", q, i, c));
          else if (ldone_seen[q][4 * (8 * c + i) + q] - label_accept[label] != LOAD_PATH)
            fail($sformatf("q%0d return %0d on channel %0d: load-done %0d cycles after its handshake, expected %0d",
                           q, i, c, ldone_seen[q][4 * (8 * c + i) + q] - label_accept[label], LOAD_PATH));
        end
        put_disp(q, make_desc(4 * (8 * c) + q, 4 * (8 * c + 1) + q, 4 * (8 * c + 2) + q, 3'b111, 3'b000, 1, 0), -1, 0);
        put_disp(q, make_desc(4 * (8 * c + 3) + q, 0, 0, 3'b001, 3'b000, 2, 0), -1, 0);
        drain(100);
      end
    end
  endtask

  // Staging writes alternate between the channels while both have a word whose queue has
  // room: with both channels at full rate over all four quadrants no queue fills, so
  // neither channel waits more than a few cycles in a row. Then a channel whose head word
  // waits for a full queue holds only itself: with quadrant q's queue full from the L1
  // channel, the shared-function channel goes on to the others.
  task automatic case_channel_goes_on();
    longint t;
    longint passed;
    int longest;
    for (int i = 0; i < 160; i++) begin
      put_ret(0, i & 3, 4 * (i >> 2) + 1, 16'hFFFF, rng.word(), -1, 0);
      put_ret(1, i & 3, 4 * (i >> 2) + 2, 16'hFFFF, rng.word(), -1, 0);
    end
    longest = 0;
    while (ret_fifo[0].size() > 0 || ret_fifo[1].size() > 0) begin
      wait_cycles(1);
      for (int c = 0; c < 2; c++) if (ret_blocked_run[c] > longest) longest = ret_blocked_run[c];
    end
    drain(300);
    note($sformatf("both channels at full rate: longest wait of a channel %0d cycles", longest));
    if (longest > 4) fail($sformatf("a return channel waited %0d cycles in a row while both had room", longest));
    for (int q = 0; q < 4; q++) begin
      passed = stat_ret_passed[1];
      t = cyc + 4;
      for (int i = 0; i < 96; i++) put_ret(0, q, i, rng.mask(), rng.word(), -1, 0);
      for (int i = 0; i < 40; i++) begin
        put_ret(1, (q + 1 + i % 3) % 4, i, 16'hFFFF, rng.word(), t + 60 + 3 * i, 0);
        ret_fifo[1][$].exact = 1'b0;
      end
      drain(1000);
      if (stat_ret_passed[1] == passed)
        fail($sformatf("the shared-function channel never went on while q%0d's queue held the L1 channel", q));
      note($sformatf("q%0d queue full: %0d shared-function returns taken while the L1 channel waited",
                     q, stat_ret_passed[1] - passed));
    end
  endtask

  // Load returns on both channels at full rate, rotating over the quadrants
  task automatic test_returns();
    mix = '{disp_pct: 60, srcv_pct: 80, reuse_pct: 20, same_bank_pct: 20, warps: 8, pool: 96,
            local_pct: 50, wb_pct: 30, partial_pct: 40, zero_mask_pct: 2, ret_pct: 100,
            ret_focus: 0, ret_partial_pct: 50, fill_pct: 30};
    preload(0, 96);
    case_return_earliest();
    case_channel_goes_on();
    for (int q = 0; q < 4; q++) begin
      if (max_loads_in_flight[q] < 32) fail($sformatf("staging queue of q%0d never filled (%0d in flight)", q, max_loads_in_flight[q]));
      max_loads_in_flight[q] = 0;
    end
    read_back_range(4'b1111, 0, 96, 1'b1);
    generators(1'b1);
    for (int round = 0; round < 8; round++) begin
      mix.ret_focus = round % 5 == 4 ? -1 : round % 4;
      wait_cycles(250);
    end
    drain(3000);
    for (int q = 0; q < 4; q++) begin
      if (max_loads_in_flight[q] < 32) fail($sformatf("staging queue of q%0d never filled (%0d in flight)", q, max_loads_in_flight[q]));
    end
    read_back_range(4'b1111, 0, 96, 1'b1);
    test_merge_wait();
    test_merge_wait_alu();
    test_merge_owner_alu();
  endtask

  // Sustained workload of the architecture
  task automatic test_workload();
    int least;
    init_registers(4'b1111);
    predict_hits = 1'b1;
    gen_ret[0] = 1'b1;
    gen_ret[1] = 1'b1;
    mix.ret_focus = -1;
    workload_on = 1'b1;
    wait_cycles(200);
    count_from = cyc + 1;
    count_to = count_from + 2000;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    while (cyc < count_to) wait_cycles(1);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    workload_on = 1'b0;
    drain(2000);
    predict_hits = 1'b0;
    least = 1000000;
    for (int q = 0; q < 4; q++) begin
      int milli;
      milli = int'(issued_in_window[q] * 1000 / 2000);
      note($sformatf("q%0d issued %0d operand words in 2000 cycles", q, issued_in_window[q]));
      if (milli < least) least = milli;
    end
    $display("FIGURE ipc_milli %0d", least);
    note($sformatf("workload at %0d collectors and %0d warps", collectors, rotation_warps));
    if (ipc_min >= 0 && least < ipc_min) fail($sformatf("ipc_milli %0d is below %0d", least, ipc_min));
  endtask

  // Main reset alone in mid-traffic, with an access waiting for the first cycle after it
  task automatic first_access_after_reset();
    for (int q = 0; q < 4; q++) begin
      put_wb(q, 900 + q, 16'hFFFF, rng.word(), -1, 0);
      put_disp(q, make_desc(900 + q, 0, 0, 3'b001, 3'b000, 0, 0), -1, 0);
      disp_fifo[q][$].strict = 1'b0;
    end
    put_ret(0, 2, 910, 16'hFFFF, rng.word(), -1, 0);
    put_ret(1, 3, 911, 16'hFFFF, rng.word(), -1, 0);
  endtask

  task automatic test_reset_main();
    int lengths [4] = '{16, 16, 24, 40};
    init_registers(4'b1111);
    generators(1'b1);
    for (int i = 0; i < 4; i++) begin
      wait_cycles(200 + rng.below(300));
      fork
        main_reset(lengths[i]);
        begin
          wait_cycles(4);
          first_access_after_reset();
        end
      join
      wait_cycles(200);
    end
    drain(3000);
    read_back(4'b1111, 1'b0);
  endtask

  // Ring traffic of every kind of frame

  function automatic frame_t pass_frame(int hop, int length);
    frame_t frame;
    frame = request(8'(hop), 8'h02, 8'h00, 8'h01);
    frame.length = length;
    for (int i = 1; i < length; i++) frame.bytes[i] = 8'(ring_rng.next());
    return frame;
  endfunction

  task automatic ring_mixed_frames(input int count);
    int id;
    frame_t frame;
    int hop;
    for (int i = 0; i < count; i++) begin
      case (ring_rng.below(6))
        0: frame = request(8'h00, 8'h01, RING_ID, 8'h00);
        1: frame = request(8'h00, 8'h01, 8'(8'h0C + ring_rng.below(200)), 8'h00);
        2: frame = pass_frame(1 + ring_rng.below(127), 4);
        3: begin
          hop = 1 + ring_rng.below(5);
          frame = pass_frame(hop, 5 + ring_rng.below(4));
        end
        4: begin
          frame = pass_frame(0, 4);
          frame.bytes[0] = 8'h80;
        end
        default: begin
          hop = 8'h0C + ring_rng.below(100);
          frame = request(8'h00, 8'h02, 8'(hop), 8'(ring_rng.next()));
        end
      endcase
      ring_send(frame, id);
    end
  endtask

  task automatic ring_drain();
    int waited;
    waited = 0;
    while ((ring_tx.size() != 0 || ring_busy) && waited < 2000) begin
      wait_ring_cycles(1);
      waited++;
    end
    wait_ring_cycles(3);
  endtask

  task automatic test_reset_ring();
    int id;
    int executed;
    logic [7:0] status;
    frame_t frame;
    init_registers(4'b0001);
    mix.disp_pct = 40;
    generators(1'b1);

    // Ring resets at the minimum length and longer among frames of every kind
    for (int i = 0; i < 6; i++) begin
      ring_mixed_frames(6);
      wait_ring_cycles(3 + ring_rng.below(12));
      ring_reset(i % 2 == 0 ? 4 : 7);
      ring_mixed_frames(1);
      ring_drain();
      wait_command_idle();
    end

    // An access in the first ring cycle after the reset ends, executed or dropped as a whole
    for (int i = 0; i < 4; i++) begin
      fork
        ring_reset(4);
        begin
          wait_ring_cycles(3);
          ring_send(request(8'h00, 8'h01, RING_ID, 8'h00), id);
        end
      join
      ring_drain();
      ring_read(RING_ID, status, executed);
      if (status !== RING_ID_VALUE) fail("ID read after a ring reset failed");
    end

    // A taken frame while the node is in reset never comes out as a request and executes
    // nothing; a frame for the next node comes out with hop 0
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring_cycles(5);
    ring_send(request(8'h00, 8'h02, RING_CTRL, 8'h01), id);
    ring_wait(id);
    if (ring_executed[id] != 0) fail("START in ring reset was expected to be dropped");
    ring_send(request(8'h01, 8'h02, RING_CTRL, 8'h01), id);
    ring_wait(id);
    ring_send(request(8'h00, 8'h01, RING_ID, 8'h00), id);
    ring_wait(id);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ring_cycles(4);

    // A long frame for another node across the release, whose tail looks like a START
    for (int i = 0; i < 3; i++) begin
      frame = pass_frame(5, 8);
      frame.bytes[1] = 8'h00;
      frame.bytes[2] = 8'h02;
      frame.bytes[3] = 8'h00;
      frame.bytes[4] = 8'h01;
      frame.bytes[5] = 8'h00;
      frame.bytes[6] = 8'h02;
      frame.bytes[7] = 8'h00;
      fork
        ring_reset(4 + i);
        begin
          wait_ring_cycles(1 + i);
          ring_send(frame, id);
        end
      join
      ring_drain();
    end

    wait_command_idle();
    ring_write(RING_CTRL, 8'h02, executed);
    wait_ring_cycles(20);
    ring_status(status);
    if (status != 8'h00) fail($sformatf("STATUS reads %02h after ring resets with no BIST", status));
    wait_cycles(3000);
    if (max_all_low_run > 40) fail($sformatf("every ready was low for %0d cycles although no BIST ran", max_all_low_run));
    drain(3000);
  endtask

  // Resets in every cycle of the transfers between the clocks
  task automatic wait_frame_taken(input int id);
    int waited;
    waited = 0;
    while (!ring_executed.exists(id) || (ring_frame.id == id && ring_busy)) begin
      wait_cycles(1);
      waited++;
      if (waited > 2000) return;
    end
  endtask

  task automatic poll_status_for(input logic [7:0] want, input int polls);
    logic [7:0] status;
    for (int i = 0; i < polls; i++) begin
      ring_status(status);
      if (status == want) return;
    end
    fail($sformatf("STATUS never read %02h (last %02h)", want, status));
  endtask

  // Ring reset in each ring cycle of a REFRESH and its publish, with results to lose
  task automatic ring_reset_sweep(input logic [7:0] want);
    int id;
    int executed;
    logic [7:0] status;
    for (int k = 0; k < 12; k++) begin
      ring_send(request(8'h00, 8'h02, RING_CTRL, 8'h02), id);
      wait_frame_taken(id);
      wait_ring_cycles(k);
      ring_reset(4);
      wait_ring_cycles(3);
      ring_status(status);
      if (status != 8'h00 && status != want) fail($sformatf("STATUS %02h after a ring reset in a REFRESH", status));
      wait_command_idle();
      ring_write(RING_CTRL, 8'h02, executed);
      poll_status_for(want, 20);
    end
  endtask

  task automatic test_reset_sweep();
    int id;
    int executed;
    bit valid;
    logic [7:0] status;
    logic [7:0] finished;

    // Main reset in each clk cycle of a REFRESH and its publish, now and then with the ring reset
    for (int k = 0; k < 48; k++) begin
      ring_send(request(8'h00, 8'h02, RING_CTRL, 8'h02), id);
      wait_frame_taken(id);
      wait_cycles(k);
      if (k % 16 == 15) reset_both();
      else main_reset(16);
      wait_cycles(4);
      poll_status_for(8'h00, 10);
    end

    // START sent while the main domain is in reset runs once the reset ends
    fork
      main_reset(120);
      begin
        wait_cycles(8);
        wait_command_idle();
        bist_expect = 1;
        ring_write(RING_CTRL, 8'h01, executed);
      end
    join
    bist_finish('0, 1'b1);

    // Main reset at points through a START and the run behind it. The zeros publish comes
    // 63 cycles after the reset, so STATUS is read only after that.
    for (int i = 0; i < 3; i++) begin
      int offset [3] = '{2, 40, 1500};
      wait_command_idle();
      bist_expect = 1;
      ring_send(request(8'h00, 8'h02, RING_CTRL, 8'h01), id);
      wait_frame_taken(id);
      wait_cycles(offset[i]);
      bist_expect = 2;
      main_reset(16);
      wait_cycles(150);
      ring_status(status);
      if (status[2]) begin
        note($sformatf("START restarted BIST after a main reset %0d cycles in", offset[i]));
        bist_finish('0, 1'b0);
      end
      else if (status != 8'h00) begin
        fail($sformatf("STATUS %02h after a main reset in a START", status));
      end
      bist_expect = 0;
    end

    // Handshakes still work: one more run, with a fault
    set_fault(66);
    bist_start();
    bist_finish(fault_bits(66), 1'b1);
    hrf_fault_pkg::clear_faults();

    // The zeros publish leaves 63 cycles after a main reset ends, so a STATUS read looked up
    // about 50 ns after rst_n rises still gets the finished run's value
    finished = ring_ref.status_value();
    wait_ring_cycles(4);
    main_reset(16);
    #12.0;
    ring_read(RING_STATUS, status, valid);
    if (!valid || status !== finished)
      fail($sformatf("STATUS reads %02h just after a main reset, before its zeros publish can arrive; expected %02h",
                     status, finished));
    poll_status_for(8'h00, 10);
    init_registers(4'b0100);
    generators(1'b1);
    wait_cycles(300);
  endtask

  // BIST over the ring, and the ring's register map
  task automatic test_bist();
    logic [7:0] value;
    logic [7:0] written [256];
    logic [7:0] addresses [$];
    bit valid;
    int executed;
    int id;
    frame_t frame;

    for (int a = 0; a < 16; a++) addresses.push_back(8'(a));
    addresses.push_back(8'h10);
    addresses.push_back(8'h20);
    addresses.push_back(8'h40);
    addresses.push_back(8'h7F);
    addresses.push_back(8'h80);
    addresses.push_back(8'hFF);

    // Reads after reset
    foreach (addresses[i]) begin
      ring_read(addresses[i], value, valid);
      if (!valid) fail($sformatf("ring read of %02h got no reply", addresses[i]));
      else if (addresses[i] == RING_STATUS && value != 8'h00) fail($sformatf("STATUS reads %02h after reset", value));
      else if (addresses[i] >= RING_RESULT0 && addresses[i] < RING_ID && value != 8'h00)
        fail($sformatf("RESULT%0d reads %02h after reset", addresses[i] - RING_RESULT0, value));
    end

    // Writes leave read-only registers as they were
    foreach (addresses[i]) begin
      if (addresses[i] == RING_CTRL) continue;
      ring_write(addresses[i], 8'(ring_rng.next()), executed);
    end
    ring_write(RING_CTRL, 8'h00, executed);
    ring_write(RING_CTRL, 8'h02, executed);
    wait_ring_cycles(20);
    foreach (addresses[i]) begin
      ring_read(addresses[i], value, valid);
      if (addresses[i] >= RING_STATUS && addresses[i] < RING_ID && value != 8'h00)
        fail($sformatf("register %02h reads %02h after writes", addresses[i], value));
    end

    // Frames that must execute nothing
    frame = request(8'h00, 8'h02, RING_CTRL, 8'h01);
    frame.length = 3;
    ring_send(frame, id);
    ring_send(request(8'h00, 8'h05, RING_CTRL, 8'h01), id);
    ring_send(request(8'h00, 8'h00, RING_CTRL, 8'h01), id);
    ring_send(pass_frame(1, 4), id);
    ring_send(pass_frame(127, 6), id);
    frame = pass_frame(0, 4);
    frame.bytes[0] = 8'h80;
    ring_send(frame, id);
    ring_drain();

    // Values that BIST must clear, and reuse latches it must drop
    init_registers(4'b1111);
    for (int q = 0; q < 4; q++) begin
      for (int w = 0; w < 4; w++) put_disp(q, make_desc(600 + w, 700 + w, 800 + w, 3'b111, 3'b111, w, 0), -1, 0);
    end
    drain(200);
    if (max_all_low_run > 40) fail("a frame that must execute nothing started BIST");

    bist_start();
    bist_finish('0, 1'b1);
    if (bist_boundaries != 1) fail($sformatf("%0d BIST runs seen at the readies, expected 1", bist_boundaries));

    for (int q = 0; q < 4; q++) begin
      for (int w = 0; w < 4; w++) put_disp(q, make_desc(600 + w, 700 + w, 800 + w, 3'b111, 3'b111, w, 0), -1, 0);
    end
    drain(200);
    read_back(4'b1111, 1'b1);

    ring_write(RING_CTRL, 8'h02, executed);
    poll_status_for(8'h02, 10);

    generators(1'b1);
    wait_cycles(400);
  endtask

  // DR-6: BIST started in mid-traffic, with one quadrant full of conflicts and partial writes
  task automatic test_bist_traffic();
    mix.partial_pct = 70;
    mix.ret_pct = 25;
    init_registers(4'b1111);
    for (int run = 0; run < 2; run++) begin
      conflict_quad[2] = 1'b1;
      generators(1'b1);
      wait_cycles(300);

      // The second start finds no returns or writes in flight, so q2's conflicting reads
      // are the last work that the drain has to wait for
      if (run == 1) begin
        mix.disp_pct = 100;
        mix.srcv_pct = 100;
        one_bank_quad[2] = 1'b1;
        gen_ret[0] = 1'b0;
        gen_ret[1] = 1'b0;
        for (int q = 0; q < 4; q++) gen_wb[q] = 1'b0;
        wait_cycles(40);
      end
      drain_held = -1;
      bist_start();
      while (!readies_all_low()) wait_cycles(1);
      note($sformatf("drain began with %0d instructions and %0d recent writes held in q2", drain_held, drain_pending_writes));
      if (drain_held <= 0) fail("q2 held no instructions when the drain began");
      wait_cycles(100);
      generators(1'b0);
      bist_finish('0, 1'b1);
      conflict_quad[2] = 1'b0;
      one_bank_quad[2] = 1'b0;
      drain(500);
      read_back(4'b1111, 1'b1);
    end

    // The third start finds only returns for q1 queued at the top, so the quadrants are
    // drained between credits long before the staging queue is. Returns still waiting at
    // the pins when the readies fall go in after the run.
    for (int i = 0; i < 200; i++) put_ret(i & 1, 1, 300 + i, 16'hFFFF, rng.word(), -1, 0);
    bist_start();
    while (!readies_all_low()) wait_cycles(1);
    note($sformatf("drain began with %0d returns for q1 not yet at the quadrant", quad_ref[1].loads_in_flight));
    if (quad_ref[1].loads_in_flight < 24) fail("the staging queue held too few returns when the drain began");
    bist_finish('0, 1'b1);
    drain(1000);
    read_back_range(4'b0010, 300, 200, 1'b1);

    // The fourth start meets a steady stream of returns to every quadrant and nothing
    // else, so the queues stay short and the last words taken before the readies fall are
    // still in the staging macros' input flops when the drain begins
    for (int i = 0; i < 600; i++) put_ret(i & 1, (i >> 1) & 3, 600 + (i >> 3) * 2 + (i & 1), rng.mask(), rng.word(), -1, 0);
    wait_cycles(20);
    bist_start();
    while (!readies_all_low()) wait_cycles(1);
    note($sformatf("return readies low from cycle %0d, %0d cycles after the last return taken", ret_fall_at, ret_fall_gap));
    if (ret_fall_gap < 1 || ret_fall_gap > 2) fail("no return was taken in the cycles just before the return readies fell");
    bist_finish('0, 1'b1);
    drain(1500);
    read_back_range(4'b1111, 600, 150, 1'b1);
    if (bist_boundaries != 4) fail($sformatf("%0d BIST runs seen at the readies, expected 4", bist_boundaries));
  endtask

  // Single-bit faults, each caught and named
  bit sweep_ring = 1'b1;

  task automatic test_bist_fault();
    string text;
    bit every_macro;
    logic [71:0] half;
    logic [71:0] faulted;
    if ($value$plusargs("sweep_ring=%s", text)) sweep_ring = text.atoi() != 0;
    every_macro = fault_list.size() == 0;
    if (every_macro) begin
      fault_list = '{5, 38, 70};
      set_fault(fault_list[0]);
    end
    for (int i = 0; i < fault_list.size(); i++) begin
      if (i > 0) set_fault(fault_list[i]);
      bist_start();
      bist_finish(fault_bits(fault_list[i]), 1'b1);
      if (i == 0 && sweep_ring) ring_reset_sweep(ring_ref.status_value());
    end

    // A seeded half of the macros and then the other half, one fault in each. Every
    // collar must raise its result bit once and keep it low once while others fail.
    if (every_macro) begin
      for (int m = 0; m < MACROS; m++) half[m] = 1'(rng.below(2));
      for (int run = 0; run < 2; run++) begin
        faulted = run == 0 ? half : ~half;
        hrf_fault_pkg::clear_faults();
        for (int m = 0; m < MACROS; m++) begin
          if (faulted[m]) add_fault(m);
        end
        note($sformatf("%0d macros faulted at once", $countones(faulted)));
        bist_start();
        bist_finish(faulted, 1'b1);
      end
    end

    hrf_fault_pkg::clear_faults();
    bist_start();
    bist_finish('0, 1'b1);
    read_back(4'b1111, 1'b1);
  endtask

  // A read of a partial load in an idle bank, behind a partial load that waits for its merge
  // read in a bank that a stream of reads keeps busy. Cycles count from the stream's first.
  localparam int MERGE_PROBE = 900;
  localparam int MERGE_STREAM = 600;
  // Bound: merge read 3, merge 4, full write 5, bank read 6, operands out 9, one yield per bank access
  localparam int MERGE_WAIT_BOUND = 12;

  task automatic merge_stream_item(input int index);
    int entry;
    entry = index % 200;
    put_disp(0, read3(4 * entry, 4 * ((entry + 64) % 200), 4 * ((entry + 128) % 200), index % 4), -1, 0);
    disp_fifo[0][$].exact = 1'b0;
  endtask

  task automatic test_merge_wait();
    longint start;
    longint taken;
    longint disp_before;
    longint stream_taken;
    int index;
    string after;
    init_registers(4'b0001);

    // Loads to R852 (bank 0) and R974 (bank 2), lanes 0 to 7
    start = cyc + 1;
    put_ret(0, 0, 'h354, 16'h00FF, rng.word(), start + 102, 0);
    put_ret(0, 0, 'h3ce, 16'h00FF, rng.word(), start + 103, 0);

    // Bank 0 read stream. The stream's descriptors are taken in cycles 140, 143 and so on,
    // so the read of R974 goes in behind the one taken in 140 and is taken in 143.
    index = 0;
    disp_before = stat_disp;
    while (cyc < start + MERGE_STREAM) begin
      while (disp_fifo[0].size() < 2) begin
        merge_stream_item(index);
        index++;
      end
      if (cyc == start + 139) begin
        disp_fifo[0].push_front(directed(make_desc('h3ce, 0, 0, 3'b001, 3'b000, 9, 0), -1, MERGE_PROBE));
        disp_fifo[0][0].exact = 1'b0;
      end
      wait_cycles(1);
    end
    stream_taken = stat_disp - disp_before;
    disp_fifo[0].delete();
    drain(3000);

    // The scenario as planned
    if (!ldone_seen[0].exists('h354) || ldone_seen[0]['h354] != start + 109)
      fail($sformatf("load-done for R852 in stream cycle %0d, planned for 109",
                     ldone_seen[0].exists('h354) ? ldone_seen[0]['h354] - start : -1));
    if (!ldone_seen[0].exists('h3ce) || ldone_seen[0]['h3ce] != start + 110)
      fail($sformatf("load-done for R974 in stream cycle %0d, planned for 110",
                     ldone_seen[0].exists('h3ce) ? ldone_seen[0]['h3ce] - start : -1));
    if (!label_accept.exists(MERGE_PROBE)) begin
      fail("the read of R974 was never taken");
      return;
    end
    taken = label_accept[MERGE_PROBE];
    // Each stream instruction needs three bank 0 reads, so a third of the cycles' worth of
    // them keeps bank 0 read in nearly every cycle
    note($sformatf("read of R974 taken in stream cycle %0d, %0d other descriptors taken in %0d cycles",
                   taken - start, stream_taken - 1, MERGE_STREAM));
    if (stream_taken - 1 < MERGE_STREAM / 3)
      fail($sformatf("only %0d stream descriptors taken in %0d cycles, so bank 0 was not kept busy",
                     stream_taken - 1, MERGE_STREAM));

    // The wait
    if (!label_out.exists(MERGE_PROBE)) begin
      fail("the read of R974 never left");
    end
    else begin
      after = label_out[MERGE_PROBE] >= start + MERGE_STREAM ? ", only after the stream ended" : "";
      note($sformatf("merge_wait: the read of R974 left %0d cycles after its dispatch (bound %0d)%s",
                     label_out[MERGE_PROBE] - taken, MERGE_WAIT_BOUND, after));
      if (label_out[MERGE_PROBE] - taken > MERGE_WAIT_BOUND)
        fail($sformatf("the read of R974 waited %0d cycles for its load's merge and write, bound %0d",
                       label_out[MERGE_PROBE] - taken, MERGE_WAIT_BOUND));
    end
  endtask

  // The same stream, with the waited-for partial write on the ALU port instead of a load.
  // Port 0 is idle after the drain, so the write fills entry 0, the first ALU entry, while
  // the partial load to R852 sits in a load entry as the older merge owner that is not
  // urgent and cannot get its bank 0 read.
  localparam int MERGE_ALU_PROBE = 901;
  localparam int MERGE_ALU_WRITE = 902;

  task automatic test_merge_wait_alu();
    longint start;
    longint taken;
    longint disp_before;
    longint stream_taken;
    int index;
    string after;
    init_registers(4'b0001);
    note("merge_wait_alu: port 0 is drained, so the write to R970 fills entry 0 behind the R852 load's entry");

    // Load to R852 (bank 0) and ALU write to R970 (bank 2), lanes 0 to 7
    start = cyc + 1;
    put_ret(0, 0, 'h354, 16'h00FF, rng.word(), start + 102, 0);
    put_wb(0, 'h3ca, 16'h00FF, rng.word(), start + 120, MERGE_ALU_WRITE);

    // Bank 0 read stream, with the read of R970 put in where merge_wait puts its read
    index = 0;
    disp_before = stat_disp;
    while (cyc < start + MERGE_STREAM) begin
      while (disp_fifo[0].size() < 2) begin
        merge_stream_item(index);
        index++;
      end
      if (cyc == start + 139) begin
        disp_fifo[0].push_front(directed(make_desc('h3ca, 0, 0, 3'b001, 3'b000, 9, 0), -1, MERGE_ALU_PROBE));
        disp_fifo[0][0].exact = 1'b0;
      end
      wait_cycles(1);
    end
    stream_taken = stat_disp - disp_before;
    disp_fifo[0].delete();
    drain(3000);

    // The scenario as planned
    if (!ldone_seen[0].exists('h354) || ldone_seen[0]['h354] != start + 109)
      fail($sformatf("merge_wait_alu: load-done for R852 in stream cycle %0d, planned for 109",
                     ldone_seen[0].exists('h354) ? ldone_seen[0]['h354] - start : -1));
    if (!label_accept.exists(MERGE_ALU_WRITE)) begin
      fail("merge_wait_alu: the write to R970 was never taken");
      return;
    end
    if (!label_accept.exists(MERGE_ALU_PROBE)) begin
      fail("merge_wait_alu: the read of R970 was never taken");
      return;
    end
    taken = label_accept[MERGE_ALU_PROBE];
    if (taken <= label_accept[MERGE_ALU_WRITE])
      fail($sformatf("merge_wait_alu: the read of R970 was taken in stream cycle %0d, not after its write in %0d",
                     taken - start, label_accept[MERGE_ALU_WRITE] - start));
    note($sformatf("merge_wait_alu: read of R970 taken in stream cycle %0d, %0d other descriptors taken in %0d cycles",
                   taken - start, stream_taken - 1, MERGE_STREAM));
    if (stream_taken - 1 < MERGE_STREAM / 3)
      fail($sformatf("merge_wait_alu: only %0d stream descriptors taken in %0d cycles, so bank 0 was not kept busy",
                     stream_taken - 1, MERGE_STREAM));

    // The wait
    if (!label_out.exists(MERGE_ALU_PROBE)) begin
      fail("merge_wait_alu: the read of R970 never left");
    end
    else begin
      after = label_out[MERGE_ALU_PROBE] >= start + MERGE_STREAM ? ", only after the stream ended" : "";
      note($sformatf("merge_wait_alu: the read of R970 left %0d cycles after its dispatch (bound %0d)%s",
                     label_out[MERGE_ALU_PROBE] - taken, MERGE_WAIT_BOUND, after));
      if (label_out[MERGE_ALU_PROBE] - taken > MERGE_WAIT_BOUND)
        fail($sformatf("merge_wait_alu: the read of R970 waited %0d cycles for the ALU write's merge and write, bound %0d",
                       label_out[MERGE_ALU_PROBE] - taken, MERGE_WAIT_BOUND));
    end
  endtask

  // The same stream, with the merge owner that is not urgent on the ALU port. A full write
  // to R856 holds entry 0, so the partial write to R852 a cycle later fills entry 1 and owns
  // the merge without getting its bank 0 read, and the load to R974 is waited for.
  localparam int MERGE_OWNER_PROBE = 903;
  localparam int MERGE_OWNER_FULL = 904;
  localparam int MERGE_OWNER_PARTIAL = 905;

  task automatic test_merge_owner_alu();
    longint start;
    longint taken;
    longint disp_before;
    longint stream_taken;
    int index;
    string after;
    init_registers(4'b0001);

    // ALU writes to R856 (full) and R852 (lanes 0 to 7), both bank 0, then the load to R974
    start = cyc + 1;
    put_wb(0, 'h358, 16'hFFFF, rng.word(), start + 100, MERGE_OWNER_FULL);
    put_wb(0, 'h354, 16'h00FF, rng.word(), start + 101, MERGE_OWNER_PARTIAL);
    put_ret(0, 0, 'h3ce, 16'h00FF, rng.word(), start + 103, 0);

    // Bank 0 read stream, with the read of R974 put in where merge_wait puts it
    index = 0;
    disp_before = stat_disp;
    while (cyc < start + MERGE_STREAM) begin
      while (disp_fifo[0].size() < 2) begin
        merge_stream_item(index);
        index++;
      end
      if (cyc == start + 139) begin
        disp_fifo[0].push_front(directed(make_desc('h3ce, 0, 0, 3'b001, 3'b000, 9, 0), -1, MERGE_OWNER_PROBE));
        disp_fifo[0][0].exact = 1'b0;
      end
      wait_cycles(1);
    end
    stream_taken = stat_disp - disp_before;
    disp_fifo[0].delete();
    drain(3000);

    // The scenario as planned: both writes taken in their cycles, the load done before the read
    if (!label_accept.exists(MERGE_OWNER_FULL) || !label_accept.exists(MERGE_OWNER_PARTIAL)) begin
      fail("merge_owner_alu: the writes to R856 and R852 were not both taken");
      return;
    end
    if (!ldone_seen[0].exists('h3ce)) begin
      fail("merge_owner_alu: no load-done for R974");
      return;
    end
    if (!label_accept.exists(MERGE_OWNER_PROBE)) begin
      fail("merge_owner_alu: the read of R974 was never taken");
      return;
    end
    taken = label_accept[MERGE_OWNER_PROBE];
    if (taken <= ldone_seen[0]['h3ce])
      fail($sformatf("merge_owner_alu: the read of R974 was taken in stream cycle %0d, not after its load-done in %0d",
                     taken - start, ldone_seen[0]['h3ce] - start));
    note($sformatf("merge_owner_alu: read of R974 taken in stream cycle %0d, %0d other descriptors taken in %0d cycles",
                   taken - start, stream_taken - 1, MERGE_STREAM));
    if (stream_taken - 1 < MERGE_STREAM / 3)
      fail($sformatf("merge_owner_alu: only %0d stream descriptors taken in %0d cycles, so bank 0 was not kept busy",
                     stream_taken - 1, MERGE_STREAM));

    // The wait
    if (!label_out.exists(MERGE_OWNER_PROBE)) begin
      fail("merge_owner_alu: the read of R974 never left");
    end
    else begin
      after = label_out[MERGE_OWNER_PROBE] >= start + MERGE_STREAM ? ", only after the stream ended" : "";
      note($sformatf("merge_owner_alu: the read of R974 left %0d cycles after its dispatch (bound %0d)%s",
                     label_out[MERGE_OWNER_PROBE] - taken, MERGE_WAIT_BOUND, after));
      if (label_out[MERGE_OWNER_PROBE] - taken > MERGE_WAIT_BOUND)
        fail($sformatf("merge_owner_alu: the read of R974 waited %0d cycles for the load's merge and write, bound %0d",
                       label_out[MERGE_OWNER_PROBE] - taken, MERGE_WAIT_BOUND));
    end
  endtask

  task automatic run_test();
    case (test_name)
      "ordering": test_ordering();
      "latency": test_latency();
      "random": test_random();
      "hazard": test_hazard();
      "returns": test_returns();
      "workload": test_workload();
      "reset_main": test_reset_main();
      "reset_ring": test_reset_ring();
      "reset_sweep": test_reset_sweep();
      "bist": test_bist();
      "bist_traffic": test_bist_traffic();
      "bist_fault": test_bist_fault();
      "overlap": test_overlap();
      "stalls": test_stalls();
      "merge_wait": test_merge_wait();
      "merge_wait_alu": test_merge_wait_alu();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Run
  initial begin
    string text;
    for (int q = 0; q < 4; q++) begin
      quad_ref[q] = new(q);
      disp_valid[q] = 1'b0;
      disp_desc[q] = '0;
      wb_valid[q] = 1'b0;
      wb_addr[q] = '0;
      wb_mask[q] = '0;
      wb_data[q] = '0;
      nxt_disp_valid[q] = 1'b0;
      nxt_disp_desc[q] = '0;
      nxt_wb_valid[q] = 1'b0;
      nxt_wb_addr[q] = '0;
      nxt_wb_mask[q] = '0;
      nxt_wb_data[q] = '0;
      disp_cur[q] = directed('0, -1, 0);
      wb_cur[q].exact = 1'b0;
      wb_cur[q].label = 0;
      wb_cur[q].at = -1;
      tag_count[q] = 0;
      gen_disp[q] = 1'b0;
      gen_wb[q] = 1'b0;
      conflict_quad[q] = 1'b0;
      one_bank_quad[q] = 1'b0;
      workload_warp[q] = 0;
      issued_in_window[q] = 0;
      opnd_held[q] = 1'b0;
      opnd_last_data[q] = '0;
      opnd_last_tag[q] = '0;
      max_loads_in_flight[q] = 0;
      for (int i = 0; i < 64; i++) hist[q][i] = '{cycle: -1, out: -1, default: 0};
    end
    for (int c = 0; c < 2; c++) begin
      ret_valid[c] = 1'b0;
      ret_quad[c] = '0;
      ret_addr[c] = '0;
      ret_mask[c] = '0;
      ret_data[c] = '0;
      nxt_ret_valid[c] = 1'b0;
      nxt_ret_quad[c] = '0;
      nxt_ret_addr[c] = '0;
      nxt_ret_mask[c] = '0;
      nxt_ret_data[c] = '0;
      ret_cur[c].exact = 1'b0;
      ret_cur[c].label = 0;
      ret_cur[c].at = -1;
      gen_ret[c] = 1'b0;
      stat_ret_blocked[c] = 0;
      stat_ret_passed[c] = 0;
      ret_blocked_run[c] = 0;
    end
    for (int i = 0; i < 10; i++) ready_seen[i] = 1'b0;
    for (int i = 0; i < 16; i++) begin
      ring_pin_cycle[i] = -1;
      ring_pin_low[i] = 1'b1;
      ring_pin_ambiguous[i] = 1'b1;
    end
    ring_ref = new();

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%s", text)) seed = text.atoi();
    if ($value$plusargs("collectors=%s", text)) collectors = text.atoi();
    if ($value$plusargs("warps=%s", text)) rotation_warps = text.atoi();
    if ($value$plusargs("ipc_min=%s", text)) ipc_min = text.atoi();
    if (collectors < 2 || collectors > 4 || rotation_warps < 1 || rotation_warps > 4)
      fail($sformatf("no run for %0d collectors and %0d warps", collectors, rotation_warps));
    if ($value$plusargs("trace_from=%s", text)) trace_from = text.atoi();
    if ($value$plusargs("trace_to=%s", text)) trace_to = text.atoi();
    if ($value$plusargs("ring_trace_from=%s", text)) ring_trace_from = text.atoi();
    if ($value$plusargs("ring_trace_to=%s", text)) ring_trace_to = text.atoi();
    rng = new(longint'(seed));
    ring_rng = new(longint'(seed) + 64'd977);
    mix = '{disp_pct: 70, srcv_pct: 80, reuse_pct: 30, same_bank_pct: 15, warps: 8, pool: REGS,
            local_pct: 30, wb_pct: 50, partial_pct: 30, zero_mask_pct: 2, ret_pct: 15,
            ret_focus: -1, ret_partial_pct: 40, fill_pct: 50};
    fault_setup();
    note($sformatf("test %s seed %0d clk %0.3f ns, %0d collectors", test_name, seed, period_ns, collectors));

    reset_both();
    run_test();
    finish_run();
  end

  task automatic finish_run();
    drain(6000);
    wait_ring_cycles(4);
    for (int q = 0; q < 4; q++) begin
      if (quad_ref[q].instr.size() != 0) fail($sformatf("q%0d has %0d instructions that never left", q, quad_ref[q].instr.size()));
      if (quad_ref[q].loads_in_flight != 0) fail($sformatf("q%0d has %0d loads without load-done", q, quad_ref[q].loads_in_flight));
    end
    if (ring_tx.size() != 0 || ring_busy) fail("ring frames still queued at the end");
    note($sformatf("descriptors %0d, writebacks %0d, loads %0d, load-done %0d, fill words %0d, ring frames %0d",
                   stat_disp, stat_wb, stat_loads, stat_ldone, fill_words, ring_frames));
    note($sformatf("operand words checked %0d, not known %0d; without a bank conflict %0d; longest latency %0d",
                   quad_ref[0].checked_words + quad_ref[1].checked_words + quad_ref[2].checked_words + quad_ref[3].checked_words,
                   quad_ref[0].unknown_words + quad_ref[1].unknown_words + quad_ref[2].unknown_words + quad_ref[3].unknown_words,
                   stat_conflict_free, stat_latency_max));
    note($sformatf("returns held by ready %0d/%0d cycles, most loads in flight %0d %0d %0d %0d, port 0 and 1 in one cycle on one register %0d",
                   stat_ret_blocked[0], stat_ret_blocked[1], max_loads_in_flight[0], max_loads_in_flight[1],
                   max_loads_in_flight[2], max_loads_in_flight[3], stat_same_cycle_ports));
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
