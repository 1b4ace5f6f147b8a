-- Send queue protocol, message level

const
  QUEUES: 2;
  CLASSES: 2;
  QUANTUM: 1;
  LANE_MIN: -1;
  LANE_MAX: 1;
  ENTRY_MIN: -3;
  ENTRY_MAX: 3;
  GRANTS_MAX: 3;
  TABLE_ENTRIES: 1;
  WQE_DEPTH: 2;
  RINGS: 2;
  DOORBELL_DEPTH: 1;
  COMPLETION_DEPTH: 1;
  UPDATE_DEPTH: 2;
  GRANT_DEPTH: 1;
  RELEASE_DEPTH: 1;
  WHEEL_OP_DEPTH: 2;
  PARK_DEPTH: 2;

  -- queue 1 stays in class 1 and is rate limited when RATE_LIMITS is 1 or
  -- 2; queue 0 starts in class 0, or is rate limited in class 1 too when
  -- RATE_LIMITS is 2; both sit in one bank
  RATE_LIMITED_QUEUE: 1;
  RATE_LIMITED_CLASS: 1;
  RATE_LIMITS: 0;

  -- host traffic of a run: fenced WQEs, ordered WQEs (queue 0 only), class
  -- changes of queue 0, core resets, WQEs on queue 1
  FENCES: 0;
  ORDERS: 0;
  CLASS_CHANGES: 0;
  RESETS: 0;
  SECOND_QUEUE: 1;

  -- 0: a not-empty completion sets A, as first written; 1: it sets S, and A
  -- only when no grant is left outstanding
  WORK_RULE: 1;

  -- 0: a queue with F set is granted whatever G is and fence_unreached is
  -- ignored while the fenced grant is outstanding, as first written; 1: a
  -- queue with F set waits until G is 0
  FENCE_RULE: 1;

  -- 0: correct rules; 1: visit grants a queue with B set; 2: ring sets no
  -- ready bit on a class change; 3: charge sets no ready bit when it clears
  -- B; 4: an empty completion leaves S set; 5: a release-queue visit that
  -- is held back sets no ready bit; 6: a release is dropped when the
  -- release queue is full; 7: fence_unreached is never ignored
  BROKEN_RULE: 0;

type
  queue_t: 0..QUEUES-1;
  class_t: 0..CLASSES-1;
  deficit_t: ENTRY_MIN..ENTRY_MAX;
  grants_t: 0..GRANTS_MAX;
  units_t: 0..2;
  wqe_kind_t: enum { PLAIN, FENCED, ORDERED };
  wqe_index_t: 0..WQE_DEPTH-1;
  wqe_count_t: 0..WQE_DEPTH;

  queue_state_t: record
    D: deficit_t;
    C: class_t;
    G: grants_t;
    S: boolean;
    E: boolean;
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
    -- answers a grant, rather than releasing a fence later
    grant: boolean;
    -- no WQE of the queue was posted or rung since the completion was sent
    current: boolean;
  end;

  update_kind_t: enum { BIT_CLEAR, BIT_SET, RELEASE };

  update_t: record
    kind: update_kind_t;
    class: class_t;
    queue: queue_t;
  end;

  visit_t: record
    valid: boolean;
    queue: queue_t;
    only_ready: boolean;
    release: boolean;
  end;

  grant_t: record
    queue: queue_t;
    budget: units_t;
    fence: boolean;
    order: boolean;
  end;

  held_t: record
    budget: units_t;
    fence: boolean;
    order: boolean;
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
  entries: 0..TABLE_ENTRIES;

  rings_left: 0..RINGS;
  resets_left: 0..RESETS;
  reset_completion: boolean;
  ring_owed: array[queue_t] of boolean;

  wqe_count: array[queue_t] of wqe_count_t;
  wqe: array[queue_t] of array[wqe_index_t] of wqe_kind_t;
  reported_empty: array[queue_t] of boolean;
  -- A was set by a doorbell since the last grant
  rung: array[queue_t] of boolean;

  doorbells: array[0..DOORBELL_DEPTH-1] of doorbell_t;
  doorbell_count: 0..DOORBELL_DEPTH;

  leaf: array[class_t] of array[queue_t] of boolean;
  updates: array[0..UPDATE_DEPTH-1] of update_t;
  update_count: 0..UPDATE_DEPTH;
  releases: array[class_t] of array[0..RELEASE_DEPTH-1] of queue_t;
  release_count: array[class_t] of 0..RELEASE_DEPTH;

  visit: array[class_t] of visit_t;
  park_credit: array[class_t] of boolean;
  grant_fifo: array[class_t] of array[0..GRANT_DEPTH-1] of grant_t;
  grant_count: array[class_t] of 0..GRANT_DEPTH;

  -- grants at the transmit engine, oldest first, and the fence it holds
  held: array[queue_t] of array[0..GRANTS_MAX-1] of held_t;
  held_count: array[queue_t] of grants_t;
  fence_reached: array[queue_t] of boolean;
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

function rate_limited(q: queue_t): boolean;
begin
  return (q = RATE_LIMITED_QUEUE & RATE_LIMITS >= 1) | RATE_LIMITS = 2;
end;

function home_class(q: queue_t): class_t;
begin
  if q = RATE_LIMITED_QUEUE | RATE_LIMITS = 2 then
    return RATE_LIMITED_CLASS;
  end;
  return 0;
end;

function wants_visit(q: queue_t; c: class_t): boolean;
begin
  return state[q].C = c & !state[q].P & !state[q].B
         & (state[q].A | (state[q].G > 0 & state[q].S))
         & !(FENCE_RULE = 1 & state[q].F & state[q].G > 0);
end;

function fence_waits(q: queue_t): boolean;
begin
  return FENCE_RULE = 1 & state[q].F & state[q].G > 0;
end;

function held_back(q: queue_t): boolean;
begin
  return state[q].G = GRANTS_MAX
         | (state[q].G = 1 & !state[q].E & entries = TABLE_ENTRIES);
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

-- grants of a queue anywhere between the bank and its completion
function grants_in_flight(q: queue_t): 0..GRANTS_MAX+CLASSES*GRANT_DEPTH+COMPLETION_DEPTH;
var n: 0..GRANTS_MAX+CLASSES*GRANT_DEPTH+COMPLETION_DEPTH;
begin
  n := held_count[q];
  for c: class_t do
    for i: 0..GRANT_DEPTH-1 do
      if i < grant_count[c] & grant_fifo[c][i].queue = q then
        n := n + 1;
      end;
    end;
  end;
  for i: 0..COMPLETION_DEPTH-1 do
    if i < completion_count & completions[i].queue = q & completions[i].grant then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ready-bit path

function bit_after_updates(c: class_t; q: queue_t): boolean;
var bit: boolean;
begin
  bit := leaf[c][q];
  for i: 0..UPDATE_DEPTH-1 do
    if i < update_count & updates[i].class = c & updates[i].queue = q then
      bit := updates[i].kind = BIT_SET | (bit & updates[i].kind = RELEASE);
    end;
  end;
  return bit;
end;

function release_pending(c: class_t; q: queue_t): boolean;
begin
  for i: 0..UPDATE_DEPTH-1 do
    if i < update_count & updates[i].kind = RELEASE & updates[i].class = c
       & updates[i].queue = q then
      return true;
    end;
  end;
  for i: 0..RELEASE_DEPTH-1 do
    if i < release_count[c] & releases[c][i] = q then
      return true;
    end;
  end;
  return visit[c].valid & visit[c].release & visit[c].queue = q;
end;

procedure emit_update(k: update_kind_t; c: class_t; q: queue_t);
begin
  assert update_count < UPDATE_DEPTH "ready update FIFO overflow";
  updates[update_count].kind := k;
  updates[update_count].class := c;
  updates[update_count].queue := q;
  update_count := update_count + 1;
end;

procedure pop_update();
begin
  for i: 0..UPDATE_DEPTH-1 do
    if i + 1 < update_count then
      updates[i] := updates[i+1];
    end;
  end;
  undefine updates[update_count-1];
  update_count := update_count - 1;
end;

procedure pop_doorbell();
begin
  for i: 0..DOORBELL_DEPTH-1 do
    if i + 1 < doorbell_count then
      doorbells[i] := doorbells[i+1];
    end;
  end;
  undefine doorbells[doorbell_count-1];
  doorbell_count := doorbell_count - 1;
end;

procedure pop_completion();
begin
  for i: 0..COMPLETION_DEPTH-1 do
    if i + 1 < completion_count then
      completions[i] := completions[i+1];
    end;
  end;
  undefine completions[completion_count-1];
  completion_count := completion_count - 1;
end;

procedure pop_park();
begin
  for i: 0..PARK_DEPTH-1 do
    if i + 1 < park_count then
      parks[i] := parks[i+1];
    end;
  end;
  undefine parks[park_count-1];
  park_count := park_count - 1;
end;

procedure pop_wheel_op();
begin
  for i: 0..WHEEL_OP_DEPTH-1 do
    if i + 1 < wheel_op_count then
      wheel_ops[i] := wheel_ops[i+1];
    end;
  end;
  undefine wheel_ops[wheel_op_count-1];
  wheel_op_count := wheel_op_count - 1;
end;

procedure pop_wqe(q: queue_t);
begin
  for i: 0..WQE_DEPTH-1 do
    if i + 1 < wqe_count[q] then
      wqe[q][i] := wqe[q][i+1];
    end;
  end;
  undefine wqe[q][wqe_count[q]-1];
  wqe_count[q] := wqe_count[q] - 1;
end;

procedure pop_held(q: queue_t);
begin
  for i: 0..GRANTS_MAX-1 do
    if i + 1 < held_count[q] then
      held[q][i] := held[q][i+1];
    end;
  end;
  undefine held[q][held_count[q]-1];
  held_count[q] := held_count[q] - 1;
end;

procedure pop_release(c: class_t);
begin
  for i: 0..RELEASE_DEPTH-1 do
    if i + 1 < release_count[c] then
      releases[c][i] := releases[c][i+1];
    end;
  end;
  undefine releases[c][release_count[c]-1];
  release_count[c] := release_count[c] - 1;
end;

procedure push_completion(q: queue_t; grant: boolean; units: units_t; fence_clear: boolean;
                          fence_unreached: boolean; order_unreached: boolean);
begin
  completions[completion_count].queue := q;
  completions[completion_count].grant := grant;
  completions[completion_count].units := units;
  completions[completion_count].empty := wqe_count[q] = 0;
  completions[completion_count].fence_clear := fence_clear;
  completions[completion_count].fence_unreached := fence_unreached;
  completions[completion_count].order_unreached := order_unreached;
  completions[completion_count].current := true;
  completion_count := completion_count + 1;
end;

-- deficit arithmetic, saturating at the limits of the lane or the entry

function add_deficit(d: deficit_t; u: 0..QUANTUM; limit: deficit_t): deficit_t;
begin
  if d + u > limit then
    return limit;
  end;
  return d + u;
end;

function charge_deficit(d: deficit_t; u: units_t; floor: deficit_t): deficit_t;
begin
  if d - u < floor then
    return floor;
  end;
  return d - u;
end;

function lane_deficit(d: deficit_t): deficit_t;
begin
  if d < LANE_MIN then
    return LANE_MIN;
  elsif d > LANE_MAX then
    return LANE_MAX;
  end;
  return d;
end;

procedure free_entry(q: queue_t);
begin
  state[q].E := false;
  state[q].D := lane_deficit(state[q].D);
  entries := entries - 1;
end;

-- host

ruleset q: queue_t; c: class_t; k: wqe_kind_t do
  rule "host posts a WQE and rings"
    rings_left > 0 & wqe_count[q] < WQE_DEPTH & doorbell_count < DOORBELL_DEPTH
    & (q != RATE_LIMITED_QUEUE | SECOND_QUEUE = 1)
    & (k != FENCED | (FENCES = 1 & (q != RATE_LIMITED_QUEUE | RATE_LIMITS >= 1)))
    & (k != ORDERED | (ORDERS = 1 & q != RATE_LIMITED_QUEUE))
    & ((q = RATE_LIMITED_QUEUE | CLASS_CHANGES = 0) -> c = home_class(q))
  ==>
  begin
    rings_left := rings_left - 1;
    wqe[q][wqe_count[q]] := k;
    wqe_count[q] := wqe_count[q] + 1;
    reported_empty[q] := false;
    for i: 0..COMPLETION_DEPTH-1 do
      if i < completion_count & completions[i].queue = q then
        completions[i].current := false;
      end;
    end;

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
  doorbell_count > 0 & update_count < UPDATE_DEPTH & !reset_completion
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
  reported_empty[q] := false;
  for i: 0..COMPLETION_DEPTH-1 do
    if i < completion_count & completions[i].queue = q then
      completions[i].current := false;
    end;
  end;

  rung[q] := true;
  was_idle := !state[q].A & (state[q].G = 0 | !state[q].S);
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
    emit_update(BIT_SET, db.class, q);
  end;
end;

ruleset e: class_t do
  rule "visit"
    visit[e].valid & update_count < UPDATE_DEPTH & grant_count[e] < GRANT_DEPTH
  ==>
  var
    q: queue_t;
    r: boolean;
    topped: deficit_t;
    granted: boolean;
    budget: units_t;
    parked: boolean;
  begin
    q := visit[e].queue;
    r := visit[e].release;
    parked := false;

    if state[q].C != e | state[q].P | (!state[q].A & state[q].G = 0) then
      if !r then
        emit_update(BIT_CLEAR, e, q);
      end;
    elsif state[q].B & BROKEN_RULE != 1 then
      if !r then
        emit_update(BIT_CLEAR, e, q);
      end;
    elsif (!state[q].A & !state[q].S) | fence_waits(q) then
      if !r then
        emit_update(BIT_CLEAR, e, q);
      end;
    elsif held_back(q) then
      if r & BROKEN_RULE != 5 then
        emit_update(BIT_SET, e, q);
      end;
    else
      -- add the quantum and decide
      if state[q].G = 0 then
        topped := add_deficit(state[q].D, QUANTUM, LANE_MAX);
      else
        topped := add_deficit(state[q].D, QUANTUM, ENTRY_MAX);
      end;
      granted := false;
      if topped > 0 then
        granted := true;
        if state[q].G = 0 then
          budget := topped;
        else
          budget := QUANTUM;
        end;
      elsif visit[e].only_ready & state[q].G = 0 & !rate_limited(q) then
        granted := true;
        budget := QUANTUM;
      end;
      state[q].D := topped;

      if granted then
        assert !state[q].P "grant while parked";
        assert !state[q].B "grant while fence blocked";
        assert !reported_empty[q] | (state[q].A & rung[q])
          "grant after the queue was reported empty";
        if state[q].A & rung[q] then
          reported_empty[q] := false;
        end;
        rung[q] := false;

        grant_fifo[e][grant_count[e]].queue := q;
        grant_fifo[e][grant_count[e]].budget := budget;
        grant_fifo[e][grant_count[e]].fence := state[q].F;
        grant_fifo[e][grant_count[e]].order := state[q].O;
        grant_count[e] := grant_count[e] + 1;

        state[q].G := state[q].G + 1;
        if state[q].A then
          state[q].S := true;
        end;
        if state[q].F then
          state[q].B := true;
        end;
        state[q].A := false;
        state[q].F := false;
        state[q].O := false;
        if state[q].G = 2 & !state[q].E then
          assert entries < TABLE_ENTRIES "grant table overflow";
          state[q].E := true;
          entries := entries + 1;
        end;
      elsif state[q].E & state[q].G = 0 & state[q].D >= LANE_MIN then
        free_entry(q);
      end;

      -- park after every top-up of a rate-limited queue
      if rate_limited(q) then
        assert park_count < PARK_DEPTH "bank waits on the wheel";
        state[q].P := true;
        parked := true;
        if !r then
          emit_update(BIT_CLEAR, e, q);
        end;
        parks[park_count].queue := q;
        parks[park_count].class := e;
        park_count := park_count + 1;
      elsif r then
        emit_update(BIT_SET, e, q);
      end;
    end;

    if !parked then
      park_credit[e] := true;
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
  was_waiting: boolean;
  was_last: boolean;
  floor: deficit_t;
begin
  cpl := completions[0];
  q := cpl.queue;
  pop_completion();
  reset_completion := false;

  -- a completion that no grant explains is dropped and counted as stale
  if state[q].G = 0 & !state[q].B then
    assert RESETS > 0 "stale completion";
  else
    assert !cpl.fence_clear | state[q].B "fence_clear without a fence block";

    was_blocked := state[q].B;
    was_waiting := !state[q].A & !state[q].S & state[q].G > 0;
    was_last := state[q].G = 1;
    if state[q].E then
      floor := ENTRY_MIN;
    else
      floor := LANE_MIN;
    end;
    state[q].D := charge_deficit(state[q].D, cpl.units, floor);
    if state[q].G > 0 then
      state[q].G := state[q].G - 1;
    end;

    if cpl.fence_clear then
      state[q].B := false;
    end;
    if cpl.fence_unreached then
      if FENCE_RULE = 0 & state[q].B & state[q].G > 0 & BROKEN_RULE != 7 then
        -- the fenced grant, the youngest, is still outstanding
      else
        assert FENCE_RULE = 0 | !(state[q].B & state[q].G > 0)
          "fence_unreached while the fenced grant is outstanding";
        state[q].F := true;
        state[q].B := false;
      end;
    end;
    if cpl.order_unreached then
      state[q].O := true;
    end;
    if cpl.empty then
      if BROKEN_RULE != 4 then
        state[q].S := false;
      end;
      if cpl.current then
        reported_empty[q] := true;
      end;
    else
      state[q].S := state[q].G > 0;
      if WORK_RULE = 0 | state[q].G = 0 then
        state[q].A := true;
      end;
      reported_empty[q] := false;
    end;
    if state[q].G = 0 & !state[q].A & state[q].D > 0 then
      state[q].D := 0;
    end;
    if state[q].E & state[q].G = 0 & (state[q].D >= LANE_MIN | !state[q].A) then
      free_entry(q);
    end;

    if was_blocked & !state[q].B & state[q].A & !state[q].P & BROKEN_RULE != 3 then
      emit_update(BIT_SET, state[q].C, q);
    elsif was_waiting & !cpl.empty & !state[q].B & !state[q].P then
      emit_update(BIT_SET, state[q].C, q);
    elsif FENCE_RULE = 1 & was_last & state[q].G = 0 & state[q].F & !state[q].B & !state[q].P then
      emit_update(BIT_SET, state[q].C, q);
    end;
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
    if (state[q].A | state[q].G > 0) & !state[q].B then
      emit_update(RELEASE, state[q].C, q);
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

-- ready map: a release goes to the release queue of its class when it has
-- room, and is a ready-bit set otherwise

rule "leaf write or release"
  update_count > 0
==>
var u: update_t;
begin
  u := updates[0];
  pop_update();
  switch u.kind
    case BIT_CLEAR:
      leaf[u.class][u.queue] := false;
    case BIT_SET:
      leaf[u.class][u.queue] := true;
    case RELEASE:
      if release_count[u.class] < RELEASE_DEPTH then
        releases[u.class][release_count[u.class]] := u.queue;
        release_count[u.class] := release_count[u.class] + 1;
      elsif BROKEN_RULE != 6 then
        leaf[u.class][u.queue] := true;
      end;
  end;
end;

-- class engines

ruleset e: class_t; q: queue_t do
  rule "engine visits from the leaf search"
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
    visit[e].only_ready := ones = 1 & release_count[e] = 0;
    visit[e].release := false;
    park_credit[e] := false;
  end;
end;

ruleset e: class_t do
  rule "engine visits from the release queue"
    !visit[e].valid & park_credit[e] & release_count[e] > 0
  ==>
  begin
    visit[e].valid := true;
    visit[e].queue := releases[e][0];
    visit[e].only_ready := false;
    visit[e].release := true;
    park_credit[e] := false;
    pop_release(e);
  end;
end;

-- grant port: the arbiter may take either class's oldest grant

ruleset e: class_t do
  rule "grant moves to the transmit engine"
    grant_count[e] > 0
  ==>
  var
    g: grant_t;
    q: queue_t;
  begin
    g := grant_fifo[e][0];
    q := g.queue;
    for i: 0..GRANT_DEPTH-1 do
      if i + 1 < grant_count[e] then
        grant_fifo[e][i] := grant_fifo[e][i+1];
      end;
    end;
    undefine grant_fifo[e][grant_count[e]-1];
    grant_count[e] := grant_count[e] - 1;

    assert !fence_open[q] "grant while the transmit engine holds a fence";
    assert !(exists i: 0..GRANTS_MAX-1 do i < held_count[q] & held[q][i].fence end)
      "grant behind a fenced grant";
    assert held_count[q] < GRANTS_MAX "more grants than G allows";
    held[q][held_count[q]].budget := g.budget;
    held[q][held_count[q]].fence := g.fence;
    held[q][held_count[q]].order := g.order;
    held_count[q] := held_count[q] + 1;
  end;
end;

-- transmit engine

-- WQEs that the oldest grant may send from the head: every plain one, and the
-- first fenced or ordered one only if the grant carries that flag
function sendable(q: queue_t): wqe_count_t;
var
  n: wqe_count_t;
  fence: boolean;
  order: boolean;
  stop: boolean;
begin
  n := 0;
  fence := held[q][0].fence;
  order := held[q][0].order;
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

-- The oldest grant of a queue sends and completes, so completions come in
-- grant order. The budget ends a grant after any WQE. A fence is released in
-- the completion or later, when no grant is held.
ruleset q: queue_t; sent: wqe_count_t; units: units_t; later: boolean do
  rule "transmit sends and completes"
    held_count[q] > 0 & completion_count < COMPLETION_DEPTH
    & sent <= sendable(q) & (sendable(q) > 0 -> sent > 0)
    & (sent = 0 -> units = 0)
    & (sent > 0 -> (units >= held[q][0].budget & units <= held[q][0].budget + 1))
    & (later -> held_count[q] = 1)
  ==>
  var
    reached: boolean;
    unreached: boolean;
  begin
    reached := false;
    for i: wqe_index_t do
      if i < sent then
        if wqe[q][0] = FENCED then
          reached := true;
        end;
        pop_wqe(q);
      end;
    end;

    -- a fence whose WQE is already gone counts as reached
    if held[q][0].fence & !holds_kind(q, FENCED) then
      reached := true;
    end;
    unreached := holds_kind(q, FENCED) & !(reached & later);
    if later & reached then
      push_completion(q, true, units, false, false, holds_kind(q, ORDERED));
      fence_open[q] := true;
    else
      push_completion(q, true, units, reached & held[q][0].fence, unreached,
                      holds_kind(q, ORDERED));
    end;
    pop_held(q);
  end;
end;

ruleset q: queue_t do
  rule "transmit releases a fence later"
    fence_open[q] & held_count[q] = 0 & completion_count < COMPLETION_DEPTH
  ==>
  begin
    push_completion(q, false, 0, true, holds_kind(q, FENCED), holds_kind(q, ORDERED));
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

-- core reset: the block starts again from zero, the transmit engine discards
-- its grants, and the host rings again for the WQEs still posted

procedure clear_block();
begin
  entries := 0;
  for q: queue_t do
    state[q].D := 0;
    state[q].C := home_class(q);
    state[q].G := 0;
    state[q].S := false;
    state[q].E := false;
    state[q].P := false;
    state[q].A := false;
    state[q].F := false;
    state[q].B := false;
    state[q].O := false;
    undefine state[q].N;
    undefine held[q];
    held_count[q] := 0;
    fence_open[q] := false;
    reported_empty[q] := false;
    rung[q] := false;
  end;
  undefine doorbells;
  doorbell_count := 0;
  for c: class_t do
    for q: queue_t do
      leaf[c][q] := false;
    end;
    undefine releases[c];
    release_count[c] := 0;
    undefine visit[c];
    visit[c].valid := false;
    park_credit[c] := true;
    undefine grant_fifo[c];
    grant_count[c] := 0;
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

rule "core reset"
  resets_left > 0
==>
var
  kept: completion_t;
  keep: boolean;
begin
  resets_left := resets_left - 1;

  -- a completion held on the link across the reset arrives after it
  keep := completion_count > 0;
  if keep then
    kept := completions[0];
  end;
  clear_block();
  if keep then
    completions[0] := kept;
    completions[0].current := false;
    completion_count := 1;
  end;
  reset_completion := keep;

  for q: queue_t do
    ring_owed[q] := wqe_count[q] > 0;
  end;
end;

ruleset q: queue_t do
  rule "host rings again after a core reset"
    ring_owed[q] & doorbell_count < DOORBELL_DEPTH
  ==>
  begin
    ring_owed[q] := false;
    doorbells[doorbell_count].queue := q;
    doorbells[doorbell_count].class := state[q].C;
    doorbells[doorbell_count].fence := holds_kind(q, FENCED);
    doorbells[doorbell_count].order := holds_kind(q, ORDERED);
    doorbell_count := doorbell_count + 1;
  end;
end;

-- end of a run

function quiet(): boolean;
begin
  return rings_left = 0 & doorbell_count = 0 & update_count = 0
         & forall q: queue_t do !ring_owed[q] end
         & completion_count = 0 & park_count = 0 & wheel_op_count = 0
         & !slot_valid & !walker_valid
         & forall q: queue_t do held_count[q] = 0 & !fence_open[q] end
         & forall c: class_t do !visit[c].valid & grant_count[c] = 0 end;
end;

rule "run ends"
  quiet()
==>
begin
  for q: queue_t do
    assert state[q].G = 0 & !state[q].B & !state[q].P "queue left busy at the end of a run";
  end;
end;

-- properties

invariant "no queue with work is left without a ready bit or a release"
  forall q: queue_t do
    forall c: class_t do
      wants_visit(q, c) -> (bit_after_updates(c, q) | release_pending(c, q))
    end
  end;

invariant "G counts the grants between the bank and their completions"
  RESETS > 0 | forall q: queue_t do state[q].G = grants_in_flight(q) end;

invariant "a queue with two or more grants holds an entry"
  forall q: queue_t do
    (state[q].G >= 2 -> state[q].E) & (!state[q].E -> state[q].D >= LANE_MIN & state[q].D <= LANE_MAX)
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

liveness "the rate-limited queue returns from the wheel" !state[RATE_LIMITED_QUEUE].P;

startstate
begin
  rings_left := RINGS;
  resets_left := RESETS;
  reset_completion := false;
  for q: queue_t do
    ring_owed[q] := false;
    wqe_count[q] := 0;
    undefine wqe[q];
  end;
  clear_block();
end;
