-- table pipeline, one rule firing per clock edge

const
  DIGESTS : 3;
  TAPS : 2;
  STASH : 2;
  QUEUE : 3;
  RESULTS : 3;
  CHAIN_LIMIT : 2;

  -- 0 is the specified design, 1 to 5 each break one rule on purpose
  FAULT : 0;

type
  digest_t : scalarset(DIGESTS);
  tap_t : scalarset(TAPS);
  half_t : 0..1;
  slot_t : 0..STASH-1;
  slot_count_t : 0..STASH;
  queue_index_t : 0..QUEUE-1;
  queue_count_t : 0..QUEUE;
  result_count_t : 0..RESULTS;
  chain_t : 0..CHAIN_LIMIT;

  -- one bank of one row per half, one way per row, so a row image is one entry
  entry_t : record
    digest : digest_t;
    tap : tap_t;
  end;

  image_t : record
    half : half_t;
    entry : entry_t;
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
    slot : slot_t;
    taken : entry_t;
    half : half_t;
  end;

var
  -- pipeline registers
  issue_reg : op_t;
  hash_reg : op_t;
  read_reg : op_t;
  sram_out : array [half_t] of entry_t;
  decide_reg : image_t;
  result_reg : 0..1;

  -- storage
  sram : array [half_t] of entry_t;
  queue : array [queue_index_t] of image_t;
  queued : queue_count_t;
  stash : array [slot_t] of slot_state_t;
  order : array [slot_t] of slot_t;
  listed : slot_count_t;

  -- credits
  queue_used : queue_count_t;
  result_used : result_count_t;
  fifo : result_count_t;

  -- aging scanner
  scan_next : half_t;

  -- reference state, updated by the sequential rules at decide
  ghost : array [digest_t] of entry_t;

-- functions

function empty(e : entry_t) : boolean;
begin
  return isundefined(e.digest);
end;

function present(i : image_t) : boolean;
begin
  return !isundefined(i.half);
end;

function allocated(s : slot_t) : boolean;
begin
  return !empty(stash[s].entry) | stash[s].moving;
end;

function in_flight(op : op_t) : boolean;
begin
  return !isundefined(op.kind);
end;

-- latest row contents as the decide stage must see them
function view(h : half_t) : entry_t;
var
  e : entry_t;
  found : boolean;
begin
  e := sram[h];
  for i : queue_index_t do
    if i < queued then
      if queue[i].half = h then e := queue[i].entry; endif;
    endif;
  endfor;
  if present(decide_reg) then
    if decide_reg.half = h then e := decide_reg.entry; endif;
  endif;
  return e;
end;

function places(d : digest_t) : 0..4;
var
  n : 0..4;
  e : entry_t;
begin
  n := 0;
  for h : half_t do
    e := view(h);
    if !empty(e) then
      if e.digest = d then n := n + 1; endif;
    endif;
  endfor;
  for s : slot_t do
    if !empty(stash[s].entry) then
      if stash[s].entry.digest = d then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function rows_latest() : boolean;
var e : entry_t;
begin
  for h : half_t do
    e := view(h);
    if !empty(e) then
      if ghost[e.digest] != e then return false; endif;
    endif;
  endfor;
  return true;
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

function allocated_slots() : slot_count_t;
var n : slot_count_t;
begin
  n := 0;
  for s : slot_t do
    if allocated(s) then n := n + 1; endif;
  endfor;
  return n;
end;

-- oldest held slot that no step has taken, STASH if none
function step_candidate() : slot_count_t;
var chosen : slot_count_t;
begin
  chosen := STASH;
  for i : slot_t do
    if chosen = STASH & i < listed then
      if (FAULT = 3 | !stash[order[i]].moving) & !empty(stash[order[i]].entry) then
        chosen := order[i];
      endif;
    endif;
  endfor;
  return chosen;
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

procedure ghost_free(e : entry_t);
begin
  assert !empty(ghost[e.digest]) "record for a digest that is not held";
  assert ghost[e.digest] = e "record carries other data than the latest";
  undefine ghost[e.digest];
end;

-- row data at decide: forwarding from the decide register and the queue

function forwarded(h : half_t) : entry_t;
var
  e : entry_t;
begin
  e := sram_out[h];
  if FAULT != 1 then
    for i : queue_index_t do
      if i < queued then
        if queue[i].half = h then e := queue[i].entry; endif;
      endif;
    endfor;
  endif;
  if present(decide_reg) then
    if decide_reg.half = h then e := decide_reg.entry; endif;
  endif;
  return e;
end;

-- decide, one operation; marking is the slot that a step takes at this edge

procedure decide(op : op_t; marking : slot_count_t;
                 var image : image_t; var results : result_count_t;
                 var queue_back : boolean);
var
  row : array [half_t] of entry_t;
  found : boolean;
  in_row : boolean;
  half : half_t;
  slot : slot_t;
  held : entry_t;
  free_slot : slot_count_t;
  moving : entry_t;
  target : half_t;
  resident : entry_t;
begin
  undefine image;
  results := 0;
  queue_back := false;
  for h : half_t do row[h] := forwarded(h); endfor;

  switch op.kind

  case LOOKUP:
    found := false;
    in_row := false;
    for h : half_t do
      if !empty(row[h]) then
        if row[h].digest = op.digest then
          assert !found "digest found in two places";
          found := true; in_row := true; half := h; held := row[h];
        endif;
      endif;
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
      assert ghost[op.digest] = held "lookup found other data than the latest";
      if held.tap = op.tap then
        queue_back := true;
        return;
      endif;
      ghost_free(held);
      results := 1;
      if in_row then
        image.half := half;
        undefine image.entry;
      else
        queue_back := true;
        if stash[slot].moving | slot = marking then
          undefine stash[slot].entry;
        else
          unlist(slot);
        endif;
      endif;
      return;
    endif;

    assert empty(ghost[op.digest]) "lookup missed a held digest";
    ghost[op.digest].digest := op.digest;
    ghost[op.digest].tap := op.tap;

    for h : half_t do
      if !present(image) & empty(row[h]) then
        image.half := h;
        image.entry := ghost[op.digest];
      endif;
    endfor;
    if present(image) then return; endif;

    -- both buckets full, the resident of bucket 1 goes to the stash
    free_slot := STASH;
    for s : slot_t do
      if free_slot = STASH then
        if FAULT = 4 then
          if empty(stash[s].entry) & s != marking then free_slot := s; endif;
        else
          if !allocated(s) then free_slot := s; endif;
        endif;
      endif;
    endfor;
    if free_slot = STASH then
      -- overflow
      undefine ghost[op.digest];
      queue_back := true;
      return;
    endif;
    if FAULT = 4 & allocated(free_slot) then
      stash[free_slot].entry := row[0];
    else
      stash[free_slot].entry := row[0];
      stash[free_slot].half := 0;
      stash[free_slot].count := 0;
      stash[free_slot].moving := false;
      order[listed] := free_slot;
      listed := listed + 1;
    endif;
    image.half := 0;
    image.entry := ghost[op.digest];

  case STEP:
    if !stash[op.slot].moving then
      error "step decides for a slot that is not moving";
    endif;
    if empty(stash[op.slot].entry) then
      -- freed by a lookup while in flight
      unlist(op.slot);
      queue_back := true;
      return;
    endif;
    moving := stash[op.slot].entry;
    if moving != op.taken then
      error "step decides for a slot that holds another entry";
    endif;
    target := 1 - stash[op.slot].half;
    if target != op.half then
      error "step read another bucket than its entry's alternate";
    endif;
    image.half := target;
    image.entry := moving;
    if empty(row[target]) then
      unlist(op.slot);
      return;
    endif;
    resident := row[target];
    stash[op.slot].entry := resident;
    stash[op.slot].half := target;
    stash[op.slot].count := stash[op.slot].count + 1;
    stash[op.slot].moving := false;
    if stash[op.slot].count >= CHAIN_LIMIT then
      ghost_free(resident);
      results := 1;
      unlist(op.slot);
    endif;

  case AGING:
    -- every entry counts as expired
    if !empty(row[op.half]) then
      ghost_free(row[op.half]);
      results := 1;
      image.half := op.half;
      undefine image.entry;
      return;
    endif;
    queue_back := true;

  endswitch;
end;

-- one clock edge; offer says whether a record waits at the grant

procedure clock(offer : boolean; d : digest_t; t : tap_t; aging : boolean);
var
  next_issue : op_t;
  marking : slot_count_t;
  step_ready : boolean;
  aging_ready : boolean;
  credits_free : boolean;
  image : image_t;
  results : result_count_t;
  queue_back : boolean;
  read_half : array [half_t] of boolean;
  position : 0..QUEUE;
begin
  -- issue choice from the state before the edge
  undefine next_issue;
  marking := STASH;
  credits_free := queue_used < QUEUE & result_used < RESULTS;
  step_ready := credits_free & step_candidate() < STASH;
  aging_ready := credits_free & aging;
  if step_ready & (!offer | held_in_stash() >= 2) then
    next_issue.kind := STEP;
  elsif offer & credits_free then
    next_issue.kind := LOOKUP;
    next_issue.digest := d;
    next_issue.tap := t;
  elsif aging_ready then
    next_issue.kind := AGING;
  endif;
  if in_flight(next_issue) then
    if next_issue.kind = STEP then
      marking := step_candidate();
      next_issue.slot := marking;
      next_issue.taken := stash[marking].entry;
      next_issue.half := 1 - stash[marking].half;
    elsif next_issue.kind = AGING then
      next_issue.half := scan_next;
    endif;
  endif;

  -- result stage
  fifo := fifo + result_reg;
  result_reg := 0;

  -- decide
  undefine image;
  if in_flight(read_reg) then
    decide(read_reg, marking, image, results, queue_back);
    result_reg := results;
    result_used := result_used - (1 - results);
    if queue_back then queue_used := queue_used - 1; endif;
  endif;

  -- reads of the operation leaving the hash stage
  for h : half_t do read_half[h] := false; endfor;
  if in_flight(hash_reg) then
    if hash_reg.kind = LOOKUP then
      read_half[0] := true;
      read_half[1] := true;
    else
      read_half[hash_reg.half] := true;
    endif;
  endif;
  for h : half_t do
    if read_half[h] then sram_out[h] := sram[h]; else undefine sram_out[h]; endif;
  endfor;

  -- writes, oldest first per half to a bank that this edge does not read
  for h : half_t do
    position := QUEUE;
    for i : queue_index_t do
      if i < queued & position = QUEUE then
        if queue[i].half = h then position := i; endif;
      endif;
    endfor;
    if FAULT = 5 then
      for i : queue_index_t do
        if i < queued then
          if queue[i].half = h then position := i; endif;
        endif;
      endfor;
    endif;
    if position < QUEUE & (!read_half[h] | FAULT = 2) then
      sram[h] := queue[position].entry;
      for i : queue_index_t do
        if i >= position & i + 1 < queued then queue[i] := queue[i + 1]; endif;
      endfor;
      queued := queued - 1;
      undefine queue[queued];
      queue_used := queue_used - 1;
    endif;
  endfor;

  -- the image decided one edge ago enters the queue
  if present(decide_reg) then
    assert queued < QUEUE "write queue entry without a credit";
    queue[queued] := decide_reg;
    queued := queued + 1;
  endif;
  decide_reg := image;

  -- read and hash stages
  read_reg := hash_reg;
  hash_reg := issue_reg;

  -- issue
  issue_reg := next_issue;
  if in_flight(next_issue) then
    queue_used := queue_used + 1;
    result_used := result_used + 1;
    if next_issue.kind = STEP then
      stash[marking].moving := true;
      if !exists i : slot_t do i < listed & order[i] = marking endexists then
        error "step took a slot that is no longer allocated";
      endif;
    elsif next_issue.kind = AGING then
      scan_next := 1 - scan_next;
    endif;
  endif;
end;

startstate "cleared"
begin
  undefine issue_reg;
  undefine hash_reg;
  undefine read_reg;
  undefine sram_out;
  undefine decide_reg;
  result_reg := 0;
  undefine sram;
  undefine queue;
  queued := 0;
  undefine stash;
  for s : slot_t do stash[s].moving := false; endfor;
  undefine order;
  listed := 0;
  queue_used := 0;
  result_used := 0;
  fifo := 0;
  scan_next := 0;
  undefine ghost;
end;

-- clock edges

ruleset d : digest_t; t : tap_t; aging : boolean do
  rule "edge with a record waiting"
    true
  ==>
  begin
    clock(true, d, t, aging);
  end;
endruleset;

ruleset aging : boolean do
  rule "edge without a record"
    true
  ==>
  var
    d : digest_t;
    t : tap_t;
  begin
    undefine d;
    undefine t;
    clock(false, d, t, aging);
  end;
endruleset;

-- between edges

rule "result leaves"
  fifo > 0
==>
begin
  fifo := fifo - 1;
  result_used := result_used - 1;
end;

-- properties

invariant "every held digest in exactly one place"
  forall d : digest_t do
    places(d) = (empty(ghost[d]) ? 0 : 1)
  endforall;

invariant "rows hold the latest data"
  rows_latest();

invariant "stash list matches allocated slots"
  listed = allocated_slots() &
  forall i : slot_t do i < listed -> allocated(order[i]) endforall;

invariant "write queue within its credits"
  queued + (present(decide_reg) ? 1 : 0) <= queue_used;

invariant "result places within their credits"
  fifo + result_reg <= result_used;

liveness "pipeline and write queue drain"
  !in_flight(issue_reg) & !in_flight(hash_reg) & !in_flight(read_reg) &
  !present(decide_reg) & queued = 0;
