// Configuration ring node: forwarding stage, command unit and both crossings
module hrf_ring_node (
  input  logic        ring_clock,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        clk,
  input  logic        main_reset_n,
  output logic        bist_start,
  output logic        bist_refresh,
  input  logic        bist_publish,
  input  logic        bist_done,
  input  logic        bist_busy,
  input  logic [71:0] bist_fail
);

  logic [7:0]  read_data;
  logic        take_address;
  logic        take_write;
  logic        command_busy;
  logic        command_launch;
  logic        command_start;
  logic        status_done;
  logic        status_busy;
  logic [71:0] result_fail;

  hrf_ring_forward u_forward (
    .ring_clock     (ring_clock),
    .command_reset  (~ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .read_data      (read_data),
    .take_address   (take_address),
    .take_write     (take_write)
  );

  hrf_ring_command u_command (
    .ring_clock     (ring_clock),
    .ring_reset_n   (ring_reset_n),
    .ring_in_data   (ring_in_data),
    .take_address   (take_address),
    .take_write     (take_write),
    .read_data      (read_data),
    .status_done    (status_done),
    .status_busy    (status_busy),
    .result_fail    (result_fail),
    .command_busy   (command_busy),
    .command_launch (command_launch),
    .command_start  (command_start)
  );

  hrf_ring_request u_request (
    .ring_clock   (ring_clock),
    .ring_reset_n (ring_reset_n),
    .launch       (command_launch),
    .launch_start (command_start),
    .busy         (command_busy),
    .clk          (clk),
    .main_reset_n (main_reset_n),
    .start        (bist_start),
    .refresh      (bist_refresh)
  );

  hrf_ring_publish u_publish (
    .clk          (clk),
    .main_reset_n (main_reset_n),
    .publish      (bist_publish),
    .done         (bist_done),
    .busy         (bist_busy),
    .fail         (bist_fail),
    .ring_clock   (ring_clock),
    .ring_reset_n (ring_reset_n),
    .ring_done    (status_done),
    .ring_busy    (status_busy),
    .ring_fail    (result_fail)
  );

endmodule
