-- Queue bank pipeline, cycle by cycle

const
  QUEUES: 2;
  CLASSES: 2;
  UPDATE_DEPTH: 2;
  RELEASE_DEPTH: 1;
  GRANTS_MAX: 2;
  TABLE_ENTRIES: 1;
  LANE_MIN: -1;
  LANE_MAX: 1;
  ENTRY_MIN: -3;
  ENTRY_MAX: 3;

  -- doorbells in one run for each queue
  RINGS_0: 2;
  RINGS_1: 0;

  -- fenced doorbells and class changes of queue 0, and completions of the
  -- rate-limited queue that report more work
  FENCES: 1;
  CLASS_CHANGES: 1;
  MORE_WORK_1: 1;

  -- queues 0 and 1 (numbers 0 and 9) share flags word 0 in lanes 0 and 1;
  -- queue 1 is rate limited and stays in class 1; only queue 0 is fenced
  RATE_LIMITED_QUEUE: 1;

  -- 0: correct rules; 1: no forwarding from the write that lands at the read
  -- edge; 2: summary clear ignores a set written at the read edge; 3: bank
  -- admission leaves out the operation being accepted; 4: the commit stage
  -- does not correct the registered grant-table hit; 5: an entry is freed
  -- with debt while work is pending; 6: a charge that skips the pipeline is
  -- lost when the operation in the modify stage writes the same entry
  BROKEN_RULE: 0;

type
  queue_t: 0..QUEUES-1;
  class_t: 0..CLASSES-1;
  grants_t: 0..GRANTS_MAX;
  deficit_t: ENTRY_MIN..ENTRY_MAX;
  units_t: 1..2;

  -- the flags lane in memory
  lane_t: record
    C: class_t;
    A: boolean;
    I: boolean;
    P: boolean;
    B: boolean;
    F: boolean;
    D: deficit_t;
  end;

  -- a queue as the rules see it, assembled from the lane and the entry
  queue_state_t: record
    C: class_t;
    A: boolean;
    S: boolean;
    G: grants_t;
    E: boolean;
    P: boolean;
    B: boolean;
    F: boolean;
    D: deficit_t;
  end;

  table_entry_t: record
    valid: boolean;
    queue: queue_t;
    G: grants_t;
    S: boolean;
    A: boolean;
    D: deficit_t;
  end;

  kind_t: enum { RING, VISIT, CHARGE, UNPARK, LINK, READ };

  -- charge outcomes: more work or empty, fence cleared now, later or unreached
  outcome_t: enum { DONE_MORE, DONE_EMPTY, CLEAR_MORE, CLEAR_EMPTY, CLEAR_LATER, UNREACHED };

  op_t: record
    kind: kind_t;
    queue: queue_t;
    class: class_t;
    fence: boolean;
    release: boolean;
    only_ready: boolean;
    outcome: outcome_t;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    lane: lane_t;
    hit: boolean;
    -- the operation holds the entry after it (commit stage)
    holds: boolean;
    changed: boolean;
  end;

  update_kind_t: enum { BIT_CLEAR, BIT_SET, RELEASE };

  update_t: record
    kind: update_kind_t;
    class: class_t;
    queue: queue_t;
  end;

  arrival_t: enum { NO_OP, RING_OP, VISIT_0, VISIT_1, CHARGE_OP, UNPARK_OP, LINK_OP, READ_OP };

  engine_t: record
    reading: boolean;
    bits: array[queue_t] of boolean;
    set_at_read: boolean;
    visit_valid: boolean;
    visit_queue: queue_t;
    visit_release: boolean;
    visit_only: boolean;
  end;

var
  rings_left: array[queue_t] of 0..2;
  memory: array[queue_t] of lane_t;
  table: table_entry_t;
  expected: array[queue_t] of queue_state_t;

  -- input register (address stage), modify stage with the macro's data,
  -- result register (commit stage), and the copy of the lane written at the
  -- last edge
  entry: stage_t;
  read_stage: stage_t;
  result: stage_t;
  written: stage_t;

  updates: array[0..UPDATE_DEPTH-1] of update_t;
  update_count: 0..UPDATE_DEPTH;
  releases: array[class_t] of array[0..RELEASE_DEPTH-1] of queue_t;
  release_count: array[class_t] of 0..RELEASE_DEPTH;

  leaf: array[class_t] of array[queue_t] of boolean;
  summary: array[class_t] of boolean;
  engine: array[class_t] of engine_t;

  ring_valid: boolean;
  ring_op: op_t;
  early_valid: boolean;
  early_class: class_t;
  early_queue: queue_t;

  -- grants at the transmit engine, whether the one outstanding carries a
  -- fence, and a fence released later
  sent: array[queue_t] of grants_t;
  sent_fence: array[queue_t] of boolean;
  fence_open: array[queue_t] of boolean;
  in_wheel: array[queue_t] of boolean;
  linked: array[queue_t] of boolean;

function rate_limited(q: queue_t): boolean;
begin
  return q = RATE_LIMITED_QUEUE;
end;

function wants_visit(s: queue_state_t; c: class_t): boolean;
begin
  return s.C = c & !s.P & !s.B & (s.A | (s.G > 0 & s.S)) & !(s.F & s.G > 0);
end;

function pipeline_empty(): boolean;
begin
  return !entry.valid & !read_stage.valid & !result.valid;
end;

function saturate(v: -6..6; low: deficit_t; high: deficit_t): deficit_t;
begin
  if v < low then
    return low;
  elsif v > high then
    return high;
  end;
  return v;
end;

-- the rules of one operation on the queue as the interface sees it

procedure apply(op: op_t; var s: queue_state_t; var emit: boolean; var bit: update_t;
                pipeline: boolean);
var
  was_blocked: boolean;
  was_waiting: boolean;
  was_last: boolean;
  granted: boolean;
  topped: -6..6;
  units: units_t;
  empty: boolean;
begin
  emit := false;
  bit.queue := op.queue;
  bit.kind := BIT_SET;
  switch op.kind
    case RING:
      emit := s.C != op.class | (!s.A & (s.G = 0 | !s.S));
      s.A := true;
      s.C := op.class;
      if op.fence then
        s.F := true;
      end;
      bit.class := op.class;

    case VISIT:
      bit.class := op.class;
      bit.kind := BIT_CLEAR;
      if s.C != op.class | s.P | (!s.A & s.G = 0) | s.B
         | (!s.A & !s.S) | (s.F & s.G > 0) then
        emit := !op.release;
      elsif s.G = GRANTS_MAX | (s.G = 1 & !s.E & table.valid) then
        emit := op.release;
        bit.kind := BIT_SET;
      else
        if s.G = 0 then
          topped := saturate(s.D + 1, ENTRY_MIN, LANE_MAX);
        else
          topped := saturate(s.D + 1, ENTRY_MIN, ENTRY_MAX);
        end;
        granted := topped > 0 | (op.only_ready & s.G = 0 & !rate_limited(op.queue));
        s.D := topped;
        if granted then
          assert sent[op.queue] < GRANTS_MAX "more grants than G allows";
          assert !fence_open[op.queue] & !sent_fence[op.queue] "grant behind a fence";
          sent[op.queue] := sent[op.queue] + 1;
          sent_fence[op.queue] := s.F;
          s.G := s.G + 1;
          if s.A then
            s.S := true;
          end;
          s.B := s.F;
          s.A := false;
          s.F := false;
          if s.G = 2 & !s.E then
            assert !table.valid "grant table overflow";
            s.E := true;
          end;
        elsif s.E & s.G = 0 & s.D >= LANE_MIN then
          s.E := false;
          s.D := saturate(s.D, LANE_MIN, LANE_MAX);
        end;
        if rate_limited(op.queue) then
          s.P := true;
          in_wheel[op.queue] := true;
          emit := !op.release;
        else
          emit := op.release;
          bit.kind := BIT_SET;
        end;
      end;

    case CHARGE:
      assert s.G > 0 | s.B "stale completion";
      was_blocked := s.B;
      was_waiting := !s.A & !s.S & s.G > 0;
      was_last := s.G = 1;
      empty := op.outcome = DONE_EMPTY | op.outcome = CLEAR_EMPTY;
      if empty then
        units := 1;
      else
        units := 2;
      end;
      if s.G > 0 then
        if s.E then
          s.D := saturate(s.D - units, ENTRY_MIN, ENTRY_MAX);
        else
          s.D := saturate(s.D - units, LANE_MIN, LANE_MAX);
        end;
        s.G := s.G - 1;
      end;
      switch op.outcome
        case CLEAR_MORE, CLEAR_EMPTY:
          s.B := false;
        case UNREACHED:
          s.F := true;
          s.B := false;
      end;
      if empty | s.G = 0 then
        s.S := false;
      else
        s.S := true;
      end;
      if !empty & s.G = 0 then
        s.A := true;
      end;
      if s.G = 0 & !s.A & s.D > 0 then
        s.D := 0;
      end;
      if s.E & s.G = 0 & (s.D >= LANE_MIN | !s.A | (pipeline & BROKEN_RULE = 5)) then
        s.E := false;
        s.D := saturate(s.D, LANE_MIN, LANE_MAX);
      end;
      bit.class := s.C;
      emit := (was_blocked & !s.B & s.A & !s.P)
              | (was_waiting & !empty & !s.B & !s.P)
              | (was_last & s.G = 0 & s.F & !s.B & !s.P);

    case UNPARK:
      assert s.P "unpark of a queue that is not parked";
      s.P := false;
      bit.class := s.C;
      bit.kind := RELEASE;
      emit := (s.A | s.G > 0) & !s.B;

    case LINK:
      assert s.P "link to a queue that is not parked";

    case READ:
  end;
  if !emit then
    undefine bit;
  end;
end;

-- the queue as the modify stage sees it

function assemble(l: lane_t; hit: boolean; q: queue_t): queue_state_t;
var s: queue_state_t;
begin
  s.C := l.C;
  s.P := l.P;
  s.B := l.B;
  s.F := l.F;
  if hit then
    s.G := table.G;
    s.S := table.S;
    s.A := table.A;
    s.D := table.D;
    s.E := true;
  else
    if l.I then
      s.G := 1;
    else
      s.G := 0;
    end;
    s.S := l.I;
    s.A := l.A;
    s.D := l.D;
    s.E := false;
  end;
  return s;
end;

function stored_matches(q: queue_t): boolean;
var s: queue_state_t;
begin
  s := assemble(memory[q], table.valid & table.queue = q, q);
  return s = expected[q];
end;

-- a charge skips the pipeline when its queue holds an entry with two grants
-- or more, it carries no fence or order bit, no charge of the queue is in
-- the pipeline and it would set no ready bit
function bypasses(q: queue_t; empty: boolean): boolean;
begin
  return table.valid & table.queue = q & table.G >= 2
         & !(entry.valid & entry.op.kind = CHARGE & entry.op.queue = q)
         & !(read_stage.valid & read_stage.op.kind = CHARGE & read_stage.op.queue = q)
         & !(result.valid & result.op.kind = CHARGE & result.op.queue = q)
         & (empty | table.A | table.S);
end;

function outcome_allowed(q: queue_t; o: outcome_t): boolean;
begin
  if sent[q] > 0 & sent_fence[q] then
    return o != DONE_MORE & o != DONE_EMPTY;
  elsif sent[q] > 0 then
    return (o = DONE_MORE & (q = 0 | MORE_WORK_1 = 1)) | o = DONE_EMPTY
           | (o = UNREACHED & q = 0);
  elsif fence_open[q] then
    return o = CLEAR_MORE | o = CLEAR_EMPTY;
  end;
  return false;
end;

function arrival_allowed(arrival: arrival_t; q: queue_t; o: outcome_t): boolean;
begin
  if arrival != CHARGE_OP & o != DONE_MORE then
    return false;
  end;
  switch arrival
    case NO_OP, RING_OP, VISIT_0, VISIT_1: return q = 0 & (arrival != RING_OP | ring_valid)
      & (arrival != VISIT_0 | engine[0].visit_valid) & (arrival != VISIT_1 | engine[1].visit_valid);
    case CHARGE_OP: return outcome_allowed(q, o);
    case UNPARK_OP: return in_wheel[q];
    case LINK_OP: return in_wheel[q] & !linked[q];
    case READ_OP: return q = 0;
  end;
  return false;
end;

-- an engine visits the lowest set bit that its read returned
function first_set(c: class_t): queue_t;
begin
  for r: queue_t do
    if engine[c].bits[r] then
      return r;
    end;
  end;
  return 0;
end;

procedure push_update(bit: update_t);
begin
  assert update_count < UPDATE_DEPTH "ready update FIFO overflow";
  updates[update_count] := bit;
  update_count := update_count + 1;
end;

ruleset arrival: arrival_t; q: queue_t; o: outcome_t; port_free: boolean do
  rule "clock edge"
    arrival_allowed(arrival, q, o) & (update_count > 0 | early_valid | port_free)
  ==>
  var
    accept: boolean;
    bypass: boolean;
    needed: 0..4;
    op: op_t;
    view: queue_state_t;
    after: queue_state_t;
    emit: boolean;
    bit: update_t;
    charge_emit: boolean;
    charge_bit: update_t;
    charge: op_t;
    hit: boolean;
    leaf_valid: boolean;
    leaf_write: update_t;
    next_entry: stage_t;
    next_read: stage_t;
    next_result: stage_t;
    next_written: stage_t;
    set_now: array[class_t] of boolean;
    old_leaf: array[class_t] of array[queue_t] of boolean;
    input: lane_t;
    entry_written: boolean;
    table_before: table_entry_t;
  begin
    table_before := table;

    -- a charge that skips the pipeline takes no slot in it
    bypass := arrival = CHARGE_OP & o != CLEAR_LATER & o != CLEAR_MORE & o != CLEAR_EMPTY
              & o != UNREACHED & bypasses(q, o = DONE_EMPTY);

    -- admit the arrival only if the update FIFO has room for the whole pipeline
    needed := 0;
    if entry.valid then needed := needed + 1; end;
    if read_stage.valid then needed := needed + 1; end;
    if BROKEN_RULE != 3 then
      needed := needed + 1;
    end;
    accept := arrival != NO_OP & !bypass & UPDATE_DEPTH - update_count >= needed;

    undefine op;
    op.queue := q;
    op.fence := false;
    op.release := false;
    op.only_ready := false;
    op.class := 0;
    op.outcome := DONE_MORE;
    if arrival = CHARGE_OP & (accept | bypass) then
      op.kind := CHARGE;
      op.outcome := o;
      if sent[q] > 0 then
        sent[q] := sent[q] - 1;
        sent_fence[q] := false;
      else
        fence_open[q] := false;
      end;
      if o = CLEAR_LATER then
        fence_open[q] := true;
      end;
      charge := op;
    end;

    undefine next_entry;
    next_entry.valid := false;
    if accept then
      switch arrival
        case RING_OP:
          op := ring_op;
          ring_valid := false;
          undefine ring_op;
        case VISIT_0, VISIT_1:
          op.kind := VISIT;
          if arrival = VISIT_0 then
            op.class := 0;
          else
            op.class := 1;
          end;
          op.queue := engine[op.class].visit_queue;
          op.release := engine[op.class].visit_release;
          op.only_ready := engine[op.class].visit_only;
          engine[op.class].visit_valid := false;
          undefine engine[op.class].visit_queue;
          undefine engine[op.class].visit_release;
          undefine engine[op.class].visit_only;
        case UNPARK_OP:
          op.kind := UNPARK;
          in_wheel[q] := false;
          linked[q] := false;
        case LINK_OP:
          op.kind := LINK;
          linked[q] := true;
        case READ_OP:
          op.kind := READ;
      end;
      next_entry.valid := true;
      next_entry.op := op;
    end;

    -- the modify stage: forward the lane from the result register and from
    -- the write that landed at its read edge, take G, S, A and D from the
    -- entry when the registered hit, corrected by the commit stage, says so
    undefine next_result;
    next_result.valid := false;
    entry_written := false;
    emit := false;
    undefine bit;
    if read_stage.valid then
      op := read_stage.op;
      input := read_stage.lane;
      if written.valid & written.op.queue = op.queue & BROKEN_RULE != 1 then
        input := written.lane;
      end;
      if result.valid & result.op.queue = op.queue then
        input := result.lane;
      end;
      hit := read_stage.hit;
      if result.valid & result.op.queue = op.queue & result.changed & BROKEN_RULE != 4 then
        hit := result.holds;
      end;
      view := assemble(input, hit, op.queue);
      assert view = expected[op.queue] "operation saw a stale queue state";

      after := view;
      apply(op, after, emit, bit, true);
      expected[op.queue] := after;

      -- the lane keeps I, A and D while the queue holds an entry
      if !after.E then
        input.I := after.G > 0;
        input.A := after.A;
        input.D := after.D;
      end;
      input.C := after.C;
      input.P := after.P;
      input.B := after.B;
      input.F := after.F;
      next_result.valid := true;
      next_result.op := op;
      next_result.lane := input;
      next_result.holds := after.E;
      next_result.changed := after.E != view.E;

      -- entries are written at the edge the result register loads
      if after.E then
        table.valid := true;
        table.queue := op.queue;
        table.G := after.G;
        table.S := after.S;
        table.A := after.A;
        table.D := after.D;
        entry_written := true;
      elsif view.E then
        undefine table;
        table.valid := false;
      end;
    end;

    -- a charge that skips the pipeline lands on the entry, after the
    -- operation in the modify stage when that one writes the same entry
    if bypass then
      view := expected[q];
      assert view.E "charge skipped the pipeline without an entry";
      apply(charge, view, charge_emit, charge_bit, false);
      assert !charge_emit "a charge that skipped the pipeline needed a ready-bit update";
      assert view.E "a charge that skipped the pipeline freed the entry";
      expected[q] := view;
      if !(entry_written & BROKEN_RULE = 6) then
        table.G := view.G;
        table.S := view.S;
        table.A := view.A;
        table.D := view.D;
      end;
    end;

    -- the entry reads the macro and looks up the table as it was during
    -- this cycle; a write at this edge is not seen by either
    undefine next_read;
    next_read.valid := false;
    if entry.valid then
      next_read.valid := true;
      next_read.op := entry.op;
      next_read.lane := memory[entry.op.queue];
      next_read.hit := table_before.valid & table_before.queue = entry.op.queue;
      next_read.holds := false;
      next_read.changed := false;
    end;

    -- masked write of the result register
    undefine next_written;
    next_written.valid := false;
    if result.valid then
      memory[result.op.queue] := result.lane;
      next_written := result;
    end;

    -- leaf write port: the early write if no bank update waits, else the FIFO
    -- head; a release goes to its class's release queue when it has room
    leaf_valid := false;
    undefine leaf_write;
    if early_valid then
      if update_count = 0 & port_free then
        leaf_valid := true;
        leaf_write.kind := BIT_SET;
        leaf_write.class := early_class;
        leaf_write.queue := early_queue;
      end;
      early_valid := false;
      undefine early_class;
      undefine early_queue;
    elsif update_count > 0 & (port_free | updates[0].kind = RELEASE) then
      leaf_write := updates[0];
      for i: 0..UPDATE_DEPTH-1 do
        if i + 1 < update_count then
          updates[i] := updates[i+1];
        end;
      end;
      undefine updates[update_count - 1];
      update_count := update_count - 1;
      if leaf_write.kind = RELEASE & release_count[leaf_write.class] < RELEASE_DEPTH then
        releases[leaf_write.class][release_count[leaf_write.class]] := leaf_write.queue;
        release_count[leaf_write.class] := release_count[leaf_write.class] + 1;
      elsif port_free then
        leaf_valid := true;
        if leaf_write.kind = RELEASE then
          leaf_write.kind := BIT_SET;
        end;
      else
        -- a release that finds its queue full waits for the port
        for i: 0..UPDATE_DEPTH-1 do
          if UPDATE_DEPTH - 1 - i > 0 & UPDATE_DEPTH - 1 - i <= update_count then
            updates[UPDATE_DEPTH - 1 - i] := updates[UPDATE_DEPTH - 2 - i];
          end;
        end;
        updates[0] := leaf_write;
        update_count := update_count + 1;
      end;
    end;

    -- push the update of the operation now in the result register
    if read_stage.valid & emit then
      push_update(bit);
    end;

    old_leaf := leaf;
    for c: class_t do
      set_now[c] := leaf_valid & leaf_write.kind = BIT_SET & leaf_write.class = c;
    end;
    if leaf_valid then
      leaf[leaf_write.class][leaf_write.queue] := leaf_write.kind = BIT_SET;
    end;

    -- engines: finish last edge's read, then start a new one or take the
    -- head of the release queue
    for c: class_t do
      if engine[c].reading then
        if exists r: queue_t do engine[c].bits[r] end then
          engine[c].visit_valid := true;
          engine[c].visit_queue := first_set(c);
          engine[c].visit_release := false;
          engine[c].visit_only := (forall r: queue_t do engine[c].bits[r] -> r = first_set(c) end)
                                  & release_count[c] = 0;
        elsif !set_now[c] & (!engine[c].set_at_read | BROKEN_RULE = 2) then
          summary[c] := false;
        end;
        engine[c].reading := false;
        undefine engine[c].bits;
        undefine engine[c].set_at_read;
      elsif !engine[c].visit_valid & release_count[c] > 0 then
        engine[c].visit_valid := true;
        engine[c].visit_queue := releases[c][0];
        engine[c].visit_release := true;
        engine[c].visit_only := false;
        undefine releases[c][0];
        release_count[c] := 0;
      elsif summary[c] & !engine[c].visit_valid then
        engine[c].reading := true;
        engine[c].bits := old_leaf[c];
        engine[c].set_at_read := set_now[c];
      end;
      if set_now[c] then
        summary[c] := true;
      end;
    end;

    entry := next_entry;
    read_stage := next_read;
    result := next_result;
    written := next_written;
  end;
end;

-- host doorbell: the early write goes to the ready map at the next edge

ruleset q: queue_t; c: class_t; fence: boolean do
  rule "doorbell"
    rings_left[q] > 0 & !ring_valid & !early_valid
    & (q != RATE_LIMITED_QUEUE | c = 1)
    & (q = RATE_LIMITED_QUEUE | CLASS_CHANGES = 1 | c = 0)
    & (fence -> (q = 0 & FENCES = 1))
  ==>
  begin
    rings_left[q] := rings_left[q] - 1;
    ring_valid := true;
    undefine ring_op;
    ring_op.kind := RING;
    ring_op.queue := q;
    ring_op.class := c;
    ring_op.fence := fence;
    ring_op.release := false;
    ring_op.only_ready := false;
    ring_op.outcome := DONE_MORE;
    early_valid := true;
    early_class := c;
    early_queue := q;
  end;
end;

-- properties

function drained(): boolean;
begin
  return pipeline_empty() & update_count = 0 & !early_valid & !written.valid;
end;

invariant "a summary bit is set while its leaf word holds a set bit"
  forall c: class_t do
    (exists q: queue_t do leaf[c][q] end) -> summary[c]
  end;

invariant "ready bits never miss a queue with work once drained"
  drained()
  -> forall q: queue_t do
       forall c: class_t do
         wants_visit(expected[q], c)
         -> (leaf[c][q] | (release_count[c] > 0 & releases[c][0] = q)
             | (engine[c].visit_valid & engine[c].visit_queue = q))
       end
     end;

invariant "memory and grant table hold the newest state once drained"
  drained() -> forall q: queue_t do stored_matches(q) end;

invariant "G counts the grants at the transmit engine"
  forall q: queue_t do
    (exists i: 0..0 do entry.valid | read_stage.valid | result.valid end)
    | expected[q].G = sent[q]
  end;

startstate
begin
  rings_left[0] := RINGS_0;
  rings_left[1] := RINGS_1;
  undefine table;
  table.valid := false;
  for q: queue_t do
    memory[q].A := false;
    memory[q].I := false;
    memory[q].P := false;
    memory[q].B := false;
    memory[q].F := false;
    memory[q].D := 0;
    if rate_limited(q) then
      memory[q].C := 1;
    else
      memory[q].C := 0;
    end;
    sent[q] := 0;
    sent_fence[q] := false;
    fence_open[q] := false;
    in_wheel[q] := false;
    linked[q] := false;
    expected[q] := assemble(memory[q], false, q);
  end;

  undefine entry;
  entry.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine result;
  result.valid := false;
  undefine written;
  written.valid := false;

  undefine updates;
  update_count := 0;

  for c: class_t do
    for q: queue_t do
      leaf[c][q] := false;
    end;
    undefine releases[c];
    release_count[c] := 0;
    summary[c] := false;
    undefine engine[c];
    engine[c].reading := false;
    engine[c].visit_valid := false;
  end;

  ring_valid := false;
  undefine ring_op;
  early_valid := false;
  undefine early_class;
  undefine early_queue;
end;
