// Load-return stage: input buffers, staging queues, credits and read pipeline
module hrf_top_load_return (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         l1_ret_valid,
  output logic         l1_ret_ready,
  input  logic [1:0]   l1_ret_quad,
  input  logic [9:0]   l1_ret_addr,
  input  logic [15:0]  l1_ret_mask,
  input  logic [511:0] l1_ret_data,

  input  logic         sfu_ret_valid,
  output logic         sfu_ret_ready,
  input  logic [1:0]   sfu_ret_quad,
  input  logic [9:0]   sfu_ret_addr,
  input  logic [15:0]  sfu_ret_mask,
  input  logic [511:0] sfu_ret_data,

  output logic         write_enable,
  output logic [6:0]   write_address,
  output logic [511:0] write_data,
  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [511:0] read_data,
  input  logic         macros_busy,

  output logic [3:0]   lret_valid,
  output logic [9:0]   lret_addr,
  output logic [15:0]  lret_mask,
  output logic [511:0] lret_data,
  input  logic [3:0]   lret_credit,

  output logic         idle
);

  logic [1:0]        head_valid;
  logic [1:0][1:0]   head_quad;
  logic [1:0][9:0]   head_addr;
  logic [1:0][15:0]  head_mask;
  logic [1:0][511:0] head_data;
  logic [1:0]        pop;
  logic [1:0]        buffer_empty;

  logic [3:0]        credit_available;
  logic              credits_home;
  logic [1:0]        read_quad;
  logic [9:0]        issued_addr;
  logic [15:0]       issued_mask;
  logic              queues_empty;
  logic              pipeline_empty;
  logic              drained;

  hrf_top_input_buffer u_l1_buffer (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .hold       (hold),
    .in_valid   (l1_ret_valid),
    .in_ready   (l1_ret_ready),
    .in_quad    (l1_ret_quad),
    .in_addr    (l1_ret_addr),
    .in_mask    (l1_ret_mask),
    .in_data    (l1_ret_data),
    .head_valid (head_valid[0]),
    .head_quad  (head_quad[0]),
    .head_addr  (head_addr[0]),
    .head_mask  (head_mask[0]),
    .head_data  (head_data[0]),
    .pop        (pop[0]),
    .empty      (buffer_empty[0])
  );

  hrf_top_input_buffer u_sfu_buffer (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .hold       (hold),
    .in_valid   (sfu_ret_valid),
    .in_ready   (sfu_ret_ready),
    .in_quad    (sfu_ret_quad),
    .in_addr    (sfu_ret_addr),
    .in_mask    (sfu_ret_mask),
    .in_data    (sfu_ret_data),
    .head_valid (head_valid[1]),
    .head_quad  (head_quad[1]),
    .head_addr  (head_addr[1]),
    .head_mask  (head_mask[1]),
    .head_data  (head_data[1]),
    .pop        (pop[1]),
    .empty      (buffer_empty[1])
  );

  hrf_top_staging_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_quad        (head_quad),
    .head_addr        (head_addr),
    .head_mask        (head_mask),
    .head_data        (head_data),
    .pop              (pop),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .credit_available (credit_available),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_quad        (read_quad),
    .issued_addr      (issued_addr),
    .issued_mask      (issued_mask),
    .empty            (queues_empty)
  );

  hrf_top_credits u_credits (
    .clk              (clk),
    .rst_n            (rst_n),
    .lret_credit      (lret_credit),
    .read_enable      (read_enable),
    .read_quad        (read_quad),
    .credit_available (credit_available),
    .credits_home     (credits_home)
  );

  hrf_top_return_pipeline u_pipeline (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_enable (read_enable),
    .read_quad   (read_quad),
    .read_data   (read_data),
    .issued_addr (issued_addr),
    .issued_mask (issued_mask),
    .lret_valid  (lret_valid),
    .lret_addr   (lret_addr),
    .lret_mask   (lret_mask),
    .lret_data   (lret_data),
    .empty       (pipeline_empty)
  );

  // drained for BIST, the macros' input registers included
  assign drained = (&buffer_empty) & queues_empty & pipeline_empty & credits_home & ~macros_busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= drained;
  end

endmodule
