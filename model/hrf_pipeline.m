-- Hailstone-RF quadrant pipeline, cycle by cycle
--
-- Data is kept as staleness: every stored lane value counts the writes to its
-- register and lane accepted at the pins after it was written (saturating at
-- STALE_MAX).  A value that is current reads 0, so the ordering table becomes
-- equality of staleness and the reachable data values stay few.

const
  COLLECTORS: 2;
  SLOTS: 2;
  REGS: 3;
  BANKS: 2;
  LANES: 2;
  PORT0_ENTRIES: 2;
  PORT1_ENTRIES: 2;
  ENTRIES: PORT0_ENTRIES + PORT1_ENTRIES;
  CREDITS: PORT1_ENTRIES;
  STALE_MAX: 3;
  DESCRIPTORS: 2;
  WRITEBACKS: 2;
  RETURNS: 1;
  BARE_READY: false;

type
  coll_t: 0..COLLECTORS-1;
  slot_t: 0..SLOTS-1;
  reg_t: 0..REGS-1;
  bank_t: 0..BANKS-1;
  lane_t: 0..LANES-1;
  entry_t: 0..ENTRIES-1;
  stale_t: 0..STALE_MAX;
  data_t: array[lane_t] of stale_t;
  mask_t: array[lane_t] of boolean;

  write_t: record
    valid: boolean;
    addr: reg_t;
    mask: mask_t;
    data: data_t;
  end;

  source_t: record
    valid: boolean;
    src: reg_t;
    reuse: boolean;
    expect: data_t;
  end;

  slot_state_t: record
    valid: boolean;
    src: reg_t;
    pending: boolean;
    loading: boolean;
    wait: array[entry_t] of boolean;
    reuse_pending: boolean;
    expect: data_t;
    data: data_t;
    latch_valid: boolean;
    latch_tag: reg_t;
  end;

  collector_t: record
    busy: boolean;
    slot: array[slot_t] of slot_state_t;
  end;

  entry_state_t: record
    valid: boolean;
    addr: reg_t;
    mask: mask_t;
    data: data_t;
    readers: array[coll_t] of array[slot_t] of boolean;
    merging: boolean;
  end;

  response_t: record
    valid: boolean;
    merge: boolean;
    coll: coll_t;
    slot: slot_t;
    entry: entry_t;
    reg: reg_t;
    data: data_t;
  end;

var
  -- ports
  disp_ready: boolean;
  disp_reg: array[slot_t] of source_t;
  disp_valid: boolean;
  wb_ready: boolean;
  wb_reg: write_t;
  lret_reg: write_t;

  -- collectors
  coll: array[coll_t] of collector_t;
  coll_older: array[coll_t] of array[coll_t] of boolean;

  -- write buffer
  entry: array[entry_t] of entry_state_t;
  entry_older: array[entry_t] of array[entry_t] of boolean;

  -- banks
  bank: array[reg_t] of data_t;
  response: array[bank_t] of response_t;

  -- load-return credits
  owed: 0..CREDITS;
  lret_credit: boolean;
  credit_pipe: array[1..2] of boolean;
  credits: 0..CREDITS;

  -- environment
  stopped: boolean;
  descriptors_left: 0..DESCRIPTORS;
  writebacks_left: 0..WRITEBACKS;
  returns_left: 0..RETURNS;

function bank_of(r: reg_t): bank_t;
begin
  return (r = REGS-1) ? 1 : 0;
end;

function port_of(e: entry_t): 0..1;
begin
  return (e < PORT0_ENTRIES) ? 0 : 1;
end;

function port1_used(): 0..PORT1_ENTRIES;
var n: 0..PORT1_ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if port_of(e) = 1 & entry[e].valid then n := n + 1; endif;
  end;
  return n;
end;

function full_mask(m: mask_t): boolean;
begin
  return forall l: lane_t do m[l] end;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.addr;
  undefine w.mask;
  undefine w.data;
end;

procedure clear_response(var r: response_t);
begin
  r.valid := false;
  undefine r.merge;
  undefine r.coll;
  undefine r.slot;
  undefine r.entry;
  undefine r.reg;
  undefine r.data;
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].valid := false;
  undefine entry[e].addr;
  undefine entry[e].mask;
  undefine entry[e].data;
  undefine entry[e].merging;
  for c: coll_t do
    for s: slot_t do entry[e].readers[c][s] := false; end;
  end;
  for f: entry_t do
    entry_older[e][f] := false;
    entry_older[f][e] := false;
  end;
end;

procedure clear_source(var d: source_t);
begin
  d.valid := false;
  undefine d.src;
  undefine d.reuse;
  undefine d.expect;
end;

procedure age(var x: stale_t);
begin
  if !isundefined(x) then
    if x < STALE_MAX then x := x + 1; endif;
  endif;
end;

-- A write to r accepted at the pins makes every stored copy of its lanes one
-- write older.
procedure age_register(r: reg_t; m: mask_t);
begin
  for l: lane_t do
    if m[l] then
      age(bank[r][l]);
      for e: entry_t do
        if entry[e].valid & entry[e].addr = r then age(entry[e].data[l]); endif;
      end;
      for b: bank_t do
        if response[b].valid & response[b].reg = r then age(response[b].data[l]); endif;
      end;
      if wb_reg.valid & wb_reg.addr = r then age(wb_reg.data[l]); endif;
      if lret_reg.valid & lret_reg.addr = r then age(lret_reg.data[l]); endif;
      for s: slot_t do
        if disp_reg[s].valid & disp_reg[s].src = r then age(disp_reg[s].expect[l]); endif;
      end;
      for c: coll_t do
        for s: slot_t do
          if coll[c].busy then
            if coll[c].slot[s].valid & coll[c].slot[s].src = r then
              age(coll[c].slot[s].expect[l]);
              age(coll[c].slot[s].data[l]);
            endif;
          elsif coll[c].slot[s].latch_valid & coll[c].slot[s].latch_tag = r then
            age(coll[c].slot[s].data[l]);
          endif;
        end;
      end;
    endif;
  end;
end;

function port_full(p: 0..1): boolean;
begin
  return forall e: entry_t do port_of(e) != p | entry[e].valid end;
end;

function eligible(e: entry_t; b: bank_t): boolean;
begin
  if !entry[e].valid then return false; endif;
  if bank_of(entry[e].addr) != b then return false; endif;
  if entry[e].merging then return false; endif;
  for c: coll_t do
    for s: slot_t do
      if entry[e].readers[c][s] then return false; endif;
    end;
  end;
  for f: entry_t do
    if entry[f].valid & entry_older[f][e] & entry[f].addr = entry[e].addr then return false; endif;
  end;
  return true;
end;

function urgent(e: entry_t): boolean;
begin
  if port_full(port_of(e)) then return true; endif;
  return exists c: coll_t do
           coll[c].busy & exists s: slot_t do coll[c].slot[s].wait[e] end
         end;
end;

function requests(c: coll_t; s: slot_t; b: bank_t): boolean;
begin
  return coll[c].busy & coll[c].slot[s].pending & bank_of(coll[c].slot[s].src) = b
         & forall e: entry_t do !coll[c].slot[s].wait[e] end;
end;

function collector_ready(c: coll_t): boolean;
begin
  return coll[c].busy & forall s: slot_t do !coll[c].slot[s].pending & !coll[c].slot[s].loading end;
end;

-- the value a read of r would see once every buffered write has drained
function current_value(r: reg_t; ln: lane_t): stale_t;
var youngest: 0..ENTRIES;
begin
  if lret_reg.valid & lret_reg.addr = r & lret_reg.mask[ln] then return lret_reg.data[ln]; endif;
  if wb_reg.valid & wb_reg.addr = r & wb_reg.mask[ln] then return wb_reg.data[ln]; endif;
  youngest := ENTRIES;
  for e: entry_t do
    if entry[e].valid & entry[e].addr = r & entry[e].mask[ln] then
      if youngest = ENTRIES then
        youngest := e;
      elsif entry_older[youngest][e] then
        youngest := e;
      endif;
    endif;
  end;
  if youngest != ENTRIES then return entry[youngest].data[ln]; endif;
  return bank[r][ln];
end;

-- the collector that issues in this cycle, or COLLECTORS for none
function issuer_now(): 0..COLLECTORS;
var oldest: 0..COLLECTORS;
begin
  oldest := COLLECTORS;
  for c: coll_t do
    if collector_ready(c) then
      if oldest = COLLECTORS then
        oldest := c;
      elsif coll_older[c][oldest] then
        oldest := c;
      endif;
    endif;
  end;
  return oldest;
end;

function available(c: coll_t): boolean;
begin
  return !coll[c].busy | c = issuer_now();
end;

function all_granted(c: coll_t): boolean;
begin
  return coll[c].busy & forall s: slot_t do !coll[c].slot[s].pending end;
end;

function quiescent(): boolean;
begin
  return !disp_valid & !wb_reg.valid & !lret_reg.valid
         & (forall c: coll_t do !coll[c].busy end)
         & (forall e: entry_t do !entry[e].valid end)
         & (forall b: bank_t do !response[b].valid end)
         & credits = CREDITS;
end;

procedure cycle(d: array[slot_t] of source_t; in_disp: boolean; pick: coll_t;
                w: write_t; l: write_t);
var
  read_coll: array[bank_t] of 0..COLLECTORS;
  read_slot: array[bank_t] of slot_t;
  write_entry: array[bank_t] of 0..ENTRIES;
  accesses: array[bank_t] of 0..3;
  next_response: array[bank_t] of response_t;
  freed: array[entry_t] of boolean;
  granted: array[coll_t] of array[slot_t] of boolean;
  issuer: 0..COLLECTORS;
  target: 0..COLLECTORS;
  free_count: 0..COLLECTORS;
  granted_count: 0..COLLECTORS;
  promised: 0..1;
  fill: array[0..1] of 0..ENTRIES;
  hit: boolean;
  pick_entry: 0..ENTRIES;
  r: reg_t;
  can_drain: array[entry_t] of boolean;
begin
  target := COLLECTORS;
  for c: coll_t do
    for s: slot_t do granted[c][s] := false; end;
  end;
  for e: entry_t do freed[e] := false; end;

  -- writeback clear of pending reuse flags
  for c: coll_t do
    for s: slot_t do
      alias x: coll[c].slot[s] do
        if coll[c].busy & x.valid then
          if wb_reg.valid & x.src = wb_reg.addr then x.reuse_pending := false; endif;
          if lret_reg.valid & x.src = lret_reg.addr then x.reuse_pending := false; endif;
        endif;
      end;
    end;
  end;

  -- per-bank arbitration
  for e: entry_t do
    can_drain[e] := entry[e].valid;
    if can_drain[e] then can_drain[e] := eligible(e, bank_of(entry[e].addr)); endif;
  end;
  for b: bank_t do
    accesses[b] := 0;
    clear_response(next_response[b]);

    -- oldest urgent entry
    write_entry[b] := ENTRIES;
    for e: entry_t do
      if can_drain[e] & bank_of(entry[e].addr) = b & urgent(e) then
        if write_entry[b] = ENTRIES then
          write_entry[b] := e;
        elsif entry_older[e][write_entry[b]] then
          write_entry[b] := e;
        endif;
      endif;
    end;

    -- read of the oldest requesting collector
    read_coll[b] := COLLECTORS;
    if write_entry[b] = ENTRIES then
      for c: coll_t do
        for s: slot_t do
          if requests(c, s, b) then
            if read_coll[b] = COLLECTORS then
              read_coll[b] := c;
              read_slot[b] := s;
            elsif coll_older[c][read_coll[b]] then
              read_coll[b] := c;
              read_slot[b] := s;
            endif;
          endif;
        end;
      end;
    endif;

    -- oldest eligible entry
    if write_entry[b] = ENTRIES & read_coll[b] = COLLECTORS then
      for e: entry_t do
        if can_drain[e] & bank_of(entry[e].addr) = b then
          if write_entry[b] = ENTRIES then
            write_entry[b] := e;
          elsif entry_older[e][write_entry[b]] then
            write_entry[b] := e;
          endif;
        endif;
      end;
    endif;

    -- bank access
    if read_coll[b] != COLLECTORS then
      accesses[b] := accesses[b] + 1;
      r := coll[read_coll[b]].slot[read_slot[b]].src;
      next_response[b].valid := true;
      next_response[b].merge := false;
      next_response[b].coll := read_coll[b];
      next_response[b].slot := read_slot[b];
      next_response[b].reg := r;
      next_response[b].data := bank[r];
      granted[read_coll[b]][read_slot[b]] := true;
    endif;
    if write_entry[b] != ENTRIES then
      accesses[b] := accesses[b] + 1;
      alias x: entry[write_entry[b]] do
        if full_mask(x.mask) then
          freed[write_entry[b]] := true;
        else
          next_response[b].valid := true;
          next_response[b].merge := true;
          next_response[b].entry := write_entry[b];
          next_response[b].reg := x.addr;
          next_response[b].data := bank[x.addr];
        endif;
      end;
    endif;
    assert accesses[b] <= 1 "two accesses to one bank in a cycle";
  end;

  -- issue, oldest ready collector
  issuer := issuer_now();

  -- read data into slots and merges
  for b: bank_t do
    if response[b].valid then
      if response[b].merge then
        alias x: entry[response[b].entry] do
          assert x.valid & x.merging "merge data for an entry that is not merging";
          for ln: lane_t do
            if !x.mask[ln] then
              x.data[ln] := response[b].data[ln];
              x.mask[ln] := true;
            endif;
          end;
          x.merging := false;
        end;
      else
        alias x: coll[response[b].coll].slot[response[b].slot] do
          assert coll[response[b].coll].busy & x.loading & !x.pending
            "read data for a slot that is not loading";
          x.data := response[b].data;
          x.loading := false;
        end;
      endif;
    endif;
    response[b] := next_response[b];
  end;

  -- grants take effect
  for c: coll_t do
    for s: slot_t do
      if granted[c][s] then
        coll[c].slot[s].pending := false;
        coll[c].slot[s].loading := true;
        for e: entry_t do entry[e].readers[c][s] := false; end;
      endif;
    end;
  end;
  for b: bank_t do
    if write_entry[b] != ENTRIES then
      if freed[write_entry[b]] then
        bank[entry[write_entry[b]].addr] := entry[write_entry[b]].data;
      else
        entry[write_entry[b]].merging := true;
      endif;
    endif;
  end;

  -- operands out
  if issuer != COLLECTORS then
    for s: slot_t do
      alias x: coll[issuer].slot[s] do
        if x.valid then
          for ln: lane_t do
            assert x.data[ln] = x.expect[ln] "operand differs from the ordering table";
          end;
          x.latch_valid := x.reuse_pending;
          x.latch_tag := x.src;
        else
          x.latch_valid := false;
        endif;
        if !x.latch_valid then
          undefine x.latch_tag;
          undefine x.data;
        endif;
        for e: entry_t do
          assert !x.wait[e] "issue while waiting for a write";
        end;
        x.valid := false;
        undefine x.src;
        undefine x.pending;
        undefine x.loading;
        undefine x.reuse_pending;
        undefine x.expect;
      end;
    end;
    coll[issuer].busy := false;
    for c: coll_t do
      coll_older[issuer][c] := false;
      coll_older[c][issuer] := false;
    end;
  endif;

  -- free entries for the port registers
  for p: 0..1 do
    fill[p] := ENTRIES;
    for e: entry_t do
      if port_of(e) = p & !entry[e].valid & !freed[e] & fill[p] = ENTRIES then fill[p] := e; endif;
    end;
  end;
  if wb_reg.valid & fill[0] = ENTRIES then error "writeback with no free port 0 entry"; endif;
  if lret_reg.valid & fill[1] = ENTRIES then error "load return with no free port 1 entry"; endif;

  -- allocation from the dispatch port register, the issuing collector included
  if disp_valid then
    for c: coll_t do
      if !coll[c].busy & (target = COLLECTORS | c = pick) then target := c; endif;
    end;
    if target = COLLECTORS then error "accepted descriptor not allocated in the next cycle"; endif;
    for s: slot_t do
      alias x: coll[target].slot[s] do
        x.valid := disp_reg[s].valid;
        if x.valid then
          x.src := disp_reg[s].src;
          hit := x.latch_valid & x.latch_tag = x.src
                 & !(wb_reg.valid & wb_reg.addr = x.src)
                 & !(lret_reg.valid & lret_reg.addr = x.src);
          x.pending := !hit;
          x.loading := false;
          x.reuse_pending := disp_reg[s].reuse;
          x.expect := disp_reg[s].expect;
          if !hit then undefine x.data; endif;
          for e: entry_t do
            x.wait[e] := entry[e].valid & !freed[e] & entry[e].addr = x.src;
          end;
          if wb_reg.valid & wb_reg.addr = x.src then x.wait[fill[0]] := true; endif;
          if lret_reg.valid & lret_reg.addr = x.src then x.wait[fill[1]] := true; endif;
          if hit then
            for e: entry_t do
              assert !x.wait[e] "reuse hit on a register with a buffered write";
            end;
          endif;
        else
          undefine x.src;
          x.pending := false;
          x.loading := false;
          undefine x.reuse_pending;
          undefine x.expect;
          undefine x.data;
          for e: entry_t do x.wait[e] := false; end;
        endif;
        x.latch_valid := false;
        undefine x.latch_tag;
      end;
    end;
    coll[target].busy := true;
    for c: coll_t do
      coll_older[c][target] := coll[c].busy & c != target;
      coll_older[target][c] := false;
    end;
  endif;

  -- writeback clear of the latches, which the hit test above saw uncleared
  for c: coll_t do
    for s: slot_t do
      alias x: coll[c].slot[s] do
        if !coll[c].busy & x.latch_valid then
          if (wb_reg.valid & x.latch_tag = wb_reg.addr)
             | (lret_reg.valid & x.latch_tag = lret_reg.addr) then
            x.latch_valid := false;
            undefine x.latch_tag;
            undefine x.data;
          endif;
        endif;
      end;
    end;
  end;

  -- write buffer fill
  if wb_reg.valid then
    alias x: entry[fill[0]] do
      x.valid := true;
      x.addr := wb_reg.addr;
      x.mask := wb_reg.mask;
      x.data := wb_reg.data;
      x.merging := false;
      for c: coll_t do
        for s: slot_t do
          x.readers[c][s] := coll[c].busy & c != target
                             & coll[c].slot[s].valid & coll[c].slot[s].pending
                             & coll[c].slot[s].src = x.addr;
        end;
      end;
      for f: entry_t do
        entry_older[f][fill[0]] := entry[f].valid & f != fill[0];
        entry_older[fill[0]][f] := false;
      end;
    end;
  endif;
  if lret_reg.valid then
    alias x: entry[fill[1]] do
      x.valid := true;
      x.addr := lret_reg.addr;
      x.mask := lret_reg.mask;
      x.data := lret_reg.data;
      x.merging := false;
      for c: coll_t do
        for s: slot_t do
          x.readers[c][s] := coll[c].busy & c != target
                             & coll[c].slot[s].valid & coll[c].slot[s].pending
                             & coll[c].slot[s].src = x.addr;
        end;
      end;
      for f: entry_t do
        entry_older[f][fill[1]] := entry[f].valid & f != fill[1];
        entry_older[fill[1]][f] := false;
      end;
    end;
  endif;

  -- entries written this cycle are freed
  for e: entry_t do
    if freed[e] then
      for c: coll_t do
        if c != target then
          for s: slot_t do coll[c].slot[s].wait[e] := false; end;
        endif;
      end;
      if port_of(e) = 1 then owed := owed + 1; endif;
      clear_entry(e);
    endif;
  end;

  -- load-return credits
  if credit_pipe[2] then
    assert credits < CREDITS "credit returned to a full counter";
    credits := credits + 1;
  endif;
  credit_pipe[2] := credit_pipe[1];
  credit_pipe[1] := lret_credit;
  if owed > 0 then
    lret_credit := true;
    owed := owed - 1;
  else
    lret_credit := false;
  endif;

  -- ready terms from the registers as they load
  free_count := 0;
  granted_count := 0;
  for c: coll_t do
    if !coll[c].busy then free_count := free_count + 1; endif;
    if all_granted(c) then granted_count := granted_count + 1; endif;
  end;
  promised := disp_ready ? 1 : 0;

  -- port registers load from the pins
  clear_write(wb_reg);
  clear_write(lret_reg);
  for s: slot_t do clear_source(disp_reg[s]); end;
  disp_valid := false;
  if w.valid then
    age_register(w.addr, w.mask);
    wb_reg := w;
  endif;
  if l.valid then
    assert credits > 0 "load return sent without a credit";
    credits := credits - 1;
    age_register(l.addr, l.mask);
    lret_reg := l;
  endif;
  if in_disp then
    disp_valid := true;
    disp_reg := d;
  endif;

  -- registered readies
  -- The bare form trusts any fully granted collector without charging the
  -- descriptor already promised one.  It is kept only to show its failure.
  if BARE_READY then
    disp_ready := free_count >= promised + 1 | granted_count >= 1;
  else
    disp_ready := free_count + granted_count >= promised + 1;
  endif;
  pick_entry := 0;
  for e: entry_t do
    if port_of(e) = 0 & !entry[e].valid then pick_entry := pick_entry + 1; endif;
  end;
  wb_ready := pick_entry - (wb_reg.valid ? 1 : 0) >= 1;
end;

startstate
begin
  disp_ready := true;
  wb_ready := true;
  disp_valid := false;
  for s: slot_t do clear_source(disp_reg[s]); end;
  clear_write(wb_reg);
  clear_write(lret_reg);
  for c: coll_t do
    coll[c].busy := false;
    for s: slot_t do
      alias x: coll[c].slot[s] do
        x.valid := false;
        undefine x.src;
        undefine x.pending;
        undefine x.loading;
        for e: entry_t do x.wait[e] := false; end;
        undefine x.reuse_pending;
        undefine x.expect;
        undefine x.data;
        x.latch_valid := false;
        undefine x.latch_tag;
      end;
    end;
    for d: coll_t do coll_older[c][d] := false; end;
  end;
  for e: entry_t do clear_entry(e); end;
  for r: reg_t do
    for l: lane_t do bank[r][l] := 0; end;
  end;
  for b: bank_t do clear_response(response[b]); end;
  owed := 0;
  lret_credit := false;
  credit_pipe[1] := false;
  credit_pipe[2] := false;
  credits := CREDITS;
  stopped := false;
  descriptors_left := DESCRIPTORS;
  writebacks_left := WRITEBACKS;
  returns_left := RETURNS;
end;

rule "traffic stops"
  !stopped
==>
begin
  stopped := true;
end;

-- A drained pipeline may take traffic again, so that only a pipeline that
-- stops changing before it drains counts as a deadlock.
rule "traffic resumes"
  stopped & quiescent()
==>
begin
  stopped := false;
end;

-- Instruction mix: source 0 reads R0 (with or without its reuse flag), source
-- 1 reads R1 (bank conflict with R0) or R2 (other bank).
ruleset disp_code: 0..8; pick: coll_t; wb_code: 0..4; lret_code: 0..3 do
  rule "cycle"
    (!stopped | (disp_code = 0 & wb_code = 0 & lret_code = 0))
    & (disp_code = 0 | (disp_ready & descriptors_left > 0))
    & (wb_code = 0 | (wb_ready & writebacks_left > 0))
    & (lret_code = 0 | (credits > 0 & returns_left > 0))
    & (pick = 0 | (disp_valid & available(0) & available(1)))
  ==>
  var
    d: array[slot_t] of source_t;
    w: write_t;
    l: write_t;
  begin
    for s: slot_t do clear_source(d[s]); end;
    if disp_code % 3 != 0 then
      d[0].valid := true;
      d[0].src := 0;
      d[0].reuse := disp_code % 3 = 2;
      for ln: lane_t do d[0].expect[ln] := 0; end;
    endif;
    if disp_code / 3 != 0 then
      d[1].valid := true;
      d[1].src := disp_code / 3;
      d[1].reuse := false;
      for ln: lane_t do d[1].expect[ln] := 0; end;
    endif;

    -- port 0: R0 full, R0 lane 0 only, R1 full, R2 full
    clear_write(w);
    if wb_code != 0 then
      w.valid := true;
      w.addr := (wb_code <= 2) ? 0 : wb_code - 2;
      for ln: lane_t do
        w.mask[ln] := wb_code != 2 | ln = 0;
        if w.mask[ln] then w.data[ln] := 0; endif;
      end;
    endif;

    -- port 1: R0 full, R0 with an empty mask, R2 full
    clear_write(l);
    if lret_code != 0 then
      l.valid := true;
      l.addr := (lret_code <= 2) ? 0 : 2;
      for ln: lane_t do
        l.mask[ln] := lret_code != 2;
        if l.mask[ln] then l.data[ln] := 0; endif;
      end;
    endif;

    if disp_code != 0 then descriptors_left := descriptors_left - 1; endif;
    if wb_code != 0 then writebacks_left := writebacks_left - 1; endif;
    if lret_code != 0 then returns_left := returns_left - 1; endif;
    cycle(d, disp_code != 0, pick, w, l);
  end;
end;

-- Replaying every buffered write on the bank in age order gives the current
-- value of every register lane.
invariant "writes apply in acceptance order"
  forall r: reg_t do
    forall ln: lane_t do
      current_value(r, ln) = 0
    end
  end;

invariant "an accepted descriptor finds a collector in the next cycle"
  disp_valid -> exists c: coll_t do available(c) end;

invariant "credits are conserved"
  credits + (credit_pipe[1] ? 1 : 0) + (credit_pipe[2] ? 1 : 0) + (lret_credit ? 1 : 0) + owed
  + (lret_reg.valid ? 1 : 0) + port1_used() = CREDITS;

-- Once traffic stops the pipeline runs on its own, so this is checked along
-- the one path that it then takes.
liveness "every instruction issues and every write drains"
  !stopped | quiescent();
