-- Training handshake between a V-by-One HS transmitter and the receiver's link control

-- Every line and lock bit travels as an ordered sequence of edges. A process
-- that takes an edge its state does not expect stops the check with an error.

const
  LANES: 2;
  QUEUE: 2;

  -- variants run by the Makefile, which edits these lines
  LOCKN_AFTER_WORD_LOCK: false;
  HOLD_COVERS_LATENCY: true;
  HOLD_AFTER_HTPDN: true;

type
  lane_t: 0..LANES-1;
  slot_t: 0..QUEUE-1;
  count_t: 0..QUEUE;

  level_t: enum { HIGH, LOW };

  -- what a lane carries: nothing, D10.2, or K28.5/K28.3 alignment blocks
  pattern_t: enum { SILENT, CLOCK, ALIGN };

  lock_t: enum { BIT_LOCKED, WORD_LOCKED, WORD_LOST, ALL_LOST };

  -- STATUS link state; BIT_WAIT includes the minimum high time of lockn
  link_t: enum { DOWN, BIT_WAIT, LINE_WAIT, WORD_WAIT, ALIGNING, UP };

  edge_queue_t: record
    count: count_t;
    slot: array[slot_t] of level_t;
  end;

  lock_queue_t: record
    count: count_t;
    slot: array[slot_t] of lock_t;
  end;

var
  -- transmitter
  tx_htpdn: level_t;
  tx_lockn: level_t;

  -- lines in flight
  htpdn_to_tx: edge_queue_t;
  lockn_to_tx: edge_queue_t;
  lockn_to_rx: edge_queue_t;

  -- lanes in the quads
  lane_pattern: array[lane_t] of pattern_t;
  bit_lock: array[lane_t] of boolean;
  word_lock: array[lane_t] of boolean;
  lock_to_ctrl: array[lane_t] of lock_queue_t;

  -- link control on cclk
  state: link_t;
  holding: boolean;
  lockn_drive: level_t;
  htpdn_drive: level_t;
  lockn_in: level_t;
  seen_bit: array[lane_t] of boolean;
  seen_word: array[lane_t] of boolean;

  -- faults have stopped for good
  quiet: boolean;

-- queues

procedure push_edge(var q: edge_queue_t; e: level_t);
begin
  assert q.count < QUEUE "line edge queue overflow";
  q.slot[q.count] := e;
  q.count := q.count + 1;
end;

procedure pop_edge(var q: edge_queue_t);
begin
  for i: slot_t do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure push_lock(var q: lock_queue_t; m: lock_t);
begin
  assert q.count < QUEUE "lock queue overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop_lock(var q: lock_queue_t);
begin
  for i: slot_t do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure clear_edges(var q: edge_queue_t);
begin
  q.count := 0;
  undefine q.slot;
end;

procedure clear_locks(var q: lock_queue_t);
begin
  q.count := 0;
  undefine q.slot;
end;

function edge_pending(q: edge_queue_t; e: level_t): boolean;
begin
  for i: slot_t do
    if i < q.count then
      if q.slot[i] = e then
        return true;
      end;
    end;
  end;
  return false;
end;

-- transmitter output

function tx_pattern(): pattern_t;
begin
  if tx_htpdn = HIGH then
    return SILENT;
  end;
  if tx_lockn = LOW then
    return ALIGN;
  end;
  return CLOCK;
end;

-- receiver line drivers

procedure drive_lockn(e: level_t);
begin
  if lockn_drive != e then
    lockn_drive := e;
    push_edge(lockn_to_tx, e);
    push_edge(lockn_to_rx, e);
  end;
end;

procedure drive_htpdn(e: level_t);
begin
  if htpdn_drive != e then
    htpdn_drive := e;
    push_edge(htpdn_to_tx, e);
  end;
end;

-- lockn high, minimum high time starts again
procedure retrain();
begin
  drive_lockn(HIGH);
  state := BIT_WAIT;
  holding := true;
end;

-- The minimum high time (256 cycles) is taken to outlast every latency in
-- the loop: the transmitter's response to LOCKN and HTPDN, the lanes' view
-- of its new pattern, the lock synchronizers and the lockn_in synchronizer.
-- It starts again when htpdn falls.
function hold_over(): boolean;
begin
  if HOLD_AFTER_HTPDN & htpdn_to_tx.count > 0 then
    return false;
  end;
  if !HOLD_COVERS_LATENCY then
    return true;
  end;
  if lockn_to_tx.count > 0 | lockn_to_rx.count > 0 then
    return false;
  end;
  for l: lane_t do
    if lane_pattern[l] != tx_pattern() | lock_to_ctrl[l].count > 0 then
      return false;
    end;
  end;
  return true;
end;

function all_bit(): boolean;
begin
  for l: lane_t do
    if !seen_bit[l] then
      return false;
    end;
  end;
  return true;
end;

function all_word(): boolean;
begin
  for l: lane_t do
    if !seen_word[l] then
      return false;
    end;
  end;
  return true;
end;

function lockn_low_state(): boolean;
begin
  return state = LINE_WAIT | state = WORD_WAIT | state = ALIGNING | state = UP;
end;

startstate
begin
  tx_htpdn := HIGH;
  tx_lockn := HIGH;
  clear_edges(htpdn_to_tx);
  clear_edges(lockn_to_tx);
  clear_edges(lockn_to_rx);
  for l: lane_t do
    lane_pattern[l] := SILENT;
    bit_lock[l] := false;
    word_lock[l] := false;
    clear_locks(lock_to_ctrl[l]);
    seen_bit[l] := false;
    seen_word[l] := false;
  end;
  state := DOWN;
  holding := false;
  lockn_drive := HIGH;
  htpdn_drive := HIGH;
  lockn_in := HIGH;
  quiet := false;
end;

-- transmitter

rule "transmitter takes an HTPDN edge"
  htpdn_to_tx.count > 0
==>
begin
  assert htpdn_to_tx.slot[0] != tx_htpdn "HTPDN edge repeats the level";
  tx_htpdn := htpdn_to_tx.slot[0];
  pop_edge(htpdn_to_tx);
end;

rule "transmitter takes a LOCKN edge"
  lockn_to_tx.count > 0
==>
begin
  assert lockn_to_tx.slot[0] != tx_lockn "LOCKN edge repeats the level";
  tx_lockn := lockn_to_tx.slot[0];
  pop_edge(lockn_to_tx);
end;

-- lanes

ruleset l: lane_t do

  rule "lane receives the transmitter's pattern"
    lane_pattern[l] != tx_pattern()
  ==>
  begin
    lane_pattern[l] := tx_pattern();
  end;

  rule "lane gains bit lock"
    lane_pattern[l] != SILENT & !bit_lock[l] & lock_to_ctrl[l].count < QUEUE
  ==>
  begin
    bit_lock[l] := true;
    push_lock(lock_to_ctrl[l], BIT_LOCKED);
  end;

  -- commas come only in alignment blocks
  rule "lane gains word lock"
    lane_pattern[l] = ALIGN & bit_lock[l] & !word_lock[l] & lock_to_ctrl[l].count < QUEUE
  ==>
  begin
    word_lock[l] := true;
    push_lock(lock_to_ctrl[l], WORD_LOCKED);
  end;

  -- a lane with no signal loses lock; elsewhere this is a fault (or quad reset)
  rule "lane loses bit lock"
    bit_lock[l] & (lane_pattern[l] = SILENT | !quiet) & lock_to_ctrl[l].count < QUEUE
  ==>
  begin
    bit_lock[l] := false;
    word_lock[l] := false;
    push_lock(lock_to_ctrl[l], ALL_LOST);
  end;

  -- D10.2 decodes at the locked boundary, so the aligner may keep word lock
  rule "lane loses word lock"
    word_lock[l] & (lane_pattern[l] = CLOCK | !quiet) & lock_to_ctrl[l].count < QUEUE
  ==>
  begin
    word_lock[l] := false;
    push_lock(lock_to_ctrl[l], WORD_LOST);
  end;

  rule "link control takes a lane lock edge"
    lock_to_ctrl[l].count > 0
  ==>
  var
    m: lock_t;
    lost: boolean;
  begin
    m := lock_to_ctrl[l].slot[0];
    pop_lock(lock_to_ctrl[l]);
    lost := false;
    switch m
    case BIT_LOCKED:
      assert !seen_bit[l] "bit lock edge while bit lock is seen";
      assert state != ALIGNING & state != UP "bit lock gained while aligning or up";
      seen_bit[l] := true;
    case WORD_LOCKED:
      assert seen_bit[l] & !seen_word[l] "word lock edge out of order";
      assert !(state = BIT_WAIT & !holding) "word lock gained while lockn is high";
      assert state != ALIGNING & state != UP "word lock gained while aligning or up";
      seen_word[l] := true;
    case WORD_LOST:
      assert seen_word[l] "word lock loss without word lock";
      seen_word[l] := false;
      lost := true;
    case ALL_LOST:
      assert seen_bit[l] "bit lock loss without bit lock";
      seen_bit[l] := false;
      seen_word[l] := false;
      lost := true;
    end;
    if lost & lockn_low_state() then
      retrain();
    end;
  end;

end;

-- link control

rule "link control takes a lockn_in edge"
  lockn_to_rx.count > 0
==>
var
  e: level_t;
begin
  e := lockn_to_rx.slot[0];
  pop_edge(lockn_to_rx);
  assert e != lockn_in "lockn_in edge repeats the level";
  lockn_in := e;
  switch state
  case DOWN:
  case BIT_WAIT:
    assert holding "lockn_in edge after the hold time";
  case LINE_WAIT:
    assert e = LOW "lockn_in rises while lockn is driven low";
    state := WORD_WAIT;
  else
    error "lockn_in edge while the line is low and seen low";
  end;
end;

-- software does not toggle CTRL.enable faster than the transmitter follows HTPDN
rule "enable"
  state = DOWN & htpdn_to_tx.count < QUEUE
==>
begin
  drive_htpdn(LOW);
  state := BIT_WAIT;
  holding := true;
end;

rule "lockn minimum high time ends"
  state = BIT_WAIT & holding & hold_over()
==>
begin
  holding := false;
end;

rule "every lane has bit lock, lockn driven low"
  state = BIT_WAIT & !holding & all_bit() & (!LOCKN_AFTER_WORD_LOCK | all_word())
==>
begin
  drive_lockn(LOW);
  state := LINE_WAIT;
end;

rule "every lane has word lock, lane alignment starts"
  state = WORD_WAIT & all_word()
==>
begin
  state := ALIGNING;
end;

-- markers on every lane, so deskew completes (its own model)
rule "lanes aligned"
  state = ALIGNING & forall l: lane_t do lane_pattern[l] = ALIGN end
==>
begin
  state := UP;
end;

-- faults and software

rule "retrain or core reset"
  !quiet & state != DOWN
==>
begin
  retrain();
end;

rule "disable"
  !quiet & state != DOWN & htpdn_to_tx.count < QUEUE
==>
begin
  drive_lockn(HIGH);
  drive_htpdn(HIGH);
  state := DOWN;
  holding := false;
end;

rule "faults stop"
  !quiet
==>
begin
  quiet := true;
end;

-- properties

invariant "transmitter sends commas only after lockn is driven low"
  tx_pattern() = ALIGN -> (lockn_drive = LOW | edge_pending(lockn_to_tx, HIGH));

invariant "up only while every lane holds both locks or its loss is in flight"
  state = UP -> forall l: lane_t do (bit_lock[l] & word_lock[l]) | lock_to_ctrl[l].count > 0 end;

invariant "up only while the transmitter sends alignment blocks"
  state = UP -> tx_pattern() = ALIGN;

invariant "lockn_in seen low in word wait, aligning and up"
  (state = WORD_WAIT | state = ALIGNING | state = UP) -> lockn_in = LOW;

liveness "the link comes up once faults stop"
  quiet & state = UP;
