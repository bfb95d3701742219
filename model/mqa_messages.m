-- Cordoba-MQA message model

const
  SLICES: 2;
  SLOTS: 2;
  CLASSES: 2;
  QUEUE_WORDS: 1;
  MERGE_WORDS: 1;
  EGRESS_CREDITS: 2;
  RING_WORDS: 2;
  START_RANGE: 4;

type
  SliceIndex: scalarset(SLICES);
  Slot: scalarset(SLOTS);
  Class: 0..CLASSES-1;
  Sequence: 0..START_RANGE-1;
  Ahead: 0..MERGE_WORDS;

  -- Ahead counts older words of the same series still before the egress
  -- register, so it must be zero when the word is sent.
  DispatchWord: record
    slice: SliceIndex;
    slot: Slot;
    ahead: Ahead;
  end;

  EgressWord: record
    sequence: Sequence;
    replay: boolean;
    word: DispatchWord;
  end;

  ClassQueue: record
    count: 0..QUEUE_WORDS;
    slot: array[0..QUEUE_WORDS-1] of Slot;
  end;

  DispatchPath: record
    count: 0..MERGE_WORDS;
    word: array[0..MERGE_WORDS-1] of DispatchWord;
  end;

  Slice: record
    pending: array[Slot] of boolean;
    queue: array[Class] of ClassQueue;
    credit: 0..MERGE_WORDS;
    buffer: DispatchPath;
    returns: 0..MERGE_WORDS;
    first_class: array[Slot] of Class;
    owed: array[Slot] of boolean;
  end;

var
  slice: array[SliceIndex] of Slice;
  in_reset: boolean;
  link_up: boolean;

  credit: 0..EGRESS_CREDITS;
  next_sequence: Sequence;
  sent: 0..RING_WORDS;
  ring: array[0..RING_WORDS-1] of EgressWord;
  replaying: boolean;
  replay_next: Sequence;
  replay_left: 0..RING_WORDS;

  engine_words: 0..EGRESS_CREDITS;
  engine_granted: boolean;
  engine_returns: 0..EGRESS_CREDITS;

  monitor_next: Sequence;
  monitor_log: array[Sequence] of DispatchWord;
  monitor_replay_next: Sequence;
  monitor_replay_left: 0..RING_WORDS;

-- Reset the core

procedure ResetSlice(var s: Slice);
begin
  for slot: Slot do
    s.pending[slot] := false;
    undefine s.first_class[slot];
    s.owed[slot] := false;
  end;
  for c: Class do
    s.queue[c].count := 0;
    undefine s.queue[c].slot;
  end;
  s.credit := MERGE_WORDS;
  s.buffer.count := 0;
  undefine s.buffer.word;
  s.returns := 0;
end;

procedure ResetCore();
begin
  for i: SliceIndex do
    ResetSlice(slice[i]);
  end;
  in_reset := true;
  link_up := false;
  credit := 0;
  next_sequence := 0;
  sent := 0;
  undefine ring;
  replaying := false;
  undefine replay_next;
  replay_left := 0;

  -- Restart the monitor
  monitor_next := 0;
  undefine monitor_log;
  undefine monitor_replay_next;
  monitor_replay_left := 0;

  -- Let the engine see the link drop
  engine_granted := false;
end;

function HigherClassWaiting(s: Slice; c: Class): boolean;
begin
  for h: Class do
    if h > c & s.queue[h].count > 0 then
      return true;
    end;
  end;
  return false;
end;

-- Pop a class queue

procedure PopHead(var q: ClassQueue; var head: Slot);
var k: 0..QUEUE_WORDS;
begin
  head := q.slot[0];
  k := 0;
  while k + 1 < q.count do
    q.slot[k] := q.slot[k + 1];
    k := k + 1;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- Pop a merger input buffer

procedure PopWord(var p: DispatchPath; var w: DispatchWord);
var k: 0..MERGE_WORDS;
begin
  w := p.word[0];
  k := 0;
  while k + 1 < p.count do
    p.word[k] := p.word[k + 1];
    k := k + 1;
  end;
  p.count := p.count - 1;
  undefine p.word[p.count];
end;

-- Release the slot of a popped word

procedure ReleaseSlot(var s: Slice; slot: Slot; c: Class);
begin
  if !s.pending[slot] then
    error "pop of a slot that is not pending";
  end;
  if !s.owed[slot] then
    error "version sent twice";
  end;
  if s.first_class[slot] != c then
    error "queue word class differs from the first entry";
  end;
  s.pending[slot] := false;
  s.owed[slot] := false;
  undefine s.first_class[slot];
end;

-- Count words of one series ahead

function WordsOfSlot(p: DispatchPath; slot: Slot): Ahead;
var n: Ahead;
begin
  n := 0;
  for k: 0..MERGE_WORDS-1 do
    if k < p.count then
      if p.word[k].slot = slot then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure PassWord(var p: DispatchPath; slot: Slot);
begin
  for k: 0..MERGE_WORDS-1 do
    if k < p.count then
      if p.word[k].slot = slot then
        p.word[k].ahead := p.word[k].ahead - 1;
      end;
    end;
  end;
end;

-- Deliver to the engine

procedure Deliver();
begin
  if engine_words = EGRESS_CREDITS then
    error "egress word beyond the engine buffer";
  end;
  engine_words := engine_words + 1;
end;

-- Check each egress word

procedure Observe(w: EgressWord);
begin
  if w.replay then
    if monitor_replay_left = 0 then
      error "resent word outside a replay";
    end;
    if w.sequence != monitor_replay_next then
      error "replay out of order";
    end;
    if isundefined(monitor_log[w.sequence].slot) then
      error "resent word was never sent";
    end;
    if w.word.slice != monitor_log[w.sequence].slice
       | w.word.slot != monitor_log[w.sequence].slot then
      error "resent word differs from the original";
    end;
    monitor_replay_left := monitor_replay_left - 1;
    if monitor_replay_left = 0 then
      undefine monitor_replay_next;
    else
      monitor_replay_next := (monitor_replay_next + 1) % START_RANGE;
    end;
  else
    if monitor_replay_left > 0 then
      error "new update sent before the replay finished";
    end;
    if w.sequence != monitor_next then
      error "sequence numbers not consecutive";
    end;
    if w.word.ahead != 0 then
      error "series reordered";
    end;

    -- Keep the last RING_WORDS words
    monitor_log[w.sequence] := w.word;
    undefine monitor_log[(w.sequence + START_RANGE - RING_WORDS) % START_RANGE];
    monitor_next := (monitor_next + 1) % START_RANGE;
  end;
end;

startstate "core reset"
begin
  ResetCore();
  engine_words := 0;
  engine_returns := 0;
end;

-- Assert and release the core reset

rule "core reset asserted"
  !in_reset
==>
begin
  ResetCore();
end;

-- The engine must have emptied its buffer and returned every credit before
-- link-up, because the block ignores credit_return only while the link is down.
rule "core reset released"
  in_reset & engine_words = 0 & engine_returns = 0
==>
begin
  in_reset := false;
  link_up := true;
end;

-- Take entries

ruleset i: SliceIndex; slot: Slot; c: Class do
  alias s: slice[i] do

    -- The window is not kept here, so any entry may be over its limit.
    rule "entry rejected by throttle"
      !in_reset
    ==>
    begin
    end;

    rule "entry coalesced"
      !in_reset & s.pending[slot]
    ==>
    begin
      if !s.owed[slot] then
        error "coalesce into a slot with no version owed";
      end;
      cover "replacement with a different class" c != s.first_class[slot];
    end;

    rule "entry rejected by full class queue"
      !in_reset & !s.pending[slot] & s.queue[c].count = QUEUE_WORDS
    ==>
    begin
    end;

    rule "entry accepted"
      !in_reset & !s.pending[slot] & s.queue[c].count < QUEUE_WORDS
    ==>
    begin
      if s.owed[slot] then
        error "accepted entry overwrites a version never sent";
      end;
      s.pending[slot] := true;
      s.owed[slot] := true;
      s.first_class[slot] := c;
      s.queue[c].slot[s.queue[c].count] := slot;
      s.queue[c].count := s.queue[c].count + 1;
    end;

  end;
end;

-- Dispatch and shed heads

ruleset i: SliceIndex; c: Class do
  alias s: slice[i] do

    rule "dispatch"
      !in_reset & s.credit > 0 & s.queue[c].count > 0 & !HigherClassWaiting(s, c)
    ==>
    var head: Slot;
    begin
      PopHead(s.queue[c], head);
      ReleaseSlot(s, head, c);
      if s.buffer.count = MERGE_WORDS then
        error "merger input buffer overrun";
      end;
      s.buffer.word[s.buffer.count].slice := i;
      s.buffer.word[s.buffer.count].slot := head;
      s.buffer.word[s.buffer.count].ahead := WordsOfSlot(s.buffer, head);
      s.buffer.count := s.buffer.count + 1;
      s.credit := s.credit - 1;
    end;

    -- Overload level and staleness are left free, so any head of a class
    -- below the top one may be shed.
    rule "shed"
      !in_reset & c < CLASSES - 1 & s.queue[c].count > 0
    ==>
    var head: Slot;
    begin
      PopHead(s.queue[c], head);
      ReleaseSlot(s, head, c);
    end;

  end;
end;

-- Return credits and send updates

ruleset i: SliceIndex do
  alias s: slice[i] do

    rule "slice takes disp_credit"
      !in_reset & s.returns > 0
    ==>
    begin
      if s.credit = MERGE_WORDS then
        error "disp_credit beyond the merger buffer";
      end;
      s.credit := s.credit + 1;
      s.returns := s.returns - 1;
    end;

    rule "egress update"
      link_up & !replaying & credit > 0 & s.buffer.count > 0
    ==>
    var w: EgressWord;
    begin
      w.sequence := next_sequence;
      w.replay := false;
      PopWord(s.buffer, w.word);
      PassWord(s.buffer, w.word.slot);
      if s.returns = MERGE_WORDS then
        error "disp_credit return overrun";
      end;
      s.returns := s.returns + 1;

      ring[next_sequence % RING_WORDS] := w;
      Observe(w);
      Deliver();
      next_sequence := (next_sequence + 1) % START_RANGE;
      if sent < RING_WORDS then
        sent := sent + 1;
      end;
      credit := credit - 1;
    end;

  end;
end;

-- Resend and take replay requests

rule "egress resend"
  link_up & replaying & credit > 0
==>
var w: EgressWord;
begin
  w := ring[replay_next % RING_WORDS];
  w.replay := true;
  Observe(w);
  Deliver();
  replay_left := replay_left - 1;
  if replay_left = 0 then
    replaying := false;
    undefine replay_next;
  else
    replay_next := (replay_next + 1) % START_RANGE;
  end;
  credit := credit - 1;
end;

-- A request that reaches the pin while the link is down is ignored.
ruleset start: Sequence do
  rule "replay_request"
    true
  ==>
  var distance: Sequence;
  var in_ring: boolean;
  begin
    if link_up then
      distance := (next_sequence + START_RANGE - 1 - start) % START_RANGE;
      in_ring := distance < sent;
      if in_ring = isundefined(monitor_log[start].slot) then
        error "replay window differs from the words sent";
      end;
      if in_ring then
        cover "replay requested during a replay" replaying;
        replaying := true;
        replay_next := start;
        replay_left := distance + 1;
        monitor_replay_next := start;
        monitor_replay_left := (monitor_next + START_RANGE - start) % START_RANGE;
      else
        cover "replay start outside the ring" sent > 0;
      end;
    end;
  end;
end;

-- Run the matching engine

rule "engine grants its buffer"
  link_up & !engine_granted
==>
begin
  engine_granted := true;
  engine_returns := EGRESS_CREDITS;
end;

rule "engine takes egress word"
  engine_words > 0
==>
begin
  engine_words := engine_words - 1;
  if engine_returns = EGRESS_CREDITS then
    error "engine returns more credit than its buffer";
  end;
  engine_returns := engine_returns + 1;
end;

rule "credit_return"
  engine_returns > 0
==>
begin
  engine_returns := engine_returns - 1;
  if link_up then
    if credit = EGRESS_CREDITS then
      error "credit beyond the engine buffer";
    end;
    credit := credit + 1;
  end;
end;

-- Check ownership and data

function QueueWords(s: Slice; slot: Slot): 0..CLASSES*QUEUE_WORDS;
var n: 0..CLASSES*QUEUE_WORDS;
begin
  n := 0;
  for c: Class do
    for k: 0..QUEUE_WORDS-1 do
      if k < s.queue[c].count then
        if s.queue[c].slot[k] = slot then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "a pending slot has exactly one queue word"
  forall i: SliceIndex do forall slot: Slot do
    QueueWords(slice[i], slot) = (slice[i].pending[slot] ? 1 : 0)
  end end;

invariant "a queue word keeps the class of its first entry"
  forall i: SliceIndex do forall c: Class do forall k: 0..QUEUE_WORDS-1 do
    k < slice[i].queue[c].count -> slice[i].first_class[slice[i].queue[c].slot[k]] = c
  end end end;

invariant "a version is owed exactly while the slot is pending"
  forall i: SliceIndex do forall slot: Slot do
    slice[i].owed[slot] = slice[i].pending[slot]
  end end;

-- Check credits

invariant "dispatch credits are conserved"
  forall i: SliceIndex do
    slice[i].credit + slice[i].buffer.count + slice[i].returns = MERGE_WORDS
  end;

invariant "egress credits are conserved"
  link_up & engine_granted -> credit + engine_words + engine_returns = EGRESS_CREDITS;

invariant "no egress credit before the grant"
  !(link_up & engine_granted) -> credit = 0;

-- Check the replay window

invariant "replay stays inside the ring"
  replay_left <= sent & (replaying = (replay_left > 0));

-- Check that work drains

liveness "all pending work drains"
  link_up & engine_granted & !replaying & engine_words = 0
  & forall i: SliceIndex do
      slice[i].buffer.count = 0
      & forall slot: Slot do !slice[i].pending[slot] end
    end;
