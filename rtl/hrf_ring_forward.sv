// Ring forwarding stage
//
// Every byte leaves one ring clock after it arrives. The stage has no reset and
// tracks frames itself: it arms on an idle cycle and reads the next byte as the
// hop byte. A reply or a request with a nonzero hop count passes, the request
// with its count decremented. A request with a hop count of zero is ours: its
// bytes are replaced by the reply, and a frame taken while the command unit is
// in reset is dropped without executing anything.
module hrf_ring_forward (
  input  logic       ring_clock,
  input  logic       command_reset,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic [7:0] read_data,
  output logic       take_address,
  output logic       take_write
);

  // byte positions inside a taken frame
  localparam logic [2:0] COMMAND_BYTE = 3'd1;
  localparam logic [2:0] ADDRESS_BYTE = 3'd2;
  localparam logic [2:0] DATA_BYTE = 3'd3;
  localparam logic [2:0] PAST_FRAME = 3'd4;

  logic       armed;
  logic       taking;
  logic [2:0] position;
  logic       discard;
  logic       frame_read;
  logic       frame_write;
  logic       out_valid;
  logic [7:0] out_data;

  logic       hop_byte;
  logic       frame_byte;
  logic       take_frame;
  logic       drop;
  logic       next_valid;
  logic [7:0] next_data;

  // frame tracking
  assign hop_byte = ring_in_valid & armed;
  assign frame_byte = ring_in_valid & ~armed & taking;
  assign take_frame = hop_byte & ~ring_in_data[7] & (ring_in_data[6:0] == 7'd0);
  assign drop = command_reset | (frame_byte & discard);

  always_ff @(posedge ring_clock) begin
    armed <= ~ring_in_valid;

    if (!ring_in_valid)
      taking <= 1'b0;
    else if (hop_byte)
      taking <= take_frame;

    if (hop_byte)
      position <= COMMAND_BYTE;
    else if (frame_byte && position != PAST_FRAME)
      position <= position + 3'd1;

    if (hop_byte)
      discard <= command_reset;
    else if (frame_byte)
      discard <= discard | command_reset;

    if (frame_byte && position == COMMAND_BYTE) begin
      frame_read <= ring_in_data == 8'h01;
      frame_write <= ring_in_data == 8'h02;
    end
  end

  // strobes to the command unit
  assign take_address = frame_byte & (position == ADDRESS_BYTE) & ~drop;
  assign take_write = frame_byte & (position == DATA_BYTE) & frame_write & ~drop;

  // byte replacement
  always_comb begin
    next_valid = ring_in_valid;
    next_data = ring_in_data;
    if (take_frame) begin
      next_valid = ~command_reset;
      next_data = 8'h80;
    end else if (hop_byte && !ring_in_data[7]) begin
      next_data = ring_in_data - 8'd1;
    end else if (frame_byte) begin
      next_valid = ~drop & (position != PAST_FRAME);
      if (position == DATA_BYTE && frame_read)
        next_data = read_data;
    end
  end

  always_ff @(posedge ring_clock) begin
    out_valid <= next_valid;
    out_data <= next_data;
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

endmodule
