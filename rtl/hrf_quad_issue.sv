// Issue stage: the selected collector's slots and tag into the operand register
//
// The collector control registers a one-hot select of the oldest ready
// collector, so this stage is only the C:1 AND-OR mux and the output register.
// The output register is clock-gated and loads on issue alone, so opnd_data and
// opnd_tag hold between issues while opnd_valid pulses for one cycle.
module hrf_quad_issue #(
  parameter int COLLECTORS = 4
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,
  input  logic [COLLECTORS-1:0]             issue_select,
  input  logic [COLLECTORS-1:0][1535:0]     slot_data,
  input  logic [COLLECTORS-1:0][23:0]       tag,
  output logic                              opnd_valid,
  output logic [1535:0]                     opnd_data,
  output logic [23:0]                       opnd_tag
);

  logic          issuing;
  logic          enable;
  logic [1535:0] selected_data;
  logic [23:0]   selected_tag;

  assign issuing = |issue_select;
  assign enable = issuing | ~reset_n;

  // collector mux
  always_comb begin
    selected_data = '0;
    selected_tag = '0;
    for (int collector = 0; collector < COLLECTORS; collector++) begin
      if (issue_select[collector]) begin
        selected_data = selected_data | slot_data[collector];
        selected_tag = selected_tag | tag[collector];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      opnd_valid <= 1'b0;
    else
      opnd_valid <= issuing;
  end

  // data register, one gate per source and slice
  for (genvar part = 0; part < 12; part++) begin : g_part
    logic         part_clk;
    logic [127:0] part_data;

    hrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_data <= selected_data[128*part +: 128];
    end

    assign opnd_data[128*part +: 128] = part_data;
  end

  // tag register
  logic tag_clk;

  hrf_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    opnd_tag <= selected_tag;
  end

endmodule
