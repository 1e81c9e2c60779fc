// Arbiter of one bank: one access a cycle to its four macros
//
// The read goes to the oldest collector with a requesting slot in this bank
// (lowest slot first), chosen from the collectors' registered request bits.
// The write candidate, the oldest urgent entry of this bank or else its oldest
// entry, is chosen a cycle ahead from the write buffer's next state and
// registered one-hot. Its address, merge phase and data are then muxed from the
// entry's own registers, so only flops feed the write side of the macro inputs.
// Reads win over writes unless the write is urgent and a read already kept it
// from the bank in the previous cycle, and a partial entry's access is its
// merge read.
module hrf_quad_arbiter #(
  parameter int COLLECTORS = 4,
  parameter int ENTRIES = 12,
  parameter int BANK = 0
) (
  input  logic                                  clk,
  input  logic                                  reset_n,

  input  logic [3*COLLECTORS-1:0]               read_request,
  input  logic [3*COLLECTORS-1:0][3:0]          read_bank,
  input  logic [3*COLLECTORS-1:0][7:0]          read_address,
  input  logic [COLLECTORS-1:0][COLLECTORS-1:0] collector_older,

  input  logic [ENTRIES-1:0]                    write_request,
  input  logic [ENTRIES-1:0]                    write_urgent,
  input  logic [ENTRIES-1:0][9:0]               write_address,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]       entry_older,
  input  logic [ENTRIES-1:0][9:0]               entry_address,
  input  logic [ENTRIES-1:0]                    entry_partial,

  output logic [3*COLLECTORS-1:0]               read_grant,
  output logic [ENTRIES-1:0]                    write_grant,
  output logic [ENTRIES-1:0]                    merge_grant,
  output logic [ENTRIES-1:0]                    write_select,

  output logic                                  chip_enable,
  output logic                                  write_enable,
  output logic [7:0]                            address
);

  localparam int SLOTS = 3 * COLLECTORS;

  // reads of this bank
  logic [SLOTS-1:0]      slot_request;
  logic [COLLECTORS-1:0] collector_request;
  logic [COLLECTORS-1:0] collector_first;
  logic [SLOTS-1:0]      read_select;
  logic [7:0]            read_entry;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_request[slot] = read_request[slot] & read_bank[slot][BANK];
    end
    for (int collector = 0; collector < COLLECTORS; collector++) begin
      collector_request[collector] = |slot_request[3*collector +: 3];
    end
    for (int collector = 0; collector < COLLECTORS; collector++) begin
      collector_first[collector] = collector_request[collector];
      for (int other = 0; other < COLLECTORS; other++) begin
        if (collector_request[other] && collector_older[other][collector])
          collector_first[collector] = 1'b0;
      end
    end
    for (int collector = 0; collector < COLLECTORS; collector++) begin
      read_select[3*collector] = collector_first[collector] & slot_request[3*collector];
      read_select[3*collector+1] = collector_first[collector] & slot_request[3*collector+1] & ~slot_request[3*collector];
      read_select[3*collector+2] = collector_first[collector] & slot_request[3*collector+2] & ~slot_request[3*collector+1] & ~slot_request[3*collector];
    end
    read_entry = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (read_select[slot])
        read_entry = read_entry | read_address[slot];
    end
  end

  // write candidate for the next cycle
  logic [ENTRIES-1:0] entry_request;
  logic [ENTRIES-1:0] urgent_request;
  logic [ENTRIES-1:0] urgent_first;
  logic [ENTRIES-1:0] any_first;
  logic [ENTRIES-1:0] select_next;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_request[entry] = write_request[entry] && write_address[entry][1:0] == 2'(BANK);
    end
  end

  assign urgent_request = entry_request & write_urgent;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      urgent_first[entry] = urgent_request[entry];
      any_first[entry] = entry_request[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (entry_older[other][entry] && urgent_request[other])
          urgent_first[entry] = 1'b0;
        if (entry_older[other][entry] && entry_request[other])
          any_first[entry] = 1'b0;
      end
    end
  end

  assign select_next = |urgent_request ? urgent_first : any_first;

  logic write_valid;
  logic write_first;
  logic write_yielded;
  logic take_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_first <= 1'b0;
      write_select <= '0;
    end else begin
      write_valid <= |entry_request;
      write_first <= |urgent_request;
      write_select <= select_next;
    end
  end

  // An urgent write yields to a read for one cycle before it takes the bank.
  // The read that waits for it is late already, and taking the bank from a
  // younger collector's read would make a second instruction late, which is
  // what costs an issue slot.
  always_ff @(posedge clk) begin
    if (!reset_n)
      write_yielded <= 1'b0;
    else
      write_yielded <= write_valid & write_first & ~take_write;
  end

  // candidate's entry and merge phase
  logic       write_merge;
  logic [7:0] write_entry;

  always_comb begin
    write_merge = 1'b0;
    write_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (write_select[entry]) begin
        write_merge = write_merge | entry_partial[entry];
        write_entry = write_entry | entry_address[entry][9:2];
      end
    end
  end

  // grant
  logic take_read;

  assign take_write = write_valid & ((write_first & write_yielded) | ~|slot_request);
  assign take_read = |slot_request & ~take_write;

  assign chip_enable = take_write | take_read;
  assign write_enable = take_write & ~write_merge;
  assign address = take_write ? write_entry : read_entry;

  assign read_grant = take_read ? read_select : '0;
  assign write_grant = (take_write & ~write_merge) ? write_select : '0;
  assign merge_grant = (take_write & write_merge) ? write_select : '0;

endmodule
