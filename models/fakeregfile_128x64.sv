// Simulation model of the fakeregfile_128x64 two-port macro
//
// Write port: on wclk with wen_in, the bits of wdata_in where wmask_in is one
// are written. Read port: on rclk with ren_in, rdata_out takes the old contents
// of raddr_in and holds otherwise. The contents are undefined at start. An
// unknown enable or address corrupts the whole array or the read word, as the
// kit's own model does.
//
// Fault injection: a staging macro stands in the top's generate loop g_stage[k]
// and has macro index 64 + k; any other path has index -1 and is never faulted.
// While hrf_fault_pkg::fault_mask has the index's bit set, bit fault_bit of
// entry fault_entry (both taken at that index) reads as fault_value.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];
  int          macro_index;

  // index from the hierarchical name
  function automatic int stage_index(string path);
    string key;
    int    position;
    int    value;
    int    digits;
    key = "g_stage[";
    for (position = 0; position + key.len() <= path.len(); position++) begin
      if (path.substr(position, position + key.len() - 1) == key) begin
        value = 0;
        digits = 0;
        position = position + key.len();
        while (position < path.len() && path[position] >= 8'h30 && path[position] <= 8'h39) begin
          value = value * 10 + int'(path[position]) - 48;
          digits++;
          position++;
        end
        if (digits > 0 && position < path.len() && path[position] == 8'h5d)
          return 64 + value;
        return -1;
      end
    end
    return -1;
  endfunction

  initial begin
    macro_index = stage_index($sformatf("%m"));
  end

  function automatic logic [63:0] read_word(logic [6:0] address);
    logic [63:0] word;
    word = memory[address];
    if (hrf_fault_pkg::faulted_read(macro_index, int'(address)))
      word[hrf_fault_pkg::fault_bit[macro_index]] = hrf_fault_pkg::fault_value[macro_index];
    return word;
  endfunction

  // write port
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int entry = 0; entry < 128; entry++)
        memory[entry] <= 'x;
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port
  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in)))
      rdata_out <= 'x;
    else if (ren_in)
      rdata_out <= read_word(raddr_in);
  end

endmodule
