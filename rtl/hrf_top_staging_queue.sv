// Staging queues of the load-return stage, one 32-entry queue a quadrant
//
// The data of entry quad*32 + pointer lives in the staging macros and its
// register address and mask in flops here. The write side takes one head word
// a cycle, round robin between the channels whose head's queue has room, and the
// read side issues one entry a cycle, round robin among quadrants with a
// non-empty queue and a credit. Both reach the macros one cycle later, through
// the input registers beside them. A word written from cycle w can be read from
// w+1 at the earliest, because its queue's occupied flag counts it only then, so
// that read reaches the macros at the end of w+2, after the write.
module hrf_top_staging_queue (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [1:0]           head_valid,
  input  logic [1:0][1:0]      head_quad,
  input  logic [1:0][9:0]      head_addr,
  input  logic [1:0][15:0]     head_mask,
  input  logic [1:0][511:0]    head_data,
  output logic [1:0]           pop,

  output logic                 write_enable,
  output logic [6:0]           write_address,
  output logic [511:0]         write_data,

  input  logic [3:0]           credit_available,
  output logic                 read_enable,
  output logic [6:0]           read_address,
  output logic [1:0]           read_quad,
  output logic [9:0]           issued_addr,
  output logic [15:0]          issued_mask,

  output logic                 empty
);

  logic [4:0] write_pointer [4];
  logic [4:0] read_pointer [4];
  logic [5:0] count [4];
  logic [3:0] occupied;
  logic [3:0] full;
  logic       last_channel;
  logic [1:0] last_quad;

  logic [1:0]  eligible;
  logic [1:0]  grant;
  logic        write_channel;
  logic [1:0]  write_quad;
  logic [3:0]  candidate;
  logic [3:0]  read_grant;
  logic [1:0]  read_choice;
  logic [6:0]  channel_address [2];
  logic [3:0]  push;
  logic [3:0]  take;
  logic [5:0]  count_next [4];
  logic [25:0] entry_info [128];
  logic [25:0] queue_head_info [4];
  logic [25:0] head_info [4];
  logic [1:0]  issued_choice;

  // write arbitration
  // The staging address of each channel's head is formed beside the grant,
  // which then only selects one, to keep the path to the macros' address
  // registers short.
  assign eligible[0] = head_valid[0] & ~full[head_quad[0]];
  assign eligible[1] = head_valid[1] & ~full[head_quad[1]];
  assign grant[0] = eligible[0] & (~eligible[1] | last_channel);
  assign grant[1] = eligible[1] & (~eligible[0] | ~last_channel);
  assign pop = grant;

  assign write_enable = |grant;
  assign write_channel = grant[1];
  assign write_quad = head_quad[write_channel];
  assign channel_address[0] = {head_quad[0], write_pointer[head_quad[0]]};
  assign channel_address[1] = {head_quad[1], write_pointer[head_quad[1]]};
  assign write_address = channel_address[write_channel];
  assign write_data = head_data[write_channel];

  // read arbitration, the quadrant after the last one served goes first
  assign candidate = occupied & credit_available;

  // The grant is one-hot and selects the read pointer directly, because the
  // macros' read address registers end the latest path of the stage.
  always_comb begin
    read_grant = 4'd0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (candidate[last_quad + 2'(offset)])
        read_grant = 4'd1 << (last_quad + 2'(offset));
    end
  end

  always_comb begin
    read_address = 7'd0;
    read_choice = 2'd0;
    for (int quad = 0; quad < 4; quad++) begin
      if (read_grant[quad]) begin
        read_address = read_address | {2'(quad), read_pointer[quad]};
        read_choice = read_choice | 2'(quad);
      end
    end
  end

  assign read_enable = |read_grant;
  assign read_quad = read_choice;

  // queue state
  // Count steps are chosen by push and take at the end of the path, because
  // both come late out of the arbiters. The occupied and full flags are
  // registered from the next count, so the arbiters start from flops.
  always_comb begin
    for (int quad = 0; quad < 4; quad++) begin
      push[quad] = write_enable & (write_quad == 2'(quad));
      take[quad] = read_grant[quad];
      case ({push[quad], take[quad]})
        2'b10: count_next[quad] = count[quad] + 6'd1;
        2'b01: count_next[quad] = count[quad] - 6'd1;
        default: count_next[quad] = count[quad];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_channel <= 1'b0;
      last_quad <= 2'd3;
      for (int quad = 0; quad < 4; quad++) begin
        write_pointer[quad] <= 5'd0;
        read_pointer[quad] <= 5'd0;
        count[quad] <= 6'd0;
      end
      occupied <= 4'd0;
      full <= 4'd0;
    end else begin
      if (write_enable)
        last_channel <= write_channel;
      if (read_enable)
        last_quad <= read_choice;
      for (int quad = 0; quad < 4; quad++) begin
        if (push[quad])
          write_pointer[quad] <= write_pointer[quad] + 5'd1;
        if (take[quad])
          read_pointer[quad] <= read_pointer[quad] + 5'd1;
        count[quad] <= count_next[quad];
        occupied[quad] <= count_next[quad] != 6'd0;
        full[quad] <= count_next[quad][5];
      end
    end
  end

  // register address and mask of each entry
  for (genvar entry = 0; entry < 128; entry++) begin : g_entry
    hrf_top_gated_register #(
      .WIDTH       (26),
      .SLICE_WIDTH (26)
    ) u_info (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  ((write_enable & (write_address == 7'(entry))) | ~rst_n),
      .d       ({head_addr[write_channel], head_mask[write_channel]}),
      .q       (entry_info[entry])
    );
  end

  // Address and mask of the entry being read. Every queue's head is looked up
  // from its read pointer and registered in the read cycle, apart from the
  // arbiter, and the registered choice picks one in the next cycle.
  always_comb begin
    for (int quad = 0; quad < 4; quad++)
      queue_head_info[quad] = entry_info[{2'(quad), read_pointer[quad]}];
  end

  always_ff @(posedge clk) begin
    for (int quad = 0; quad < 4; quad++)
      head_info[quad] <= queue_head_info[quad];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      issued_choice <= 2'd0;
    else
      issued_choice <= read_choice;
  end

  assign {issued_addr, issued_mask} = head_info[issued_choice];

  assign empty = ~(|occupied);

endmodule
