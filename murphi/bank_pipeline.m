-- Queue bank pipeline, cycle by cycle

const
  QUEUES: 3;
  CLASSES: 2;
  UPDATE_DEPTH: 2;

  -- doorbells in one run
  RINGS: 2;

  -- queues 0 and 1 share flags word 0 (lanes 0 and 1), queue 2 sits in word 1
  -- queue 1 is rate limited
  RATE_LIMITED_QUEUE: 1;

  -- 0: correct rules; 1: no forwarding from the write that lands at the read
  -- edge; 2: summary clear ignores a set written at the read edge; 3: bank
  -- admission leaves out the operation being accepted
  BROKEN_RULE: 0;

type
  queue_t: 0..QUEUES-1;
  class_t: 0..CLASSES-1;
  word_t: 0..1;

  lane_t: record
    C: class_t;
    A: boolean;
    I: boolean;
    P: boolean;
    B: boolean;
    F: boolean;
  end;

  kind_t: enum { RING, VISIT, CHARGE, UNPARK, LINK, READ };

  -- charge outcomes: more work or empty, fence cleared now, later or unreached
  outcome_t: enum { DONE_MORE, DONE_EMPTY, CLEAR_MORE, CLEAR_EMPTY, CLEAR_LATER, UNREACHED };

  op_t: record
    kind: kind_t;
    queue: queue_t;
    class: class_t;
    fence: boolean;
    outcome: outcome_t;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    lane: lane_t;
  end;

  update_t: record
    class: class_t;
    queue: queue_t;
    set: boolean;
  end;

  transmit_t: enum { TX_IDLE, TX_GRANTED, TX_GRANTED_FENCE, TX_FENCE_OPEN };

  arrival_t: enum { NO_OP, RING_OP, VISIT_0, VISIT_1, CHARGE_OP, UNPARK_OP, LINK_OP, READ_OP };
  arrival_outcome_t: enum { NONE, CHARGE_DONE_MORE, CHARGE_DONE_EMPTY, CHARGE_CLEAR_MORE,
                            CHARGE_CLEAR_EMPTY, CHARGE_CLEAR_LATER, CHARGE_UNREACHED };

  engine_t: record
    reading: boolean;
    bits: array[queue_t] of boolean;
    set_at_read: boolean;
    visit_valid: boolean;
    visit_queue: queue_t;
  end;

var
  rings_left: 0..RINGS;
  memory: array[queue_t] of lane_t;
  expected: array[queue_t] of lane_t;

  -- input register, read stage with the macro's data, result register, and
  -- the copy of the word written at the last edge
  entry: stage_t;
  read_stage: stage_t;
  result: stage_t;
  written: stage_t;

  updates: array[0..UPDATE_DEPTH-1] of update_t;
  update_count: 0..UPDATE_DEPTH;

  leaf: array[class_t] of array[queue_t] of boolean;
  summary: array[class_t] of boolean;
  engine: array[class_t] of engine_t;

  ring_valid: boolean;
  ring_op: op_t;
  early_valid: boolean;
  early_class: class_t;
  early_queue: queue_t;

  transmit: array[queue_t] of transmit_t;
  in_wheel: array[queue_t] of boolean;

function word_of(q: queue_t): word_t;
begin
  if q = 2 then
    return 1;
  end;
  return 0;
end;

function eligible(l: lane_t; c: class_t): boolean;
begin
  return l.A & !l.I & !l.P & !l.B & l.C = c;
end;

function pipeline_empty(): boolean;
begin
  return !entry.valid & !read_stage.valid & !result.valid;
end;

-- operation effect

procedure apply(op: op_t; var l: lane_t; var emit: boolean; var bit: update_t);
var
  was_idle: boolean;
  was_blocked: boolean;
begin
  emit := false;
  bit.queue := op.queue;
  switch op.kind
    case RING:
      was_idle := !l.A & !l.I;
      emit := was_idle | l.C != op.class;
      l.A := true;
      l.C := op.class;
      if op.fence then
        l.F := true;
      end;
      bit.class := op.class;
      bit.set := true;

    case VISIT:
      bit.class := op.class;
      bit.set := false;
      if l.C != op.class | l.P | (!l.A & !l.I) then
        emit := true;
      elsif l.I then
        emit := false;
      elsif l.B then
        emit := true;
      else
        assert transmit[op.queue] = TX_IDLE "second grant outstanding";
        if l.F then
          transmit[op.queue] := TX_GRANTED_FENCE;
        else
          transmit[op.queue] := TX_GRANTED;
        end;
        l.I := true;
        l.B := l.F;
        l.A := false;
        l.F := false;
        if op.queue = RATE_LIMITED_QUEUE then
          l.P := true;
          in_wheel[op.queue] := true;
          emit := true;
        end;
      end;

    case CHARGE:
      assert l.I | l.B "stale completion";
      was_blocked := l.B;
      l.I := false;
      switch op.outcome
        case CLEAR_MORE, CLEAR_EMPTY:
          l.B := false;
        case UNREACHED:
          if l.B then
            l.F := true;
            l.B := false;
          end;
      end;
      if op.outcome != DONE_EMPTY & op.outcome != CLEAR_EMPTY then
        l.A := true;
      end;
      bit.class := l.C;
      bit.set := true;
      emit := was_blocked & !l.B & l.A & !l.P;

    case UNPARK:
      assert l.P "unpark of a queue that is not parked";
      l.P := false;
      bit.class := l.C;
      bit.set := true;
      emit := (l.A | l.I) & !l.B;

    case LINK:
      assert l.P "link to a queue that is not parked";

    case READ:
  end;
  if !emit then
    undefine bit;
  end;
end;

-- one clock edge

function outcome_of(choice: arrival_outcome_t): outcome_t;
begin
  switch choice
    case CHARGE_DONE_EMPTY: return DONE_EMPTY;
    case CHARGE_CLEAR_MORE: return CLEAR_MORE;
    case CHARGE_CLEAR_EMPTY: return CLEAR_EMPTY;
    case CHARGE_CLEAR_LATER: return CLEAR_LATER;
    case CHARGE_UNREACHED: return UNREACHED;
  else
    return DONE_MORE;
  end;
end;

function arrival_allowed(arrival: arrival_t; q: queue_t; choice: arrival_outcome_t): boolean;
var outcome: outcome_t;
begin
  if (arrival = CHARGE_OP) != (choice != NONE) then
    return false;
  end;
  if arrival != CHARGE_OP & arrival != READ_OP & arrival != UNPARK_OP & arrival != LINK_OP
     & q != 0 then
    return false;
  end;
  outcome := outcome_of(choice);
  switch arrival
    case RING_OP: return ring_valid;
    case VISIT_0: return engine[0].visit_valid;
    case VISIT_1: return engine[1].visit_valid;
    case CHARGE_OP:
      return (transmit[q] = TX_GRANTED & (outcome = DONE_MORE | outcome = DONE_EMPTY))
             | (transmit[q] = TX_GRANTED_FENCE & outcome != DONE_MORE & outcome != DONE_EMPTY)
             | (transmit[q] = TX_FENCE_OPEN & (outcome = CLEAR_MORE | outcome = CLEAR_EMPTY));
    case UNPARK_OP, LINK_OP: return in_wheel[q];
    case READ_OP: return q = 0;
  else
    return true;
  end;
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

ruleset arrival: arrival_t; q: queue_t; choice: arrival_outcome_t; port_free: boolean do
  rule "clock edge"
    arrival_allowed(arrival, q, choice) & (update_count > 0 | early_valid | port_free)
  ==>
  var
    accept: boolean;
    needed: 0..4;
    op: op_t;
    input: lane_t;
    emit: boolean;
    bit: update_t;
    leaf_valid: boolean;
    leaf_write: update_t;
    next_entry: stage_t;
    next_read: stage_t;
    next_result: stage_t;
    next_written: stage_t;
    set_now: array[class_t] of boolean;
    old_leaf: array[class_t] of array[queue_t] of boolean;
  begin
    -- admit the arrival only if the update FIFO has room for the whole pipeline
    needed := 0;
    if entry.valid then needed := needed + 1; end;
    if read_stage.valid then needed := needed + 1; end;
    if BROKEN_RULE != 3 then
      needed := needed + 1;
    end;
    accept := arrival != NO_OP & UPDATE_DEPTH - update_count >= needed;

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
            op.queue := engine[0].visit_queue;
            engine[0].visit_valid := false;
            undefine engine[0].visit_queue;
          else
            op.class := 1;
            op.queue := engine[1].visit_queue;
            engine[1].visit_valid := false;
            undefine engine[1].visit_queue;
          end;
          undefine op.fence;
          undefine op.outcome;
        case CHARGE_OP:
          op.kind := CHARGE;
          op.queue := q;
          op.outcome := outcome_of(choice);
          undefine op.class;
          undefine op.fence;
          if outcome_of(choice) = CLEAR_LATER then
            transmit[q] := TX_FENCE_OPEN;
          else
            transmit[q] := TX_IDLE;
          end;
        case UNPARK_OP:
          op.kind := UNPARK;
          op.queue := q;
          in_wheel[q] := false;
          undefine op.class;
          undefine op.fence;
          undefine op.outcome;
        case LINK_OP:
          op.kind := LINK;
          op.queue := q;
          undefine op.class;
          undefine op.fence;
          undefine op.outcome;
        case READ_OP:
          op.kind := READ;
          op.queue := q;
          undefine op.class;
          undefine op.fence;
          undefine op.outcome;
      end;
      next_entry.valid := true;
      next_entry.op := op;
    end;

    -- the operation read last edge computes, forwarding from the result
    -- register and from the write that landed at its read edge
    undefine next_result;
    next_result.valid := false;
    if read_stage.valid then
      op := read_stage.op;
      input := read_stage.lane;
      if written.valid & written.op.queue = op.queue & BROKEN_RULE != 1 then
        input := written.lane;
      end;
      if result.valid & result.op.queue = op.queue then
        input := result.lane;
      end;
      assert input = expected[op.queue] "operation saw a stale queue state";

      apply(op, input, emit, bit);
      expected[op.queue] := input;
      next_result.valid := true;
      next_result.op.queue := op.queue;
      next_result.lane := input;
    end;

    -- the entry reads the macro; a write at this edge is not seen
    undefine next_read;
    next_read.valid := false;
    if entry.valid then
      next_read.valid := true;
      next_read.op := entry.op;
      next_read.lane := memory[entry.op.queue];
    end;

    -- masked write of the result register
    undefine next_written;
    next_written.valid := false;
    if result.valid then
      memory[result.op.queue] := result.lane;
      next_written := result;
    end;

    -- leaf write port: the early write if no bank update waits, else the FIFO head
    leaf_valid := false;
    undefine leaf_write;
    if early_valid then
      if update_count = 0 & port_free then
        leaf_valid := true;
        leaf_write.class := early_class;
        leaf_write.queue := early_queue;
        leaf_write.set := true;
      end;
      early_valid := false;
      undefine early_class;
      undefine early_queue;
    elsif update_count > 0 & port_free then
      leaf_valid := true;
      leaf_write := updates[0];
      if update_count = 2 then
        updates[0] := updates[1];
      end;
      undefine updates[update_count - 1];
      update_count := update_count - 1;
    end;

    -- push the update of the operation now in the result register
    if read_stage.valid & emit then
      assert update_count < UPDATE_DEPTH "ready update FIFO overflow";
      updates[update_count] := bit;
      update_count := update_count + 1;
    end;

    old_leaf := leaf;
    for c: class_t do
      set_now[c] := leaf_valid & leaf_write.set & leaf_write.class = c;
    end;
    if leaf_valid then
      leaf[leaf_write.class][leaf_write.queue] := leaf_write.set;
    end;

    -- engines: finish last edge's read, then start a new one
    for c: class_t do
      if engine[c].reading then
        if exists r: queue_t do engine[c].bits[r] end then
          engine[c].visit_valid := true;
          engine[c].visit_queue := first_set(c);
        elsif !set_now[c] & (!engine[c].set_at_read | BROKEN_RULE = 2) then
          summary[c] := false;
        end;
        engine[c].reading := false;
        undefine engine[c].bits;
        undefine engine[c].set_at_read;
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
    rings_left > 0 & !ring_valid & !early_valid
    & (q != RATE_LIMITED_QUEUE | c = 1)
    & (q != 2 | (c = 0 & !fence))
  ==>
  begin
    rings_left := rings_left - 1;
    ring_valid := true;
    ring_op.kind := RING;
    ring_op.queue := q;
    ring_op.class := c;
    ring_op.fence := fence;
    undefine ring_op.outcome;
    early_valid := true;
    early_class := c;
    early_queue := q;
  end;
end;

-- properties

invariant "a summary bit is set while its leaf word holds a set bit"
  forall c: class_t do
    (exists q: queue_t do leaf[c][q] end) -> summary[c]
  end;

invariant "ready bits never miss an eligible queue once drained"
  (pipeline_empty() & update_count = 0 & !early_valid)
  -> forall q: queue_t do
       forall c: class_t do
         eligible(expected[q], c) -> leaf[c][q]
       end
     end;

invariant "memory holds the newest state once drained"
  (pipeline_empty() & !written.valid)
  -> forall q: queue_t do memory[q] = expected[q] end;

startstate
begin
  rings_left := RINGS;
  for q: queue_t do
    memory[q].A := false;
    memory[q].I := false;
    memory[q].P := false;
    memory[q].B := false;
    memory[q].F := false;
    if q = RATE_LIMITED_QUEUE then
      memory[q].C := 1;
    else
      memory[q].C := 0;
    end;
    transmit[q] := TX_IDLE;
    in_wheel[q] := false;
  end;
  expected := memory;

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
