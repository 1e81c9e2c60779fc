// Top of the floorplan check's test layout: two synchronizers in each domain
module hailstone_rf (
  input  logic clk,
  input  logic ring_clock,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic main_reset_n,
  output logic ring_reset_n,
  output logic command
);

  reset_part u_reset (
    .clk(clk),
    .ring_clock(ring_clock),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .main_reset_n(main_reset_n),
    .ring_reset_n(ring_reset_n)
  );

  ring_part u_ring (
    .clk(clk),
    .ring_clock(ring_clock),
    .command(command)
  );

endmodule
