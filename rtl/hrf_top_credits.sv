// Load-return credits, four a quadrant
//
// A credit is spent when a read for the quadrant is issued. Each lret_credit
// pulse returns one and passes two registers on its way across the die.
module hrf_top_credits (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] lret_credit,
  input  logic       read_enable,
  input  logic [1:0] read_quad,
  output logic [3:0] credit_available,
  output logic       credits_home
);

  logic [3:0] returned_first;
  logic [3:0] returned_second;
  logic [2:0] count [4];
  logic [2:0] count_next [4];

  // credit_available is registered from the next count for the read arbiter
  always_comb begin
    for (int quad = 0; quad < 4; quad++)
      count_next[quad] = count[quad] + 3'(returned_second[quad]) - 3'(read_enable && read_quad == 2'(quad));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_first <= 4'd0;
      returned_second <= 4'd0;
      for (int quad = 0; quad < 4; quad++)
        count[quad] <= 3'd4;
      credit_available <= 4'hf;
    end else begin
      returned_first <= lret_credit;
      returned_second <= returned_first;
      for (int quad = 0; quad < 4; quad++) begin
        count[quad] <= count_next[quad];
        credit_available[quad] <= count_next[quad] != 3'd0;
      end
    end
  end

  always_comb begin
    credits_home = 1'b1;
    for (int quad = 0; quad < 4; quad++)
      credits_home = credits_home & (count[quad] == 3'd4);
  end

endmodule
