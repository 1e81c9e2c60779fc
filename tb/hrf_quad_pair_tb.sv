// Testbench of a two-collector hrf_quad: reads that wait for partial loads
module hrf_quad_pair_tb;
  timeunit 1ns;
  timeprecision 1ps;

  real period_ns = 0.833;
  int errors = 0;
  longint cyc = 0;

  logic          clk = 1'b0;

  logic          pair_rst_n = 1'b0;
  logic          pair_disp_valid = 1'b0;
  wire           pair_disp_ready;
  logic [63:0]   pair_disp_desc = '0;
  wire           pair_opnd_valid;
  wire [1535:0]  pair_opnd_data;
  wire [23:0]    pair_opnd_tag;
  logic          pair_wb_valid = 1'b0;
  wire           pair_wb_ready;
  logic [9:0]    pair_wb_addr = '0;
  logic [15:0]   pair_wb_mask = '0;
  logic [511:0]  pair_wb_data = '0;
  wire           pair_ldone_valid;
  wire [9:0]     pair_ldone_addr;
  logic          pair_lret_valid = 1'b0;
  logic [9:0]    pair_lret_addr = '0;
  logic [15:0]   pair_lret_mask = '0;
  logic [511:0]  pair_lret_data = '0;
  wire           pair_lret_credit;
  wire [15:0]    pair_bist_fail;
  wire           pair_bist_idle;
  wire [15:0]    pair_scan_out;

  hrf_quad #(.COLLECTORS(2)) dut (
    .clk         (clk),
    .rst_n       (pair_rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (pair_scan_out),
    .disp_valid  (pair_disp_valid),
    .disp_ready  (pair_disp_ready),
    .disp_desc   (pair_disp_desc),
    .opnd_valid  (pair_opnd_valid),
    .opnd_data   (pair_opnd_data),
    .opnd_tag    (pair_opnd_tag),
    .wb_valid    (pair_wb_valid),
    .wb_ready    (pair_wb_ready),
    .wb_addr     (pair_wb_addr),
    .wb_mask     (pair_wb_mask),
    .wb_data     (pair_wb_data),
    .ldone_valid (pair_ldone_valid),
    .ldone_addr  (pair_ldone_addr),
    .lret_valid  (pair_lret_valid),
    .lret_addr   (pair_lret_addr),
    .lret_mask   (pair_lret_mask),
    .lret_data   (pair_lret_data),
    .lret_credit (pair_lret_credit),
    .bist_hold   (1'b0),
    .bist_run    (1'b0),
    .bist_clear  (1'b0),
    .bist_ce     (1'b0),
    .bist_we     (1'b0),
    .bist_cmp    (1'b0),
    .bist_data   (1'b0),
    .bist_addr   (8'd0),
    .bist_fail   (pair_bist_fail),
    .bist_idle   (pair_bist_idle)
  );

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0t] cycle %0d: %s", $time, cyc, message);
  endfunction

  // Clock
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    forever begin
      #(period_ns - $floor(period_ns * 500.0) / 1000.0) clk = 1'b1;
      #($floor(period_ns * 500.0) / 1000.0) clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #(20000.0);
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  always @(posedge clk) cyc++;

  // Two collectors: a read of a partial load in an idle bank, with bank 0 read in every
  // cycle, port 0 full of writes to bank 0 and older partial loads to bank 0 queued
  localparam int PAIR_HOLD = 200;
  // Bound: merge read 3, merge 4, full write 5, bank read 6, operands out 9, one yield per bank access
  localparam int PAIR_WAIT_BOUND = 12;

  typedef struct {
    int addr;
    logic [15:0] mask;
    logic [511:0] data;
  } pair_write_t;

  longint pair_cyc = 0;
  bit pair_finished = 1'b0;
  logic [511:0] shadow [1024];
  logic [1535:0] pair_expect [int];
  logic [2:0] pair_expect_valid [int];
  logic [63:0] pair_reads [$];
  pair_write_t pair_writes [$];
  pair_write_t pair_loads [$];
  int pair_credits = 4;
  int pair_tags = 0;
  bit stream_on = 1'b0;
  bit fill_on = 1'b0;
  int stream_index = 0;
  int fill_index = 0;
  longint ldone_at [int];
  int probe_tag = -1;
  longint probe_taken = -1;
  longint probe_out = -1;
  longint pair_checked = 0;
  int bank_window = 0;
  int bank_reads = 0;
  int bank_writes = 0;

  function automatic logic [511:0] pattern(int addr, int round);
    logic [511:0] word;
    for (int lane = 0; lane < 16; lane++)
      word[32*lane +: 32] = 32'((addr * 16 + lane + 1) * 32'h9E3779B1 + round * 32'h7F4A7C15);
    return word;
  endfunction

  function automatic logic [511:0] merged(logic [511:0] old, logic [15:0] mask, logic [511:0] data);
    logic [511:0] word;
    word = old;
    for (int lane = 0; lane < 16; lane++) if (mask[lane]) word[32*lane +: 32] = data[32*lane +: 32];
    return word;
  endfunction

  function automatic logic [63:0] pair_desc(int src0, int src1, int src2, logic [2:0] valid, int warp);
    pair_tags++;
    return {24'(pair_tags * 24'h9E3779), 4'(warp), 3'b000, valid, 10'(src2), 10'(src1), 10'(src0)};
  endfunction

  // Stream: three sources in bank 0 (entries 0 to 199), warps 0 to 3, no reuse
  function automatic logic [63:0] stream_desc();
    int entry;
    entry = stream_index % 200;
    stream_index++;
    return pair_desc(4 * entry, 4 * ((entry + 64) % 200), 4 * ((entry + 128) % 200), 3'b111, stream_index % 4);
  endfunction

  // Port 0 fill: full writes to bank 0, entries 200 to 239, which the stream never reads
  function automatic pair_write_t fill_write();
    pair_write_t item;
    item.addr = 4 * (200 + fill_index % 40);
    item.mask = 16'hFFFF;
    item.data = pattern(item.addr, 100 + fill_index);
    fill_index++;
    return item;
  endfunction

  // Sample at the rising edge, drive at the falling edge
  logic          next_disp_valid = 1'b0;
  logic [63:0]   next_disp_desc = '0;
  logic          next_wb_valid = 1'b0;
  pair_write_t   next_wb;
  logic          next_lret_valid = 1'b0;
  pair_write_t   next_lret;

  always @(posedge clk) begin
    pair_cyc++;
    if (pair_rst_n) begin
      if (pair_opnd_valid !== 1'b0 && pair_opnd_valid !== 1'b1) fail($sformatf("pair: opnd_valid is %b", pair_opnd_valid));
      if (pair_ldone_valid !== 1'b0 && pair_ldone_valid !== 1'b1) fail($sformatf("pair: ldone_valid is %b", pair_ldone_valid));

      // Port 0 writes come before a read taken in the same cycle
      if (pair_wb_valid && pair_wb_ready === 1'b1)
        shadow[pair_wb_addr] = merged(shadow[pair_wb_addr], pair_wb_mask, pair_wb_data);
      if (pair_lret_valid)
        shadow[pair_lret_addr] = merged(shadow[pair_lret_addr], pair_lret_mask, pair_lret_data);

      if (pair_disp_valid && pair_disp_ready === 1'b1) begin
        pair_expect[int'(pair_disp_desc[63:40])] = {shadow[pair_disp_desc[29:20]], shadow[pair_disp_desc[19:10]],
                                                    shadow[pair_disp_desc[9:0]]};
        pair_expect_valid[int'(pair_disp_desc[63:40])] = pair_disp_desc[32:30];
        if (int'(pair_disp_desc[63:40]) == probe_tag) probe_taken = pair_cyc;
      end

      if (pair_opnd_valid === 1'b1) begin
        if (!pair_expect.exists(int'(pair_opnd_tag))) begin
          fail($sformatf("pair: operands with tag %06h that is not outstanding", pair_opnd_tag));
        end
        else begin
          for (int s = 0; s < 3; s++) begin
            if (pair_expect_valid[int'(pair_opnd_tag)][s] && pair_opnd_data[512*s +: 512] !== pair_expect[int'(pair_opnd_tag)][512*s +: 512])
              fail($sformatf("pair: tag %06h source %0d differs from the last write", pair_opnd_tag, s));
          end
          pair_checked++;
          if (int'(pair_opnd_tag) == probe_tag) probe_out = pair_cyc;
          pair_expect.delete(int'(pair_opnd_tag));
          pair_expect_valid.delete(int'(pair_opnd_tag));
        end
      end

      // Bank 0 while the read waits
      if (probe_taken >= 0 && probe_out < 0) begin
        bank_window++;
        if (dut.chip_enable[0] === 1'b1 && dut.write_enable[0] === 1'b0) bank_reads++;
        if (dut.chip_enable[0] === 1'b1 && dut.write_enable[0] === 1'b1) bank_writes++;
      end

      if (pair_ldone_valid === 1'b1) ldone_at[int'(pair_ldone_addr)] = pair_cyc;
      if (pair_lret_credit === 1'b1) pair_credits++;
    end

    // Next cycle's dispatch, writeback and load word
    if (!(pair_disp_valid && pair_disp_ready !== 1'b1)) begin
      next_disp_valid = 1'b0;
      if (pair_reads.size() > 0) begin
        next_disp_valid = 1'b1;
        next_disp_desc = pair_reads.pop_front();
      end
      else if (stream_on) begin
        next_disp_valid = 1'b1;
        next_disp_desc = stream_desc();
      end
    end
    if (!(pair_wb_valid && pair_wb_ready !== 1'b1)) begin
      next_wb_valid = 1'b0;
      if (pair_writes.size() > 0) begin
        next_wb_valid = 1'b1;
        next_wb = pair_writes.pop_front();
      end
      else if (fill_on) begin
        next_wb_valid = 1'b1;
        next_wb = fill_write();
      end
    end
    next_lret_valid = 1'b0;
    if (pair_loads.size() > 0 && pair_credits > 0) begin
      next_lret_valid = 1'b1;
      next_lret = pair_loads.pop_front();
      pair_credits--;
    end
  end

  always @(negedge clk) begin
    pair_disp_valid <= next_disp_valid;
    pair_disp_desc <= next_disp_desc;
    pair_wb_valid <= next_wb_valid;
    pair_wb_addr <= 10'(next_wb.addr);
    pair_wb_mask <= next_wb.mask;
    pair_wb_data <= next_wb.data;
    pair_lret_valid <= next_lret_valid;
    pair_lret_addr <= 10'(next_lret.addr);
    pair_lret_mask <= next_lret.mask;
    pair_lret_data <= next_lret.data;
  end

  task automatic pair_idle(input int limit);
    int waited;
    waited = 0;
    while (pair_reads.size() > 0 || pair_writes.size() > 0 || pair_loads.size() > 0 || pair_expect.size() > 0 ||
           pair_credits != 4 || next_disp_valid || next_wb_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("pair: not idle after %0d cycles", limit));
        return;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  // One round: the given number of older partial loads to bank 0 (entries 250 and up), then
  // a partial load to R in bank 2 and a read of R once its load-done is seen
  task automatic pair_round(input int round, input int older);
    int probe;
    logic [63:0] desc;
    pair_write_t item;
    longint wb_low;
    longint stream_end;
    string after;
    probe = 4 * (20 + round) + 2;

    stream_on = 1'b1;
    fill_on = 1'b1;
    wb_low = 0;
    repeat (60) begin
      @(posedge clk);
      if (pair_wb_ready === 1'b0) wb_low++;
    end
    if (wb_low < 20) fail($sformatf("pair: port 0 not kept full, wb_ready low in %0d of 60 cycles", wb_low));

    for (int k = 0; k < older; k++) begin
      item.addr = 4 * (250 + k);
      item.mask = 16'h0FF0;
      item.data = pattern(item.addr, 10 + round);
      pair_loads.push_back(item);
    end
    repeat (2) @(posedge clk);
    item.addr = probe;
    item.mask = 16'h00FF;
    item.data = pattern(item.addr, 10 + round);
    pair_loads.push_back(item);

    ldone_at.delete(probe);
    repeat (40) begin
      @(posedge clk);
      if (ldone_at.exists(probe)) break;
    end
    if (!ldone_at.exists(probe)) fail($sformatf("pair: no load-done for R%0d", probe));

    desc = pair_desc(probe, 0, 0, 3'b001, 9);
    probe_tag = int'(desc[63:40]);
    probe_taken = -1;
    probe_out = -1;
    bank_window = 0;
    bank_reads = 0;
    bank_writes = 0;
    pair_reads.push_back(desc);
    repeat (PAIR_HOLD) begin
      @(posedge clk);
      if (probe_out >= 0) break;
    end
    stream_on = 1'b0;
    fill_on = 1'b0;
    stream_end = pair_cyc;
    $display("[%0t] cycle %0d: pair: bank 0 read in %0d and written in %0d of the %0d cycles of the wait",
             $time, cyc, bank_reads, bank_writes, bank_window);
    if (bank_reads + bank_writes != bank_window)
      fail($sformatf("pair: bank 0 idle in %0d cycles of the wait", bank_window - bank_reads - bank_writes));
    pair_idle(2000);

    if (probe_taken < 0 || probe_out < 0) begin
      fail($sformatf("pair: the read of R%0d with %0d older loads never left", probe, older));
    end
    else begin
      after = probe_out > stream_end ? ", only after the stream ended" : "";
      $display("[%0t] cycle %0d: pair: %0d older loads, the read of R%0d left %0d cycles after its dispatch (bound %0d)%s",
               $time, cyc, older, probe, probe_out - probe_taken, PAIR_WAIT_BOUND, after);
      if (probe_out - probe_taken > PAIR_WAIT_BOUND)
        fail($sformatf("pair: with %0d older loads the read of R%0d waited %0d cycles, bound %0d",
                       older, probe, probe_out - probe_taken, PAIR_WAIT_BOUND));
    end

    // The older loads' merged values
    for (int k = 0; k < older; k += 3)
      pair_reads.push_back(pair_desc(4 * (250 + k), 4 * (250 + k + 1), 4 * (250 + k + 2),
                                     k + 1 < older ? 3'b011 : 3'b001, 0));
    pair_idle(200);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    pair_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    pair_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // Every register gets a known value
    for (int r = 0; r < 1024; r++) begin
      pair_write_t item;
      item.addr = r;
      item.mask = 16'hFFFF;
      item.data = pattern(r, 0);
      pair_writes.push_back(item);
    end
    pair_idle(4000);

    for (int round = 0; round < 3; round++) pair_round(round, round);
    $display("[%0t] cycle %0d: pair: %0d operand sets checked", $time, cyc, pair_checked);
    pair_finished = 1'b1;
  end

  initial begin
    wait (pair_finished);
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
