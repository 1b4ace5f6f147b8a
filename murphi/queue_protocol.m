-- Send queue protocol, message level

const
  QUEUES: 2;
  CLASSES: 2;
  DEFICIT_MIN: -1;
  DEFICIT_MAX: 1;
  QUANTUM: 1;
  WQE_DEPTH: 2;
  RINGS: 3;
  DOORBELL_DEPTH: 2;
  COMPLETION_DEPTH: 2;
  UPDATE_DEPTH: 2;
  WHEEL_OP_DEPTH: 2;
  PARK_DEPTH: 2;

  -- queue 1 is rate limited and stays in class 1; queue 0 starts in class 0
  RATE_LIMITED_QUEUE: 1;
  RATE_LIMITED_CLASS: 1;

  -- host traffic of a run: fenced WQEs, ordered WQEs (queue 0 only), class
  -- changes of queue 0
  FENCES: 1;
  ORDERS: 0;
  CLASS_CHANGES: 0;

  -- 0: fence_unreached and order_unreached only for the grant's own flag, as
  -- written; 1: also when the transmit engine stops before a flagged WQE that
  -- its grant does not cover, and allowed together with fence_clear
  UNREACHED_WIDENED: 1;

  -- 1: a grant whose fence finds no fenced WQE left is answered with
  -- fence_clear; 0: with no fence bit
  SPARE_FENCE_CLEARED: 1;

  -- 0: correct rules; 1: visit grants a fence-blocked queue; 2: ring never
  -- sets the ready bit on a class change; 3: charge does not set the ready
  -- bit when it clears B
  BROKEN_RULE: 0;

type
  queue_t: 0..QUEUES-1;
  class_t: 0..CLASSES-1;
  deficit_t: DEFICIT_MIN..DEFICIT_MAX;
  units_t: 0..DEFICIT_MAX+1;
  wqe_kind_t: enum { PLAIN, FENCED, ORDERED };
  wqe_index_t: 0..WQE_DEPTH-1;
  wqe_count_t: 0..WQE_DEPTH;

  queue_state_t: record
    D: deficit_t;
    C: class_t;
    I: boolean;
    P: boolean;
    A: boolean;
    F: boolean;
    B: boolean;
    O: boolean;
    N: queue_t;
  end;

  doorbell_t: record
    queue: queue_t;
    class: class_t;
    fence: boolean;
    order: boolean;
  end;

  completion_t: record
    queue: queue_t;
    units: units_t;
    empty: boolean;
    fence_clear: boolean;
    fence_unreached: boolean;
    order_unreached: boolean;
  end;

  update_t: record
    class: class_t;
    queue: queue_t;
    set: boolean;
  end;

  visit_t: record
    valid: boolean;
    queue: queue_t;
    only_ready: boolean;
  end;

  grant_held_t: record
    held: boolean;
    budget: units_t;
    fence: boolean;
    order: boolean;
    fence_reached: boolean;
  end;

  park_t: record
    queue: queue_t;
    class: class_t;
  end;

  wheel_op_t: record
    link: boolean;
    queue: queue_t;
    next: queue_t;
  end;

var
  state: array[queue_t] of queue_state_t;

  rings_left: 0..RINGS;

  wqe_count: array[queue_t] of wqe_count_t;
  wqe: array[queue_t] of array[wqe_index_t] of wqe_kind_t;

  doorbells: array[0..DOORBELL_DEPTH-1] of doorbell_t;
  doorbell_count: 0..DOORBELL_DEPTH;

  leaf: array[class_t] of array[queue_t] of boolean;
  updates: array[0..UPDATE_DEPTH-1] of update_t;
  update_count: 0..UPDATE_DEPTH;

  visit: array[class_t] of visit_t;
  park_credit: array[class_t] of boolean;

  transmit: array[queue_t] of grant_held_t;
  fence_open: array[queue_t] of boolean;
  completions: array[0..COMPLETION_DEPTH-1] of completion_t;
  completion_count: 0..COMPLETION_DEPTH;

  parks: array[0..PARK_DEPTH-1] of park_t;
  park_count: 0..PARK_DEPTH;
  slot_valid: boolean;
  slot_head: queue_t;
  slot_tail: queue_t;
  walker_valid: boolean;
  walker_waiting: boolean;
  walker_queue: queue_t;
  walker_tail: queue_t;
  wheel_ops: array[0..WHEEL_OP_DEPTH-1] of wheel_op_t;
  wheel_op_count: 0..WHEEL_OP_DEPTH;

-- queue helpers

function eligible(q: queue_t; c: class_t): boolean;
begin
  return state[q].A & !state[q].I & !state[q].P & !state[q].B & state[q].C = c;
end;

function rate_limited(q: queue_t): boolean;
begin
  return q = RATE_LIMITED_QUEUE;
end;

-- WQEs of a queue whose doorbell has not reached the bank yet
function unrung(q: queue_t): wqe_count_t;
var n: wqe_count_t;
begin
  n := 0;
  for i: 0..DOORBELL_DEPTH-1 do
    if i < doorbell_count & doorbells[i].queue = q then
      n := n + 1;
    end;
  end;
  if n > wqe_count[q] then
    return wqe_count[q];
  end;
  return n;
end;

function rung_holds_kind(q: queue_t; k: wqe_kind_t): boolean;
begin
  for i: wqe_index_t do
    if i < wqe_count[q] - unrung(q) & wqe[q][i] = k then
      return true;
    end;
  end;
  return false;
end;

function holds_kind(q: queue_t; k: wqe_kind_t): boolean;
begin
  for i: wqe_index_t do
    if i < wqe_count[q] & wqe[q][i] = k then
      return true;
    end;
  end;
  return false;
end;

-- ready-bit path

function bit_after_updates(c: class_t; q: queue_t): boolean;
var bit: boolean;
begin
  bit := leaf[c][q];
  for i: 0..UPDATE_DEPTH-1 do
    if i < update_count & updates[i].class = c & updates[i].queue = q then
      bit := updates[i].set;
    end;
  end;
  return bit;
end;

procedure emit_update(c: class_t; q: queue_t; set: boolean);
begin
  assert update_count < UPDATE_DEPTH "ready update FIFO overflow";
  updates[update_count].class := c;
  updates[update_count].queue := q;
  updates[update_count].set := set;
  update_count := update_count + 1;
end;

procedure pop_update();
begin
  for i: 0..UPDATE_DEPTH-2 do
    if i + 1 < update_count then
      updates[i] := updates[i+1];
    end;
  end;
  undefine updates[update_count-1];
  update_count := update_count - 1;
end;

procedure pop_doorbell();
begin
  for i: 0..DOORBELL_DEPTH-2 do
    if i + 1 < doorbell_count then
      doorbells[i] := doorbells[i+1];
    end;
  end;
  undefine doorbells[doorbell_count-1];
  doorbell_count := doorbell_count - 1;
end;

procedure pop_completion();
begin
  for i: 0..COMPLETION_DEPTH-2 do
    if i + 1 < completion_count then
      completions[i] := completions[i+1];
    end;
  end;
  undefine completions[completion_count-1];
  completion_count := completion_count - 1;
end;

procedure pop_park();
begin
  for i: 0..PARK_DEPTH-2 do
    if i + 1 < park_count then
      parks[i] := parks[i+1];
    end;
  end;
  undefine parks[park_count-1];
  park_count := park_count - 1;
end;

procedure pop_wheel_op();
begin
  for i: 0..WHEEL_OP_DEPTH-2 do
    if i + 1 < wheel_op_count then
      wheel_ops[i] := wheel_ops[i+1];
    end;
  end;
  undefine wheel_ops[wheel_op_count-1];
  wheel_op_count := wheel_op_count - 1;
end;

procedure pop_wqe(q: queue_t);
begin
  for i: 0..WQE_DEPTH-2 do
    if i + 1 < wqe_count[q] then
      wqe[q][i] := wqe[q][i+1];
    end;
  end;
  undefine wqe[q][wqe_count[q]-1];
  wqe_count[q] := wqe_count[q] - 1;
end;

procedure push_completion(q: queue_t; units: units_t; fence_clear: boolean;
                          fence_unreached: boolean; order_unreached: boolean);
begin
  completions[completion_count].queue := q;
  completions[completion_count].units := units;
  completions[completion_count].empty := wqe_count[q] = 0;
  completions[completion_count].fence_clear := fence_clear;
  completions[completion_count].fence_unreached := fence_unreached;
  completions[completion_count].order_unreached := order_unreached;
  completion_count := completion_count + 1;
end;

-- host

ruleset q: queue_t; c: class_t; k: wqe_kind_t do
  rule "host posts a WQE and rings"
    rings_left > 0 & wqe_count[q] < WQE_DEPTH & doorbell_count < DOORBELL_DEPTH
    & (k != FENCED | FENCES = 1)
    & (k != ORDERED | (ORDERS = 1 & !rate_limited(q)))
    & (rate_limited(q) -> c = RATE_LIMITED_CLASS)
    & ((!rate_limited(q) & CLASS_CHANGES = 0) -> c = 0)
  ==>
  begin
    rings_left := rings_left - 1;
    wqe[q][wqe_count[q]] := k;
    wqe_count[q] := wqe_count[q] + 1;

    doorbells[doorbell_count].queue := q;
    doorbells[doorbell_count].class := c;
    doorbells[doorbell_count].fence := k = FENCED;
    doorbells[doorbell_count].order := k = ORDERED;
    doorbell_count := doorbell_count + 1;

    -- early write, dropped behind any waiting bank update
    if update_count = 0 then
      leaf[c][q] := true;
    end;
  end;
end;

-- bank operations

rule "ring"
  doorbell_count > 0 & update_count < UPDATE_DEPTH
==>
var
  q: queue_t;
  db: doorbell_t;
  was_idle: boolean;
  class_changed: boolean;
begin
  db := doorbells[0];
  q := db.queue;
  pop_doorbell();

  was_idle := !state[q].A & !state[q].I;
  class_changed := state[q].C != db.class;
  state[q].A := true;
  state[q].C := db.class;
  if db.fence then
    state[q].F := true;
  end;
  if db.order then
    state[q].O := true;
  end;

  if was_idle | (class_changed & BROKEN_RULE != 2) then
    emit_update(db.class, q, true);
  end;
end;

ruleset e: class_t do
  rule "visit"
    visit[e].valid & update_count < UPDATE_DEPTH
  ==>
  var
    q: queue_t;
    topped: deficit_t;
    granted: boolean;
    budget: units_t;
    blocked_skip: boolean;
  begin
    q := visit[e].queue;
    blocked_skip := state[q].B & BROKEN_RULE != 1;

    if state[q].C != e | state[q].P | (!state[q].A & !state[q].I) then
      emit_update(e, q, false);
      park_credit[e] := true;
    elsif state[q].I then
      park_credit[e] := true;
    elsif blocked_skip then
      emit_update(e, q, false);
      park_credit[e] := true;
    else
      -- add the quantum and decide
      if state[q].D + QUANTUM > DEFICIT_MAX then
        topped := DEFICIT_MAX;
      else
        topped := state[q].D + QUANTUM;
      end;
      granted := false;
      if topped > 0 then
        granted := true;
        budget := topped;
      elsif visit[e].only_ready & !rate_limited(q) then
        granted := true;
        budget := QUANTUM;
      end;
      state[q].D := topped;

      if granted then
        assert !state[q].I "grant while in flight";
        assert !state[q].P "grant while parked";
        assert !state[q].B "grant while fence blocked";
        assert !transmit[q].held "second grant outstanding";
        assert !fence_open[q] "grant while the transmit engine holds a fence";
        assert state[q].F | !rung_holds_kind(q, FENCED) "fence of a rung WQE lost";
        assert state[q].O | !rung_holds_kind(q, ORDERED) "order of a rung WQE lost";

        transmit[q].held := true;
        transmit[q].budget := budget;
        transmit[q].fence := state[q].F;
        transmit[q].order := state[q].O;
        transmit[q].fence_reached := false;

        state[q].I := true;
        state[q].B := state[q].F;
        state[q].A := false;
        state[q].F := false;
        state[q].O := false;
      end;

      -- park after every top-up of a rate-limited queue
      if rate_limited(q) then
        assert park_count < PARK_DEPTH "bank waits on the wheel";
        state[q].P := true;
        emit_update(e, q, false);
        parks[park_count].queue := q;
        parks[park_count].class := e;
        park_count := park_count + 1;
      else
        park_credit[e] := true;
      end;
    end;

    undefine visit[e];
    visit[e].valid := false;
  end;
end;

rule "charge"
  completion_count > 0 & update_count < UPDATE_DEPTH
==>
var
  q: queue_t;
  cpl: completion_t;
  was_blocked: boolean;
begin
  cpl := completions[0];
  q := cpl.queue;
  pop_completion();

  assert state[q].I | state[q].B "stale completion";
  assert !cpl.fence_clear | state[q].B "fence_clear without a fence block";
  if UNREACHED_WIDENED = 0 then
    assert !(cpl.fence_clear & cpl.fence_unreached) "malformed completion";
  end;

  was_blocked := state[q].B;
  if state[q].D - cpl.units < DEFICIT_MIN then
    state[q].D := DEFICIT_MIN;
  else
    state[q].D := state[q].D - cpl.units;
  end;
  state[q].I := false;
  if cpl.fence_clear then
    state[q].B := false;
  end;
  if cpl.fence_unreached & (state[q].B | UNREACHED_WIDENED = 1) then
    state[q].F := true;
    state[q].B := false;
  end;
  if cpl.order_unreached then
    state[q].O := true;
  end;
  if !cpl.empty then
    state[q].A := true;
  end;
  if !state[q].A & state[q].D > 0 then
    state[q].D := 0;
  end;

  if was_blocked & !state[q].B & state[q].A & !state[q].P & BROKEN_RULE != 3 then
    emit_update(state[q].C, q, true);
  end;
end;

rule "unpark or link"
  wheel_op_count > 0 & update_count < UPDATE_DEPTH
==>
var
  op: wheel_op_t;
  q: queue_t;
begin
  op := wheel_ops[0];
  q := op.queue;
  pop_wheel_op();
  assert state[q].P "wheel operation on a queue that is not parked";

  if op.link then
    state[q].N := op.next;
  else
    state[q].P := false;
    if (state[q].A | state[q].I) & !state[q].B then
      emit_update(state[q].C, q, true);
    end;

    -- return N to the walker
    assert walker_valid & walker_waiting & walker_queue = q "unexpected unpark";
    if walker_tail = q then
      walker_valid := false;
      undefine walker_queue;
      undefine walker_tail;
      walker_waiting := false;
    else
      assert state[state[q].N].P "slot list leads to a queue that is not parked";
      walker_queue := state[q].N;
      walker_waiting := false;
    end;
    undefine state[q].N;
  end;
end;

-- ready map

rule "leaf write"
  update_count > 0
==>
begin
  leaf[updates[0].class][updates[0].queue] := updates[0].set;
  pop_update();
end;

-- class engines

ruleset e: class_t; q: queue_t do
  rule "engine issues a visit"
    !visit[e].valid & park_credit[e] & leaf[e][q]
  ==>
  var ones: 0..QUEUES;
  begin
    ones := 0;
    for r: queue_t do
      if leaf[e][r] then
        ones := ones + 1;
      end;
    end;
    visit[e].valid := true;
    visit[e].queue := q;
    visit[e].only_ready := ones = 1;
    park_credit[e] := false;
  end;
end;

-- transmit engine

-- the fence of a grant counts as reached when no fenced WQE is left for it
function fence_reached(q: queue_t): boolean;
begin
  return transmit[q].fence_reached
         | (SPARE_FENCE_CLEARED = 1 & transmit[q].fence & !holds_kind(q, FENCED));
end;

function fence_unreached(q: queue_t): boolean;
begin
  if UNREACHED_WIDENED = 1 then
    return holds_kind(q, FENCED);
  end;
  return transmit[q].fence & holds_kind(q, FENCED);
end;

function order_unreached(q: queue_t): boolean;
begin
  if UNREACHED_WIDENED = 1 then
    return holds_kind(q, ORDERED);
  end;
  return transmit[q].order & holds_kind(q, ORDERED);
end;

-- WQEs that the held grant may send from the head: every plain one, and the
-- first fenced or ordered one only if the grant carries that flag
function sendable(q: queue_t): wqe_count_t;
var
  n: wqe_count_t;
  fence: boolean;
  order: boolean;
  stop: boolean;
begin
  n := 0;
  fence := transmit[q].fence;
  order := transmit[q].order;
  stop := false;
  for i: wqe_index_t do
    if !stop & i < wqe_count[q] then
      switch wqe[q][i]
        case FENCED:
          if fence then
            fence := false;
            n := n + 1;
          else
            stop := true;
          end;
        case ORDERED:
          if order then
            order := false;
            n := n + 1;
          else
            stop := true;
          end;
      else
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- the budget ends the grant after any WQE; a later fence_clear is sent only
-- when the completion has no fence_unreached
ruleset q: queue_t; sent: wqe_count_t; units: units_t; later: boolean do
  rule "transmit sends and completes"
    transmit[q].held & completion_count < COMPLETION_DEPTH
    & sent <= sendable(q) & (sendable(q) > 0 -> sent > 0)
    & (sent = 0 -> units = 0)
    & (sent > 0 -> (units >= transmit[q].budget & units <= transmit[q].budget + 1))
  ==>
  var
    reached: boolean;
    unreached: boolean;
  begin
    for i: wqe_index_t do
      if i < sent then
        switch wqe[q][0]
          case FENCED:
            transmit[q].fence := false;
            transmit[q].fence_reached := true;
          case ORDERED:
            transmit[q].order := false;
        end;
        pop_wqe(q);
      end;
    end;

    reached := fence_reached(q);
    unreached := fence_unreached(q);
    if later & reached & !(UNREACHED_WIDENED = 1 & unreached) then
      push_completion(q, units, false, unreached, order_unreached(q));
      fence_open[q] := true;
    else
      push_completion(q, units, reached, unreached, order_unreached(q));
    end;
    undefine transmit[q];
    transmit[q].held := false;
  end;
end;

ruleset q: queue_t do
  rule "transmit releases a fence later"
    fence_open[q] & !transmit[q].held & completion_count < COMPLETION_DEPTH
  ==>
  begin
    push_completion(q, 0, true, false, false);
    fence_open[q] := false;
  end;
end;

-- timing wheel

rule "wheel appends a park"
  park_count > 0 & wheel_op_count < WHEEL_OP_DEPTH
==>
var p: park_t;
begin
  p := parks[0];
  pop_park();
  park_credit[p.class] := true;
  if slot_valid then
    wheel_ops[wheel_op_count].link := true;
    wheel_ops[wheel_op_count].queue := slot_tail;
    wheel_ops[wheel_op_count].next := p.queue;
    wheel_op_count := wheel_op_count + 1;
    slot_tail := p.queue;
  else
    slot_valid := true;
    slot_head := p.queue;
    slot_tail := p.queue;
  end;
end;

rule "slot time reaches the slot"
  slot_valid & !walker_valid & wheel_op_count < WHEEL_OP_DEPTH
==>
begin
  wheel_ops[wheel_op_count].link := false;
  wheel_ops[wheel_op_count].queue := slot_head;
  undefine wheel_ops[wheel_op_count].next;
  wheel_op_count := wheel_op_count + 1;
  walker_valid := true;
  walker_waiting := true;
  walker_queue := slot_head;
  walker_tail := slot_tail;
  slot_valid := false;
  undefine slot_head;
  undefine slot_tail;
end;

rule "walker sends an unpark"
  walker_valid & !walker_waiting & wheel_op_count < WHEEL_OP_DEPTH
==>
begin
  wheel_ops[wheel_op_count].link := false;
  wheel_ops[wheel_op_count].queue := walker_queue;
  undefine wheel_ops[wheel_op_count].next;
  wheel_op_count := wheel_op_count + 1;
  walker_waiting := true;
end;

-- end of a run

function quiet(): boolean;
begin
  return rings_left = 0 & doorbell_count = 0 & update_count = 0
         & completion_count = 0 & park_count = 0 & wheel_op_count = 0
         & !slot_valid & !walker_valid
         & forall q: queue_t do !transmit[q].held & !fence_open[q] end
         & forall c: class_t do !visit[c].valid end;
end;

rule "run ends"
  quiet()
==>
begin
end;

-- properties

invariant "ready bits never miss an eligible queue"
  forall q: queue_t do
    forall c: class_t do
      eligible(q, c) -> bit_after_updates(c, q)
    end
  end;

invariant "one grant outstanding per queue"
  forall q: queue_t do
    transmit[q].held -> state[q].I
  end;

invariant "a queue in flight has its grant at the transmit engine or its completion on the link"
  forall q: queue_t do
    state[q].I -> (transmit[q].held
                   | exists i: 0..COMPLETION_DEPTH-1 do
                       i < completion_count & completions[i].queue = q
                     end)
  end;

invariant "a parked queue is in the wheel"
  forall q: queue_t do
    state[q].P -> (exists i: 0..PARK_DEPTH-1 do i < park_count & parks[i].queue = q end
                   | (slot_valid & (slot_head = q | slot_tail = q))
                   | walker_valid)
  end;

ruleset q: queue_t do
  liveness "every posted WQE is sent" wqe_count[q] = 0;
end;

ruleset q: queue_t do
  liveness "a parked queue returns" !state[q].P;
end;

ruleset q: queue_t do
  liveness "a fence block is released" !state[q].B;
end;

startstate
begin
  rings_left := RINGS;
  for q: queue_t do
    state[q].D := 0;
    if rate_limited(q) then
      state[q].C := RATE_LIMITED_CLASS;
    else
      state[q].C := 0;
    end;
    state[q].I := false;
    state[q].P := false;
    state[q].A := false;
    state[q].F := false;
    state[q].B := false;
    state[q].O := false;
    undefine state[q].N;
    wqe_count[q] := 0;
    undefine wqe[q];
    undefine transmit[q];
    transmit[q].held := false;
    fence_open[q] := false;
  end;
  undefine doorbells;
  doorbell_count := 0;
  for c: class_t do
    for q: queue_t do
      leaf[c][q] := false;
    end;
    undefine visit[c];
    visit[c].valid := false;
    park_credit[c] := true;
  end;
  undefine updates;
  update_count := 0;
  undefine completions;
  completion_count := 0;
  undefine parks;
  park_count := 0;
  slot_valid := false;
  undefine slot_head;
  undefine slot_tail;
  walker_valid := false;
  walker_waiting := false;
  undefine walker_queue;
  undefine walker_tail;
  undefine wheel_ops;
  wheel_op_count := 0;
end;
