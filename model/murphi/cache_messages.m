-- Pattern cache tag protocol, messages

const
  BURST_COUNT: 3;
  BLOCK_COUNT: 3;
  OUT_DEPTH: 2;
  TESTER_DEPTH: 4;
  MAX_SIZE: 2;

type
  burst_t: 0..BURST_COUNT-1;
  block_t: 0..BLOCK_COUNT-1;
  size_t: 1..MAX_SIZE;
  line_count_t: 0..MAX_SIZE+1;
  out_count_t: 0..OUT_DEPTH;
  tester_count_t: 0..TESTER_DEPTH;
  reset_budget_t: 0..1;

  block_state_t: enum { Free, Filling, Valid };
  phase_t: enum { Idle, Stream, Results, Choose, Lookup, Wait };
  capture_t: enum { Hunt, Take };
  winner_t: enum { NoMatch, Skip, Jump, Reorder };

  block_r: record
    state: block_state_t;
    owner: burst_t;
    first: boolean;
    has_next: boolean;
    next: block_t;
    written: boolean;   -- ghost: line written by a return
    good: boolean;      -- ghost: that return matched this request
  end;

  out_r: record
    burst: burst_t;
    lines: size_t;
  end;

  tester_r: record
    burst: burst_t;
    lines: size_t;
    seen: boolean;      -- the tester has the request
    stale: boolean;     -- ghost: sent before a reset that the tester missed
  end;

var
  blocks: array [block_t] of block_r;
  size: array [burst_t] of size_t;

  out_queue: array [0..OUT_DEPTH-1] of out_r;
  out_count: out_count_t;
  wanted: array [burst_t] of boolean;
  fill_arm: boolean;

  capture: capture_t;
  capture_count: line_count_t;
  capture_bad: boolean;
  capture_has_block: boolean;
  capture_block: block_t;
  capture_stale: boolean;

  phase: phase_t;
  current: burst_t;
  picked: burst_t;
  has_resume: boolean;
  resume: burst_t;
  stream_line: 0..MAX_SIZE-1;
  shrunk: boolean;
  freeze: boolean;
  valid_at_freeze: array [burst_t] of boolean;

  desc_pending: boolean;
  desc_burst: burst_t;

  tester: array [0..TESTER_DEPTH-1] of tester_r;
  tester_count: tester_count_t;
  returning: boolean;
  return_sent: line_count_t;

  resets_left: reset_budget_t;

-- Descriptor and slot table

function next_field(b: burst_t): burst_t;
begin
  return (b + 1) % BURST_COUNT;
end;

function has_wait(b: burst_t): boolean;
begin
  return b != 1;
end;

function slot_target(b: burst_t): burst_t;
begin
  return (b + 2) % BURST_COUNT;
end;

function in_sequence(): burst_t;
begin
  if has_resume then
    return resume;
  endif;
  return next_field(current);
end;

function has_current(): boolean;
begin
  return phase != Idle;
end;

-- Tag table queries

function cached(b: burst_t): boolean;
begin
  for i: block_t do
    if blocks[i].state = Valid & blocks[i].owner = b & blocks[i].first then
      return true;
    endif;
  endfor;
  return false;
end;

function filling(b: burst_t): boolean;
begin
  for i: block_t do
    if blocks[i].state = Filling & blocks[i].owner = b then
      return true;
    endif;
  endfor;
  return false;
end;

function outstanding(b: burst_t): boolean;
begin
  for i: 0..OUT_DEPTH-1 do
    if i < out_count & out_queue[i].burst = b then
      return true;
    endif;
  endfor;
  return false;
end;

function free_blocks(): 0..BLOCK_COUNT;
var n: 0..BLOCK_COUNT;
begin
  n := 0;
  for i: block_t do
    if blocks[i].state = Free then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function first_block(b: burst_t): block_t;
begin
  for i: block_t do
    if blocks[i].state != Free & blocks[i].owner = b & blocks[i].first then
      return i;
    endif;
  endfor;
  error "burst has no first block";
end;

function chain_length(b: burst_t): 0..BLOCK_COUNT;
var n: 0..BLOCK_COUNT;
var i: block_t;
var more: boolean;
begin
  i := first_block(b);
  n := 1;
  more := blocks[i].has_next;
  while more do
    i := blocks[i].next;
    assert blocks[i].state != Free & blocks[i].owner = b "chain runs into another owner";
    n := n + 1;
    more := blocks[i].has_next;
  endwhile;
  return n;
end;

function owned(b: burst_t): 0..BLOCK_COUNT;
var n: 0..BLOCK_COUNT;
begin
  n := 0;
  for i: block_t do
    if blocks[i].state != Free & blocks[i].owner = b then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function firsts(b: burst_t): 0..BLOCK_COUNT;
var n: 0..BLOCK_COUNT;
begin
  n := 0;
  for i: block_t do
    if blocks[i].state != Free & blocks[i].owner = b & blocks[i].first then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function request_lines(b: burst_t): size_t;
begin
  for i: 0..OUT_DEPTH-1 do
    if i < out_count & out_queue[i].burst = b then
      return out_queue[i].lines;
    endif;
  endfor;
  error "burst not outstanding";
end;

-- the tester's live requests, in order, are the outstanding queue
function order_kept(): boolean;
var k: 0..OUT_DEPTH;
begin
  k := 0;
  for j: 0..TESTER_DEPTH-1 do
    if j < tester_count & !tester[j].stale then
      if k >= out_count then
        return false;
      endif;
      if tester[j].burst != out_queue[k].burst | tester[j].lines != out_queue[k].lines then
        return false;
      endif;
      k := k + 1;
    endif;
  endfor;
  return k = out_count;
end;

function protected(b: burst_t): boolean;
var n: burst_t;
begin
  if !has_current() then
    return false;
  endif;
  if shrunk then
    return b = current;
  endif;
  n := in_sequence();
  return b = n | b = next_field(n) | b = slot_target(current);
end;

-- Tag table updates

procedure free_block(i: block_t);
begin
  blocks[i].state := Free;
  undefine blocks[i].owner;
  undefine blocks[i].first;
  undefine blocks[i].has_next;
  undefine blocks[i].next;
  undefine blocks[i].written;
  undefine blocks[i].good;
end;

procedure free_burst(b: burst_t);
begin
  for i: block_t do
    if blocks[i].state != Free & blocks[i].owner = b then
      free_block(i);
    endif;
  endfor;
end;

procedure allocate(b: burst_t);
var placed: 0..MAX_SIZE;
var has_last: boolean;
var last: block_t;
begin
  placed := 0;
  has_last := false;
  for i: block_t do
    if placed < size[b] & blocks[i].state = Free then
      blocks[i].state := Filling;
      blocks[i].owner := b;
      blocks[i].first := !has_last;
      blocks[i].has_next := false;
      blocks[i].written := false;
      if has_last then
        blocks[last].has_next := true;
        blocks[last].next := i;
      endif;
      has_last := true;
      last := i;
      placed := placed + 1;
    endif;
  endfor;
  assert placed = size[b] "allocation short of blocks";
end;

procedure make_valid(b: burst_t);
begin
  for i: block_t do
    if blocks[i].state = Filling & blocks[i].owner = b then
      assert blocks[i].written "block made valid before its line arrived";
      blocks[i].state := Valid;
    endif;
  endfor;
end;

procedure pop_outstanding();
begin
  for i: 0..OUT_DEPTH-2 do
    out_queue[i] := out_queue[i+1];
  endfor;
  undefine out_queue[OUT_DEPTH-1];
  out_count := out_count - 1;
end;

procedure pop_tester();
begin
  for i: 0..TESTER_DEPTH-2 do
    tester[i] := tester[i+1];
  endfor;
  undefine tester[TESTER_DEPTH-1];
  tester_count := tester_count - 1;
end;

procedure clear_capture();
begin
  capture := Hunt;
  undefine capture_count;
  undefine capture_bad;
  undefine capture_has_block;
  undefine capture_block;
  undefine capture_stale;
end;

-- Sequencer steps

procedure start_burst(b: burst_t);
begin
  current := b;
  phase := Stream;
  stream_line := 0;
  shrunk := false;
  undefine picked;
  for m: burst_t do
    wanted[m] := m != b & protected(m) & !cached(m) & !filling(m);
  endfor;
end;

procedure go_idle();
begin
  phase := Idle;
  undefine current;
  undefine picked;
  has_resume := false;
  undefine resume;
  undefine stream_line;
  shrunk := false;
  freeze := false;
  undefine valid_at_freeze;
  for m: burst_t do
    wanted[m] := false;
  endfor;
end;

procedure apply_descriptor(b: burst_t);
begin
  assert !filling(b) "descriptor applied to a filling burst";
  size[b] := MAX_SIZE + 1 - size[b];
  free_burst(b);
end;

function descriptor_held(b: burst_t): boolean;
begin
  if freeze | filling(b) then
    return true;
  endif;
  -- the waiting burst's next field is not read until it starts
  if phase = Wait then
    if has_resume then
      return b = current | b = resume;
    endif;
    return b = current;
  endif;
  if has_current() then
    return b = current | b = in_sequence();
  endif;
  return false;
end;

procedure forget_requests();
var kept: tester_count_t;
begin
  out_count := 0;
  undefine out_queue;
  clear_capture();
  fill_arm := false;
  go_idle();

  -- the link reset empties the request FIFO, the tester keeps what it took
  kept := 0;
  for i: 0..TESTER_DEPTH-1 do
    if i < tester_count & tester[i].seen then
      kept := kept + 1;
    endif;
  endfor;
  for i: 0..TESTER_DEPTH-1 do
    if i < kept then
      tester[i].stale := true;
    else
      undefine tester[i];
    endif;
  endfor;
  tester_count := kept;
end;

-- Start state

startstate "cold"
begin
  for i: block_t do
    free_block(i);
  endfor;
  for b: burst_t do
    size[b] := (b = 2) ? 2 : 1;
  endfor;
  undefine out_queue;
  out_count := 0;
  fill_arm := false;
  clear_capture();
  go_idle();
  desc_pending := false;
  undefine desc_burst;
  undefine tester;
  tester_count := 0;
  returning := false;
  undefine return_sent;
  resets_left := 1;
end;

-- Host

ruleset b: burst_t do
  rule "host starts a test"
    phase = Idle
  ==>
  begin
    current := b;
    picked := b;
    shrunk := false;
    phase := Lookup;
  end;
end;

rule "host arms fill requests"
  !fill_arm & tester_count = 0 & !returning
==>
begin
  fill_arm := true;
end;

rule "host flushes the tester"
  !fill_arm & tester_count > 0
==>
begin
  undefine tester;
  tester_count := 0;
  assert capture = Hunt "tester flushed during a return that is being taken";
  returning := false;
  undefine return_sent;
end;

ruleset b: burst_t do
  rule "descriptor write"
    !desc_pending
  ==>
  begin
    if descriptor_held(b) then
      desc_pending := true;
      desc_burst := b;
    else
      apply_descriptor(b);
    endif;
  end;
end;

rule "pending descriptor write applied"
  desc_pending & !descriptor_held(desc_burst)
==>
begin
  apply_descriptor(desc_burst);
  desc_pending := false;
  undefine desc_burst;
end;

-- Stream engine and sequencer

rule "stream read"
  phase = Stream
==>
var i: block_t;
begin
  i := first_block(current);
  for k: 0..MAX_SIZE-1 do
    if k < stream_line then
      assert blocks[i].has_next "stream read past the burst's blocks";
      i := blocks[i].next;
    endif;
  endfor;
  assert blocks[i].state = Valid & blocks[i].owner = current "stream read of a block not valid for the burst";
  assert blocks[i].written & blocks[i].good "stream read of a line from a return that did not match";

  if stream_line + 1 < size[current] then
    stream_line := stream_line + 1;
  else
    assert !blocks[i].has_next "burst has more blocks than its descriptor";
    undefine stream_line;
    if has_wait(current) then
      phase := Results;
    else
      picked := in_sequence();
      has_resume := false;
      undefine resume;
      current := picked;
      phase := Lookup;
    endif;
  endif;
end;

rule "last result read"
  phase = Results
==>
begin
  phase := Choose;
  freeze := true;
  for m: burst_t do
    valid_at_freeze[m] := cached(m);
  endfor;
end;

ruleset w: winner_t do
  rule "re-target pick"
    phase = Choose
  ==>
  var n: burst_t;
  begin
    n := in_sequence();
    switch w
    case NoMatch:
      picked := n;
      has_resume := false;
      undefine resume;
    case Skip:
      picked := next_field(n);
      has_resume := false;
      undefine resume;
    case Jump:
      picked := slot_target(current);
      has_resume := false;
      undefine resume;
    case Reorder:
      picked := slot_target(current);
      has_resume := true;
      resume := n;
    endswitch;
    current := picked;
    phase := Lookup;
  end;
end;

rule "tag lookup"
  phase = Lookup
==>
begin
  if freeze then
    assert !valid_at_freeze[picked] | cached(picked) "picked burst cached at the last result but missed at the lookup";
  endif;
  freeze := false;
  undefine valid_at_freeze;
  if cached(picked) then
    start_burst(picked);
  else
    shrunk := true;
    for m: burst_t do
      wanted[m] := m = picked & !filling(m);
    endfor;
    phase := Wait;
  endif;
end;

rule "picked burst filled"
  phase = Wait & cached(current)
==>
begin
  start_burst(current);
end;

-- Fill controller

ruleset b: burst_t do
  rule "fill request"
    wanted[b] & fill_arm & out_count < OUT_DEPTH & free_blocks() >= size[b]
  ==>
  begin
    assert !outstanding(b) & !cached(b) "request for a burst already outstanding or cached";
    assert tester_count < TESTER_DEPTH "tester queue overflow";
    allocate(b);
    out_queue[out_count].burst := b;
    out_queue[out_count].lines := size[b];
    out_count := out_count + 1;
    tester[tester_count].burst := b;
    tester[tester_count].lines := size[b];
    tester[tester_count].seen := false;
    tester[tester_count].stale := false;
    tester_count := tester_count + 1;
    wanted[b] := false;
  end;
end;

function victim_found(): boolean;
begin
  for i: block_t do
    if blocks[i].state = Valid & !(has_current() & blocks[i].owner = current) & !protected(blocks[i].owner) then
      return true;
    endif;
  endfor;
  return false;
end;

function victim(): burst_t;
begin
  for i: block_t do
    if blocks[i].state = Valid & !(has_current() & blocks[i].owner = current) & !protected(blocks[i].owner) then
      return blocks[i].owner;
    endif;
  endfor;
  error "no victim";
end;

rule "eviction"
  !freeze & victim_found()
  & exists m: burst_t do wanted[m] & free_blocks() < size[m] endexists
==>
var b: burst_t;
begin
  b := victim();
  assert !(has_current() & b = current) "streaming burst evicted";
  assert !protected(b) "protected burst evicted";
  free_burst(b);
end;

-- Tester

rule "tester takes a request"
  exists i: 0..TESTER_DEPTH-1 do i < tester_count & !tester[i].seen endexists
==>
var done: boolean;
begin
  done := false;
  for i: 0..TESTER_DEPTH-1 do
    if !done & i < tester_count & !tester[i].seen then
      tester[i].seen := true;
      done := true;
    endif;
  endfor;
end;

rule "header"
  !returning & tester_count > 0 & tester[0].seen
==>
var b: burst_t;
begin
  returning := true;
  return_sent := 0;
  b := tester[0].burst;

  assert capture = Hunt "header inside a return";
  if out_count > 0 & out_queue[0].burst = b then
    capture := Take;
    capture_count := 0;
    capture_bad := false;
    capture_has_block := true;
    capture_block := first_block(b);
    capture_stale := tester[0].stale;
  endif;
end;

rule "line arrival"
  returning & return_sent <= tester[0].lines
==>
var i: block_t;
begin
  return_sent := return_sent + 1;

  if capture = Take then
    if capture_count < out_queue[0].lines then
      assert capture_has_block "line with no block to write";
      i := capture_block;
      assert blocks[i].state = Filling & blocks[i].owner = out_queue[0].burst "line for a block that is not filling";
      blocks[i].written := true;
      blocks[i].good := !capture_stale;
      capture_count := capture_count + 1;
      capture_has_block := blocks[i].has_next;
      if blocks[i].has_next then
        capture_block := blocks[i].next;
      else
        undefine capture_block;
      endif;
    else
      capture_bad := true;
    endif;
  endif;
end;

ruleset fault: 0..2 do
  rule "end of return"
    returning & return_sent + 1 = tester[0].lines + fault
  ==>
  var b: burst_t;
  begin
    returning := false;
    undefine return_sent;
    pop_tester();

    if capture = Take then
      b := out_queue[0].burst;
      if !capture_bad & capture_count = out_queue[0].lines then
        make_valid(b);
      else
        free_burst(b);
        wanted[b] := (protected(b) & b != current) | (shrunk & b = current);
      endif;
      pop_outstanding();
      clear_capture();
    endif;
  end;
end;

-- One-sided resets

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for i: block_t do
    free_block(i);
  endfor;
  desc_pending := false;
  undefine desc_burst;
  forget_requests();
end;

rule "link reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for i: block_t do
    if blocks[i].state = Filling then
      free_block(i);
    endif;
  endfor;
  forget_requests();
end;

-- Properties

invariant "a block belongs to one burst's chain"
  forall b: burst_t do
    owned(b) > 0 ->
      (firsts(b) = 1 & chain_length(b) = owned(b)
       & chain_length(b) = (outstanding(b) ? request_lines(b) : size[b]))
  endforall;

invariant "streaming burst is cached whole"
  phase = Stream -> (cached(current) & chain_length(current) = size[current]);

invariant "filling bursts are exactly the outstanding requests"
  forall b: burst_t do filling(b) = outstanding(b) endforall;

invariant "requests and returns in order"
  order_kept();

liveness "a started test streams again"
  phase = Stream;
