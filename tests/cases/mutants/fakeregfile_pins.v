// Proof model of the staging macro: the pins it acts on, and shared read data
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out
);

  (* keep *) wire [63:0] shared_read;
  (* keep *) wire        pin_write = wen_in;
  (* keep *) wire [6:0]  pin_write_address = wen_in ? waddr_in : 7'd0;
  (* keep *) wire [63:0] pin_data = wen_in ? (wdata_in & wmask_in) : 64'd0;
  (* keep *) wire        pin_read = ren_in;
  (* keep *) wire [6:0]  pin_read_address = ren_in ? raddr_in : 7'd0;

  assign rdata_out = shared_read;

endmodule
