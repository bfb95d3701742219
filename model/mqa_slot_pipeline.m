-- Cordoba-MQA slot-store pipeline

const
  SLOTS: 3;
  CLASSES: 2;
  MACRO_WORDS: 1;
  CAPACITY: MACRO_WORDS + 1;
  BUFFER_WORDS: 2;
  DISPATCH_CREDITS: 2;
  BUCKETS: 2;
  BUCKET_MAX: 1;
  LIMIT: 2;

type
  -- Every slot sits in one bank, the worst case for the write buffer.
  Slot: scalarset(SLOTS);
  Class: 0..CLASSES-1;
  MacroIndex: 0..MACRO_WORDS-1;
  Bucket: 0..BUCKETS-1;
  WindowTotal: 0..BUCKETS*BUCKET_MAX;

  -- A bank word is reduced to whether it is the newest version written for
  -- its slot.
  BufferWord: record
    slot: Slot;
    newest: boolean;
  end;

  ClassQueue: record
    count: 0..CAPACITY;
    head: Slot;
    macro: array[MacroIndex] of Slot;
    read_pointer: MacroIndex;
    write_pointer: MacroIndex;
  end;

  EntryStage: record
    valid: boolean;
    slot: Slot;
    class: Class;
    throttled: boolean;
  end;

  PopStage: record
    valid: boolean;
    slot: Slot;
    class: Class;
    shed: boolean;
  end;

var
  bucket: array[Bucket] of 0..BUCKET_MAX;
  current: Bucket;
  total: WindowTotal;
  entry: EntryStage;
  pending: array[Slot] of boolean;
  bank: array[Slot] of boolean;
  buffer_count: 0..BUFFER_WORDS;
  buffer: array[0..BUFFER_WORDS-1] of BufferWord;
  queue: array[Class] of ClassQueue;
  pop: PopStage;
  shed_notice: boolean;
  reject_waiting: boolean;
  credit: 0..DISPATCH_CREDITS;

  -- Track versions for the checks
  first_class: array[Slot] of Class;
  owed: array[Slot] of boolean;
  reject_held: 0..3;
  last_clear: Slot;

-- Read a slot with write-buffer forwarding

function ReadSlot(slot: Slot): boolean;
var word: boolean;
begin
  word := bank[slot];
  for k: 0..BUFFER_WORDS-1 do
    if k < buffer_count then
      if buffer[k].slot = slot then
        word := buffer[k].newest;
      end;
    end;
  end;
  return word;
end;

-- Mark older copies of a slot

procedure Supersede(slot: Slot);
begin
  bank[slot] := false;
  for k: 0..BUFFER_WORDS-1 do
    if k < buffer_count then
      if buffer[k].slot = slot then
        buffer[k].newest := false;
      end;
    end;
  end;
end;

function BufferHolds(slot: Slot): boolean;
begin
  for k: 0..BUFFER_WORDS-1 do
    if k < buffer_count then
      if buffer[k].slot = slot then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Drain the oldest buffered word

procedure DrainOldest();
var k: 0..BUFFER_WORDS;
begin
  bank[buffer[0].slot] := buffer[0].newest;
  k := 0;
  while k + 1 < buffer_count do
    buffer[k] := buffer[k + 1];
    k := k + 1;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

-- Reset the slice

procedure ResetSlice();
begin
  for b: Bucket do
    bucket[b] := 0;
  end;
  current := 0;
  total := 0;
  entry.valid := false;
  undefine entry.slot;
  undefine entry.class;
  undefine entry.throttled;
  for slot: Slot do
    pending[slot] := false;
    bank[slot] := false;
    undefine first_class[slot];
    owed[slot] := false;
  end;
  buffer_count := 0;
  undefine buffer;
  for c: Class do
    queue[c].count := 0;
    undefine queue[c].head;
    undefine queue[c].macro;
    queue[c].read_pointer := 0;
    queue[c].write_pointer := 0;
  end;
  pop.valid := false;
  undefine pop.slot;
  undefine pop.class;
  undefine pop.shed;
  shed_notice := false;
  reject_waiting := false;
  reject_held := 0;
  undefine last_clear;
  credit := DISPATCH_CREDITS;
end;

-- Run one clock cycle

procedure Cycle(arrives: boolean; new_slot: Slot; new_class: Class;
                rollover: boolean; stale: boolean; credit_back: boolean);
var clearing: boolean;
var word: boolean;
var bank_busy: boolean;
var pop_class: Class;
var pop_valid: boolean;
var pop_shed: boolean;
var pop_slot: Slot;
var seen_pending: boolean;
var reject: boolean;
var write: boolean;
var accept: boolean;
var stall: boolean;
var notices: 0..2;
var start_buffer: 0..BUFFER_WORDS;
var refill: Slot;
begin
  notices := 0;
  start_buffer := buffer_count;

  -- Read the bank and clear pending (stage 5)
  clearing := pop.valid;
  bank_busy := pop.valid;
  if pop.valid then
    if !pending[pop.slot] then
      error "pending clear of an idle slot";
    end;
    if first_class[pop.slot] != pop.class then
      error "queue word class differs from the first entry";
    end;
    if !owed[pop.slot] then
      error "version sent twice";
    end;
    word := ReadSlot(pop.slot);
    if !word then
      error "dispatch or shed read an old version";
    end;
    cover "read forwarded from the write buffer" BufferHolds(pop.slot);
    owed[pop.slot] := false;
    Supersede(pop.slot);
  end;

  -- Issue the shed notice (stage 6)
  if shed_notice then
    notices := notices + 1;
  end;

  -- Pick a head (stage 4)
  pop_valid := false;
  pop_shed := false;
  undefine pop_class;
  undefine pop_slot;
  if stale & queue[0].count > 0 & !reject_waiting then
    pop_valid := true;
    pop_shed := true;
    pop_class := 0;
  elsif credit > 0 then
    for c: Class do
      if queue[c].count > 0 then
        pop_valid := true;
        pop_class := c;
      end;
    end;
  end;
  cover "shed held back by a waiting reject" stale & queue[0].count > 0 & reject_waiting;
  if pop_valid then
    pop_slot := queue[pop_class].head;
  end;

  -- Decide the entry (stage 3)
  reject := false;
  write := false;
  accept := false;
  stall := false;
  if entry.valid then

    -- Bypass this cycle's clear into the pending read
    seen_pending := pending[entry.slot] & !(clearing & pop.slot = entry.slot);
    cover "requote while its word is popped" pop_valid & pop_slot = entry.slot & seen_pending;
    cover "requote meets the pending clear" clearing & pop.slot = entry.slot;
    cover "requote in the cycle after the clear" !isundefined(last_clear) & last_clear = entry.slot;
    if entry.throttled then
      reject := true;
    elsif seen_pending then
      write := true;
      cover "replacement with a different class" entry.class != first_class[entry.slot];
    elsif queue[entry.class].count = CAPACITY & !(pop_valid & pop_class = entry.class) then
      reject := true;
      cover "class queue full reject" true;
    else
      write := true;
      accept := true;
    end;

    if reject then
      if shed_notice then
        stall := true;
        cover "reject waits for a shed notice" true;
      else
        notices := notices + 1;
      end;
    elsif start_buffer = BUFFER_WORDS then
      stall := true;
      write := false;
      accept := false;
      cover "entry stalled by a full write buffer" true;
    end;
  end;

  if notices > 1 then
    error "two notices in one cycle";
  end;

  -- Write the bank or the write buffer
  if !bank_busy & start_buffer > 0 then
    DrainOldest();
  end;
  if write then
    if accept & owed[entry.slot] then
      error "accepted entry overwrites a version never sent";
    end;
    cover "requote behind a buffered word of its slot" BufferHolds(entry.slot);
    Supersede(entry.slot);
    if bank_busy | start_buffer > 0 then
      buffer[buffer_count].slot := entry.slot;
      buffer[buffer_count].newest := true;
      buffer_count := buffer_count + 1;
    else
      bank[entry.slot] := true;
    end;
    owed[entry.slot] := true;
  end;

  -- Clear, then set pending bits
  if clearing then
    pending[pop.slot] := false;
    undefine first_class[pop.slot];
  end;
  if accept then
    pending[entry.slot] := true;
    first_class[entry.slot] := entry.class;
  end;

  -- Pop and push the class queues
  for c: Class do
    alias q: queue[c] do
      if pop_valid & pop_class = c then
        if accept & entry.class = c then
          if q.count = 1 then
            cover "push and pop at depth one" true;
            q.head := entry.slot;
          else
            cover "push and pop at depth two" true;

            -- The refill reads the address written in this cycle when the
            -- class is full and must get the old word.
            if isundefined(q.macro[q.read_pointer]) then
              error "head refilled from an empty macro word";
            end;
            refill := q.macro[q.read_pointer];
            undefine q.macro[q.read_pointer];
            q.macro[q.write_pointer] := entry.slot;
            q.head := refill;
            q.read_pointer := (q.read_pointer + 1) % MACRO_WORDS;
            q.write_pointer := (q.write_pointer + 1) % MACRO_WORDS;
          end;
        else
          if q.count = 1 then
            undefine q.head;
          else
            if isundefined(q.macro[q.read_pointer]) then
              error "head refilled from an empty macro word";
            end;
            q.head := q.macro[q.read_pointer];
            undefine q.macro[q.read_pointer];
            q.read_pointer := (q.read_pointer + 1) % MACRO_WORDS;
          end;
          q.count := q.count - 1;
        end;
      elsif accept & entry.class = c then
        if q.count = 0 then
          cover "push into an empty class" true;
          q.head := entry.slot;
        else
          q.macro[q.write_pointer] := entry.slot;
          q.write_pointer := (q.write_pointer + 1) % MACRO_WORDS;
        end;
        q.count := q.count + 1;
      end;
    end;
  end;

  -- Load the pipeline registers
  if clearing then
    last_clear := pop.slot;
  else
    undefine last_clear;
  end;
  shed_notice := pop.valid & pop.shed;
  pop.valid := pop_valid;
  if pop_valid then
    pop.slot := pop_slot;
    pop.class := pop_class;
    pop.shed := pop_shed;
  else
    undefine pop.slot;
    undefine pop.class;
    undefine pop.shed;
  end;
  reject_waiting := stall & reject;
  if stall & reject then
    if reject_held = 3 then
      error "reject held more than three cycles";
    end;
    reject_held := reject_held + 1;
  else
    reject_held := 0;
  end;

  if pop_valid & !pop_shed then
    credit := credit - 1;
  end;
  if credit_back then
    credit := credit + 1;
  end;

  -- Roll the throttle window over (stage 2)
  if rollover then
    current := (current + 1) % BUCKETS;
    total := total - bucket[current];
    bucket[current] := 0;
  end;

  -- A held entry is charged only in the cycle it moves on.
  if !stall then
    entry.valid := arrives;
    if arrives then
      entry.slot := new_slot;
      entry.class := new_class;
      entry.throttled := total >= LIMIT;
      if bucket[current] < BUCKET_MAX then
        bucket[current] := bucket[current] + 1;
        total := total + 1;
      else
        cover "charge of a saturated bucket" true;
      end;
    else
      undefine entry.slot;
      undefine entry.class;
      undefine entry.throttled;
    end;
  end;
end;

startstate "slice reset"
begin
  ResetSlice();
end;

ruleset rollover: boolean; stale: boolean; credit_back: boolean do

  rule "cycle without entry"
    credit_back -> credit < DISPATCH_CREDITS
  ==>
  var none_slot: Slot;
  var none_class: Class;
  begin
    undefine none_slot;
    undefine none_class;
    Cycle(false, none_slot, none_class, rollover, stale, credit_back);
  end;

  ruleset slot: Slot; c: Class do
    rule "cycle with entry"
      credit_back -> credit < DISPATCH_CREDITS
    ==>
    begin
      Cycle(true, slot, c, rollover, stale, credit_back);
    end;
  end;

end;

-- Check the throttle

function WindowSum(): WindowTotal;
var sum: WindowTotal;
begin
  sum := 0;
  for b: Bucket do
    sum := sum + bucket[b];
  end;
  return sum;
end;

invariant "window total is the sum of its buckets"
  total = WindowSum();

-- Check ownership and data

function QueueWords(slot: Slot): 0..CLASSES*CAPACITY+1;
var n: 0..CLASSES*CAPACITY+1;
begin
  n := 0;
  for c: Class do
    if queue[c].count > 0 then
      if queue[c].head = slot then
        n := n + 1;
      end;
    end;
    for k: MacroIndex do
      if !isundefined(queue[c].macro[k]) then
        if queue[c].macro[k] = slot then
          n := n + 1;
        end;
      end;
    end;
  end;
  if pop.valid then
    if pop.slot = slot then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "a pending slot has exactly one queue word"
  forall slot: Slot do
    QueueWords(slot) = (pending[slot] ? 1 : 0)
  end;

invariant "a version is owed exactly while the slot is pending"
  forall slot: Slot do
    owed[slot] = pending[slot]
  end;

function NewestCopies(slot: Slot): 0..BUFFER_WORDS+1;
var n: 0..BUFFER_WORDS+1;
begin
  n := (bank[slot] ? 1 : 0);
  for k: 0..BUFFER_WORDS-1 do
    if k < buffer_count then
      if buffer[k].slot = slot & buffer[k].newest then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "an owed version has exactly one newest copy"
  forall slot: Slot do
    NewestCopies(slot) = (owed[slot] ? 1 : 0)
  end;

invariant "queue words keep the class of their first entry"
  forall c: Class do
    (queue[c].count > 0 -> first_class[queue[c].head] = c)
    & forall k: MacroIndex do
        !isundefined(queue[c].macro[k]) -> first_class[queue[c].macro[k]] = c
      end
  end;

function MacroWords(q: ClassQueue): 0..MACRO_WORDS;
var n: 0..MACRO_WORDS;
begin
  n := 0;
  for k: MacroIndex do
    if !isundefined(q.macro[k]) then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "class queue count matches its words"
  forall c: Class do
    queue[c].count = (isundefined(queue[c].head) ? 0 : 1) + MacroWords(queue[c])
  end;

-- Check that work drains

liveness "all pending work drains"
  !entry.valid & !pop.valid & !shed_notice & buffer_count = 0
  & forall slot: Slot do !pending[slot] end;
