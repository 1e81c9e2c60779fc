// Simulation model of the fakeram_256x128 single-port macro
//
// On clk with ce_in, a write (we_in high) stores wd_in and leaves rd_out as it
// was, and a read loads rd_out with the addressed word. Without ce_in rd_out
// holds. The contents are undefined at start. An unknown enable or address
// corrupts the whole array or the read word.
//
// Fault injection: inside a quadrant the macros stand in the generate loop
// g_macro[i] (i = 4 x bank + slice), and the quadrant instance is u_quad<N>, so
// the macro index is 16N + i. A path with g_macro but no u_quad (a quadrant
// simulated alone) takes index i, and any other path -1, which is never faulted.
// While hrf_fault_pkg::fault_mask has the index's bit set, bit fault_bit of
// entry fault_entry (both taken at that index) reads as fault_value.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [0:255];
  int           macro_index;

  // number after a key in the hierarchical name, -1 if the key is absent
  function automatic int number_after(string path, string key, bit bracketed);
    int position;
    int value;
    int digits;
    for (position = 0; position + key.len() <= path.len(); position++) begin
      if (path.substr(position, position + key.len() - 1) == key) begin
        value = 0;
        digits = 0;
        position = position + key.len();
        while (position < path.len() && path[position] >= 8'h30 && path[position] <= 8'h39) begin
          value = value * 10 + (int'(path[position]) - 48);
          digits++;
          position++;
        end
        if (digits == 0)
          return -1;
        if (bracketed && !(position < path.len() && path[position] == 8'h5d))
          return -1;
        return value;
      end
    end
    return -1;
  endfunction

  function automatic int index_of(string path);
    int quadrant;
    int macro;
    macro = number_after(path, "g_macro[", 1'b1);
    quadrant = number_after(path, "u_quad", 1'b0);
    if (macro < 0 || macro > 15)
      return -1;
    if (quadrant < 0)
      return macro;
    return 16 * quadrant + macro;
  endfunction

  initial begin
    macro_index = index_of($sformatf("%m"));
  end

  function automatic logic [127:0] read_word(logic [7:0] entry);
    logic [127:0] word;
    word = memory[entry];
    if (hrf_fault_pkg::faulted_read(macro_index, int'(entry)))
      word[hrf_fault_pkg::fault_bit[macro_index]] = hrf_fault_pkg::fault_value[macro_index];
    return word;
  endfunction

  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown(we_in))) begin
      for (int entry = 0; entry < 256; entry++)
        memory[entry] <= 'x;
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      if ($isunknown(addr_in)) begin
        for (int entry = 0; entry < 256; entry++)
          memory[entry] <= 'x;
      end else begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in) begin
      if ($isunknown(addr_in))
        rd_out <= 'x;
      else
        rd_out <= read_word(addr_in);
    end
  end

endmodule
