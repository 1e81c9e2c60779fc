// Two-entry input buffer of one load-return channel
//
// The entries are the channel's port registers and load straight from the
// pins, the wide fields through their clock gates. Ready is registered and high
// only when an entry is sure to be free in the next cycle, so no handshake
// depends on the same cycle's valid.
module hrf_top_input_buffer (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_quad,
  input  logic [9:0]   in_addr,
  input  logic [15:0]  in_mask,
  input  logic [511:0] in_data,

  output logic         head_valid,
  output logic [1:0]   head_quad,
  output logic [9:0]   head_addr,
  output logic [15:0]  head_mask,
  output logic [511:0] head_data,
  input  logic         pop,
  output logic         empty
);

  logic [1:0] entry_valid;
  logic       write_pointer;
  logic       read_pointer;
  logic       ready;
  logic       accept;
  logic [1:0] next_valid;
  logic [1:0] load;

  logic [1:0]   quad [2];
  logic [537:0] word [2];

  assign accept = in_valid & ready;

  // The quadrant field steers the staging write, so it has a reset and no
  // unknown reaches the arbiter or the macro address after a reset.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign load[entry] = accept & (write_pointer == 1'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n)
        quad[entry] <= 2'd0;
      else if (load[entry])
        quad[entry] <= in_quad;
    end

    hrf_top_gated_register #(
      .WIDTH       (538),
      .SLICE_WIDTH (68)
    ) u_word (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (load[entry] | ~rst_n),
      .d       ({in_addr, in_mask, in_data}),
      .q       (word[entry])
    );
  end

  // pointers and ready
  always_comb begin
    next_valid = entry_valid;
    if (pop)
      next_valid[read_pointer] = 1'b0;
    if (accept)
      next_valid[write_pointer] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      entry_valid <= next_valid;
      if (accept)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      ready <= 1'b0;
    else
      ready <= ~(&next_valid) & ~hold;
  end

  assign in_ready = ready;

  // head of the queue
  assign head_valid = entry_valid[read_pointer];
  assign head_quad = quad[read_pointer];
  assign {head_addr, head_mask, head_data} = word[read_pointer];
  assign empty = ~(|entry_valid);

endmodule
