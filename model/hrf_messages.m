-- Hailstone-RF quadrant port protocol

const
  COLLECTORS: 2;
  ENTRIES: 2;
  CREDITS: 2;
  REGS: 2;
  TAGS: 4;
  STAGING: 2;
  RETURN_STAGES: 4;

type
  coll_t: 0..COLLECTORS-1;
  count_t: 0..ENTRIES;
  credit_t: 0..CREDITS;
  reg_t: 0..REGS-1;
  tag_t: scalarset(TAGS);
  stage_t: 1..RETURN_STAGES;
  queue_t: 0..STAGING-1;

  word_t: record
    valid: boolean;
    addr: reg_t;
  end;

  descriptor_t: record
    valid: boolean;
    tag: tag_t;
  end;

  collector_t: record
    busy: boolean;
    loaded: boolean;
    tag: tag_t;
  end;

var
  -- scheduler
  tag_live: array[tag_t] of boolean;
  load_live: array[reg_t] of boolean;

  -- dispatch and collectors
  disp_ready: boolean;
  disp_reg: descriptor_t;
  coll: array[coll_t] of collector_t;
  older: array[coll_t] of array[coll_t] of boolean;
  opnd: descriptor_t;

  -- write port 0
  wb_ready: boolean;
  wb_reg: boolean;
  wb_used: count_t;

  -- write port 1
  lret_reg: word_t;
  lret_used: count_t;
  owed: credit_t;
  lret_credit: boolean;
  ldone: word_t;

  -- top return stage
  credit_pipe: array[1..2] of boolean;
  credits: credit_t;
  staging: array[queue_t] of reg_t;
  staging_count: 0..STAGING;
  return_pipe: array[stage_t] of word_t;

procedure clear_word(var w: word_t);
begin
  w.valid := false;
  undefine w.addr;
end;

procedure clear_descriptor(var d: descriptor_t);
begin
  d.valid := false;
  undefine d.tag;
end;

function free_collectors(): 0..COLLECTORS;
var n: 0..COLLECTORS;
begin
  n := 0;
  for c: coll_t do
    if !coll[c].busy then n := n + 1; endif;
  end;
  return n;
end;

function loaded_collectors(): 0..COLLECTORS;
var n: 0..COLLECTORS;
begin
  n := 0;
  for c: coll_t do
    if coll[c].busy & coll[c].loaded then n := n + 1; endif;
  end;
  return n;
end;

procedure cycle(dispatch: boolean; write: boolean; load: 0..REGS;
                load_done: array[coll_t] of boolean; pick: coll_t;
                drain0: count_t; drain1: count_t);
var
  issuer: 0..COLLECTORS;
  target: coll_t;
  found: boolean;
  new_tag: tag_t;
  freed1: credit_t;
  pins: word_t;
begin
  -- operands at the pins
  if opnd.valid then
    if !tag_live[opnd.tag] then error "operands with a tag not in flight"; endif;
    tag_live[opnd.tag] := false;
  endif;
  clear_descriptor(opnd);

  -- load-return done at the pins
  if ldone.valid then
    if !load_live[ldone.addr] then error "ldone for a register with no load in flight"; endif;
    load_live[ldone.addr] := false;
  endif;
  clear_word(ldone);

  -- credit return at the top counter
  if credit_pipe[2] then
    if credits = CREDITS then error "credit returned to a full counter"; endif;
    credits := credits + 1;
  endif;
  credit_pipe[2] := credit_pipe[1];
  credit_pipe[1] := lret_credit;

  -- issue, oldest loaded collector
  issuer := COLLECTORS;
  for c: coll_t do
    if coll[c].busy & coll[c].loaded then
      if issuer = COLLECTORS then
        issuer := c;
      elsif older[c][issuer] then
        issuer := c;
      endif;
    endif;
  end;
  if issuer != COLLECTORS then
    opnd.valid := true;
    opnd.tag := coll[issuer].tag;
    coll[issuer].busy := false;
    coll[issuer].loaded := false;
    undefine coll[issuer].tag;
    for c: coll_t do
      older[issuer][c] := false;
      older[c][issuer] := false;
    end;
  endif;

  -- bank reads of the collectors still busy
  for c: coll_t do
    if coll[c].busy & c != issuer & load_done[c] then coll[c].loaded := true; endif;
  end;

  -- allocation from the dispatch port register
  if disp_reg.valid then
    found := false;
    for c: coll_t do
      if !coll[c].busy & (!found | c = pick) then
        target := c;
        found := true;
      endif;
    end;
    if !found then error "descriptor in the port register with no free collector"; endif;
    coll[target].busy := true;
    coll[target].tag := disp_reg.tag;
    coll[target].loaded := load_done[target];
    for c: coll_t do
      older[c][target] := coll[c].busy & c != target;
      older[target][c] := false;
    end;
  endif;
  clear_descriptor(disp_reg);

  -- write buffer drain
  wb_used := wb_used - drain0;
  lret_used := lret_used - drain1;
  freed1 := drain1;

  -- write buffer fill from the port registers
  if wb_reg then
    if wb_used = ENTRIES then error "writeback in the port register with no free entry"; endif;
    wb_used := wb_used + 1;
  endif;
  if lret_reg.valid then
    if lret_used = ENTRIES then error "load return in the port register with no free entry"; endif;
    lret_used := lret_used + 1;
  endif;

  -- credit pulses, one a cycle
  owed := owed + freed1;
  if owed > 0 then
    lret_credit := true;
    owed := owed - 1;
  else
    lret_credit := false;
  endif;

  -- load-return link from the top
  pins := return_pipe[RETURN_STAGES];
  for s := RETURN_STAGES to 2 by -1 do
    return_pipe[s] := return_pipe[s-1];
  end;
  clear_word(return_pipe[1]);
  if staging_count > 0 & credits > 0 then
    credits := credits - 1;
    return_pipe[1].valid := true;
    return_pipe[1].addr := staging[0];
    for q: queue_t do
      if q + 1 < staging_count then staging[q] := staging[q+1]; endif;
    end;
    staging_count := staging_count - 1;
    undefine staging[staging_count];
  endif;
  if load != REGS then
    load_live[load] := true;
    staging[staging_count] := load;
    staging_count := staging_count + 1;
  endif;
  ldone := pins;
  lret_reg := pins;

  -- dispatch and writeback handshakes
  if dispatch then
    found := false;
    for t: tag_t do
      if !tag_live[t] & !found then
        new_tag := t;
        found := true;
      endif;
    end;
    tag_live[new_tag] := true;
    disp_reg.valid := true;
    disp_reg.tag := new_tag;
  endif;
  wb_reg := write;

  -- registered readies
  disp_ready := free_collectors() + loaded_collectors() - (disp_ready ? 1 : 0) >= 1;
  wb_ready := ENTRIES - wb_used - (wb_reg ? 1 : 0) >= 1;
end;

startstate
begin
  for t: tag_t do tag_live[t] := false; end;
  for r: reg_t do load_live[r] := false; end;
  disp_ready := true;
  clear_descriptor(disp_reg);
  for c: coll_t do
    coll[c].busy := false;
    coll[c].loaded := false;
    undefine coll[c].tag;
    for d: coll_t do older[c][d] := false; end;
  end;
  clear_descriptor(opnd);
  wb_ready := true;
  wb_reg := false;
  wb_used := 0;
  clear_word(lret_reg);
  lret_used := 0;
  owed := 0;
  lret_credit := false;
  clear_word(ldone);
  credit_pipe[1] := false;
  credit_pipe[2] := false;
  credits := CREDITS;
  for q: queue_t do undefine staging[q]; end;
  staging_count := 0;
  for s: stage_t do clear_word(return_pipe[s]); end;
end;

ruleset dispatch: boolean; write: boolean; load: 0..REGS;
        done0: boolean; done1: boolean; pick: coll_t;
        drain0: count_t; drain1: count_t do
  rule "cycle"
    (disp_ready | !dispatch) &
    (wb_ready | !write) &
    (load = REGS | (!load_live[load] & staging_count < STAGING)) &
    (!dispatch | exists t: tag_t do !tag_live[t] end) &
    drain0 <= wb_used & drain1 <= lret_used &
    (pick = 0 | free_collectors() = COLLECTORS) &
    (!done0 | (coll[0].busy & !coll[0].loaded) | (disp_reg.valid & !coll[0].busy)) &
    (!done1 | (coll[1].busy & !coll[1].loaded) | (disp_reg.valid & !coll[1].busy))
  ==>
  var done: array[coll_t] of boolean;
  begin
    done[0] := done0;
    done[1] := done1;
    cycle(dispatch, write, load, done, pick, drain0, drain1);
  end;
end;

-- credits are conserved around the loop
invariant "credit count"
  credits
  + (credit_pipe[1] ? 1 : 0) + (credit_pipe[2] ? 1 : 0)
  + (lret_credit ? 1 : 0) + owed
  + lret_used + (lret_reg.valid ? 1 : 0)
  + (return_pipe[1].valid ? 1 : 0) + (return_pipe[2].valid ? 1 : 0)
  + (return_pipe[3].valid ? 1 : 0) + (return_pipe[4].valid ? 1 : 0)
  = CREDITS;

invariant "credits never exceed their count"
  credits <= CREDITS & owed + lret_used <= CREDITS;

-- every tag in flight sits in exactly one place
invariant "no descriptor dropped"
  forall t: tag_t do
    tag_live[t] ->
      ((disp_reg.valid & disp_reg.tag = t) ? 1 : 0)
      + ((opnd.valid & opnd.tag = t) ? 1 : 0)
      + ((coll[0].busy & coll[0].tag = t) ? 1 : 0)
      + ((coll[1].busy & coll[1].tag = t) ? 1 : 0) = 1
  end;

-- every load in flight is staged, on the link or at ldone
invariant "no load return dropped"
  forall r: reg_t do
    load_live[r] ->
      (exists q: queue_t do q < staging_count & staging[q] = r end)
      | (exists s: stage_t do return_pipe[s].valid & return_pipe[s].addr = r end)
      | (ldone.valid & ldone.addr = r)
  end;

liveness "every accepted transfer completes"
  (forall t: tag_t do !tag_live[t] end)
  & (forall r: reg_t do !load_live[r] end)
  & !wb_reg & wb_used = 0 & lret_used = 0 & credits = CREDITS;
