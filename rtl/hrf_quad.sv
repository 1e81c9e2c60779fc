// Quadrant partition of the operand register file
//
// Descriptors go to the collectors, which read their sources from the four
// banks through per-bank arbiters and the crossbar, and the oldest ready
// instruction goes to the operand register. Writebacks from the ALU port and the
// load-return port wait in the write buffer and drain into banks that no read
// needs. Every input lands in a port register and every output leaves from a
// register, and the MBIST collars take the macros while bist_run is high.
module hrf_quad #(
  parameter int COLLECTORS = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  input  logic          disp_valid,
  output logic          disp_ready,
  input  logic [63:0]   disp_desc,

  output logic          opnd_valid,
  output logic [1535:0] opnd_data,
  output logic [23:0]   opnd_tag,

  input  logic          wb_valid,
  output logic          wb_ready,
  input  logic [9:0]    wb_addr,
  input  logic [15:0]   wb_mask,
  input  logic [511:0]  wb_data,

  output logic          ldone_valid,
  output logic [9:0]    ldone_addr,

  input  logic          lret_valid,
  input  logic [9:0]    lret_addr,
  input  logic [15:0]   lret_mask,
  input  logic [511:0]  lret_data,
  output logic          lret_credit,

  input  logic          bist_hold,
  input  logic          bist_run,
  input  logic          bist_clear,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic          bist_cmp,
  input  logic          bist_data,
  input  logic [7:0]    bist_addr,
  output logic [15:0]   bist_fail,
  output logic          bist_idle
);

  localparam int SLOTS = 3 * COLLECTORS;
  localparam int WB_ENTRIES = 8;
  localparam int LRET_ENTRIES = 4;
  localparam int ENTRIES = WB_ENTRIES + LRET_ENTRIES;

  // Scan is stitched after placement, which rewires scan_in and scan_out.
  assign scan_out = '0;

  // reset
  // The readies take the port register of rst_n and the logic a second
  // register, so a ready is already low in the first cycle of the logic's
  // reset and no transfer is accepted while the logic behind it is in reset.
  logic reset_port_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_port_n <= rst_n;
    reset_n <= reset_port_n;
  end

  // dispatch port register
  logic        disp_ready_q;
  logic        disp_taken;
  logic        disp_valid_q;
  logic [63:0] disp_desc_q;
  logic        disp_clk;

  assign disp_taken = disp_valid & disp_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      disp_valid_q <= 1'b0;
    else
      disp_valid_q <= disp_taken;
  end

  hrf_clock_gate u_disp_gate (
    .clk         (clk),
    .enable      (disp_taken | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (disp_clk)
  );

  always_ff @(posedge disp_clk) begin
    disp_desc_q <= disp_desc;
  end

  // ALU writeback port register
  logic         wb_ready_q;
  logic         wb_taken;
  logic         wb_valid_q;
  logic [9:0]   wb_addr_q;
  logic [15:0]  wb_mask_q;
  logic [511:0] wb_data_q;
  logic         wb_clk;

  assign wb_taken = wb_valid & wb_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      wb_valid_q <= 1'b0;
    else
      wb_valid_q <= wb_taken;
  end

  hrf_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (wb_taken | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_addr_q <= wb_addr;
    wb_mask_q <= wb_mask;
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_wb_slice
    logic         slice_clk;
    logic [127:0] slice_data;

    hrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (wb_taken | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= wb_data[128*slice +: 128];
    end

    assign wb_data_q[128*slice +: 128] = slice_data;
  end

  // load-return port register
  logic         lret_valid_q;
  logic [9:0]   lret_addr_q;
  logic [15:0]  lret_mask_q;
  logic [511:0] lret_data_q;
  logic         lret_clk;

  always_ff @(posedge clk) begin
    if (!reset_n)
      lret_valid_q <= 1'b0;
    else
      lret_valid_q <= lret_valid;
  end

  hrf_clock_gate u_lret_gate (
    .clk         (clk),
    .enable      (lret_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (lret_clk)
  );

  always_ff @(posedge lret_clk) begin
    lret_addr_q <= lret_addr;
    lret_mask_q <= lret_mask;
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_lret_slice
    logic         slice_clk;
    logic [127:0] slice_data;

    hrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (lret_valid | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= lret_data[128*slice +: 128];
    end

    assign lret_data_q[128*slice +: 128] = slice_data;
  end

  // Load done pulses one cycle after the word was at the pins. It has its own
  // flops beside the output pins, so the load-return port register, which
  // feeds every address compare, does not also carry the output budget.
  logic       ldone_valid_q;
  logic [9:0] ldone_addr_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      ldone_valid_q <= 1'b0;
    else
      ldone_valid_q <= lret_valid;
  end

  always_ff @(posedge clk) begin
    ldone_addr_q <= lret_addr;
  end

  assign ldone_valid = ldone_valid_q;
  assign ldone_addr = ldone_addr_q;

  // MBIST port registers
  logic       bist_hold_q;
  logic       bist_run_q;
  logic       bist_clear_q;
  logic       bist_ce_q;
  logic       bist_we_q;
  logic       bist_cmp_q;
  logic       bist_data_q;
  logic [7:0] bist_addr_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_hold_q <= 1'b0;
      bist_run_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_hold_q <= bist_hold;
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

  // collectors
  logic [SLOTS-1:0]                     read_request;
  logic [SLOTS-1:0][7:0]                read_address;
  logic [COLLECTORS-1:0][COLLECTORS-1:0] collector_older;
  logic [SLOTS-1:0]                     wb_readers;
  logic [SLOTS-1:0]                     lret_readers;
  logic [ENTRIES-1:0]                   waiting;
  logic [SLOTS-1:0]                     reading;
  logic [SLOTS-1:0][3:0]                source_bank;
  logic [COLLECTORS-1:0]                issue_select;
  logic [COLLECTORS-1:0][23:0]          tag;
  logic                                 dispatch_room_one;
  logic                                 dispatch_room_two;
  logic                                 collectors_idle;

  logic [ENTRIES-1:0]                   entry_live;
  logic [ENTRIES-1:0][9:0]              entry_address;
  logic [ENTRIES-1:0]                   wb_fill;
  logic [ENTRIES-1:0]                   lret_fill;
  logic [ENTRIES-1:0]                   write_request;
  logic [ENTRIES-1:0]                   write_urgent;
  logic [ENTRIES-1:0]                   entry_partial;
  logic [ENTRIES-1:0][ENTRIES-1:0]      entry_older;
  logic [ENTRIES-1:0][9:0]              write_address;
  logic                                 buffer_room_one;
  logic                                 buffer_room_two;
  logic                                 buffer_empty;
  logic                                 credits_home;

  logic [3:0][SLOTS-1:0]                bank_read_grant;
  logic [3:0][ENTRIES-1:0]              bank_write_grant;
  logic [3:0][ENTRIES-1:0]              bank_merge_grant;
  logic [3:0][ENTRIES-1:0]              write_select;
  logic [SLOTS-1:0]                     read_grant;
  logic [ENTRIES-1:0]                   write_grant;
  logic [ENTRIES-1:0]                   merge_grant;

  logic [3:0]                           chip_enable;
  logic [3:0]                           write_enable;
  logic [3:0][7:0]                      bank_address;
  logic [3:0][511:0]                    bank_write_data;
  logic [3:0][511:0]                    bank_read_data;

  hrf_quad_collect #(
    .COLLECTORS (COLLECTORS),
    .ENTRIES    (ENTRIES)
  ) u_collect (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .disp_valid    (disp_valid_q),
    .disp_desc     (disp_desc_q),
    .wb_valid      (wb_valid_q),
    .wb_addr       (wb_addr_q),
    .lret_valid    (lret_valid_q),
    .lret_addr     (lret_addr_q),
    .bist_run      (bist_run_q),
    .entry_live    (entry_live),
    .entry_address (entry_address),
    .wb_fill       (wb_fill),
    .lret_fill     (lret_fill),
    .write_grant   (write_grant),
    .read_grant    (read_grant),
    .request       (read_request),
    .read_address  (read_address),
    .older         (collector_older),
    .wb_readers    (wb_readers),
    .lret_readers  (lret_readers),
    .waiting       (waiting),
    .reading       (reading),
    .source_bank   (source_bank),
    .issue_select  (issue_select),
    .tag           (tag),
    .room_one      (dispatch_room_one),
    .room_two      (dispatch_room_two),
    .idle          (collectors_idle)
  );

  // write buffer
  hrf_quad_wbuf #(
    .COLLECTORS   (COLLECTORS),
    .WB_ENTRIES   (WB_ENTRIES),
    .LRET_ENTRIES (LRET_ENTRIES)
  ) u_wbuf (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .wb_valid        (wb_valid_q),
    .wb_addr         (wb_addr_q),
    .wb_mask         (wb_mask_q),
    .wb_data         (wb_data_q),
    .lret_valid      (lret_valid_q),
    .lret_addr       (lret_addr_q),
    .lret_mask       (lret_mask_q),
    .lret_data       (lret_data_q),
    .wb_readers      (wb_readers),
    .lret_readers    (lret_readers),
    .read_grant      (read_grant),
    .waiting         (waiting),
    .write_grant     (write_grant),
    .merge_grant     (merge_grant),
    .write_select    (write_select),
    .bank_data       (bank_read_data),
    .write_data      (bank_write_data),
    .live            (entry_live),
    .address         (entry_address),
    .wb_fill         (wb_fill),
    .lret_fill       (lret_fill),
    .request         (write_request),
    .urgent          (write_urgent),
    .partial         (entry_partial),
    .request_address (write_address),
    .older           (entry_older),
    .room_one        (buffer_room_one),
    .room_two        (buffer_room_two),
    .empty           (buffer_empty),
    .credits_home    (credits_home),
    .lret_credit     (lret_credit)
  );

  // bank arbiters
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    hrf_quad_arbiter #(
      .COLLECTORS (COLLECTORS),
      .ENTRIES    (ENTRIES),
      .BANK       (bank)
    ) u_arbiter (
      .clk             (clk),
      .reset_n         (reset_n),
      .read_request    (read_request),
      .read_bank       (source_bank),
      .read_address    (read_address),
      .collector_older (collector_older),
      .write_request   (write_request),
      .write_urgent    (write_urgent),
      .write_address   (write_address),
      .entry_older     (entry_older),
      .entry_address   (entry_address),
      .entry_partial   (entry_partial),
      .read_grant      (bank_read_grant[bank]),
      .write_grant     (bank_write_grant[bank]),
      .merge_grant     (bank_merge_grant[bank]),
      .write_select    (write_select[bank]),
      .chip_enable     (chip_enable[bank]),
      .write_enable    (write_enable[bank]),
      .address         (bank_address[bank])
    );
  end

  assign read_grant = bank_read_grant[0] | bank_read_grant[1] | bank_read_grant[2] | bank_read_grant[3];
  assign write_grant = bank_write_grant[0] | bank_write_grant[1] | bank_write_grant[2] | bank_write_grant[3];
  assign merge_grant = bank_merge_grant[0] | bank_merge_grant[1] | bank_merge_grant[2] | bank_merge_grant[3];

  // banks
  hrf_quad_banks u_banks (
    .clk          (clk),
    .reset_n      (reset_n),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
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
    .bist_fail    (bist_fail)
  );

  // slots and crossbar
  logic [COLLECTORS-1:0][1535:0] slot_data;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    hrf_quad_slot u_slot (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .load      (reading[slot]),
      .bank      (source_bank[slot]),
      .bank_data (bank_read_data),
      .data      (slot_data[slot / 3][512*(slot % 3) +: 512])
    );
  end

  // issue stage
  hrf_quad_issue #(
    .COLLECTORS (COLLECTORS)
  ) u_issue (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .issue_select (issue_select),
    .slot_data    (slot_data),
    .tag          (tag),
    .opnd_valid   (opnd_valid),
    .opnd_data    (opnd_data),
    .opnd_tag     (opnd_tag)
  );

  // readies
  // A transfer in this cycle is assumed whenever the ready is high, because
  // the pins' valid may only enter the port register.
  always_ff @(posedge clk) begin
    if (!reset_port_n) begin
      disp_ready_q <= 1'b0;
      wb_ready_q <= 1'b0;
    end else begin
      disp_ready_q <= ~bist_hold_q & (~reset_n | (disp_ready_q ? dispatch_room_two : dispatch_room_one));
      wb_ready_q <= ~bist_hold_q & (~reset_n | (wb_ready_q ? buffer_room_two : buffer_room_one));
    end
  end

  assign disp_ready = disp_ready_q;
  assign wb_ready = wb_ready_q;

  // drained for MBIST
  always_ff @(posedge clk) begin
    if (!reset_n)
      bist_idle <= 1'b0;
    else
      bist_idle <= bist_hold_q & ~disp_ready_q & ~wb_ready_q & ~disp_valid_q & ~wb_valid_q & ~lret_valid_q & collectors_idle & buffer_empty & credits_home;
  end

endmodule
