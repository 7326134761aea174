-- table operations as messages between issue and decide

const
  DIGESTS : 3;
  TAPS : 2;
  STAMPS : 1;
  WAYS : 1;
  STASH : 2;
  PIPE : 3;
  RESULTS : 3;
  CHAIN_LIMIT : 2;

  -- 0 leaves the aging bound unchecked, 1 checks entries left in a row at
  -- the end of a sweep, 2 also checks entries left in the stash
  AGING_BOUND : 0;

  -- true lets a relocation step report its entry as aged instead of
  -- moving it, which closes the path around the scanner
  STEP_AGES : false;

  -- 0 is the specified design, 1 to 4 each break one rule on purpose
  FAULT : 0;

type
  digest_t : 0..DIGESTS-1;
  tap_t : 0..TAPS-1;
  stamp_t : 0..STAMPS-1;
  half_t : 0..1;
  way_t : 0..WAYS-1;
  slot_t : 0..STASH-1;
  slot_count_t : 0..STASH;
  pipe_index_t : 0..PIPE-1;
  pipe_count_t : 0..PIPE;
  result_count_t : 0..RESULTS;
  chain_t : 0..CHAIN_LIMIT;

  entry_t : record
    digest : digest_t;
    tap : tap_t;
    stamp : stamp_t;
    expired : boolean;
  end;

  slot_state_t : record
    entry : entry_t;
    half : half_t;
    count : chain_t;
    moving : boolean;
  end;

  kind_t : enum { LOOKUP, STEP, AGING };

  op_t : record
    kind : kind_t;
    digest : digest_t;
    tap : tap_t;
    stamp : stamp_t;
    slot : slot_t;
    taken : entry_t;
    half : half_t;
  end;

var
  row : array [half_t] of array [way_t] of entry_t;
  stash : array [slot_t] of slot_state_t;
  order : array [slot_t] of slot_t;
  listed : slot_count_t;

  pipe : array [pipe_index_t] of op_t;
  in_flight : pipe_count_t;

  fifo : result_count_t;
  reserved : result_count_t;

  sweep : boolean;
  scan_next : 0..2;
  due : array [digest_t] of boolean;

  -- reference state, updated by the sequential rules at decide
  ghost : array [digest_t] of entry_t;

-- functions

function bit0(d : digest_t) : 0..1;
begin
  return d % 2;
end;

function bit1(d : digest_t) : 0..1;
begin
  return (d / 2) % 2;
end;

function empty(e : entry_t) : boolean;
begin
  return isundefined(e.digest);
end;

function allocated(s : slot_t) : boolean;
begin
  return !empty(stash[s].entry) | stash[s].moving;
end;

function places(d : digest_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for h : half_t do
    for w : way_t do
      if !empty(row[h][w]) then
        if row[h][w].digest = d then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  for s : slot_t do
    if !empty(stash[s].entry) then
      if stash[s].entry.digest = d then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function allocated_slots() : slot_count_t;
var n : slot_count_t;
begin
  n := 0;
  for s : slot_t do
    if allocated(s) then n := n + 1; endif;
  endfor;
  return n;
end;

function held_in_stash() : slot_count_t;
var n : slot_count_t;
begin
  n := 0;
  for s : slot_t do
    if !empty(stash[s].entry) then n := n + 1; endif;
  endfor;
  return n;
end;

procedure unlist(s : slot_t);
var position : 0..STASH;
begin
  position := STASH;
  for i : slot_t do
    if i < listed then
      if order[i] = s then position := i; endif;
    endif;
  endfor;
  assert position < STASH "freed stash slot was not allocated";
  for i : slot_t do
    if i >= position & i + 1 < listed then order[i] := order[i + 1]; endif;
  endfor;
  listed := listed - 1;
  undefine order[listed];
  undefine stash[s];
  stash[s].moving := false;
end;

procedure push_result();
begin
  if fifo + reserved >= RESULTS then
    error "result record without a result place";
  endif;
  fifo := fifo + 1;
end;

procedure pop_front();
begin
  for i : pipe_index_t do
    if i + 1 < in_flight then pipe[i] := pipe[i + 1]; endif;
  endfor;
  in_flight := in_flight - 1;
  undefine pipe[in_flight];
end;

procedure issue(op : op_t; credits : result_count_t);
begin
  pipe[in_flight] := op;
  in_flight := in_flight + 1;
  if FAULT != 3 then reserved := reserved + credits; endif;
end;

procedure release(credits : result_count_t);
begin
  if FAULT != 3 then
    assert reserved >= credits "result credit returned twice";
    reserved := reserved - credits;
  endif;
end;

-- ghost update for a freed entry

procedure ghost_free(d : digest_t);
begin
  undefine ghost[d];
  if sweep then due[d] := false; endif;
end;

procedure report_loss(e : entry_t);
begin
  assert !empty(ghost[e.digest]) "loss record for a digest that is not held";
  assert ghost[e.digest] = e "loss record carries the wrong entry";
  ghost_free(e.digest);
  push_result();
end;

-- decide of a lookup

procedure decide_lookup(op : op_t);
var
  found : boolean;
  in_row : boolean;
  half : half_t;
  way : way_t;
  slot : slot_t;
  held : entry_t;
  free_slot : slot_count_t;
  placed : boolean;
  evicted : entry_t;
begin
  found := false;
  in_row := false;
  for h : half_t do
    for w : way_t do
      if !empty(row[h][w]) then
        if row[h][w].digest = op.digest then
          assert !found "digest found in two places";
          found := true; in_row := true; half := h; way := w; held := row[h][w];
        endif;
      endif;
    endfor;
  endfor;
  for s : slot_t do
    if !empty(stash[s].entry) then
      if stash[s].entry.digest = op.digest then
        assert !found "digest found in two places";
        found := true; slot := s; held := stash[s].entry;
      endif;
    endif;
  endfor;

  if found then
    assert ghost[op.digest] = held "lookup found data other than the latest";
    if held.tap != op.tap then
      -- delay record, entry freed
      if in_row then
        undefine row[half][way];
      elsif stash[slot].moving then
        undefine stash[slot].entry;
      else
        unlist(slot);
      endif;
      ghost_free(op.digest);
      release(1);
      push_result();
    else
      release(1);
    endif;
    return;
  endif;

  assert empty(ghost[op.digest]) "lookup missed a held digest";
  release(1);

  -- insert
  placed := false;
  for h : half_t do
    for w : way_t do
      if !placed & empty(row[h][w]) then
        row[h][w].digest := op.digest;
        row[h][w].tap := op.tap;
        row[h][w].stamp := op.stamp;
        row[h][w].expired := false;
        placed := true;
      endif;
    endfor;
  endfor;

  if !placed then
    free_slot := STASH;
    for s : slot_t do
      if free_slot = STASH then
        if FAULT = 1 then
          if empty(stash[s].entry) then free_slot := s; endif;
        else
          if !allocated(s) then free_slot := s; endif;
        endif;
      endif;
    endfor;
    if free_slot = STASH then
      -- overflow, nothing changes
      return;
    endif;
    way := bit0(op.digest) % WAYS;
    evicted := row[0][way];
    if FAULT = 1 & stash[free_slot].moving then
      stash[free_slot].entry := evicted;
    else
      stash[free_slot].entry := evicted;
      stash[free_slot].half := 0;
      stash[free_slot].count := 0;
      stash[free_slot].moving := false;
      order[listed] := free_slot;
      listed := listed + 1;
    endif;
    row[0][way].digest := op.digest;
    row[0][way].tap := op.tap;
    row[0][way].stamp := op.stamp;
    row[0][way].expired := false;
    placed := true;
  endif;

  ghost[op.digest].digest := op.digest;
  ghost[op.digest].tap := op.tap;
  ghost[op.digest].stamp := op.stamp;
  ghost[op.digest].expired := false;
end;

-- decide of a relocation step

procedure decide_step(op : op_t);
var
  moving : entry_t;
  target : half_t;
  placed : boolean;
  way : way_t;
  resident : entry_t;
begin
  if !stash[op.slot].moving then
    error "step decides for a slot that is not moving";
  endif;

  if empty(stash[op.slot].entry) then
    if FAULT = 4 then
      -- the step writes the entry it took at issue
      stash[op.slot].entry := op.taken;
    else
      unlist(op.slot);
      release(1);
      return;
    endif;
  endif;

  moving := stash[op.slot].entry;
  if moving != op.taken then
    error "step decides for a slot that holds another entry";
  endif;
  target := 1 - stash[op.slot].half;

  if STEP_AGES & moving.expired then
    release(1);
    report_loss(moving);
    unlist(op.slot);
    return;
  endif;

  placed := false;
  for w : way_t do
    if !placed & empty(row[target][w]) then
      row[target][w] := moving;
      placed := true;
    endif;
  endfor;
  if placed then
    unlist(op.slot);
    release(1);
    return;
  endif;

  -- swap with the resident of way d[1]
  way := bit1(moving.digest) % WAYS;
  resident := row[target][way];
  row[target][way] := moving;
  stash[op.slot].entry := resident;
  stash[op.slot].half := target;
  stash[op.slot].count := stash[op.slot].count + 1;
  stash[op.slot].moving := false;
  release(1);
  if stash[op.slot].count >= CHAIN_LIMIT then
    report_loss(resident);
    unlist(op.slot);
  endif;
end;

-- decide of an aging step

procedure decide_aging(op : op_t);
begin
  for w : way_t do
    release(1);
    if !empty(row[op.half][w]) then
      if row[op.half][w].expired then
        report_loss(row[op.half][w]);
        undefine row[op.half][w];
      endif;
    endif;
  endfor;

  if op.half = 1 then
    -- end of sweep
    for d : digest_t do
      if due[d] & !empty(ghost[d]) then
        if AGING_BOUND >= 2 then
          error "expired entry outlived its sweep";
        elsif AGING_BOUND = 1 & places(d) = 1 then
          for h : half_t do
            for w : way_t do
              if !empty(row[h][w]) then
                if row[h][w].digest = d then
                  error "expired entry left in a row after its sweep";
                endif;
              endif;
            endfor;
          endfor;
        endif;
      endif;
    endfor;
    sweep := false;
    scan_next := 0;
    undefine due;
  endif;
end;

-- initial state

startstate "cleared"
begin
  undefine row;
  undefine stash;
  for s : slot_t do stash[s].moving := false; endfor;
  undefine order;
  listed := 0;
  undefine pipe;
  in_flight := 0;
  fifo := 0;
  reserved := 0;
  sweep := false;
  scan_next := 0;
  undefine due;
  undefine ghost;
end;

-- issue

ruleset d : digest_t; t : tap_t; s : stamp_t do
  rule "issue lookup"
    in_flight < PIPE & fifo + reserved < RESULTS
  ==>
  var op : op_t;
  begin
    undefine op;
    op.kind := LOOKUP;
    op.digest := d;
    op.tap := t;
    op.stamp := s;
    issue(op, 1);
  end;
endruleset;

rule "issue relocation step"
  in_flight < PIPE & fifo + reserved < RESULTS &
  exists i : slot_t do i < listed & (FAULT = 2 | !stash[order[i]].moving) &
    !empty(stash[order[i]].entry) endexists
==>
var
  op : op_t;
  chosen : slot_count_t;
begin
  chosen := STASH;
  for i : slot_t do
    if chosen = STASH & i < listed then
      if (FAULT = 2 | !stash[order[i]].moving) & !empty(stash[order[i]].entry) then
        chosen := order[i];
      endif;
    endif;
  endfor;
  undefine op;
  op.kind := STEP;
  op.slot := chosen;
  op.taken := stash[chosen].entry;
  stash[chosen].moving := true;
  issue(op, 1);
end;

rule "issue aging step"
  sweep & scan_next < 2 & in_flight < PIPE & fifo + reserved + WAYS <= RESULTS
==>
var op : op_t;
begin
  undefine op;
  op.kind := AGING;
  op.half := scan_next;
  scan_next := scan_next + 1;
  issue(op, WAYS);
end;

-- decide, oldest first

rule "decide"
  in_flight > 0
==>
var op : op_t;
begin
  op := pipe[0];
  pop_front();
  switch op.kind
  case LOOKUP: decide_lookup(op);
  case STEP: decide_step(op);
  case AGING: decide_aging(op);
  endswitch;
end;

-- result stream

rule "result leaves"
  fifo > 0
==>
begin
  fifo := fifo - 1;
end;

-- epoch

ruleset d : digest_t do
  rule "entry expires"
    !sweep & !empty(ghost[d]) & !ghost[d].expired
  ==>
  begin
    ghost[d].expired := true;
    for h : half_t do
      for w : way_t do
        if !empty(row[h][w]) then
          if row[h][w].digest = d then row[h][w].expired := true; endif;
        endif;
      endfor;
    endfor;
    for s : slot_t do
      if !empty(stash[s].entry) then
        if stash[s].entry.digest = d then stash[s].entry.expired := true; endif;
      endif;
    endfor;
    for i : pipe_index_t do
      if i < in_flight then
        if pipe[i].kind = STEP then
          if pipe[i].taken.digest = d then pipe[i].taken.expired := true; endif;
        endif;
      endif;
    endfor;
  end;
endruleset;

rule "epoch tick"
  !sweep
==>
begin
  sweep := true;
  for d : digest_t do
    due[d] := !empty(ghost[d]) & ghost[d].expired;
  endfor;
end;

-- properties

invariant "every held digest in exactly one place"
  forall d : digest_t do
    places(d) = (empty(ghost[d]) ? 0 : 1)
  endforall;

invariant "stash list matches allocated slots"
  listed = allocated_slots() &
  forall i : slot_t do i < listed -> allocated(order[i]) endforall;

invariant "marks belong to steps in flight"
  forall s : slot_t do
    stash[s].moving = (exists i : pipe_index_t do
      i < in_flight & pipe[i].kind = STEP & pipe[i].slot = s endexists)
  endforall;

invariant "result places never overcommitted"
  fifo + reserved <= RESULTS;

liveness "every operation in flight decides"
  in_flight = 0;
