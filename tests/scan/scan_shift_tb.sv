// Scan shift of every chain of the top's netlist, through both levels
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 72;
  localparam int PERIOD = 10;

  // Long enough to flush the longest chain and then compare at least as
  // many bits again.
  int cycles = 3000;
  int least_compared = 800;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Shift mode: the test clock mux takes the ring domain onto clk and every
  // clock gate is enabled by the scan enable. The functional inputs are
  // left open, since the scan inputs alone feed the flops.
  hailstone_rf u_dut (
    .clk        (clk),
    .ring_clk   (1'b0),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  bit pattern [CHAINS][];
  logic seen [CHAINS][];

  initial begin
    int errors;
    errors = 0;
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int t = 0; t < cycles; t++) pattern[chain][t] = $urandom_range(0, 1);
    end

    // Inputs change between edges; the output after edge t is seen before
    // the next input is applied.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t > 0) seen[chain][t - 1] = scan_out[chain];
        scan_in[chain] = pattern[chain][t];
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycles - 1] = scan_out[chain];

    // The clock's first edge comes before the first input bit and takes
    // the idle 0, so the output turns known one cycle before the first
    // pattern bit leaves a chain of N flops, at seen[N - 2]. From then on
    // it repeats the input N cycles late, inverted or not.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int length;
      int mismatches;
      bit inverted;
      first = -1;
      for (int t = 0; t < cycles; t++) begin
        if (!$isunknown(seen[chain][t])) begin
          first = t;
          break;
        end
      end
      length = first + 2;
      if (first < 0 || cycles - length < least_compared) begin
        $display("ERROR chain %0d: scan_out[%0d] never repeats scan_in over %0d bits", chain, chain, least_compared);
        errors++;
        continue;
      end
      inverted = seen[chain][first] !== 1'b0;
      mismatches = 0;
      for (int t = first + 1; t < cycles; t++) begin
        if (seen[chain][t] !== (pattern[chain][t - length + 1] ^ inverted)) mismatches++;
      end
      if (mismatches > 0) begin
        $display("ERROR chain %0d: %0d of %0d bits differ after %0d flops", chain, mismatches, cycles - first - 1, length);
        errors++;
      end else begin
        $display("chain %0d: %0d flops, %0s, %0d bits shifted through", chain, length,
                 inverted ? "inverting" : "not inverting", cycles - first - 1);
      end
    end
    $display("%0d chains, %0d errors", CHAINS, errors);
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
