// Transaction-level reference model of the register file ports
package hrf_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;


  localparam int QUADS = 4;
  localparam int REGS = 1024;
  localparam int MACROS = 72;

  // Descriptor fields
  function automatic int src_of(logic [63:0] desc, int s);
    return int'(desc[10*s +: 10]);
  endfunction

  function automatic bit srcv_of(logic [63:0] desc, int s);
    return desc[30 + s];
  endfunction

  function automatic bit reuse_of(logic [63:0] desc, int s);
    return desc[33 + s];
  endfunction

  function automatic int warp_of(logic [63:0] desc);
    return int'(desc[39:36]);
  endfunction

  function automatic int tag_of(logic [63:0] desc);
    return int'(desc[63:40]);
  endfunction

  function automatic logic [63:0] make_desc(int src0, int src1, int src2, logic [2:0] valid,
                                            logic [2:0] reuse, int warp, int tag);
    logic [63:0] desc;
    desc[9:0] = src0[9:0];
    desc[19:10] = src1[9:0];
    desc[29:20] = src2[9:0];
    desc[32:30] = valid;
    desc[35:33] = reuse;
    desc[39:36] = warp[3:0];
    desc[63:40] = tag[23:0];
    return desc;
  endfunction

  function automatic logic [511:0] merge_lanes(logic [511:0] old, logic [15:0] mask, logic [511:0] data);
    logic [511:0] result;
    result = old;
    for (int lane = 0; lane < 16; lane++) begin
      if (mask[lane]) result[32*lane +: 32] = data[32*lane +: 32];
    end
    return result;
  endfunction

  // Random numbers, the same sequence in every simulator
  class hrf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0) state = 64'h1;
      repeat (8) void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1) return 0;
      value = next() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [511:0] word();
      logic [511:0] result;
      for (int i = 0; i < 8; i++) result[64*i +: 64] = next();
      return result;
    endfunction

    function logic [15:0] mask();
      return 16'(next() >> 20);
    endfunction
  endclass

  // Register file of one quadrant
  typedef struct {
    longint key;
    int addr;
    logic [15:0] mask;
    logic [511:0] data;
  } hrf_write_t;

  // A write's key orders it by age: in one cycle, port 0 comes before port 1, and both
  // come before a read of the same cycle.
  function automatic longint write_key(longint age, int port);
    return age * 4 + longint'(port);
  endfunction

  function automatic longint read_key(longint age);
    return age * 4 + 2;
  endfunction

  class hrf_regfile;
    logic [511:0] value [REGS];
    logic [15:0] known [REGS];
    longint touched [REGS];
    longint durable [REGS];
    hrf_write_t pending [$];
    int writes_seen;

    function new();
      for (int r = 0; r < REGS; r++) begin
        value[r] = '0;
        known[r] = '0;
        touched[r] = -1;
        durable[r] = -1;
      end
      writes_seen = 0;
    endfunction

    function void write(longint age, int port, int addr, logic [15:0] mask, logic [511:0] data);
      hrf_write_t item;
      int place;
      item.key = write_key(age, port);
      item.addr = addr;
      item.mask = mask;
      item.data = data;
      touched[addr] = age;
      writes_seen++;
      place = pending.size();
      while (place > 0 && pending[place - 1].key > item.key) place--;
      pending.insert(place, item);
    endfunction

    function void apply(hrf_write_t item);
      value[item.addr] = merge_lanes(value[item.addr], item.mask, item.data);
      known[item.addr] = known[item.addr] | item.mask;
    endfunction

    // Writes older than the horizon can no longer be passed by a read
    function void fold(longint horizon);
      while (pending.size() > 0 && pending[0].key < horizon * 4) begin
        apply(pending[0]);
        void'(pending.pop_front());
      end
    endfunction

    function void read(longint age, int addr, output logic [511:0] data, output logic [15:0] lanes);
      longint key;
      key = read_key(age);
      data = value[addr];
      lanes = known[addr];
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].key > key) break;
        if (pending[i].addr == addr) begin
          data = merge_lanes(data, pending[i].mask, pending[i].data);
          lanes = lanes | pending[i].mask;
        end
      end
    endfunction

    function void zero();
      pending.delete();
      for (int r = 0; r < REGS; r++) begin
        value[r] = '0;
        known[r] = 16'hFFFF;
        touched[r] = -1;
        durable[r] = -1;
      end
    endfunction

    // Reads are served from the banks only, so once a read of R younger than a write to R
    // has left, that write is in the bank and survives a reset.
    function void note_read(int addr, longint age);
      if (age > durable[addr]) durable[addr] = age;
    endfunction

    // A reset loses writes still buffered: a register whose last write is not yet known to
    // be in its bank may hold its old or its new value.
    function int forget();
      int count;
      fold(64'sh0FFF_FFFF_FFFF_FFFF);
      count = 0;
      for (int r = 0; r < REGS; r++) begin
        if (touched[r] > durable[r] && known[r] != 0) begin
          known[r] = '0;
          count++;
        end
      end
      return count;
    endfunction

    function void forget_lane(int addr, int lane);
      known[addr][lane] = 1'b0;
    endfunction

    function bit all_known(int addr);
      return known[addr] == 16'hFFFF && pending.size() == 0;
    endfunction
  endclass

  // Instructions and loads of one quadrant
  typedef struct {
    int tag;
    longint age;
    logic [63:0] desc;
    bit strict;
    int label;
  } hrf_instr_t;

  typedef struct {
    bit valid;
    bit reserved;
    longint accepted;
    int channel;
    logic [15:0] mask;
    logic [511:0] data;
  } hrf_load_t;

  class hrf_quad_ref;
    int index;
    hrf_regfile rf;
    hrf_instr_t instr [int];
    hrf_load_t load [REGS];
    int loads_in_flight;
    longint issued;
    longint checked_words;
    longint unknown_words;

    function new(int quad);
      index = quad;
      rf = new();
      for (int r = 0; r < REGS; r++) begin
        load[r].valid = 1'b0;
        load[r].reserved = 1'b0;
        load[r].accepted = 0;
        load[r].channel = 0;
        load[r].mask = '0;
        load[r].data = '0;
      end
      loads_in_flight = 0;
      issued = 0;
      checked_words = 0;
      unknown_words = 0;
    endfunction

    function string dispatch(longint age, logic [63:0] desc, bit strict, int label);
      hrf_instr_t item;
      int tag;
      tag = tag_of(desc);
      if (instr.exists(tag)) return $sformatf("tag %0h dispatched twice", tag);
      item.tag = tag;
      item.age = age;
      item.desc = desc;
      item.strict = strict;
      item.label = label;
      instr[tag] = item;
      return "";
    endfunction

    function longint oldest_age(longint now);
      longint oldest;
      oldest = now;
      foreach (instr[tag]) begin
        if (instr[tag].age < oldest) oldest = instr[tag].age;
      end
      return oldest;
    endfunction

    // Operands of one issued instruction against the ordering rules
    function string check_operands(int tag, logic [1535:0] data, output hrf_instr_t item);
      string message;
      logic [511:0] expect_data;
      logic [15:0] lanes;
      logic [511:0] got;
      message = "";
      if (!instr.exists(tag)) begin
        item.tag = -1;
        return $sformatf("operands with tag %06h that is not outstanding", tag);
      end
      item = instr[tag];
      instr.delete(tag);
      issued++;
      for (int s = 0; s < 3; s++) begin
        if (!srcv_of(item.desc, s)) continue;
        rf.read(item.age, src_of(item.desc, s), expect_data, lanes);
        rf.note_read(src_of(item.desc, s), item.age);
        got = data[512*s +: 512];
        if (lanes != 16'hFFFF) begin
          unknown_words++;
          if (item.strict && message == "")
            message = $sformatf("tag %06h source %0d R%0d has lanes %04h never written (bench set-up)",
                                tag, s, src_of(item.desc, s), ~lanes);
        end
        else begin
          checked_words++;
        end
        for (int lane = 0; lane < 16; lane++) begin
          if (lanes[lane] && got[32*lane +: 32] !== expect_data[32*lane +: 32] && message == "")
            message = $sformatf("tag %06h age %0d source %0d R%0d lane %0d: got %08h, expected %08h",
                                tag, item.age, s, src_of(item.desc, s), lane,
                                got[32*lane +: 32], expect_data[32*lane +: 32]);
        end
      end
      return message;
    endfunction

    function string accept_load(longint cycle, int channel, int addr, logic [15:0] mask, logic [511:0] data);
      if (load[addr].valid) return $sformatf("second load to R%0d in flight", addr);
      load[addr].valid = 1'b1;
      load[addr].reserved = 1'b1;
      load[addr].accepted = cycle;
      load[addr].channel = channel;
      load[addr].mask = mask;
      load[addr].data = data;
      loads_in_flight++;
      return "";
    endfunction

    // qN_ldone in cycle c means the word was at the quadrant's port in cycle c - 1
    function string load_done(longint cycle, int addr);
      if (!load[addr].valid) return $sformatf("load done for R%0d with no load in flight", addr);
      rf.write(cycle - 1, 1, addr, load[addr].mask, load[addr].data);
      load[addr].valid = 1'b0;
      load[addr].reserved = 1'b0;
      loads_in_flight--;
      return "";
    endfunction

    function int drop_all();
      instr.delete();
      for (int r = 0; r < REGS; r++) begin
        load[r].valid = 1'b0;
        load[r].reserved = 1'b0;
      end
      loads_in_flight = 0;
      return rf.forget();
    endfunction
  endclass

  // Ring registers and BIST results
  localparam logic [7:0] RING_CTRL = 8'h00;
  localparam logic [7:0] RING_STATUS = 8'h01;
  localparam logic [7:0] RING_RESULT0 = 8'h02;
  localparam logic [7:0] RING_ID = 8'h0B;
  localparam logic [7:0] RING_ID_VALUE = 8'h48;

  class hrf_ring_ref;
    logic [71:0] fail;
    bit done;

    function new();
      fail = '0;
      done = 1'b0;
    endfunction

    // Registers whose value the bench knows whatever the main domain does
    function bit fixed_value(logic [7:0] addr, output logic [7:0] value);
      value = 8'h00;
      if (addr == RING_ID) begin
        value = RING_ID_VALUE;
        return 1'b1;
      end
      if (addr == RING_CTRL) return 1'b1;
      if (addr >= 8'h0C) return 1'b1;
      return 1'b0;
    endfunction

    function logic [7:0] status_value();
      return {4'b0, |fail, 1'b0, done, 1'b0};
    endfunction

    function logic [7:0] result_value(int k);
      return fail[8*k +: 8];
    endfunction
  endclass

  // Macro index to its place in the register file
  function automatic int macro_quad(int macro);
    return macro / 16;
  endfunction

  function automatic int macro_bank(int macro);
    return (macro % 16) / 4;
  endfunction

  function automatic int macro_slice(int macro);
    return macro % 4;
  endfunction

endpackage
