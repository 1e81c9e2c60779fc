// Four-state run of the top from reset: no control output may be unknown after reset
`timescale 1ps / 1ps

module four_state_tb;

  localparam int MAIN_PERIOD = 833;
  localparam int RING_PERIOD = 10000;
  localparam int MAIN_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(MAIN_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // ports
  logic [3:0]          disp_valid = '0;
  logic [3:0]          disp_ready;
  logic [3:0][63:0]    disp_desc = '0;
  logic [3:0]          opnd_valid;
  logic [3:0][1535:0]  opnd_data;
  logic [3:0][23:0]    opnd_tag;
  logic [3:0]          wb_valid = '0;
  logic [3:0]          wb_ready;
  logic [3:0][9:0]     wb_addr = '0;
  logic [3:0][15:0]    wb_mask = '0;
  logic [3:0][511:0]   wb_data = '0;
  logic [3:0]          ldone_valid;
  logic [3:0][9:0]     ldone_addr;

  logic         l1_ret_valid = 1'b0;
  logic         l1_ret_ready;
  logic [1:0]   l1_ret_quad = '0;
  logic [9:0]   l1_ret_addr = '0;
  logic [15:0]  l1_ret_mask = '0;
  logic [511:0] l1_ret_data = '0;
  logic         sfu_ret_ready;
  logic         fill_in_valid = 1'b0;
  logic [575:0] fill_in_data = '0;
  logic         fill_out_valid;
  logic [575:0] fill_out_data;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [71:0]  scan_out;

  hailstone_rf u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (72'b0),
    .scan_out       (scan_out),
    .q0_disp_valid  (disp_valid[0]),
    .q0_disp_ready  (disp_ready[0]),
    .q0_disp_desc   (disp_desc[0]),
    .q0_opnd_valid  (opnd_valid[0]),
    .q0_opnd_data   (opnd_data[0]),
    .q0_opnd_tag    (opnd_tag[0]),
    .q0_wb_valid    (wb_valid[0]),
    .q0_wb_ready    (wb_ready[0]),
    .q0_wb_addr     (wb_addr[0]),
    .q0_wb_mask     (wb_mask[0]),
    .q0_wb_data     (wb_data[0]),
    .q0_ldone_valid (ldone_valid[0]),
    .q0_ldone_addr  (ldone_addr[0]),
    .q1_disp_valid  (disp_valid[1]),
    .q1_disp_ready  (disp_ready[1]),
    .q1_disp_desc   (disp_desc[1]),
    .q1_opnd_valid  (opnd_valid[1]),
    .q1_opnd_data   (opnd_data[1]),
    .q1_opnd_tag    (opnd_tag[1]),
    .q1_wb_valid    (wb_valid[1]),
    .q1_wb_ready    (wb_ready[1]),
    .q1_wb_addr     (wb_addr[1]),
    .q1_wb_mask     (wb_mask[1]),
    .q1_wb_data     (wb_data[1]),
    .q1_ldone_valid (ldone_valid[1]),
    .q1_ldone_addr  (ldone_addr[1]),
    .q2_disp_valid  (disp_valid[2]),
    .q2_disp_ready  (disp_ready[2]),
    .q2_disp_desc   (disp_desc[2]),
    .q2_opnd_valid  (opnd_valid[2]),
    .q2_opnd_data   (opnd_data[2]),
    .q2_opnd_tag    (opnd_tag[2]),
    .q2_wb_valid    (wb_valid[2]),
    .q2_wb_ready    (wb_ready[2]),
    .q2_wb_addr     (wb_addr[2]),
    .q2_wb_mask     (wb_mask[2]),
    .q2_wb_data     (wb_data[2]),
    .q2_ldone_valid (ldone_valid[2]),
    .q2_ldone_addr  (ldone_addr[2]),
    .q3_disp_valid  (disp_valid[3]),
    .q3_disp_ready  (disp_ready[3]),
    .q3_disp_desc   (disp_desc[3]),
    .q3_opnd_valid  (opnd_valid[3]),
    .q3_opnd_data   (opnd_data[3]),
    .q3_opnd_tag    (opnd_tag[3]),
    .q3_wb_valid    (wb_valid[3]),
    .q3_wb_ready    (wb_ready[3]),
    .q3_wb_addr     (wb_addr[3]),
    .q3_wb_mask     (wb_mask[3]),
    .q3_wb_data     (wb_data[3]),
    .q3_ldone_valid (ldone_valid[3]),
    .q3_ldone_addr  (ldone_addr[3]),
    .l1_ret_valid   (l1_ret_valid),
    .l1_ret_ready   (l1_ret_ready),
    .l1_ret_quad    (l1_ret_quad),
    .l1_ret_addr    (l1_ret_addr),
    .l1_ret_mask    (l1_ret_mask),
    .l1_ret_data    (l1_ret_data),
    .sfu_ret_valid  (1'b0),
    .sfu_ret_ready  (sfu_ret_ready),
    .sfu_ret_quad   (2'b0),
    .sfu_ret_addr   (10'b0),
    .sfu_ret_mask   (16'b0),
    .sfu_ret_data   (512'b0),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Control outputs of the top and of each partition. Data buses may hold
  // unknown values (unwritten macros, registers without reset), the scan
  // outputs are judged by the scan shift run.
  wire [26:0] main_controls = {
    disp_ready, opnd_valid, wb_ready, ldone_valid,
    l1_ret_ready, sfu_ret_ready, fill_out_valid,
    u_dut.u_quad0.bist_idle, u_dut.u_quad1.bist_idle, u_dut.u_quad2.bist_idle, u_dut.u_quad3.bist_idle,
    u_dut.u_quad0.lret_credit, u_dut.u_quad1.lret_credit, u_dut.u_quad2.lret_credit, u_dut.u_quad3.lret_credit
  };
  wire [63:0] partition_fails = {
    u_dut.u_quad3.bist_fail, u_dut.u_quad2.bist_fail, u_dut.u_quad1.bist_fail, u_dut.u_quad0.bist_fail
  };
  string main_names [27] = '{
    "q3_disp_ready", "q2_disp_ready", "q1_disp_ready", "q0_disp_ready",
    "q3_opnd_valid", "q2_opnd_valid", "q1_opnd_valid", "q0_opnd_valid",
    "q3_wb_ready", "q2_wb_ready", "q1_wb_ready", "q0_wb_ready",
    "q3_ldone_valid", "q2_ldone_valid", "q1_ldone_valid", "q0_ldone_valid",
    "l1_ret_ready", "sfu_ret_ready", "fill_out_valid",
    "u_quad0.bist_idle", "u_quad1.bist_idle", "u_quad2.bist_idle", "u_quad3.bist_idle",
    "u_quad0.lret_credit", "u_quad1.lret_credit", "u_quad2.lret_credit", "u_quad3.lret_credit"
  };

  int errors = 0;
  bit main_checked = 1'b0;
  bit ring_checked = 1'b0;
  longint main_cycle = 0;

  task automatic error_line(input string text);
    errors++;
    if (errors <= 50) $display("ERROR %0t ps: %s", $time, text);
  endtask

  // Every control output is sampled between edges in every cycle after
  // its domain's reset ends.
  always @(negedge clk) begin
    main_cycle++;
    if (main_checked) begin
      for (int i = 0; i < 27; i++) begin
        if ($isunknown(main_controls[26 - i])) error_line($sformatf("%s is unknown", main_names[i]));
      end
      for (int i = 0; i < 64; i++) begin
        if ($isunknown(partition_fails[i])) error_line($sformatf("u_quad%0d.bist_fail[%0d] is unknown", i / 16, i % 16));
      end
    end
  end

  // Readies must be low and known once the reset has passed the
  // synchronizer, the top's reset register and the partition's two port
  // registers, well before the minimum reset ends.
  localparam int READY_LOW_FROM = 10;
  always @(negedge clk) begin
    if (!main_checked && rst_n === 1'b0 && main_cycle > READY_LOW_FROM) begin
      for (int q = 0; q < 4; q++) begin
        if (disp_ready[q] !== 1'b0) error_line($sformatf("q%0d_disp_ready is %b during reset", q, disp_ready[q]));
        if (wb_ready[q] !== 1'b0) error_line($sformatf("q%0d_wb_ready is %b during reset", q, wb_ready[q]));
      end
      if (l1_ret_ready !== 1'b0) error_line($sformatf("l1_ret_ready is %b during reset", l1_ret_ready));
      if (sfu_ret_ready !== 1'b0) error_line($sformatf("sfu_ret_ready is %b during reset", sfu_ret_ready));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked && $isunknown(ring_out_valid)) error_line("ring_out_valid is unknown");
  end

`ifdef FOUR_STATE_RTL
  // An RTL if statement takes an unknown condition as false, so an unknown
  // command from the ring domain would leave the BIST controller idle here and
  // unknown in the netlist. The RTL run checks the commands themselves.
  always @(negedge clk) begin
    if (main_checked) begin
      if ($isunknown(u_dut.u_ring.bist_start)) error_line("u_ring.bist_start is unknown");
      if ($isunknown(u_dut.u_ring.bist_refresh)) error_line("u_ring.bist_refresh is unknown");
    end
  end
`endif

  // ring output bytes
  logic [7:0] ring_bytes [$];
  always @(posedge ring_clk) begin
    if (ring_checked && ring_out_valid === 1'b1) ring_bytes.push_back(ring_out_data);
  end

  // counts of the operand and load-return pulses
  int operands [4];
  int returns [4];
  always @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (main_checked && opnd_valid[q] === 1'b1) operands[q]++;
      if (main_checked && ldone_valid[q] === 1'b1) returns[q]++;
    end
  end

  task automatic main_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Ring frames are driven between ring clock edges, one byte a cycle,
  // with idle cycles around them.
  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [7:0] data,
                            output logic [7:0] reply);
    logic [7:0] frame [4];
    frame = '{8'h00, command, address, data};
    ring_bytes.delete();
    @(negedge ring_clk);
    for (int i = 0; i < 4; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (3) @(negedge ring_clk);
    if (ring_bytes.size() != 4 || ring_bytes[0] !== 8'h80 || ring_bytes[1] !== command || ring_bytes[2] !== address) begin
      error_line($sformatf("no reply to ring frame %02x %02x %02x, %0d bytes back", command, address, data, ring_bytes.size()));
      reply = 'x;
    end else begin
      reply = ring_bytes[3];
    end
  endtask

  // Waits for a ready: 0 dispatch, 1 writeback, 2 L1 return.
  task automatic wait_ready(input int port, input int q, input int limit);
    int waited = 0;
    logic ready;
    forever begin
      case (port)
        0: ready = disp_ready[q];
        1: ready = wb_ready[q];
        default: ready = l1_ret_ready;
      endcase
      if (ready === 1'b1) return;
      if (++waited > limit) begin
        error_line($sformatf("%s stays low", port == 0 ? $sformatf("q%0d_disp_ready", q) :
                             port == 1 ? $sformatf("q%0d_wb_ready", q) : "l1_ret_ready"));
        return;
      end
      main_cycles(1);
    end
  endtask

  logic [7:0] reply;
  int expected_operands;

  initial begin
    // resets at their minimum length, started together
    fork
      begin
        repeat (MAIN_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        main_checked = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_checked = 1'b1;
      end
    join
    $display("resets released at %0t ps", $time);

    // idle
    main_cycles(100);

    // ring node answers with its identity
    ring_frame(8'h01, 8'h0b, 8'h00, reply);
    if (reply !== 8'h48) error_line($sformatf("ring ID reads %02x", reply));

    // writebacks then reads of the same registers in every quadrant
    for (int q = 0; q < 4; q++) begin
      for (int r = 0; r < 8; r++) begin
        wait_ready(1, q, 100);
        wb_valid[q] = 1'b1;
        wb_addr[q] = 10'(r);
        wb_mask[q] = 16'hffff;
        wb_data[q] = {16{32'(q * 256 + r)}};
        main_cycles(1);
        wb_valid[q] = 1'b0;
      end
    end
    main_cycles(20);
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 6; i++) begin
        wait_ready(0, q, 100);
        disp_valid[q] = 1'b1;
        // three valid sources in banks 0, 1 and 2, reuse on source 0
        disp_desc[q] = {24'(q * 16 + i), 4'(i % 4), 3'b001, 3'b111, 10'(i + 2), 10'(i + 1), 10'(i)};
        main_cycles(1);
        disp_valid[q] = 1'b0;
      end
    end
    expected_operands = 6;

    // load returns, one to each quadrant
    for (int q = 0; q < 4; q++) begin
      wait_ready(2, 0, 100);
      l1_ret_valid = 1'b1;
      l1_ret_quad = 2'(q);
      l1_ret_addr = 10'(100 + q);
      l1_ret_mask = 16'h00ff;
      l1_ret_data = {16{32'hcafe0000 + 32'(q)}};
      main_cycles(1);
      l1_ret_valid = 1'b0;
    end

    // one fill word
    fill_in_valid = 1'b1;
    fill_in_data = {18{32'h5a5a0000}};
    main_cycles(1);
    fill_in_valid = 1'b0;
    main_cycles(100);
    for (int q = 0; q < 4; q++) begin
      if (operands[q] != expected_operands) error_line($sformatf("quadrant %0d issued %0d operand words, expected %0d", q, operands[q], expected_operands));
      if (returns[q] != 1) error_line($sformatf("quadrant %0d signalled %0d load returns, expected 1", q, returns[q]));
    end

    // BIST from the ring, then its status
    ring_frame(8'h02, 8'h00, 8'h01, reply);
    begin
      int polls;
      logic [7:0] status;
      polls = 0;
      status = 8'h00;
      while (status[1] !== 1'b1 && polls < 40) begin
        main_cycles(500);
        ring_frame(8'h01, 8'h01, 8'h00, status);
        polls++;
      end
      $display("BIST status %02x after %0d polls", status, polls);
      if (status[1] !== 1'b1) error_line("BIST did not finish");
      else if (status[3] !== 1'b0) error_line($sformatf("BIST reports a failure, status %02x", status));
    end

    // traffic after BIST
    for (int q = 0; q < 4; q++) begin
      wait_ready(0, q, 200);
      disp_valid[q] = 1'b1;
      disp_desc[q] = {24'(q), 4'(0), 3'b000, 3'b001, 10'(0), 10'(0), 10'(4)};
      main_cycles(1);
      disp_valid[q] = 1'b0;
    end
    main_cycles(50);
    for (int q = 0; q < 4; q++) begin
      if (operands[q] != expected_operands + 1) error_line($sformatf("quadrant %0d issued %0d operand words after BIST, expected %0d", q, operands[q], expected_operands + 1));
    end

    $display("%0d main cycles, %0d errors", main_cycle, errors);
    if (errors == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
