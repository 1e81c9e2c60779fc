// Proof model of the register file macro: the pins it acts on, and shared read data
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output wire [127:0] rd_out
);

  // The proof exposes these wires. Read data becomes an input that both copies
  // share, and a pin is compared only while the macro acts on it.
  (* keep *) wire [127:0] shared_read;
  (* keep *) wire         pin_enable = ce_in;
  (* keep *) wire         pin_write = ce_in & we_in;
  (* keep *) wire [7:0]   pin_address = ce_in ? addr_in : 8'd0;
  (* keep *) wire [127:0] pin_data = (ce_in & we_in) ? wd_in : 128'd0;

  assign rd_out = shared_read;

endmodule
