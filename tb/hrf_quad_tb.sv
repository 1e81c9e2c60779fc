// Testbench of hrf_quad's BIST handshake at its own ports
module hrf_quad_tb;
  timeunit 1ns;
  timeprecision 1ps;

  real period_ns = 0.833;
  int errors = 0;
  longint cyc = 0;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          bist_hold = 1'b0;
  wire           disp_ready;
  wire           wb_ready;
  wire           opnd_valid;
  wire [1535:0]  opnd_data;
  wire [23:0]    opnd_tag;
  wire           ldone_valid;
  wire [9:0]     ldone_addr;
  wire           lret_credit;
  wire [15:0]    bist_fail;
  wire           bist_idle;
  wire [15:0]    scan_out;

  hrf_quad dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .disp_valid  (1'b0),
    .disp_ready  (disp_ready),
    .disp_desc   (64'd0),
    .opnd_valid  (opnd_valid),
    .opnd_data   (opnd_data),
    .opnd_tag    (opnd_tag),
    .wb_valid    (1'b0),
    .wb_ready    (wb_ready),
    .wb_addr     (10'd0),
    .wb_mask     (16'd0),
    .wb_data     (512'd0),
    .ldone_valid (ldone_valid),
    .ldone_addr  (ldone_addr),
    .lret_valid  (1'b0),
    .lret_addr   (10'd0),
    .lret_mask   (16'd0),
    .lret_data   (512'd0),
    .lret_credit (lret_credit),
    .bist_hold   (bist_hold),
    .bist_run    (1'b0),
    .bist_clear  (1'b0),
    .bist_ce     (1'b0),
    .bist_we     (1'b0),
    .bist_cmp    (1'b0),
    .bist_data   (1'b0),
    .bist_addr   (8'd0),
    .bist_fail   (bist_fail),
    .bist_idle   (bist_idle)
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

  // bist_idle is registered behind the port register of bist_hold, so it can only be high
  // in a cycle whose bist_hold was high at the pin two edges earlier
  logic [1:0] hold_seen = 2'b00;
  bit armed = 1'b0;
  longint idle_high = 0;

  always @(posedge clk) begin
    cyc++;
    if (armed) begin
      if (bist_idle !== 1'b0 && bist_idle !== 1'b1) fail($sformatf("bist_idle is %b", bist_idle));
      if (bist_idle === 1'b1 && !hold_seen[1]) fail("bist_idle is high with bist_hold low");
      if (bist_idle === 1'b1) idle_high++;
    end
    hold_seen = {hold_seen[0], bist_hold};
  end

  task automatic hold_for(input int cycles, input bit expect_idle);
    longint before_count;
    @(negedge clk);
    bist_hold = 1'b1;
    before_count = idle_high;
    repeat (cycles) @(negedge clk);
    if (disp_ready !== 1'b0 || wb_ready !== 1'b0) fail("a ready is high while bist_hold is held");
    if (expect_idle && idle_high == before_count) fail("bist_idle never rose while an idle quadrant was held");
    bist_hold = 1'b0;
  endtask

  initial begin
    // Reset from power-up, checked from the edge that loads the logic's reset values
    repeat (6) @(negedge clk);
    armed = 1'b1;
    repeat (14) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // Held while idle: bist_idle rises and falls again
    hold_for(20, 1'b1);
    repeat (10) @(negedge clk);

    // A reset during a hold and after it
    fork
      hold_for(40, 1'b0);
      begin
        repeat (10) @(negedge clk);
        rst_n = 1'b0;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (10) @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    hold_for(20, 1'b1);
    repeat (10) @(negedge clk);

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
