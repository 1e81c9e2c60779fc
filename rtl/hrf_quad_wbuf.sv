// Write buffer of twelve entries, 0 to 7 for the ALU port and 8 to 11 for loads
//
// An entry fills from its port register and drains into its bank through the
// bank arbiter, once no older instruction still has to read its register
// (older_readers) and no older entry holds the same register (blocked). A
// partial entry first reads its bank, one entry at a time (the merge owner), and
// merges the read word by lane before its full write. The owner is the oldest
// eligible urgent partial entry, or without one the oldest eligible partial
// entry. It keeps ownership until its merge read is granted, unless it is not
// urgent while an eligible partial entry is, which then takes ownership. So an
// urgent partial entry never waits behind the merge of one that is not urgent.
// We hand the arbiters next cycle's requests, so that they can register their
// write candidates.
module hrf_quad_wbuf #(
  parameter int COLLECTORS = 4,
  parameter int WB_ENTRIES = 8,
  parameter int LRET_ENTRIES = 4,
  localparam int ENTRIES = WB_ENTRIES + LRET_ENTRIES
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  input  logic                          wb_valid,
  input  logic [9:0]                    wb_addr,
  input  logic [15:0]                   wb_mask,
  input  logic [511:0]                  wb_data,
  input  logic                          lret_valid,
  input  logic [9:0]                    lret_addr,
  input  logic [15:0]                   lret_mask,
  input  logic [511:0]                  lret_data,

  input  logic [3*COLLECTORS-1:0]       wb_readers,
  input  logic [3*COLLECTORS-1:0]       lret_readers,
  input  logic [3*COLLECTORS-1:0]       read_grant,
  input  logic [ENTRIES-1:0]            waiting,

  input  logic [ENTRIES-1:0]            write_grant,
  input  logic [ENTRIES-1:0]            merge_grant,
  input  logic [3:0][ENTRIES-1:0]       write_select,
  input  logic [3:0][511:0]             bank_data,
  output logic [3:0][511:0]             write_data,

  output logic [ENTRIES-1:0]            live,
  output logic [ENTRIES-1:0][9:0]       address,
  output logic [ENTRIES-1:0]            wb_fill,
  output logic [ENTRIES-1:0]            lret_fill,

  output logic [ENTRIES-1:0]            request,
  output logic [ENTRIES-1:0]            urgent,
  output logic [ENTRIES-1:0]            partial,
  output logic [ENTRIES-1:0][9:0]       request_address,
  output logic [ENTRIES-1:0][ENTRIES-1:0] older,

  output logic                          room_one,
  output logic                          room_two,
  output logic                          empty,
  output logic                          credits_home,
  output logic                          lret_credit
);

  localparam int SLOTS = 3 * COLLECTORS;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair(int first, int second);
    return first * ENTRIES - (first * (first + 1)) / 2 + (second - first - 1);
  endfunction

  function automatic logic [WB_ENTRIES-1:0] lowest_wb(logic [WB_ENTRIES-1:0] candidates);
    return candidates & (~candidates + 1'b1);
  endfunction

  function automatic logic [LRET_ENTRIES-1:0] lowest_lret(logic [LRET_ENTRIES-1:0] candidates);
    return candidates & (~candidates + 1'b1);
  endfunction

  logic [ENTRIES-1:0]                 valid;
  logic [ENTRIES-1:0][15:0]           mask;
  logic [ENTRIES-1:0][511:0]          data;
  logic [ENTRIES-1:0][SLOTS-1:0]      older_readers;
  logic [ENTRIES-1:0][ENTRIES-1:0]    blocked;
  logic [ENTRIES-1:0]                 merge_load;
  logic [ENTRIES-1:0]                 owner;
  logic [1:0]                         merge_bank;
  logic [PAIRS-1:0]                   age;
  logic [2:0]                         owed;

  logic [ENTRIES-1:0]                 fill;
  logic [ENTRIES-1:0][9:0]            fill_address;
  logic [ENTRIES-1:0]                 valid_next;
  logic [ENTRIES-1:0][SLOTS-1:0]      older_readers_next;
  logic [ENTRIES-1:0][ENTRIES-1:0]    blocked_next;
  logic [ENTRIES-1:0]                 partial_now;
  logic [ENTRIES-1:0]                 partial_next;
  logic [ENTRIES-1:0]                 eligible_now;
  logic [ENTRIES-1:0]                 owner_next;
  logic [PAIRS-1:0]                   age_next;
  logic [ENTRIES-1:0][ENTRIES-1:0]    older_now;
  logic [511:0]                       merge_data;
  logic                               same_address;

  // fill selection
  assign wb_fill = {{LRET_ENTRIES{1'b0}}, wb_valid ? lowest_wb(~valid[WB_ENTRIES-1:0]) : {WB_ENTRIES{1'b0}}};
  assign lret_fill = {lret_valid ? lowest_lret(~valid[ENTRIES-1:WB_ENTRIES]) : {LRET_ENTRIES{1'b0}}, {WB_ENTRIES{1'b0}}};
  assign fill = wb_fill | lret_fill;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_fill_address
    assign fill_address[entry] = (entry < WB_ENTRIES) ? wb_addr : lret_addr;
  end

  assign same_address = wb_addr == lret_addr;

  // payload
  assign merge_data = bank_data[merge_bank];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    hrf_quad_entry u_entry (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .fill         (fill[entry]),
      .fill_address (fill_address[entry]),
      .fill_mask    ((entry < WB_ENTRIES) ? wb_mask : lret_mask),
      .fill_data    ((entry < WB_ENTRIES) ? wb_data : lret_data),
      .merge        (merge_load[entry]),
      .merge_data   (merge_data),
      .address      (address[entry]),
      .mask         (mask[entry]),
      .data         (data[entry])
    );
  end

  // per-bank write data
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_data[bank] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (write_select[bank][entry])
          write_data[bank] = write_data[bank] | data[entry];
      end
    end
  end

  // age matrix, upper triangle stored
  for (genvar first = 0; first < ENTRIES; first++) begin : g_older
    for (genvar second = 0; second < ENTRIES; second++) begin : g_pair
      if (first < second) begin : g_upper
        assign older_now[first][second] = age[pair(first, second)];
        assign older[first][second] = age_next[pair(first, second)];
      end else if (first > second) begin : g_lower
        assign older_now[first][second] = ~age[pair(second, first)];
        assign older[first][second] = ~age_next[pair(second, first)];
      end else begin : g_diagonal
        assign older_now[first][second] = 1'b0;
        assign older[first][second] = 1'b0;
      end
    end
  end

  // When both ports fill in one cycle, the ALU entry is the older one.
  always_comb begin
    for (int first = 0; first < ENTRIES; first++) begin
      for (int second = first + 1; second < ENTRIES; second++) begin
        if (fill[first] && fill[second])
          age_next[pair(first, second)] = 1'b1;
        else if (fill[first])
          age_next[pair(first, second)] = 1'b0;
        else if (fill[second])
          age_next[pair(first, second)] = 1'b1;
        else
          age_next[pair(first, second)] = age[pair(first, second)];
      end
    end
  end

  // next entry state
  assign live = valid & ~write_grant;
  assign valid_next = fill | live;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (fill[entry])
        older_readers_next[entry] = (entry < WB_ENTRIES) ? wb_readers : lret_readers;
      else
        older_readers_next[entry] = older_readers[entry] & ~read_grant;

      for (int other = 0; other < ENTRIES; other++) begin
        if (other == entry)
          blocked_next[entry][other] = 1'b0;
        else if (fill[entry])
          blocked_next[entry][other] = (live[other] && address[other] == fill_address[entry]) || (entry >= WB_ENTRIES && wb_fill[other] && same_address);
        else
          blocked_next[entry][other] = blocked[entry][other] & live[other];
      end
    end
  end

  // The merge owner is chosen from this cycle's state, so a partial entry may
  // start its merge read from the second cycle after it fills. Urgency here is
  // this cycle's: the registered waiting bits and the full ports, so that the
  // choice between urgent and other entries adds no input that arrives late in
  // the cycle.
  logic [ENTRIES-1:0] owner_pool;
  logic [ENTRIES-1:0] owner_oldest;
  logic [ENTRIES-1:0] waiting_now;
  logic [ENTRIES-1:0] urgent_now;
  logic [ENTRIES-1:0] urgent_pool;
  logic [ENTRIES-1:0] urgent_oldest;
  logic               owner_keeps;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      partial_now[entry] = ~&mask[entry];
      eligible_now[entry] = valid[entry] & ~|older_readers[entry] & ~|blocked[entry] & ~merge_load[entry];
      if (fill[entry])
        partial_next[entry] = (entry < WB_ENTRIES) ? ~&wb_mask : ~&lret_mask;
      else
        partial_next[entry] = partial_now[entry] & ~merge_load[entry];
    end
  end

  assign owner_pool = eligible_now & partial_now & ~merge_grant;

  // Only the owner can be granted a merge read, so the urgent candidates other
  // than the owner need no term of this cycle's grants.
  assign urgent_now = waiting_now | {{LRET_ENTRIES{&valid[ENTRIES-1:WB_ENTRIES]}}, {WB_ENTRIES{&valid[WB_ENTRIES-1:0]}}};
  assign urgent_pool = eligible_now & partial_now & urgent_now & ~owner;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      owner_oldest[entry] = owner_pool[entry];
      urgent_oldest[entry] = urgent_pool[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (owner_pool[other] && older_now[other][entry])
          owner_oldest[entry] = 1'b0;
        if (urgent_pool[other] && older_now[other][entry])
          urgent_oldest[entry] = 1'b0;
      end
    end
  end

  // The owner keeps ownership until its merge read is granted, unless it is not
  // urgent and an urgent partial entry is eligible.
  assign owner_keeps = |(owner & ~merge_grant) & (|(owner & urgent_now) | ~|urgent_pool);
  assign owner_next = owner_keeps ? owner : (|urgent_pool ? urgent_oldest : owner_oldest);

  // next cycle's requests for the arbiters
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      request[entry] = valid_next[entry] & ~|older_readers_next[entry] & ~|blocked_next[entry] & ~merge_grant[entry] & (~partial_next[entry] | owner_next[entry]);
      request_address[entry] = fill[entry] ? fill_address[entry] : address[entry];
    end
  end

  assign urgent = waiting | {{LRET_ENTRIES{&valid_next[ENTRIES-1:WB_ENTRIES]}}, {WB_ENTRIES{&valid_next[WB_ENTRIES-1:0]}}};
  assign partial = partial_now;

  // registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      older_readers <= '0;
      blocked <= '0;
      merge_load <= '0;
      owner <= '0;
      waiting_now <= '0;
      age <= '0;
    end else begin
      valid <= valid_next;
      older_readers <= older_readers_next;
      blocked <= blocked_next;
      merge_load <= merge_grant;
      owner <= owner_next;
      waiting_now <= waiting;
      age <= age_next;
    end
  end

  // bank of the owner, for the merge in the cycle after its read
  logic [1:0] owner_bank;

  always_comb begin
    owner_bank = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (owner[entry])
        owner_bank = owner_bank | address[entry][1:0];
    end
  end

  always_ff @(posedge clk) begin
    merge_bank <= owner_bank;
  end

  // load-return credits, one pulse per freed entry
  logic [2:0] freed;
  logic [2:0] owed_total;
  logic       credit_next;

  always_comb begin
    freed = '0;
    for (int entry = WB_ENTRIES; entry < ENTRIES; entry++) begin
      freed = freed + 3'(write_grant[entry]);
    end
  end

  assign owed_total = owed + freed;
  assign credit_next = owed_total != 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= 3'd0;
      lret_credit <= 1'b0;
    end else begin
      owed <= owed_total - 3'(credit_next);
      lret_credit <= credit_next;
    end
  end

  // port 0 room for the ready
  logic [WB_ENTRIES-1:0] free_next;

  assign free_next = ~valid_next[WB_ENTRIES-1:0];
  assign room_one = |free_next;
  assign room_two = (free_next & (free_next - 1'b1)) != '0;

  assign empty = ~|valid;
  assign credits_home = owed == 3'd0 && !lret_credit;

endmodule
