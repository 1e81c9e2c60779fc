// Ring command unit and register map
//
// The forwarding stage strobes take_address on the address byte of a frame
// taken by this node and take_write on the data byte of a write. A read's data
// byte is looked up from the address byte and registered, ready for the data
// byte one cycle later. A write of CTRL launches START or REFRESH toward the
// main domain unless the previous command is still in its handshake.
module hrf_ring_command (
  input  logic        ring_clock,
  input  logic        ring_reset_n,

  input  logic [7:0]  ring_in_data,
  input  logic        take_address,
  input  logic        take_write,
  output logic [7:0]  read_data,

  input  logic        status_done,
  input  logic        status_busy,
  input  logic [71:0] result_fail,

  input  logic        command_busy,
  output logic        command_launch,
  output logic        command_start
);

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] RESULT0 = 8'h02;
  localparam logic [7:0] ID = 8'h0b;
  localparam logic [7:0] ID_VALUE = 8'h48;

  logic       control_selected;
  logic [7:0] lookup;

  // read lookup
  always_comb begin
    lookup = 8'h00;
    if (ring_in_data == STATUS)
      lookup = {4'h0, |result_fail, status_busy, status_done, command_busy};
    if (ring_in_data == ID)
      lookup = ID_VALUE;
    for (int index = 0; index < 9; index++) begin
      if (ring_in_data == RESULT0 + 8'(index))
        lookup = result_fail[8*index +: 8];
    end
  end

  always_ff @(posedge ring_clock) begin
    if (take_address)
      read_data <= lookup;
  end

  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n)
      control_selected <= 1'b0;
    else if (take_address)
      control_selected <= ring_in_data == CTRL;
  end

  // CTRL write
  assign command_launch = take_write & control_selected & ~command_busy & (ring_in_data[0] | ring_in_data[1]);
  assign command_start = ring_in_data[0];

endmodule
