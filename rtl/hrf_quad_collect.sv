// Operand collectors: allocation, reuse latches, bank requests and issue select
//
// A descriptor in the dispatch port register goes to the free collector that
// last served its warp, else to the lowest idle one, else to the one issuing in
// this cycle, which is allocated again while the issue mux still reads it. Each
// valid source either hits the slot's reuse latch or requests its bank, after
// waiting for every older buffered write to its register. A slot's latch_valid
// bit holds the reuse flag while the collector is busy and is the latch once it
// has issued, and a write in a port register clears it on a match. The issue
// select of the oldest collector that will be ready is registered one-hot.
module hrf_quad_collect #(
  parameter int COLLECTORS = 4,
  parameter int ENTRIES = 12
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  input  logic                                  disp_valid,
  input  logic [63:0]                           disp_desc,
  input  logic                                  wb_valid,
  input  logic [9:0]                            wb_addr,
  input  logic                                  lret_valid,
  input  logic [9:0]                            lret_addr,
  input  logic                                  bist_run,

  input  logic [ENTRIES-1:0]                    entry_live,
  input  logic [ENTRIES-1:0][9:0]               entry_address,
  input  logic [ENTRIES-1:0]                    wb_fill,
  input  logic [ENTRIES-1:0]                    lret_fill,
  input  logic [ENTRIES-1:0]                    write_grant,
  input  logic [3*COLLECTORS-1:0]               read_grant,

  output logic [3*COLLECTORS-1:0]               request,
  output logic [3*COLLECTORS-1:0][7:0]          read_address,
  output logic [COLLECTORS-1:0][COLLECTORS-1:0] older,
  output logic [3*COLLECTORS-1:0]               wb_readers,
  output logic [3*COLLECTORS-1:0]               lret_readers,
  output logic [ENTRIES-1:0]                    waiting,

  output logic [3*COLLECTORS-1:0]               reading,
  output logic [3*COLLECTORS-1:0][3:0]          source_bank,
  output logic [COLLECTORS-1:0]                 issue_select,
  output logic [COLLECTORS-1:0][23:0]           tag,
  output logic                                  room_one,
  output logic                                  room_two,
  output logic                                  idle
);

  localparam int SLOTS = 3 * COLLECTORS;
  localparam int PAIRS = COLLECTORS * (COLLECTORS - 1) / 2;

  function automatic int pair(int first, int second);
    return first * COLLECTORS - (first * (first + 1)) / 2 + (second - first - 1);
  endfunction

  function automatic logic [COLLECTORS-1:0] lowest(logic [COLLECTORS-1:0] candidates);
    return candidates & (~candidates + 1'b1);
  endfunction

  // registers
  logic [COLLECTORS-1:0]       busy;
  logic [COLLECTORS-1:0]       last_warp_valid;
  logic [COLLECTORS-1:0][3:0]  warp;
  logic [SLOTS-1:0][9:0]       source;
  logic [SLOTS-1:0]            latch_valid;
  logic [SLOTS-1:0]            pending;
  logic [SLOTS-1:0][ENTRIES-1:0] wait_mask;
  logic [COLLECTORS-1:0]       allocate;
  logic [PAIRS-1:0]            age;

  // descriptor fields
  logic [2:0][9:0] new_source;
  logic [2:0]      new_valid;
  logic [2:0]      new_reuse;
  logic [3:0]      new_warp;
  logic [23:0]     new_tag;

  assign new_source[0] = disp_desc[9:0];
  assign new_source[1] = disp_desc[19:10];
  assign new_source[2] = disp_desc[29:20];
  assign new_valid = disp_desc[32:30];
  assign new_reuse = disp_desc[35:33];
  assign new_warp = disp_desc[39:36];
  assign new_tag = disp_desc[63:40];

  // collector choice
  logic [COLLECTORS-1:0] free;
  logic [COLLECTORS-1:0] warp_match;
  logic [COLLECTORS-1:0] choice;

  logic [COLLECTORS-1:0] last_warp_next;

  // The issuing collector is free for allocation. Its warp mark is taken as it
  // stands after this cycle's issue, so it is the one that last served its warp.
  assign free = ~busy | issue_select;

  always_comb begin
    for (int collector = 0; collector < COLLECTORS; collector++) begin
      warp_match[collector] = free[collector] && last_warp_next[collector] && warp[collector] == new_warp;
    end
  end

  // Without a warp match an idle collector is taken first, and the issuing one
  // only when none is idle, so the latches of the warp that just issued stay
  // for its next instruction.
  assign choice = |warp_match ? lowest(warp_match) : ~&busy ? lowest(~busy) : issue_select;
  assign allocate = disp_valid ? choice : '0;

  // source compares
  logic [2:0]            wb_source;
  logic [2:0]            lret_source;
  logic [2:0]            hit;
  logic [2:0]            miss;
  logic [2:0][ENTRIES-1:0] new_wait;
  logic [SLOTS-1:0]      latch_match;
  logic [SLOTS-1:0]      wb_match;
  logic [SLOTS-1:0]      lret_match;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      wb_source[slot] = wb_valid && wb_addr == new_source[slot];
      lret_source[slot] = lret_valid && lret_addr == new_source[slot];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      latch_match[slot] = latch_valid[slot] && source[slot] == new_source[slot % 3];
      wb_match[slot] = source[slot] == wb_addr;
      lret_match[slot] = source[slot] == lret_addr;
    end
  end

  // A write in a port register cancels a hit on its register, since the latch
  // it clears in this cycle still reads valid here. A valid latch never has a
  // write to its register in the buffer, so the wait mask of a source needs no
  // qualification by the miss, which keeps the hit out of that path.
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      hit[slot] = 1'b0;
      for (int collector = 0; collector < COLLECTORS; collector++) begin
        if (choice[collector] && latch_match[3*collector + slot])
          hit[slot] = 1'b1;
      end
      hit[slot] = hit[slot] & new_valid[slot] & ~wb_source[slot] & ~lret_source[slot];
      miss[slot] = new_valid[slot] & ~hit[slot];
      for (int entry = 0; entry < ENTRIES; entry++) begin
        new_wait[slot][entry] = new_valid[slot] & ((entry_live[entry] && entry_address[entry] == new_source[slot]) | (wb_fill[entry] & wb_source[slot]) | (lret_fill[entry] & lret_source[slot]));
      end
    end
  end

  // next slot state
  logic [COLLECTORS-1:0]       busy_next;
  logic [SLOTS-1:0]            pending_next;
  logic [SLOTS-1:0][ENTRIES-1:0] wait_next;
  logic [SLOTS-1:0]            latch_next;
  logic [SLOTS-1:0]            request_next;

  assign busy_next = allocate | (busy & ~issue_select);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (allocate[slot / 3]) begin
        pending_next[slot] = miss[slot % 3];
        wait_next[slot] = new_wait[slot % 3];
        latch_next[slot] = new_reuse[slot % 3] & new_valid[slot % 3];
      end else begin
        pending_next[slot] = pending[slot] & ~reading[slot];
        wait_next[slot] = wait_mask[slot] & ~write_grant;
        latch_next[slot] = latch_valid[slot] & ~(wb_valid & wb_match[slot]) & ~(lret_valid & lret_match[slot]);
      end
      request_next[slot] = pending_next[slot] & ~read_grant[slot] & ~|wait_next[slot];
    end
  end

  // source addresses for the arbiters and the crossbar
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_address[slot] = source[slot][9:2];
    end
  end

  // Unread sources of busy collectors on a port register's address, which a
  // write filled from that port must not overtake
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      wb_readers[slot] = busy[slot / 3] & pending[slot] & ~reading[slot] & ~read_grant[slot] & wb_match[slot];
      lret_readers[slot] = busy[slot / 3] & pending[slot] & ~reading[slot] & ~read_grant[slot] & lret_match[slot];
    end
  end

  always_comb begin
    waiting = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      waiting = waiting | wait_next[slot];
    end
  end

  // age matrix, upper triangle stored
  logic [PAIRS-1:0] age_next;

  always_comb begin
    for (int first = 0; first < COLLECTORS; first++) begin
      for (int second = first + 1; second < COLLECTORS; second++) begin
        if (allocate[first])
          age_next[pair(first, second)] = 1'b0;
        else if (allocate[second])
          age_next[pair(first, second)] = 1'b1;
        else
          age_next[pair(first, second)] = age[pair(first, second)];
      end
    end
  end

  logic [COLLECTORS-1:0][COLLECTORS-1:0] older_next;

  for (genvar first = 0; first < COLLECTORS; first++) begin : g_older
    for (genvar second = 0; second < COLLECTORS; second++) begin : g_pair
      if (first < second) begin : g_upper
        assign older[first][second] = age[pair(first, second)];
        assign older_next[first][second] = age_next[pair(first, second)];
      end else if (first > second) begin : g_lower
        assign older[first][second] = ~age[pair(second, first)];
        assign older_next[first][second] = ~age_next[pair(second, first)];
      end else begin : g_diagonal
        assign older[first][second] = 1'b0;
        assign older_next[first][second] = 1'b0;
      end
    end
  end

  // issue select for the next cycle
  logic [COLLECTORS-1:0] ready_next;
  logic [COLLECTORS-1:0] issue_next;

  always_comb begin
    for (int collector = 0; collector < COLLECTORS; collector++) begin
      ready_next[collector] = busy_next[collector] & ~|pending_next[3*collector +: 3];
    end
    for (int collector = 0; collector < COLLECTORS; collector++) begin
      issue_next[collector] = ready_next[collector];
      for (int other = 0; other < COLLECTORS; other++) begin
        if (ready_next[other] && older_next[other][collector])
          issue_next[collector] = 1'b0;
      end
    end
  end

  // The last collector of a warp is unique: an issue takes the mark from every
  // other collector whose last instruction was of the same warp.
  logic [3:0]            issue_warp;

  always_comb begin
    issue_warp = '0;
    for (int collector = 0; collector < COLLECTORS; collector++) begin
      if (issue_select[collector])
        issue_warp = issue_warp | warp[collector];
    end
    for (int collector = 0; collector < COLLECTORS; collector++) begin
      last_warp_next[collector] = issue_select[collector] | (last_warp_valid[collector] & ~(|issue_select && warp[collector] == issue_warp));
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      last_warp_valid <= '0;
      issue_select <= '0;
      latch_valid <= '0;
      pending <= '0;
      request <= '0;
      reading <= '0;
      wait_mask <= '0;
      age <= '0;
    end else begin
      busy <= busy_next;
      last_warp_valid <= last_warp_next;
      issue_select <= issue_next;
      latch_valid <= bist_run ? '0 : latch_next;
      pending <= pending_next;
      request <= request_next;
      reading <= read_grant;
      wait_mask <= wait_next;
      age <= age_next;
    end
  end

  // descriptor registers, gated per collector
  // A collector allocated in its issue cycle loads here at the end of that
  // cycle, so the issue mux still reads its old tag, and its slots load from
  // the new reads two cycles later at the earliest.
  for (genvar collector = 0; collector < COLLECTORS; collector++) begin : g_collector
    logic            collector_clk;
    logic [3:0]      collector_warp;
    logic [23:0]     collector_tag;
    logic [2:0][9:0] collector_source;
    logic [2:0][3:0] collector_bank;

    hrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[collector] | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (collector_clk)
    );

    always_ff @(posedge collector_clk) begin
      collector_warp <= new_warp;
      collector_tag <= new_tag;
      collector_source <= new_source;
      for (int slot = 0; slot < 3; slot++) begin
        collector_bank[slot] <= 4'b0001 << new_source[slot][1:0];
      end
    end

    assign warp[collector] = collector_warp;
    assign tag[collector] = collector_tag;
    assign source[3*collector +: 3] = collector_source;
    assign source_bank[3*collector +: 3] = collector_bank;
  end

  // dispatch room
  // A collector counts when it is free in the next cycle, or busy with every
  // source hit or granted by the end of this one, since it is then ready within
  // two cycles. The grants come late from the arbiters, so they are ORed in
  // last, after the rest of each slot's term is formed from earlier state.
  logic [SLOTS-1:0]      slot_settled;
  logic [COLLECTORS-1:0] counted;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_settled[slot] = ~pending_next[slot];
    end
    for (int collector = 0; collector < COLLECTORS; collector++) begin
      counted[collector] = ~busy_next[collector] | &(slot_settled[3*collector +: 3] | read_grant[3*collector +: 3]);
    end
  end

  always_comb begin
    room_two = 1'b0;
    for (int first = 0; first < COLLECTORS; first++) begin
      for (int second = first + 1; second < COLLECTORS; second++) begin
        room_two = room_two | (counted[first] & counted[second]);
      end
    end
  end

  assign room_one = |counted;
  assign idle = ~|busy;

endmodule
