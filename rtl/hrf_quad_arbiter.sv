// Arbiter of one bank: one access a cycle to its four macros
//
// Each cycle we register two candidates from next cycle's requests, the read of
// the oldest collector with a requesting slot in this bank (lowest slot first)
// and the write buffer entry that would go first (the oldest urgent one, else
// the oldest). The grant then only picks between them, reads first unless the
// write is urgent, so the macro pins are two gates from the candidate registers.
// A partial entry's access is its merge read.
module hrf_quad_arbiter #(
  parameter int COLLECTORS = 4
) (
  input  logic                                  clk,
  input  logic                                  reset_n,

  input  logic [3*COLLECTORS-1:0]               read_request,
  input  logic [3*COLLECTORS-1:0][7:0]          read_address,
  input  logic [COLLECTORS-1:0][COLLECTORS-1:0] collector_older,
  input  logic [COLLECTORS-1:0]                 allocate,
  input  logic [2:0]                            new_request,
  input  logic [2:0][7:0]                       new_address,

  input  logic [7:0]                            write_request,
  input  logic [7:0]                            fill_request,
  input  logic [7:0]                            write_urgent,
  input  logic [7:0]                            write_partial,
  input  logic [7:0][7:0]                       write_address,
  input  logic [1:0][7:0]                       fill_address,
  input  logic [7:0][7:0]                       entry_older,

  output logic [3*COLLECTORS-1:0]               read_grant,
  output logic [7:0]                            write_grant,
  output logic [7:0]                            merge_grant,
  output logic [7:0]                            write_select,

  output logic                                  chip_enable,
  output logic                                  write_enable,
  output logic [7:0]                            address
);

  localparam int SLOTS = 3 * COLLECTORS;

  logic             read_valid;
  logic [SLOTS-1:0] read_select;
  logic [7:0]       read_entry;
  logic             write_valid;
  logic             write_first;
  logic             write_merge;
  logic [7:0]       write_entry;

  // Read candidate. A collector allocated this cycle is the youngest, so its
  // sources only go first when no other collector reads this bank.
  logic [COLLECTORS-1:0] collector_request;
  logic [COLLECTORS-1:0] collector_first;
  logic [SLOTS-1:0]      held_select;
  logic [7:0]            held_entry;
  logic [2:0]            new_first;
  logic [7:0]            new_entry;
  logic [SLOTS-1:0]      read_select_next;
  logic [7:0]            read_entry_next;

  always_comb begin
    for (int collector = 0; collector < COLLECTORS; collector++) begin
      collector_request[collector] = |read_request[3*collector +: 3];
    end
    for (int collector = 0; collector < COLLECTORS; collector++) begin
      collector_first[collector] = collector_request[collector];
      for (int other = 0; other < COLLECTORS; other++) begin
        if (collector_request[other] && collector_older[other][collector])
          collector_first[collector] = 1'b0;
      end
    end
    for (int collector = 0; collector < COLLECTORS; collector++) begin
      held_select[3*collector] = collector_first[collector] & read_request[3*collector];
      held_select[3*collector+1] = collector_first[collector] & read_request[3*collector+1] & ~read_request[3*collector];
      held_select[3*collector+2] = collector_first[collector] & read_request[3*collector+2] & ~read_request[3*collector+1] & ~read_request[3*collector];
    end
    held_entry = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (held_select[slot])
        held_entry = held_entry | read_address[slot];
    end

    new_first[0] = new_request[0];
    new_first[1] = new_request[1] & ~new_request[0];
    new_first[2] = new_request[2] & ~new_request[1] & ~new_request[0];
    new_entry = '0;
    for (int slot = 0; slot < 3; slot++) begin
      if (new_first[slot])
        new_entry = new_entry | new_address[slot];
    end

    if (|read_request) begin
      read_select_next = held_select;
      read_entry_next = held_entry;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        read_select_next[slot] = allocate[slot / 3] & new_first[slot % 3];
      end
      read_entry_next = new_entry;
    end
  end

  // Write candidate. Entries filled this cycle are younger than every held
  // entry, the ALU port's before the load port's.
  logic [7:0] held_urgent;
  logic [7:0] held_urgent_first;
  logic [7:0] held_any_first;
  logic [7:0] fill_urgent;
  logic [7:0] fill_first;
  logic [7:0] fill_urgent_first;
  logic [7:0] write_select_next;
  logic [7:0] write_entry_next;
  logic       urgent_next;

  assign held_urgent = write_request & write_urgent;
  assign fill_urgent = fill_request & write_urgent;

  function automatic logic [7:0] first_fill(logic [7:0] fills);
    return |fills[3:0] ? {4'b0, fills[3:0]} : fills;
  endfunction

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      held_urgent_first[entry] = held_urgent[entry];
      held_any_first[entry] = write_request[entry];
      for (int other = 0; other < 8; other++) begin
        if (entry_older[other][entry] && held_urgent[other])
          held_urgent_first[entry] = 1'b0;
        if (entry_older[other][entry] && write_request[other])
          held_any_first[entry] = 1'b0;
      end
    end
    fill_urgent_first = first_fill(fill_urgent);
    fill_first = first_fill(fill_request);

    if (|held_urgent)
      write_select_next = held_urgent_first;
    else if (|fill_urgent)
      write_select_next = fill_urgent_first;
    else if (|write_request)
      write_select_next = held_any_first;
    else
      write_select_next = fill_first;

    write_entry_next = '0;
    for (int entry = 0; entry < 8; entry++) begin
      if (write_select_next[entry] && write_request[entry])
        write_entry_next = write_entry_next | write_address[entry];
    end
    if (|(write_select_next[3:0] & fill_request[3:0]))
      write_entry_next = write_entry_next | fill_address[0];
    if (|(write_select_next[7:4] & fill_request[7:4]))
      write_entry_next = write_entry_next | fill_address[1];
  end

  assign urgent_next = |held_urgent | |fill_urgent;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_select <= '0;
      write_valid <= 1'b0;
      write_first <= 1'b0;
      write_select <= '0;
    end else begin
      read_valid <= |read_request | |new_request;
      read_select <= read_select_next;
      write_valid <= |write_request | |fill_request;
      write_first <= urgent_next;
      write_select <= write_select_next;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= read_entry_next;
    write_entry <= write_entry_next;
    write_merge <= |(write_select_next & write_partial & write_request);
  end

  // grant
  logic take_write;
  logic take_read;

  assign take_write = write_valid & (write_first | ~read_valid);
  assign take_read = read_valid & ~take_write;

  assign chip_enable = read_valid | write_valid;
  assign write_enable = take_write & ~write_merge;
  assign address = take_write ? write_entry : read_entry;

  assign read_grant = take_read ? read_select : '0;
  assign write_grant = (take_write & ~write_merge) ? write_select : '0;
  assign merge_grant = (take_write & write_merge) ? write_select : '0;

endmodule
