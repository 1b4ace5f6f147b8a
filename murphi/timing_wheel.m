-- Timing wheel slot rules

const
  SLOTS: 8;
  WORD_SLOTS: 2;
  MAX_INTERVAL: 6;
  WALKERS: 2;
  QUEUES: 3;
  CLASSES: 2;
  PARK_DEPTH: 2;

  -- 0: correct rules; 1: admission without the lag term; 2: no lapped mode,
  -- the lag is counted modulo the slot count; 3: the slot after the slot
  -- time drains as if due; 4: a walker drops its second list
  BROKEN_RULE: 0;

type
  slot_t: 0..SLOTS-1;
  lag_t: 0..SLOTS;
  interval_t: 1..MAX_INTERVAL;
  wait_t: 0..MAX_INTERVAL;
  queue_t: 0..QUEUES-1;
  class_t: 0..CLASSES-1;
  walker_t: 0..WALKERS-1;
  side_t: 0..1;
  count_t: 0..QUEUES;

  chain_t: record
    count: count_t;
    entry: array[0..QUEUES-1] of queue_t;
  end;

  park_t: record
    queue: queue_t;
    interval: interval_t;
  end;

  walker_state_t: record
    busy: boolean;
    lists: array[side_t] of chain_t;
  end;

-- Slots are stored by their offset from the slot time (offset 0 is the slot
-- time itself), so the state does not grow with the slot time's value.
var
  phase: 0..WORD_SLOTS-1;
  drain_offset: slot_t;
  lag: lag_t;
  lapped: boolean;
  lists: array[slot_t] of array[side_t] of chain_t;
  walkers: array[walker_t] of walker_state_t;
  parks: array[class_t] of array[0..PARK_DEPTH-1] of park_t;
  park_count: array[class_t] of 0..PARK_DEPTH;
  class_pointer: class_t;

  -- ghost state: P of each queue, and the slot periods left to its target
  parked: array[queue_t] of boolean;
  slots_left: array[queue_t] of wait_t;

-- helpers

function class_of(q: queue_t): class_t;
begin
  if q = QUEUES - 1 then
    return 1;
  end;
  return 0;
end;

function occupied(s: slot_t): boolean;
begin
  return lists[s][0].count > 0 | lists[s][1].count > 0;
end;

function bitmap_empty(): boolean;
begin
  return forall s: slot_t do !occupied(s) end;
end;

function due_unstarted(s: slot_t): boolean;
begin
  return lapped | (s + SLOTS - drain_offset) % SLOTS < lag;
end;

function due_waiting(): boolean;
begin
  return lapped | lag > 0;
end;

function admitted(k: interval_t): boolean;
begin
  if lapped then
    return false;
  end;
  if BROKEN_RULE = 1 then
    return true;
  end;
  return k + lag <= SLOTS;
end;

function held_once(): boolean;
var n: array[queue_t] of 0..4 * QUEUES;
begin
  -- count every place a queue is held, in one pass
  for q: queue_t do n[q] := 0; end;
  for c: class_t do
    for i: 0..PARK_DEPTH-1 do
      if i < park_count[c] then n[parks[c][i].queue] := n[parks[c][i].queue] + 1; end;
    end;
  end;
  for s: slot_t do
    for side: side_t do
      for i: 0..QUEUES-1 do
        if i < lists[s][side].count then
          n[lists[s][side].entry[i]] := n[lists[s][side].entry[i]] + 1;
        end;
      end;
    end;
  end;
  for w: walker_t do
    for side: side_t do
      for i: 0..QUEUES-1 do
        if i < walkers[w].lists[side].count then
          n[walkers[w].lists[side].entry[i]] := n[walkers[w].lists[side].entry[i]] + 1;
        end;
      end;
    end;
  end;
  return forall q: queue_t do n[q] = (parked[q] ? 1 : 0) end;
end;

procedure push(var chain: chain_t; q: queue_t);
begin
  chain.entry[chain.count] := q;
  chain.count := chain.count + 1;
end;

procedure pop_park(c: class_t);
begin
  for i: 0..PARK_DEPTH-2 do
    if i + 1 < park_count[c] then
      parks[c][i] := parks[c][i + 1];
    end;
  end;
  park_count[c] := park_count[c] - 1;
  undefine parks[c][park_count[c]];
end;

procedure clear_chain(var chain: chain_t);
begin
  chain.count := 0;
  undefine chain.entry;
end;

-- engines park queues

ruleset q: queue_t; k: interval_t do
  rule "engine parks a queue"
    !parked[q] & park_count[class_of(q)] < PARK_DEPTH
  ==>
  var c: class_t;
  begin
    c := class_of(q);
    parks[c][park_count[c]].queue := q;
    parks[c][park_count[c]].interval := k;
    park_count[c] := park_count[c] + 1;
    parked[q] := true;
    undefine slots_left[q];
  end;
end;

-- slot time

rule "slot time advances"
  true
==>
var first: array[side_t] of chain_t;
begin
  -- rotate the slots by one offset
  first := lists[1];
  for s: 1..SLOTS-2 do
    lists[s] := lists[s + 1];
  end;
  lists[SLOTS - 1] := lists[0];
  lists[0] := first;
  drain_offset := (drain_offset + SLOTS - 1) % SLOTS;
  phase := (phase + 1) % WORD_SLOTS;

  for q: queue_t do
    if !isundefined(slots_left[q]) & slots_left[q] > 0 then
      slots_left[q] := slots_left[q] - 1;
    end;
  end;
  if BROKEN_RULE = 2 then
    lag := (lag + 1) % SLOTS;
  elsif !lapped then
    if lag = SLOTS then
      lapped := true;
    else
      lag := lag + 1;
    end;
  end;
end;

-- appends

rule "sequencer appends"
  exists c: class_t do park_count[c] > 0 & admitted(parks[c][0].interval) end
==>
var c: class_t;
var other: class_t;
var k: interval_t;
var target: slot_t;
var found: boolean;
begin
  -- take the next class in turn whose oldest park is admitted
  found := false;
  for offset: 1..CLASSES do
    c := (class_pointer + offset) % CLASSES;
    if !found & park_count[c] > 0 & admitted(parks[c][0].interval) then
      found := true;
      class_pointer := c;
    end;
  end;
  c := class_pointer;
  k := parks[c][0].interval;
  target := k;
  assert !due_unstarted(target) "append to a due slot that has not started";

  push(lists[target][0], parks[c][0].queue);
  slots_left[parks[c][0].queue] := k;
  pop_park(c);

  -- the oldest park of another class with the same interval goes along
  found := false;
  for offset: 1..CLASSES-1 do
    other := (c + offset) % CLASSES;
    if !found & park_count[other] > 0 & parks[other][0].interval = k then
      found := true;
      push(lists[target][1], parks[other][0].queue);
      slots_left[parks[other][0].queue] := k;
      pop_park(other);
    end;
  end;
end;

-- drain pointer

rule "drain start"
  (due_waiting() | (BROKEN_RULE = 3 & drain_offset = 1))
  & occupied(drain_offset)
  & exists w: walker_t do !walkers[w].busy end
==>
var w: walker_t;
var found: boolean;
begin
  -- lowest free walker
  found := false;
  for i: walker_t do
    if !found & !walkers[i].busy then
      found := true;
      w := i;
    end;
  end;
  walkers[w].busy := true;
  walkers[w].lists[0] := lists[drain_offset][0];
  if BROKEN_RULE = 4 then
    clear_chain(walkers[w].lists[1]);
  else
    walkers[w].lists[1] := lists[drain_offset][1];
  end;
  clear_chain(lists[drain_offset][0]);
  clear_chain(lists[drain_offset][1]);
  drain_offset := (drain_offset + 1) % SLOTS;
  if !lapped & lag > 0 then
    lag := lag - 1;
  end;
end;

rule "drain pointer skips empty due slots"
  due_waiting() & !occupied(drain_offset) & !(lapped & bitmap_empty())
==>
var done: boolean;
begin
  -- up to the end of the memory word
  done := false;
  while !done do
    drain_offset := (drain_offset + 1) % SLOTS;
    if !lapped then
      lag := lag - 1;
    end;
    done := !due_waiting() | occupied(drain_offset) | (phase + drain_offset) % WORD_SLOTS = 0;
  end;
end;

rule "lapped wheel recovers"
  lapped & bitmap_empty()
==>
begin
  drain_offset := 1;
  lag := 0;
  lapped := false;
end;

-- walkers

ruleset w: walker_t; side: side_t do
  rule "walker releases the front of a list"
    walkers[w].busy & walkers[w].lists[side].count > 0
  ==>
  var q: queue_t;
  begin
    q := walkers[w].lists[side].entry[walkers[w].lists[side].count - 1];
    assert parked[q] "release of a queue that is not parked";
    assert slots_left[q] = 0 "queue released before its slot";
    walkers[w].lists[side].count := walkers[w].lists[side].count - 1;
    undefine walkers[w].lists[side].entry[walkers[w].lists[side].count];
    parked[q] := false;
    undefine slots_left[q];
  end;
end;

ruleset w: walker_t do
  rule "walker sees the end of both lists"
    walkers[w].busy & walkers[w].lists[0].count = 0 & walkers[w].lists[1].count = 0
  ==>
  begin
    walkers[w].busy := false;
  end;
end;

-- properties

invariant "every parked queue is held exactly once"
  held_once();

invariant "a slot holds the queues of one lap"
  forall s: slot_t do
    forall side: side_t do
      forall i: 0..QUEUES-1 do
        i < lists[s][side].count
        -> (slots_left[lists[s][side].entry[i]] = 0) = due_unstarted(s)
      end
    end
  end;

invariant "a queue in a walker has reached its slot"
  forall w: walker_t do
    forall side: side_t do
      forall i: 0..QUEUES-1 do
        i < walkers[w].lists[side].count -> slots_left[walkers[w].lists[side].entry[i]] = 0
      end
    end
  end;

invariant "the due slots that have not started end at the slot time"
  lapped | (drain_offset + lag) % SLOTS = 1;

ruleset q: queue_t do
  liveness "every parked queue is released" !parked[q];
end;

liveness "a lapped wheel recovers" !lapped;

-- corners that every run must reach

cover "the wheel laps" lapped;

cover "a park is passed over for the lag"
  !lapped & exists c: class_t do park_count[c] > 0 & parks[c][0].interval + lag > SLOTS end;

cover "an append takes a partner" exists s: slot_t do lists[s][1].count > 0 end;

cover "both walkers walk" walkers[0].busy & walkers[1].busy;

startstate
begin
  phase := 0;
  drain_offset := 1;
  lag := 0;
  lapped := false;
  for s: slot_t do
    for side: side_t do
      clear_chain(lists[s][side]);
    end;
  end;
  for w: walker_t do
    walkers[w].busy := false;
    for side: side_t do
      clear_chain(walkers[w].lists[side]);
    end;
  end;
  for c: class_t do
    park_count[c] := 0;
    undefine parks[c];
  end;
  class_pointer := CLASSES - 1;
  for q: queue_t do
    parked[q] := false;
    undefine slots_left[q];
  end;
end;
