-- Fill controller pipeline, cycle by cycle

const
  BURST_COUNT: 3;
  BLOCK_COUNT: 3;
  OUT_DEPTH: 2;
  MAX_SIZE: 2;
  NONE: BURST_COUNT;

type
  burst_t: 0..BURST_COUNT-1;
  burst_input_t: 0..BURST_COUNT;
  block_t: 0..BLOCK_COUNT-1;
  size_t: 1..MAX_SIZE;
  line_count_t: 0..MAX_SIZE+1;
  stage_t: 0..9;

  block_state_t: enum { Free, Filling, Valid };
  phase_t: enum { Idle, Stream, Results, Retarget, Wait };
  capture_t: enum { Hunt, Take };
  beat_t: enum { NoBeat, Header, Line, EndShort, EndExact, EndLong };
  sequencer_input_t: enum { NoEvent, LastResult, Start0, Start1, Start2, PickNext, PickSkip, PickJump, PickReorder };

  block_r: record
    state: block_state_t;
    owner: burst_t;
    first: boolean;
    has_next: boolean;
    next: block_t;
    written: boolean;   -- ghost: the bank holds the line
  end;

  out_r: record
    burst: burst_t;
    lines: size_t;
  end;

  state_r: record
    -- tables
    tags: array [block_t] of block_r;
    out_queue: array [0..OUT_DEPTH-1] of out_r;
    out_count: 0..OUT_DEPTH;
    protect: array [burst_t] of boolean;
    wanted: array [burst_t] of boolean;
    size: array [burst_t] of size_t;

    -- fill capture and the bank write buffer
    capture: capture_t;
    capture_count: line_count_t;
    capture_bad: boolean;
    capture_has_block: boolean;
    capture_block: block_t;
    write_valid: boolean;
    write_block: block_t;
    write_owner: burst_t;
    write_waited: boolean;

    -- sequencer and re-target pipeline
    phase: phase_t;
    current: burst_t;
    has_resume: boolean;
    resume: burst_t;
    stream_line: 0..MAX_SIZE-1;
    read_last: boolean;
    stage: stage_t;
    shrunk: boolean;
    valid_at_freeze: array [burst_t] of boolean;

    -- descriptor write
    desc_pending: boolean;
    desc_burst: burst_t;

    -- tester
    returning: boolean;
    return_sent: line_count_t;
  end;

var
  s: state_r;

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

function in_sequence(t: state_r): burst_t;
begin
  if t.has_resume then
    return t.resume;
  endif;
  return next_field(t.current);
end;

-- Tag table queries

function cached(t: state_r; b: burst_t): boolean;
begin
  for i: block_t do
    if t.tags[i].state = Valid & t.tags[i].owner = b & t.tags[i].first then
      return true;
    endif;
  endfor;
  return false;
end;

function filling(t: state_r; b: burst_t): boolean;
begin
  for i: block_t do
    if t.tags[i].state = Filling & t.tags[i].owner = b then
      return true;
    endif;
  endfor;
  return false;
end;

function outstanding(t: state_r; b: burst_t): boolean;
begin
  for i: 0..OUT_DEPTH-1 do
    if i < t.out_count & t.out_queue[i].burst = b then
      return true;
    endif;
  endfor;
  return false;
end;

function free_blocks(t: state_r): 0..BLOCK_COUNT;
var n: 0..BLOCK_COUNT;
begin
  n := 0;
  for i: block_t do
    if t.tags[i].state = Free then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function first_block(t: state_r; b: burst_t): block_t;
begin
  for i: block_t do
    if t.tags[i].state != Free & t.tags[i].owner = b & t.tags[i].first then
      return i;
    endif;
  endfor;
  error "burst has no first block";
end;

function owned(t: state_r; b: burst_t): 0..BLOCK_COUNT;
var n: 0..BLOCK_COUNT;
begin
  n := 0;
  for i: block_t do
    if t.tags[i].state != Free & t.tags[i].owner = b then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function firsts(t: state_r; b: burst_t): 0..BLOCK_COUNT;
var n: 0..BLOCK_COUNT;
begin
  n := 0;
  for i: block_t do
    if t.tags[i].state != Free & t.tags[i].owner = b & t.tags[i].first then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function chain_length(t: state_r; b: burst_t): 0..BLOCK_COUNT;
var n: 0..BLOCK_COUNT;
var i: block_t;
var more: boolean;
begin
  i := first_block(t, b);
  n := 1;
  more := t.tags[i].has_next;
  while more do
    i := t.tags[i].next;
    assert t.tags[i].state != Free & t.tags[i].owner = b "chain runs into another owner";
    n := n + 1;
    more := t.tags[i].has_next;
  endwhile;
  return n;
end;

function request_lines(t: state_r; b: burst_t): size_t;
begin
  for i: 0..OUT_DEPTH-1 do
    if i < t.out_count & t.out_queue[i].burst = b then
      return t.out_queue[i].lines;
    endif;
  endfor;
  error "burst not outstanding";
end;

function block_of_line(t: state_r; b: burst_t; line: 0..MAX_SIZE-1): block_t;
var i: block_t;
begin
  i := first_block(t, b);
  for k: 0..MAX_SIZE-1 do
    if k < line then
      assert t.tags[i].has_next "stream read past the burst's blocks";
      i := t.tags[i].next;
    endif;
  endfor;
  return i;
end;

-- the freeze starts in the cycle that reads the last result, not a cycle later
function frozen(t: state_r; event: sequencer_input_t): boolean;
begin
  return event = LastResult | (t.stage >= 3 & t.stage <= 7);
end;

function descriptor_held(t: state_r; event: sequencer_input_t; b: burst_t): boolean;
begin
  if frozen(t, event) | filling(t, b) then
    return true;
  endif;
  -- the waiting burst's next field is not read until it starts
  if t.phase = Wait then
    if t.has_resume then
      return b = t.current | b = t.resume;
    endif;
    return b = t.current;
  endif;
  if t.phase != Idle then
    return b = t.current | b = in_sequence(t);
  endif;
  return false;
end;

-- the burst whose descriptor write takes effect this cycle, if any
function applied_burst(t: state_r; event: sequencer_input_t; desc: burst_input_t): burst_input_t;
begin
  if desc != NONE & !t.desc_pending then
    if descriptor_held(t, event, desc) then
      return NONE;
    endif;
    return desc;
  endif;
  if t.desc_pending & !descriptor_held(t, event, t.desc_burst) then
    return t.desc_burst;
  endif;
  return NONE;
end;

function victim_found(t: state_r): boolean;
begin
  for i: block_t do
    if t.tags[i].state = Valid & !(t.phase != Idle & t.tags[i].owner = t.current) & !t.protect[t.tags[i].owner] then
      return true;
    endif;
  endfor;
  return false;
end;

function victim(t: state_r): burst_t;
begin
  for i: block_t do
    if t.tags[i].state = Valid & !(t.phase != Idle & t.tags[i].owner = t.current) & !t.protect[t.tags[i].owner] then
      return t.tags[i].owner;
    endif;
  endfor;
  error "no victim";
end;

function short_of_blocks(t: state_r): boolean;
begin
  for m: burst_t do
    if t.wanted[m] & free_blocks(t) < t.size[m] then
      return true;
    endif;
  endfor;
  return false;
end;

-- Next-state helpers, all writing n

procedure free_block(var n: state_r; i: block_t);
begin
  n.tags[i].state := Free;
  undefine n.tags[i].owner;
  undefine n.tags[i].first;
  undefine n.tags[i].has_next;
  undefine n.tags[i].next;
  undefine n.tags[i].written;
end;

procedure free_burst(var n: state_r; t: state_r; b: burst_t);
begin
  for i: block_t do
    if t.tags[i].state != Free & t.tags[i].owner = b then
      free_block(n, i);
    endif;
  endfor;
end;

procedure start_stream(var n: state_r; t: state_r; b: burst_t);
var next_burst: burst_t;
begin
  n.phase := Stream;
  n.current := b;
  n.stream_line := 0;
  n.shrunk := false;
  next_burst := n.has_resume ? n.resume : next_field(b);
  for m: burst_t do
    n.protect[m] := m = next_burst | m = next_field(next_burst) | m = slot_target(b);
    n.wanted[m] := n.protect[m] & m != b & !cached(t, m) & !filling(t, m);
  endfor;
end;

-- A fill of the picked burst can fail in the lookup cycle, so test the tags
-- as they will be after this cycle, or the burst is never requested again.
procedure miss(var n: state_r; b: burst_t);
begin
  n.phase := Wait;
  n.current := b;
  n.shrunk := true;
  undefine n.stream_line;
  for m: burst_t do
    n.protect[m] := m = b;
    n.wanted[m] := m = b & !filling(n, m) & !cached(n, m);
  endfor;
end;

procedure pop_outstanding(var n: state_r);
begin
  for i: 0..OUT_DEPTH-2 do
    n.out_queue[i] := n.out_queue[i+1];
  endfor;
  undefine n.out_queue[OUT_DEPTH-1];
  n.out_count := n.out_count - 1;
end;

procedure apply_descriptor(var n: state_r; t: state_r; b: burst_t);
begin
  assert !filling(t, b) "descriptor applied to a filling burst";
  n.size[b] := MAX_SIZE + 1 - t.size[b];
  free_burst(n, t, b);
end;

-- Start state

startstate "reset"
begin
  undefine s;
  for i: block_t do
    free_block(s, i);
  endfor;
  for b: burst_t do
    s.size[b] := (b = 2) ? 2 : 1;
    s.protect[b] := false;
    s.wanted[b] := false;
  endfor;
  s.out_count := 0;
  s.capture := Hunt;
  s.write_valid := false;
  s.phase := Idle;
  s.has_resume := false;
  s.read_last := false;
  s.stage := 0;
  s.shrunk := false;
  s.desc_pending := false;
  s.returning := false;
end;

-- One core cycle

ruleset beat: beat_t; read: boolean; conflict: boolean; desc: burst_input_t;
        event: sequencer_input_t; issue: burst_input_t do
rule "cycle"
  -- tester beats
  (beat != Header | (!s.returning & s.out_count > 0))
  & (beat != Line | (s.returning & s.return_sent <= s.out_queue[0].lines & !s.write_valid))
  & (beat != EndShort | (s.returning & s.return_sent + 1 = s.out_queue[0].lines & !s.write_valid))
  & (beat != EndExact | (s.returning & s.return_sent = s.out_queue[0].lines & !s.write_valid))
  & (beat != EndLong | (s.returning & s.return_sent = s.out_queue[0].lines + 1 & !s.write_valid))

  -- stream reads: the re-target read in cycle 8, otherwise at most every other cycle
  & (s.stage = 8 -> read)
  & (read -> (s.phase = Stream & (s.stage = 8 | (s.stage = 0 & !s.read_last))))
  & (conflict -> (read & s.write_valid))

  -- sequencer events
  & (event = LastResult -> s.phase = Results)
  & ((event = Start0 | event = Start1 | event = Start2) -> s.phase = Idle)
  & ((event = PickNext | event = PickSkip | event = PickJump | event = PickReorder) -> s.stage = 6)
  & (s.stage = 6 -> event != NoEvent)

  -- requests
  & (issue != NONE -> (s.wanted[issue] & s.out_count < OUT_DEPTH & free_blocks(s) >= s.size[issue]))

  -- a request waits a cycle when its burst's descriptor write takes effect
  & (issue = NONE | applied_burst(s, event, desc) != issue)
==>
var n: state_r;
var b: burst_t;
var i: block_t;
var pick: burst_t;
begin
  n := s;

  -- bank write, which waits one cycle for a stream read
  if s.write_valid then
    i := s.write_block;
    assert s.tags[i].state = Filling & s.tags[i].owner = s.write_owner "fill write into a block that is not filling";
    if conflict then
      assert !s.write_waited "fill write waited twice";
      n.write_waited := true;
    else
      n.tags[i].written := true;
      n.write_valid := false;
      undefine n.write_block;
      undefine n.write_owner;
      undefine n.write_waited;
    endif;
  endif;

  -- fill capture
  switch beat
  case Header:
    assert s.capture = Hunt "header inside a return";
    n.returning := true;
    n.return_sent := 0;
    n.capture := Take;
    n.capture_count := 0;
    n.capture_bad := false;
    n.capture_has_block := true;
    n.capture_block := first_block(s, s.out_queue[0].burst);
  case Line:
    n.return_sent := s.return_sent + 1;
    if s.capture_count < s.out_queue[0].lines then
      assert s.capture_has_block "line with no block to write";
      i := s.capture_block;
      n.write_valid := true;
      n.write_block := i;
      n.write_owner := s.out_queue[0].burst;
      n.write_waited := false;
      n.capture_count := s.capture_count + 1;
      n.capture_has_block := s.tags[i].has_next;
      if s.tags[i].has_next then
        n.capture_block := s.tags[i].next;
      else
        undefine n.capture_block;
      endif;
    else
      n.capture_bad := true;
    endif;
  case EndShort, EndExact, EndLong:
    b := s.out_queue[0].burst;
    if !s.capture_bad & s.capture_count = s.out_queue[0].lines then
      for k: block_t do
        if s.tags[k].state = Filling & s.tags[k].owner = b then
          assert n.tags[k].written "block made valid before its line is in the bank";
          n.tags[k].state := Valid;
        endif;
      endfor;
    else
      free_burst(n, s, b);
      n.wanted[b] := (s.protect[b] & !s.shrunk & !(s.phase != Idle & b = s.current)) | (s.shrunk & b = s.current);
    endif;
    pop_outstanding(n);
    n.returning := false;
    undefine n.return_sent;
    n.capture := Hunt;
    undefine n.capture_count;
    undefine n.capture_bad;
    undefine n.capture_has_block;
    undefine n.capture_block;
  else
  endswitch;

  -- re-target pipeline
  if s.stage >= 3 & s.stage <= 5 then
    n.stage := s.stage + 1;
  elsif s.stage = 8 then
    n.stage := 9;
  elsif s.stage = 9 then
    n.stage := 0;
  endif;

  switch event
  case LastResult:
    n.phase := Retarget;
    n.stage := 3;
    for m: burst_t do
      n.valid_at_freeze[m] := cached(s, m);
    endfor;
  case Start0, Start1, Start2:
    n.phase := Retarget;
    n.current := (event = Start0) ? 0 : ((event = Start1) ? 1 : 2);
    n.stage := 7;
  case PickNext, PickSkip, PickJump, PickReorder:
    switch event
    case PickNext:
      pick := in_sequence(s);
      n.has_resume := false;
      undefine n.resume;
    case PickSkip:
      pick := next_field(in_sequence(s));
      n.has_resume := false;
      undefine n.resume;
    case PickJump:
      pick := slot_target(s.current);
      n.has_resume := false;
      undefine n.resume;
    case PickReorder:
      pick := slot_target(s.current);
      n.has_resume := true;
      n.resume := in_sequence(s);
    endswitch;
    n.current := pick;
    n.stage := 7;
  else
  endswitch;

  -- tag lookup in cycle 7, against the tags as registered
  if s.stage = 7 then
    b := s.current;
    if !isundefined(s.valid_at_freeze[b]) then
      assert !s.valid_at_freeze[b] | cached(s, b) "picked burst cached at the last result but missed at the lookup";
    endif;
    undefine n.valid_at_freeze;
    if cached(s, b) then
      start_stream(n, s, b);
      n.stage := 8;
    else
      miss(n, b);
      n.stage := 0;
    endif;
  endif;

  -- stream read of the current line
  if read then
    i := block_of_line(s, s.current, s.stream_line);
    assert s.tags[i].state = Valid & s.tags[i].owner = s.current "stream read of a block not valid for the burst";
    assert s.tags[i].written "stream read of a line not yet in the bank";
    if s.stream_line + 1 < s.size[s.current] then
      n.stream_line := s.stream_line + 1;
    else
      assert !s.tags[i].has_next "burst has more blocks than its descriptor";
      undefine n.stream_line;
      if has_wait(s.current) then
        n.phase := Results;
      else
        n.phase := Retarget;
        n.current := in_sequence(s);
        n.has_resume := false;
        undefine n.resume;
        n.stage := 7;
      endif;
    endif;
  endif;
  n.read_last := read;

  -- wait after a miss, on the tag state
  if s.phase = Wait & cached(s, s.current) then
    start_stream(n, s, s.current);
  endif;

  -- descriptor writes
  if desc != NONE & !s.desc_pending then
    if descriptor_held(s, event, desc) then
      n.desc_pending := true;
      n.desc_burst := desc;
    else
      apply_descriptor(n, s, desc);
    endif;
  elsif s.desc_pending & !descriptor_held(s, event, s.desc_burst) then
    apply_descriptor(n, s, s.desc_burst);
    n.desc_pending := false;
    undefine n.desc_burst;
  endif;

  -- eviction, one burst a cycle
  if !frozen(s, event) & short_of_blocks(s) & victim_found(s) then
    b := victim(s);
    assert !(s.phase != Idle & b = s.current) "streaming burst evicted";
    free_burst(n, s, b);
  endif;

  -- fill request, allocating the lowest free blocks
  if issue != NONE then
    b := issue;
    assert !outstanding(s, b) & !cached(s, b) "request for a burst already outstanding or cached";
    n.wanted[b] := false;
    n.out_queue[n.out_count].burst := b;
    n.out_queue[n.out_count].lines := s.size[b];
    n.out_count := n.out_count + 1;
    i := 0;
    for k: 0..MAX_SIZE-1 do
      if k < s.size[b] then
        while s.tags[i].state != Free | (k > 0 & n.tags[i].state != Free) do
          i := i + 1;
        endwhile;
        n.tags[i].state := Filling;
        n.tags[i].owner := b;
        n.tags[i].first := k = 0;
        n.tags[i].has_next := false;
        n.tags[i].written := false;
        if k > 0 then
          n.tags[first_block(n, b)].has_next := true;
          n.tags[first_block(n, b)].next := i;
        endif;
        if k + 1 < s.size[b] then
          i := i + 1;
        endif;
      endif;
    endfor;
  endif;

  s := n;
end;
end;

-- Properties

invariant "a block belongs to one burst's chain"
  forall b: burst_t do
    owned(s, b) > 0 ->
      (firsts(s, b) = 1 & chain_length(s, b) = owned(s, b)
       & chain_length(s, b) = (outstanding(s, b) ? request_lines(s, b) : s.size[b]))
  endforall;

invariant "streaming burst is cached whole"
  s.phase = Stream -> (cached(s, s.current) & chain_length(s, s.current) = s.size[s.current]);

invariant "filling bursts are exactly the outstanding requests"
  forall b: burst_t do filling(s, b) = outstanding(s, b) endforall;

liveness "a started test streams again"
  s.phase = Stream;
