-- Slot pipeline of one slice, cycle by cycle, against a sequential reference

const
  SLOTS: 2;
  GRANULES: 3;
  COLLECTIVES: 2;
  QUEUE_DEPTH: 2;
  RECORD_FIFO_DEPTH: 2;
  TOP_RECORD_FIFO_DEPTH: 2;
  CLEAR_TURN: 8;
  DRAIN_LIMIT: 11;

  -- Rule switches. Both true is the rule set that passes. BYPASS_CLEAR_STEPS
  -- false forwards only from descriptor to descriptor, RESERVE_RECORD_ROOM
  -- false issues whenever the record FIFO is not full.
  BYPASS_CLEAR_STEPS: true;
  RESERVE_RECORD_ROOM: true;

type
  slot_index_t: 0..SLOTS-1;
  walk_t: 0..SLOTS;
  collective_t: scalarset(COLLECTIVES);
  granule_t: 0..GRANULES-1;

  kind_t: enum { EMPTY, OPEN, COMPLETE };

  slot_t: record
    kind: kind_t;
    collective: collective_t;
    covered: array [granule_t] of boolean;
  end;

  op_kind_t: enum { DESCRIPTOR_OP, CLEAR_STEP };

  op_t: record
    kind: op_kind_t;
    slot: slot_index_t;
    collective: collective_t;
    granule: granule_t;
    state: slot_t;
    completes: boolean;
    expected: slot_t;
    expected_completes: boolean;
  end;

  entry_kind_t: enum { DESCRIPTOR_ENTRY, CLEAR_ENTRY };

  entry_t: record
    kind: entry_kind_t;
    slot: slot_index_t;
    collective: collective_t;
    granule: granule_t;
  end;

  westbound_kind_t: enum { MESSAGE_RECORD, CLEAR_DONE };

  westbound_t: record
    kind: westbound_kind_t;
    slot: slot_index_t;
    collective: collective_t;
  end;

  arrival_kind_t: enum { NOTHING, DESCRIPTOR_ARRIVES, CLEAR_ARRIVES };
  top_action_t: enum { TOP_IDLE, TOP_POPS };

var
  even_edge: boolean;
  walk_index: walk_t;
  walking: boolean;
  sram: array [slot_index_t] of slot_t;
  reference: array [slot_index_t] of slot_t;

  -- pipeline stages
  read_valid: boolean;
  read_stage: op_t;
  merge_valid: boolean;
  merge_stage: op_t;
  complete_valid: boolean;
  complete_stage: op_t;

  -- descriptor queue and credits
  queue: array [0..QUEUE_DEPTH-1] of entry_t;
  queue_count: 0..QUEUE_DEPTH;
  descriptor_credits: 0..QUEUE_DEPTH;
  descriptor_credits_owed: 0..QUEUE_DEPTH;

  -- clear walk
  clearing: boolean;
  clear_collective: collective_t;
  clear_index: walk_t;
  clear_waits: 0..CLEAR_TURN-1;
  clear_finished: boolean;

  -- record FIFO and credits
  fifo: array [0..RECORD_FIFO_DEPTH-1] of westbound_t;
  fifo_count: 0..RECORD_FIFO_DEPTH;
  record_credits: 0..TOP_RECORD_FIFO_DEPTH;
  top_records: 0..TOP_RECORD_FIFO_DEPTH;
  top_walking: boolean;
  top_clear_pending: boolean;
  top_clear_collective: collective_t;

  -- drain check: no more arrivals, the top pops whenever it holds a record
  draining: boolean;
  drain_edges: 0..DRAIN_LIMIT;

-- abstract merge

function merge_first(state: slot_t; c: collective_t; g: granule_t): slot_t;
var next: slot_t;
begin
  if state.kind = EMPTY then
    undefine next;
  else
    next := state;
  end;
  if state.kind = EMPTY | state.collective != c then
    undefine next;
    next.kind := OPEN;
    next.collective := c;
    for i: granule_t do
      next.covered[i] := false;
    end;
    next.covered[g] := true;
  elsif state.kind = OPEN then
    next.covered[g] := true;
  end;
  return next;
end;

function all_covered(state: slot_t): boolean;
begin
  if state.kind != OPEN then
    return false;
  end;
  for i: granule_t do
    if !state.covered[i] then
      return false;
    end;
  end;
  return true;
end;

function merge_second(state: slot_t): slot_t;
var next: slot_t;
begin
  if all_covered(state) then
    undefine next;
    next.kind := COMPLETE;
    next.collective := state.collective;
    return next;
  end;
  return state;
end;

function clear_slot(state: slot_t; c: collective_t): slot_t;
var next: slot_t;
begin
  if state.kind != EMPTY then
    if state.collective = c then
      undefine next;
      next.kind := EMPTY;
      return next;
    end;
  end;
  return state;
end;

function holds(state: slot_t; c: collective_t): boolean;
begin
  if state.kind = EMPTY then
    return false;
  end;
  return state.collective = c;
end;

function empty_slot(): slot_t;
var next: slot_t;
begin
  undefine next;
  next.kind := EMPTY;
  return next;
end;

function descriptors_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if read_valid then
    if read_stage.kind = DESCRIPTOR_OP then n := n + 1; end;
  end;
  if merge_valid then
    if merge_stage.kind = DESCRIPTOR_OP then n := n + 1; end;
  end;
  if complete_valid then
    if complete_stage.kind = DESCRIPTOR_OP then n := n + 1; end;
  end;
  return n;
end;

function clear_steps_in_flight(): boolean;
begin
  if read_valid then
    if read_stage.kind = CLEAR_STEP then return true; end;
  end;
  if merge_valid then
    if merge_stage.kind = CLEAR_STEP then return true; end;
  end;
  if complete_valid then
    if complete_stage.kind = CLEAR_STEP then return true; end;
  end;
  return false;
end;

procedure push_fifo(e: westbound_t);
begin
  assert fifo_count < RECORD_FIFO_DEPTH "record FIFO overflow";
  fifo[fifo_count] := e;
  fifo_count := fifo_count + 1;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
  descriptor_credits_owed := descriptor_credits_owed + 1;
end;

-- one clock edge of the slice, with the top's inputs for that edge

procedure clock(arrival: arrival_kind_t; slot_in: slot_index_t; collective_in: collective_t;
                granule_in: granule_t; top_action: top_action_t);
var
  data: slot_t;
  forward: boolean;
  e: westbound_t;
  q: entry_t;
  op: op_t;
  desc_ready: boolean;
  step_ready: boolean;
  room: boolean;
begin
  -- read data of the op read on the previous edge, or the state of the op in
  -- flight when it writes the same slot on this edge
  undefine data;
  if read_valid then
    forward := false;
    if complete_valid then
      if complete_stage.slot = read_stage.slot then
        forward := BYPASS_CLEAR_STEPS
          | (complete_stage.kind = DESCRIPTOR_OP & read_stage.kind = DESCRIPTOR_OP);
      end;
    end;
    if forward then
      cover complete_stage.kind = DESCRIPTOR_OP & read_stage.kind = DESCRIPTOR_OP "bypass from descriptor to descriptor";
      cover complete_stage.kind = DESCRIPTOR_OP & read_stage.kind = CLEAR_STEP "bypass from descriptor to clear step";
      cover complete_stage.kind = CLEAR_STEP & read_stage.kind = DESCRIPTOR_OP "bypass from clear step to descriptor";
      data := complete_stage.state;
    else
      data := sram[read_stage.slot];
    end;
  end;

  -- record FIFO to the top
  if fifo_count > 0 then
    if fifo[0].kind = CLEAR_DONE | record_credits > 0 then
      if fifo[0].kind = MESSAGE_RECORD then
        record_credits := record_credits - 1;
        assert top_records < TOP_RECORD_FIFO_DEPTH "record beyond the top FIFO depth";
        top_records := top_records + 1;
      else
        assert top_clear_pending & top_clear_collective = fifo[0].collective "clear done without a clear";
        top_clear_pending := false;
        undefine top_clear_collective;
      end;
      for i: 0..RECORD_FIFO_DEPTH-2 do
        fifo[i] := fifo[i+1];
      end;
      undefine fifo[RECORD_FIFO_DEPTH-1];
      fifo_count := fifo_count - 1;
    end;
  end;

  -- write-back at read + 3
  if complete_valid then
    assert !even_edge "write-back on an even edge";
    assert complete_stage.state = complete_stage.expected "slot state differs from the sequential reference";
    assert complete_stage.completes = complete_stage.expected_completes "record differs from the sequential reference";
    if complete_stage.kind = DESCRIPTOR_OP | complete_stage.state.kind = EMPTY then
      sram[complete_stage.slot] := complete_stage.state;
    end;
    if complete_stage.completes then
      undefine e;
      e.kind := MESSAGE_RECORD;
      e.slot := complete_stage.slot;
      e.collective := complete_stage.collective;
      push_fifo(e);
    end;
  end;

  -- merge stage 2
  complete_valid := merge_valid;
  if merge_valid then
    complete_stage := merge_stage;
    if merge_stage.kind = DESCRIPTOR_OP then
      complete_stage.state := merge_second(merge_stage.state);
      complete_stage.completes := all_covered(merge_stage.state);
    end;
  else
    undefine complete_stage;
  end;

  -- merge stage 1
  merge_valid := read_valid;
  if read_valid then
    merge_stage := read_stage;
    if read_stage.kind = DESCRIPTOR_OP then
      merge_stage.state := merge_first(data, read_stage.collective, read_stage.granule);
      merge_stage.completes := false;
    else
      merge_stage.state := clear_slot(data, read_stage.collective);
      merge_stage.completes := false;
    end;
  else
    undefine merge_stage;
  end;

  -- issue on even edges, at least one clear step in every CLEAR_TURN turns
  read_valid := false;
  undefine read_stage;
  if even_edge & !walking then
    desc_ready := false;
    if queue_count > 0 then
      desc_ready := queue[0].kind = DESCRIPTOR_ENTRY;
    end;
    step_ready := clearing & clear_index < SLOTS;
    if RESERVE_RECORD_ROOM then
      room := fifo_count + descriptors_in_flight() + (clear_finished ? 1 : 0) < RECORD_FIFO_DEPTH;
    else
      room := fifo_count < RECORD_FIFO_DEPTH;
    end;
    cover desc_ready & !room "issue stalled by the record FIFO";

    if desc_ready & room & (!step_ready | clear_waits < CLEAR_TURN-1) then
      q := queue[0];
      pop_queue();
      undefine op;
      op.kind := DESCRIPTOR_OP;
      op.slot := q.slot;
      op.collective := q.collective;
      op.granule := q.granule;
      reference[q.slot] := merge_first(reference[q.slot], q.collective, q.granule);
      op.expected_completes := all_covered(reference[q.slot]);
      reference[q.slot] := merge_second(reference[q.slot]);
      op.expected := reference[q.slot];
      read_stage := op;
      read_valid := true;
      if step_ready then
        clear_waits := clear_waits + 1;
      end;
    elsif step_ready then
      cover desc_ready & room "clear step takes a turn from a waiting descriptor";
      undefine op;
      op.kind := CLEAR_STEP;
      op.slot := clear_index;
      op.collective := clear_collective;
      op.expected := reference[clear_index];
      op.expected_completes := false;
      read_stage := op;
      read_valid := true;
      clear_index := clear_index + 1;
      clear_waits := 0;
    end;
  end;

  -- clear command at the queue head starts the walk, in program order
  if !walking & !clearing & !clear_finished & queue_count > 0 then
    if queue[0].kind = CLEAR_ENTRY then
      clearing := true;
      clear_collective := queue[0].collective;
      clear_index := 0;
      clear_waits := 0;
      for s: slot_index_t do
        reference[s] := clear_slot(reference[s], queue[0].collective);
      end;
      pop_queue();
    end;
  end;

  -- clear done follows the records of the walk through the FIFO
  if clearing & clear_index = SLOTS & !clear_steps_in_flight() then
    for s: slot_index_t do
      assert !holds(sram[s], clear_collective) "clear walk left a slot of the collective";
    end;
    clearing := false;
    clear_finished := true;
    cover fifo_count + descriptors_in_flight() >= RECORD_FIFO_DEPTH "clear done waits for a free FIFO entry";
    undefine clear_index;
    undefine clear_waits;
  end;
  -- The marker takes a FIFO entry, so it waits for one that no descriptor in
  -- flight has reserved.
  if clear_finished & fifo_count + descriptors_in_flight() < RECORD_FIFO_DEPTH then
    undefine e;
    e.kind := CLEAR_DONE;
    e.collective := clear_collective;
    push_fifo(e);
    clear_finished := false;
    undefine clear_collective;
  end;

  -- walk after reset, then the queue depth in credits
  if walking then
    sram[walk_index] := empty_slot();
    if walk_index = SLOTS-1 then
      walking := false;
      undefine walk_index;
      descriptor_credits_owed := QUEUE_DEPTH;
    else
      walk_index := walk_index + 1;
    end;
  end;

  -- one descriptor credit a cycle to the top
  if descriptor_credits_owed > 0 & !walking then
    descriptor_credits_owed := descriptor_credits_owed - 1;
    assert descriptor_credits + descriptor_credits_owed + queue_count < QUEUE_DEPTH
      "descriptor credit beyond the queue depth";
    descriptor_credits := descriptor_credits + 1;
  end;

  -- top: its walk returns the FIFO depth in credits, then a credit per pop
  if top_walking then
    if record_credits = TOP_RECORD_FIFO_DEPTH - 1 then
      top_walking := false;
    end;
    record_credits := record_credits + 1;
  elsif top_action = TOP_POPS then
    top_records := top_records - 1;
    assert record_credits + top_records < TOP_RECORD_FIFO_DEPTH "record credits above the FIFO depth";
    record_credits := record_credits + 1;
  end;

  -- lane 0 into the queue
  if arrival != NOTHING then
    assert queue_count < QUEUE_DEPTH "descriptor beyond the queue depth";
    descriptor_credits := descriptor_credits - 1;
    undefine q;
    q.collective := collective_in;
    if arrival = DESCRIPTOR_ARRIVES then
      q.kind := DESCRIPTOR_ENTRY;
      q.slot := slot_in;
      q.granule := granule_in;
    else
      q.kind := CLEAR_ENTRY;
      top_clear_pending := true;
      top_clear_collective := collective_in;
    end;
    queue[queue_count] := q;
    queue_count := queue_count + 1;
  end;

  even_edge := !even_edge;
end;

startstate
begin
  undefine sram;
  undefine read_stage;
  undefine merge_stage;
  undefine complete_stage;
  undefine queue;
  undefine fifo;
  undefine clear_collective;
  undefine clear_index;
  undefine clear_waits;
  undefine top_clear_collective;

  even_edge := true;
  walking := true;
  walk_index := 0;
  for s: slot_index_t do
    reference[s] := empty_slot();
  end;
  read_valid := false;
  merge_valid := false;
  complete_valid := false;
  queue_count := 0;
  descriptor_credits := 0;
  descriptor_credits_owed := 0;
  clearing := false;
  clear_finished := false;
  fifo_count := 0;
  record_credits := 0;
  top_records := 0;
  top_walking := true;
  top_clear_pending := false;
  draining := false;
  undefine drain_edges;
end;

-- The top sends a descriptor or a clear command only with a credit, one clear
-- at a time, and no descriptor of a collective while its clear is pending.
ruleset top_action: top_action_t do
  rule "edge, nothing arrives"
    !draining & (top_action != TOP_POPS | (top_records > 0 & !top_walking))
  ==>
  var s: slot_index_t; c: collective_t; g: granule_t;
  begin
    undefine s; undefine c; undefine g;
    clock(NOTHING, s, c, g, top_action);
  end;
end;

ruleset top_action: top_action_t; s: slot_index_t; c: collective_t; g: granule_t do
  rule "edge, descriptor arrives"
    !draining & descriptor_credits > 0
    & !(top_clear_pending & top_clear_collective = c)
    & (top_action != TOP_POPS | (top_records > 0 & !top_walking))
  ==>
  begin
    clock(DESCRIPTOR_ARRIVES, s, c, g, top_action);
  end;
end;

ruleset top_action: top_action_t; c: collective_t do
  rule "edge, clear command arrives"
    !draining & descriptor_credits > 0 & !top_clear_pending
    & (top_action != TOP_POPS | (top_records > 0 & !top_walking))
  ==>
  var s: slot_index_t; g: granule_t;
  begin
    undefine s; undefine g;
    clock(CLEAR_ARRIVES, s, c, g, top_action);
  end;
end;

function drained(): boolean;
begin
  return !walking & queue_count = 0 & !read_valid & !merge_valid & !complete_valid
    & !clearing & !clear_finished & fifo_count = 0 & !top_clear_pending;
end;

rule "traffic ends"
  !draining
==>
begin
  draining := true;
  drain_edges := 0;
end;

rule "edge while draining"
  draining & !drained()
==>
var s: slot_index_t; c: collective_t; g: granule_t;
begin
  undefine s; undefine c; undefine g;
  if top_records > 0 & !top_walking then
    clock(NOTHING, s, c, g, TOP_POPS);
  else
    clock(NOTHING, s, c, g, TOP_IDLE);
  end;
  drain_edges := drain_edges + 1;
end;

invariant "pipeline drains"
  !draining | drained() | drain_edges < DRAIN_LIMIT;

invariant "no write lost"
  (walking | read_valid | merge_valid | complete_valid | clearing)
  | forall s: slot_index_t do sram[s] = reference[s] end;

invariant "descriptor credits conserved"
  walking | descriptor_credits + descriptor_credits_owed + queue_count = QUEUE_DEPTH;
