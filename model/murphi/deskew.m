-- Deskew read-pointer pipeline, one rule per cclk cycle

-- Sizes are scaled down from the specification's: a 6-word buffer for 64,
-- a marker every 4 words for at least 48, skew of 1 word for 8 pixel times,
-- 1 word behind the marker for 16, and the overflow limit kept at two words
-- below the depth. The stall time limit may end a stall in any cycle. A
-- lane writes only while fewer than 4 words wait in its buffer, as the
-- specification's rate limit ensures; a write beyond that is a fault. A
-- word's tag is its number in the transmitter's stream, modulo 12; the
-- design never reads it.

-- The Makefile's variants edit single lines of this block.
const
  LANES: 2;
  CHOICES: 25;
  DEPTH: 6;
  POINTERS: 12;
  BLOCK: 4;
  SKEW: 1;
  BEHIND_LIMIT: 1;
  OVERFLOW_LIMIT: 4;
  FLUSH_LAST: 3;
  READ_GAP: 4;

  -- the last lane sees every broadcast one cycle late
  UNEQUAL_BROADCAST: false;

type
  lane_t: 0..LANES-1;
  choice_t: 0..CHOICES-1;

  -- what a lane's write side does in one cycle
  action_t: enum { IDLE, SYNC, WRITE, WRITE_UNFLAGGED, WRITE_EARLY };

  address_t: 0..DEPTH-1;
  pointer_t: 0..POINTERS-1;
  flush_count_t: 0..FLUSH_LAST;
  read_wait_t: 0..READ_GAP;

  deskew_t: enum { FLUSH, ALIGN, UP };

  word_t: record
    tag: pointer_t;
    marker: boolean;
  end;

  lane_state_t: record
    -- write side on qclk, and its synchronized pointer
    mem: array[address_t] of word_t;
    pending: boolean;
    write_pointer: pointer_t;

    -- read slice
    read_pointer: pointer_t;
    ren: boolean;
    read_current: boolean;
    word: word_t;
    nonempty: boolean;
    occupancy: pointer_t;
    holding: boolean;
    too_deep: boolean;
    over_level: boolean;
    overflow: boolean;

    -- broadcast as this lane sees it (one more stage in the variant)
    late_mode_align: boolean;
    late_mode_up: boolean;
    late_group_read: boolean;
  end;

  -- a lane flag through the two tree stages
  tree_t: record
    first: boolean;
    second: boolean;
  end;

var
  lane: array[lane_t] of lane_state_t;

  -- deskew
  all_holding: tree_t;
  any_holding: tree_t;
  all_valid: tree_t;
  any_too_deep: tree_t;
  any_overflow: tree_t;
  state: deskew_t;
  mode_align: boolean;
  mode_up: boolean;
  flush_count: flush_count_t;

  -- reassembly
  group_read: boolean;
  read_wait: read_wait_t;
  marker_mismatch: boolean;

  -- checker state
  expected: pointer_t;
  quiet: boolean;

-- pointer arithmetic

function plus(p: pointer_t; n: 0..POINTERS): pointer_t;
begin
  return (p + n) % POINTERS;
end;

function minus(p: pointer_t; q: pointer_t): pointer_t;
begin
  return (p + POINTERS - q) % POINTERS;
end;

function written(l: lane_t): pointer_t;
begin
  if lane[l].pending then
    return plus(lane[l].write_pointer, 1);
  end;
  return lane[l].write_pointer;
end;

function room(l: lane_t): boolean;
begin
  return minus(written(l), lane[l].read_pointer) < OVERFLOW_LIMIT;
end;

function action(c: choice_t; i: lane_t): action_t;
var
  k: choice_t;
begin
  k := c;
  for j: lane_t do
    if j < i then
      k := k / 5;
    end;
  end;
  switch k % 5
  case 0: return IDLE;
  case 1: return SYNC;
  case 2: return WRITE;
  case 3: return WRITE_UNFLAGGED;
  else return WRITE_EARLY;
  end;
end;

-- broadcast signals as lane l sees them

function lane_mode_align(l: lane_t): boolean;
begin
  if UNEQUAL_BROADCAST & l = LANES-1 then
    return lane[l].late_mode_align;
  end;
  return mode_align;
end;

function lane_mode_up(l: lane_t): boolean;
begin
  if UNEQUAL_BROADCAST & l = LANES-1 then
    return lane[l].late_mode_up;
  end;
  return mode_up;
end;

function lane_group_read(l: lane_t): boolean;
begin
  if UNEQUAL_BROADCAST & l = LANES-1 then
    return lane[l].late_group_read;
  end;
  return group_read;
end;

-- read slice terms

function head_valid(l: lane_t): boolean;
begin
  return lane[l].read_current & lane[l].nonempty;
end;

function marker(l: lane_t): boolean;
begin
  if isundefined(lane[l].word.marker) then
    return false;
  end;
  return lane[l].word.marker;
end;

function drop(l: lane_t): boolean;
begin
  return lane_mode_align(l) & !lane[l].holding & head_valid(l) & !marker(l);
end;

function step(l: lane_t): boolean;
begin
  return lane_mode_up(l) & lane_group_read(l);
end;

function flushing(l: lane_t): boolean;
begin
  return !(lane_mode_align(l) | lane_mode_up(l));
end;

-- The writes of one cycle keep every pair of lanes within the skew, and a
-- lane writes again only after its last word is synchronized.
function choice_ok(c: choice_t): boolean;
var
  next: array[lane_t] of pointer_t;
  d: pointer_t;
  a: action_t;
begin
  for l: lane_t do
    a := action(c, l);
    next[l] := written(l);
    switch a
    case IDLE:
    case SYNC:
      if !lane[l].pending then
        return false;
      end;
    case WRITE:
      if lane[l].pending | !room(l) then
        return false;
      end;
    case WRITE_UNFLAGGED:
      if lane[l].pending | !room(l) | quiet | written(l) % BLOCK != 0 then
        return false;
      end;
    case WRITE_EARLY:
      if lane[l].pending | room(l) | quiet then
        return false;
      end;
    end;
    if a = WRITE | a = WRITE_UNFLAGGED | a = WRITE_EARLY then
      next[l] := plus(written(l), 1);
    end;
  end;
  for l: lane_t do
    for m: lane_t do
      d := minus(next[l], next[m]);
      if d > SKEW & d < POINTERS - SKEW then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Shifting every pointer and tag by a multiple of the marker spacing gives
-- an equivalent state, so each state is stored with lane 0's read pointer
-- below BLOCK. Traces show pointers and tags shifted in this way.
procedure rotate();
var
  shift: pointer_t;
  old: array[address_t] of word_t;
begin
  shift := lane[0].read_pointer - lane[0].read_pointer % BLOCK;
  if shift != 0 then
    for l: lane_t do
      lane[l].write_pointer := minus(lane[l].write_pointer, shift);
      lane[l].read_pointer := minus(lane[l].read_pointer, shift);
      if !isundefined(lane[l].word.tag) then
        lane[l].word.tag := minus(lane[l].word.tag, shift);
      end;
      old := lane[l].mem;
      for a: address_t do
        if isundefined(old[(a + shift) % DEPTH].tag) then
          undefine lane[l].mem[a];
        else
          lane[l].mem[a].tag := minus(old[(a + shift) % DEPTH].tag, shift);
          lane[l].mem[a].marker := old[(a + shift) % DEPTH].marker;
        end;
      end;
    end;
    if !isundefined(expected) then
      expected := minus(expected, shift);
    end;
  end;
end;

startstate
var
  choices: 0..CHOICES*5;
begin
  choices := 1;
  for l: lane_t do
    choices := choices * 5;
  end;
  assert choices = CHOICES "CHOICES must be 5 to the power LANES";

  for l: lane_t do
    undefine lane[l].mem;
    lane[l].pending := false;
    lane[l].write_pointer := 0;
    lane[l].read_pointer := 0;
    lane[l].ren := false;
    lane[l].read_current := false;
    undefine lane[l].word;
    lane[l].nonempty := false;
    lane[l].occupancy := 0;
    lane[l].holding := false;
    lane[l].too_deep := false;
    lane[l].over_level := false;
    lane[l].overflow := false;
    lane[l].late_mode_align := false;
    lane[l].late_mode_up := false;
    lane[l].late_group_read := false;
  end;
  all_holding.first := false;
  all_holding.second := false;
  any_holding.first := false;
  any_holding.second := false;
  all_valid.first := false;
  all_valid.second := false;
  any_too_deep.first := false;
  any_too_deep.second := false;
  any_overflow.first := false;
  any_overflow.second := false;
  state := FLUSH;
  mode_align := false;
  mode_up := false;
  flush_count := 0;
  group_read := false;
  read_wait := 0;
  marker_mismatch := false;
  undefine expected;
  quiet := false;
end;

-- c holds one write-side action for each lane, in base 5; t ends a stall
ruleset c: choice_t; t: boolean do
  rule "cclk cycle"
    choice_ok(c) & (!t | (state = ALIGN & any_holding.second))
  ==>
  var
    next_lane: array[lane_t] of lane_state_t;
    next_state: deskew_t;
    restart: boolean;
    align_fault: boolean;
    read_now: boolean;
    capture: boolean;
    markers: 0..LANES;
    heads_holding: boolean;
    any_hold: boolean;
    heads_valid: boolean;
    deep: boolean;
    over: boolean;
    steps: 0..LANES;
    tag: pointer_t;
  begin
    -- a group is taken from the lanes' words in the cycle group_read is high
    capture := group_read & mode_up;
    markers := 0;
    if capture then
      for l: lane_t do
        assert head_valid(l) "group read without a word at the head";
        if marker(l) then
          markers := markers + 1;
        end;
      end;
      tag := lane[0].word.tag;
      for l: lane_t do
        assert lane[l].word.tag = tag "lanes leave words of different stream positions";
      end;
      if isundefined(expected) then
        assert markers = LANES "first group after alignment is not a marker on every lane";
      else
        assert tag = expected "word lost, duplicated or reordered while aligned";
      end;
      expected := plus(tag, 1);
    end;

    -- every lane steps in the same cycle
    steps := 0;
    for l: lane_t do
      if step(l) then
        steps := steps + 1;
      end;
    end;
    assert steps = 0 | steps = LANES "lanes step in different cycles";

    -- a marker at the head of an aligning lane stops its pointer at once
    for l: lane_t do
      if lane_mode_align(l) & head_valid(l) & marker(l) then
        assert !drop(l) "pointer moves past a marker at the head";
      end;
    end;

    -- read slices
    heads_holding := true;
    any_hold := false;
    heads_valid := true;
    deep := false;
    over := false;
    for l: lane_t do
      next_lane[l] := lane[l];

      -- pointer
      if flushing(l) then
        next_lane[l].read_pointer := lane[l].write_pointer;
      elsif drop(l) | step(l) then
        next_lane[l].read_pointer := plus(lane[l].read_pointer, 1);
      end;

      -- SRAM read, then the read data register. The 1.0 GHz part reads this
      -- cycle's pointer on the falling edge, and the 1.1 GHz grade on the
      -- rising edge that loaded it, so both take the same word here.
      next_lane[l].ren := !flushing(l);
      next_lane[l].read_current := lane[l].ren & !flushing(l) & !drop(l) & !step(l);
      if lane[l].ren then
        if isundefined(lane[l].mem[lane[l].read_pointer % DEPTH].tag) then
          undefine next_lane[l].word;
        else
          next_lane[l].word := lane[l].mem[lane[l].read_pointer % DEPTH];
        end;
      end;

      -- occupancy
      next_lane[l].nonempty := lane[l].write_pointer != lane[l].read_pointer;
      next_lane[l].occupancy := minus(lane[l].write_pointer, lane[l].read_pointer);

      -- marker stall
      if !lane_mode_align(l) then
        next_lane[l].holding := false;
      elsif head_valid(l) & marker(l) then
        next_lane[l].holding := true;
      end;

      next_lane[l].too_deep := lane[l].holding & lane[l].occupancy > BEHIND_LIMIT + 1;
      next_lane[l].over_level := !flushing(l) & lane[l].occupancy > OVERFLOW_LIMIT;
      next_lane[l].overflow := next_lane[l].over_level & !lane[l].over_level;

      next_lane[l].late_mode_align := UNEQUAL_BROADCAST & mode_align;
      next_lane[l].late_mode_up := UNEQUAL_BROADCAST & mode_up;
      next_lane[l].late_group_read := UNEQUAL_BROADCAST & group_read;

      -- inputs of the first tree stage
      heads_holding := heads_holding & lane[l].holding;
      any_hold := any_hold | lane[l].holding;
      heads_valid := heads_valid & head_valid(l);
      deep := deep | lane[l].too_deep;
      over := over | lane[l].overflow;
    end;

    -- state machine
    align_fault := (state = ALIGN & (any_too_deep.second | t))
                 | (state = UP & marker_mismatch);
    restart := align_fault | ((state = ALIGN | state = UP) & any_overflow.second);
    next_state := state;
    switch state
    case FLUSH:
      if flush_count = FLUSH_LAST then
        next_state := ALIGN;
      end;
    case ALIGN:
      if restart then
        next_state := FLUSH;
      elsif all_holding.second then
        next_state := UP;
      end;
    case UP:
      if restart then
        next_state := FLUSH;
      end;
    end;

    -- reassembly: group read decision and marker check
    -- at two lanes a group is sent in one cycle, so a group buffer is free
    read_now := mode_up & all_valid.second & read_wait = 0;
    marker_mismatch := mode_up & capture & markers != 0 & markers != LANES;
    if !mode_up then
      group_read := false;
      read_wait := 0;
    else
      group_read := read_now;
      if read_now then
        read_wait := READ_GAP;
      elsif read_wait != 0 then
        read_wait := read_wait - 1;
      end;
    end;

    -- counters
    if state != FLUSH then
      flush_count := 0;
    elsif flush_count < FLUSH_LAST then
      flush_count := flush_count + 1;
    end;

    -- tree stages
    all_holding.second := all_holding.first;
    any_holding.second := any_holding.first;
    all_valid.second := all_valid.first;
    any_too_deep.second := any_too_deep.first;
    any_overflow.second := any_overflow.first;
    all_holding.first := heads_holding;
    any_holding.first := any_hold;
    all_valid.first := heads_valid;
    any_too_deep.first := deep;
    any_overflow.first := over;

    state := next_state;
    mode_align := next_state = ALIGN;
    mode_up := next_state = UP;
    if !mode_up then
      undefine expected;
    end;

    for l: lane_t do
      lane[l] := next_lane[l];
    end;

    -- write pointer synchronizer and the writes of this cycle
    for l: lane_t do
      if action(c, l) = SYNC then
        lane[l].write_pointer := plus(lane[l].write_pointer, 1);
        lane[l].pending := false;
      end;
      if action(c, l) = WRITE | action(c, l) = WRITE_UNFLAGGED | action(c, l) = WRITE_EARLY then
        lane[l].mem[lane[l].write_pointer % DEPTH].tag := lane[l].write_pointer;
        lane[l].mem[lane[l].write_pointer % DEPTH].marker := lane[l].write_pointer % BLOCK = 0 & action(c, l) != WRITE_UNFLAGGED;
        lane[l].pending := true;
      end;
    end;

    rotate();
  end;
end;

rule "faults stop"
  !quiet
==>
begin
  quiet := true;
end;

-- group_read is high only in UP, so this covers alignment too
liveness "groups keep flowing once faults stop"
  quiet & group_read;
