-- Slot message protocol between the top and one slice, one slot, two collectives

const
  INTERVALS: 2;
  MESSAGE_LENGTH: 5;
  QUEUE_DEPTH: 2;
  SLICE_RECORD_FIFO_DEPTH: 2;
  TOP_RECORD_FIFO_DEPTH: 2;
  COLLECTIVES: 2;
  ROUNDS: 2;
  DUPLICATES: 1;
  COUNT_MAX: 15;

  -- Rule switches. Both true is the rule set that passes. CLEAR_DONE_ORDERED
  -- false is the clear done pulse as first written, SLOT_REUSE_STRICT false
  -- hands a slot to another collective as soon as its message completed.
  CLEAR_DONE_ORDERED: true;
  SLOT_REUSE_STRICT: true;

type
  collective_t: scalarset(COLLECTIVES);
  granule_t: 0..MESSAGE_LENGTH-1;
  edge_t: 0..MESSAGE_LENGTH;
  cut_t: 1..MESSAGE_LENGTH-1;
  length_t: 1..2;
  count_t: 0..COUNT_MAX;
  round_t: 0..ROUNDS;
  entry_t: 0..INTERVALS-1;
  used_t: 0..INTERVALS;
  outside_t: 0..MESSAGE_LENGTH+2;

  interval_t: record
    lo: edge_t;
    hi: edge_t;
  end;

  slot_kind_t: enum { EMPTY, OPEN, COMPLETE };

  -- first stands for the first stamp and holds the collective whose
  -- descriptor wrote it
  slot_t: record
    kind: slot_kind_t;
    collective: collective_t;
    first: collective_t;
    used: used_t;
    intervals: array [entry_t] of interval_t;
    overflow: boolean;
    outside: outside_t;
    duplicates: count_t;
    overflows: count_t;
  end;

  command_t: enum { DESCRIPTOR, CLEAR_COMMAND };

  descriptor_t: record
    command: command_t;
    collective: collective_t;
    offset: granule_t;
    length: length_t;
    round: round_t;
  end;

  westbound_kind_t: enum { MESSAGE_RECORD, CLEAR_DONE };

  westbound_t: record
    kind: westbound_kind_t;
    collective: collective_t;
    first: collective_t;
    duplicates: count_t;
    overflows: count_t;
    round: round_t;
  end;

  phase_t: enum { IDLE, ARMING, SENDING, STOPPED };

  -- traffic source and reference state of one collective's current message
  traffic_t: record
    phase: phase_t;
    round: round_t;
    cut: array [cut_t] of boolean;
    sent: array [granule_t] of 0..2;
    duplicates: 0..DUPLICATES;
    claimed: boolean;
    delivered: array [granule_t] of boolean;
    repeats: count_t;
    spread: boolean;
    repeat_in_overflow: boolean;
    records: 0..1;
  end;

var
  -- top
  top_walking: boolean;
  descriptor_credits: 0..QUEUE_DEPTH;
  record_credits_owed: 0..TOP_RECORD_FIFO_DEPTH;
  armed: array [collective_t] of boolean;
  completed: array [collective_t] of boolean;
  arming: boolean;
  arming_collective: collective_t;
  clear_sent: boolean;
  clear_done: boolean;
  top_fifo: array [0..TOP_RECORD_FIFO_DEPTH] of westbound_t;
  top_fifo_count: 0..TOP_RECORD_FIFO_DEPTH+1;

  -- slice
  slice_walking: boolean;
  descriptor_credits_owed: 0..QUEUE_DEPTH;
  record_credits: 0..TOP_RECORD_FIFO_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of descriptor_t;
  queue_count: 0..QUEUE_DEPTH;
  slot: slot_t;
  slice_fifo: array [0..SLICE_RECORD_FIFO_DEPTH-1] of westbound_t;
  slice_fifo_count: 0..SLICE_RECORD_FIFO_DEPTH;

  -- traffic and reference
  traffic: array [collective_t] of traffic_t;
  owner_valid: boolean;
  owner: collective_t;

-- packet boundaries

function packet_start(c: collective_t; g: granule_t): boolean;
begin
  if g = 0 then
    return true;
  else
    return traffic[c].cut[g];
  end;
end;

function packet_length(c: collective_t; g: granule_t): length_t;
begin
  if g = MESSAGE_LENGTH-1 then
    return 1;
  elsif traffic[c].cut[g+1] then
    return 1;
  else
    return 2;
  end;
end;

-- slot helpers

function kept_entries(): used_t;
begin
  if slot.overflow then
    return INTERVALS-1;
  else
    return slot.used;
  end;
end;

function inside_kept(lo: edge_t; hi: edge_t): boolean;
begin
  for i: entry_t do
    if i < kept_entries() then
      if slot.intervals[i].lo <= lo & hi <= slot.intervals[i].hi then
        return true;
      end;
    end;
  end;
  return false;
end;

function granule_kept(g: granule_t): boolean;
begin
  return inside_kept(g, g+1);
end;

function kept_length(): edge_t;
var total: edge_t;
begin
  total := 0;
  for i: entry_t do
    if i < kept_entries() then
      total := total + slot.intervals[i].hi - slot.intervals[i].lo;
    end;
  end;
  return total;
end;

function slot_complete(): boolean;
begin
  if slot.overflow then
    return kept_length() + slot.outside >= MESSAGE_LENGTH;
  else
    return slot.used = 1 & slot.intervals[0].lo = 0 & slot.intervals[0].hi = MESSAGE_LENGTH;
  end;
end;

function saturate(n: count_t): count_t;
begin
  if n = COUNT_MAX then
    return COUNT_MAX;
  else
    return n + 1;
  end;
end;

-- merge one packet into an open slot

procedure coalesce(lo: edge_t; hi: edge_t);
var
  separate: array [entry_t] of interval_t;
  separate_count: used_t;
  merged: interval_t;
  placed: boolean;
  n: used_t;
begin
  undefine separate;
  separate_count := 0;
  merged.lo := lo;
  merged.hi := hi;
  for i: entry_t do
    if i < slot.used then
      if slot.intervals[i].hi < lo | slot.intervals[i].lo > hi then
        separate[separate_count] := slot.intervals[i];
        separate_count := separate_count + 1;
      else
        if slot.intervals[i].lo < merged.lo then merged.lo := slot.intervals[i].lo; end;
        if slot.intervals[i].hi > merged.hi then merged.hi := slot.intervals[i].hi; end;
      end;
    end;
  end;

  -- Only a packet that touches no interval can need one entry too many.
  -- Entries 0..INTERVALS-2 stay, the last one turns into the granule count.
  if separate_count = INTERVALS then
    slot.outside := slot.intervals[INTERVALS-1].hi - slot.intervals[INTERVALS-1].lo + hi - lo;
    undefine slot.intervals[INTERVALS-1];
    slot.overflow := true;
    slot.overflows := 1;
    cover true "overflow mode entered";
    return;
  end;

  undefine slot.intervals;
  n := 0;
  placed := false;
  for i: entry_t do
    if i < separate_count then
      if !placed & separate[i].lo > merged.hi then
        slot.intervals[n] := merged;
        n := n + 1;
        placed := true;
      end;
      slot.intervals[n] := separate[i];
      n := n + 1;
    end;
  end;
  if !placed then
    slot.intervals[n] := merged;
    n := n + 1;
  end;
  slot.used := n;
end;

procedure start_message(d: descriptor_t);
begin
  undefine slot;
  slot.kind := OPEN;
  slot.collective := d.collective;
  slot.first := d.collective;
  slot.used := 1;
  slot.intervals[0].lo := d.offset;
  slot.intervals[0].hi := d.offset + d.length;
  slot.overflow := false;
  slot.duplicates := 0;
  slot.overflows := 0;
end;

procedure merge_packet(d: descriptor_t);
begin
  if inside_kept(d.offset, d.offset + d.length) then
    cover slot.overflow "duplicate inside a kept interval in overflow mode";
    slot.duplicates := saturate(slot.duplicates);
  elsif slot.overflow then
    slot.outside := slot.outside + d.length;
    slot.overflows := saturate(slot.overflows);
  else
    coalesce(d.offset, d.offset + d.length);
  end;
end;

-- reference checks

function delivered_runs(c: collective_t): 0..MESSAGE_LENGTH;
var runs: 0..MESSAGE_LENGTH;
begin
  runs := 0;
  for g: granule_t do
    if traffic[c].delivered[g] & (g = 0 | !traffic[c].delivered[g-1]) then
      runs := runs + 1;
    end;
  end;
  return runs;
end;

function fully_delivered(c: collective_t): boolean;
begin
  for g: granule_t do
    if !traffic[c].delivered[g] then
      return false;
    end;
  end;
  return true;
end;

procedure check_open_slot(c: collective_t);
var outside_delivered: outside_t;
begin
  assert slot.overflow = traffic[c].spread "overflow mode differs from the delivered runs";
  if !slot.overflow then
    for g: granule_t do
      assert traffic[c].delivered[g] = granule_kept(g) "intervals differ from the delivered granules";
    end;
    for i: entry_t do
      if i + 1 < slot.used then
        assert slot.intervals[i].hi < slot.intervals[i+1].lo "intervals not sorted and separate";
      end;
    end;
  else
    outside_delivered := 0;
    for g: granule_t do
      if granule_kept(g) then
        assert traffic[c].delivered[g] "kept interval holds a granule not delivered";
      elsif traffic[c].delivered[g] then
        outside_delivered := outside_delivered + 1;
      end;
    end;
    assert slot.outside >= outside_delivered "overflow count lost a delivered granule";
    assert slot.outside = outside_delivered | traffic[c].repeat_in_overflow
      "overflow count too high without a duplicate in overflow mode";
  end;
end;

procedure check_record(c: collective_t; e: westbound_t);
begin
  assert traffic[c].records = 0 "second record for one message";
  assert e.first = c "record carries the first stamp of another message";
  assert (e.overflows > 0) = traffic[c].spread "overflow flag differs from the delivered runs";
  if traffic[c].spread then
    assert e.duplicates <= traffic[c].repeats "duplicate count above the repeated packets";
    assert fully_delivered(c) | traffic[c].repeat_in_overflow
      "record for a message not fully delivered";
  else
    assert e.duplicates = traffic[c].repeats "duplicate count differs from the repeated packets";
    assert fully_delivered(c) "record for a message not fully delivered";
  end;
end;

-- slice processing of the queue head

procedure process_descriptor(d: descriptor_t);
var
  c: collective_t;
  repeated: boolean;
  e: westbound_t;
begin
  c := d.collective;
  assert d.round = traffic[c].round "descriptor of an earlier round reached the slot after the clear";

  if slot.kind = COMPLETE & slot.collective = c then
    cover true "late duplicate on a complete slot";
    return;
  end;
  assert traffic[c].records = 0 "packet of a completed message reached a slot that another message holds";

  repeated := true;
  for g: granule_t do
    if g >= d.offset & g < d.offset + d.length then
      if !traffic[c].delivered[g] then
        repeated := false;
      end;
      traffic[c].delivered[g] := true;
    end;
  end;

  if repeated then
    traffic[c].repeats := saturate(traffic[c].repeats);
    if traffic[c].spread then
      traffic[c].repeat_in_overflow := true;
    end;
  end;
  if delivered_runs(c) > INTERVALS then
    traffic[c].spread := true;
  end;

  if slot.kind = EMPTY | slot.collective != c then
    cover slot.kind = OPEN "new message over an open slot of another collective";
    cover slot.kind = COMPLETE "new message over a complete slot of another collective";
    start_message(d);
  else
    merge_packet(d);
  end;
  check_open_slot(c);

  if slot_complete() then
    undefine e;
    e.kind := MESSAGE_RECORD;
    e.collective := c;
    e.first := slot.first;
    e.duplicates := slot.duplicates;
    e.overflows := slot.overflows;
    e.round := d.round;
    check_record(c, e);
    cover slot.overflow "record in overflow mode";
    cover !fully_delivered(c) "early record in overflow mode";
    traffic[c].records := 1;
    undefine traffic[c].delivered;
    undefine traffic[c].repeats;
    undefine traffic[c].spread;
    undefine traffic[c].repeat_in_overflow;
    slice_fifo[slice_fifo_count] := e;
    slice_fifo_count := slice_fifo_count + 1;
    undefine slot;
    slot.kind := COMPLETE;
    slot.collective := c;
  end;

  if traffic[c].records = 0 then
    assert !fully_delivered(c) "fully delivered message left open";
  end;
end;

procedure process_clear(d: descriptor_t);
var e: westbound_t;
begin
  if slot.kind != EMPTY & slot.collective = d.collective then
    cover slot.kind = OPEN "clear empties an open slot";
    cover slot.kind = COMPLETE "clear empties a complete slot";
    undefine slot;
    slot.kind := EMPTY;
  end;
  if CLEAR_DONE_ORDERED then
    undefine e;
    e.kind := CLEAR_DONE;
    e.collective := d.collective;
    slice_fifo[slice_fifo_count] := e;
    slice_fifo_count := slice_fifo_count + 1;
  else
    clear_done := true;
  end;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
  assert descriptor_credits + descriptor_credits_owed + queue_count < QUEUE_DEPTH
    "descriptor credit beyond the queue depth";
  descriptor_credits := descriptor_credits + 1;
end;

procedure push_queue(d: descriptor_t);
begin
  assert descriptor_credits > 0 "descriptor sent without a credit";
  assert queue_count < QUEUE_DEPTH "descriptor beyond the queue depth";
  descriptor_credits := descriptor_credits - 1;
  queue[queue_count] := d;
  queue_count := queue_count + 1;
  cover queue_count = QUEUE_DEPTH "queue full";
end;

-- A collective may begin on the slot when the one holding it has stopped
-- sending or is done, because the ingress then drops its stragglers.
-- Duplicates of packets already sent follow whenever the network has them.
function may_take_slot(c: collective_t): boolean;
begin
  if !owner_valid | owner = c then
    return true;
  elsif SLOT_REUSE_STRICT then
    return traffic[owner].phase != SENDING | !armed[owner];
  else
    return traffic[owner].records = 1 | traffic[owner].phase != SENDING;
  end;
end;

startstate
begin
  undefine top_fifo;
  undefine queue;
  undefine slice_fifo;
  undefine slot;
  undefine traffic;
  undefine arming_collective;
  undefine owner;

  top_walking := true;
  slice_walking := true;
  descriptor_credits := 0;
  descriptor_credits_owed := 0;
  record_credits := 0;
  record_credits_owed := 0;
  arming := false;
  clear_sent := false;
  clear_done := false;
  top_fifo_count := 0;
  queue_count := 0;
  slice_fifo_count := 0;
  owner_valid := false;
  slot.kind := EMPTY;
  for c: collective_t do
    armed[c] := false;
    completed[c] := false;
    traffic[c].phase := IDLE;
    traffic[c].round := 0;
  end;
end;

-- walks after reset

rule "slice walk ends"
  slice_walking
==>
begin
  slice_walking := false;
  descriptor_credits_owed := QUEUE_DEPTH;
end;

rule "top walk ends"
  top_walking
==>
begin
  top_walking := false;
  record_credits_owed := TOP_RECORD_FIFO_DEPTH;
end;

-- credits

rule "descriptor credit reaches the top"
  descriptor_credits_owed > 0
==>
begin
  descriptor_credits_owed := descriptor_credits_owed - 1;
  assert descriptor_credits < QUEUE_DEPTH "descriptor credits above the queue depth";
  descriptor_credits := descriptor_credits + 1;
end;

rule "record credit reaches the slice"
  record_credits_owed > 0
==>
begin
  record_credits_owed := record_credits_owed - 1;
  assert record_credits < TOP_RECORD_FIFO_DEPTH "record credits above the FIFO depth";
  record_credits := record_credits + 1;
end;

-- arm: clear the collective in the slice, then set the table entry

ruleset c: collective_t do
  rule "arm"
    !top_walking & !arming & traffic[c].round < ROUNDS
    & (traffic[c].phase = IDLE | traffic[c].phase = STOPPED)
  ==>
  begin
    arming := true;
    arming_collective := c;
    clear_sent := false;
    clear_done := false;
    traffic[c].phase := ARMING;
  end;
end;

rule "send clear command"
  arming & !clear_sent & descriptor_credits > 0
==>
var d: descriptor_t;
begin
  undefine d;
  d.command := CLEAR_COMMAND;
  d.collective := arming_collective;
  push_queue(d);
  clear_sent := true;
end;

ruleset cut1: boolean do
ruleset cut2: boolean do
ruleset cut3: boolean do
ruleset cut4: boolean do
  rule "arm ends, message begins"
    arming & clear_done
    & ((cut1 & cut2 & cut3 & cut4) | (!cut1 & cut2 & cut3 & !cut4))
  ==>
  var
    c: collective_t;
    round: round_t;
  begin
    c := arming_collective;
    round := traffic[c].round;
    armed[c] := true;
    completed[c] := false;
    arming := false;
    undefine arming_collective;
    clear_sent := false;
    clear_done := false;

    undefine traffic[c];
    traffic[c].phase := SENDING;
    traffic[c].round := round + 1;
    traffic[c].cut[1] := cut1;
    traffic[c].cut[2] := cut2;
    traffic[c].cut[3] := cut3;
    traffic[c].cut[4] := cut4;
    for g: granule_t do
      traffic[c].sent[g] := 0;
      traffic[c].delivered[g] := false;
    end;
    traffic[c].duplicates := 0;
    traffic[c].claimed := false;
    traffic[c].repeats := 0;
    traffic[c].spread := false;
    traffic[c].repeat_in_overflow := false;
    traffic[c].records := 0;
  end;
end;
end;
end;
end;

-- traffic: packets in any order, repeated up to DUPLICATES times a message

ruleset c: collective_t; g: granule_t do
  rule "packet"
    traffic[c].phase = SENDING & packet_start(c, g)
    & (traffic[c].sent[g] = 0 | (traffic[c].sent[g] = 1 & traffic[c].duplicates < DUPLICATES))
    & descriptor_credits > 0 & (!armed[c] | traffic[c].claimed | may_take_slot(c))
  ==>
  var d: descriptor_t;
  begin
    if traffic[c].sent[g] = 1 then
      traffic[c].duplicates := traffic[c].duplicates + 1;
    end;
    traffic[c].sent[g] := traffic[c].sent[g] + 1;
    cover !armed[c] & traffic[c].round > 0 "packet dropped at the ingress after done";
    if armed[c] then
      if !traffic[c].claimed then
        traffic[c].claimed := true;
        owner_valid := true;
        owner := c;
      end;
      undefine d;
      d.command := DESCRIPTOR;
      d.collective := c;
      d.offset := g;
      d.length := packet_length(c, g);
      d.round := traffic[c].round;
      push_queue(d);
    end;
  end;
end;

ruleset c: collective_t do
  rule "traffic stops"
    traffic[c].phase = SENDING
  ==>
  begin
    traffic[c].phase := STOPPED;
    undefine traffic[c].cut;
    undefine traffic[c].sent;
    undefine traffic[c].duplicates;
    undefine traffic[c].claimed;
  end;
end;

-- slice

function top_fifo_records(): 0..TOP_RECORD_FIFO_DEPTH+1;
var n: 0..TOP_RECORD_FIFO_DEPTH+1;
begin
  n := 0;
  for i: 0..TOP_RECORD_FIFO_DEPTH do
    if i < top_fifo_count then
      if top_fifo[i].kind = MESSAGE_RECORD then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

rule "slice takes queue head"
  !slice_walking & queue_count > 0 & slice_fifo_count < SLICE_RECORD_FIFO_DEPTH
==>
var d: descriptor_t;
begin
  d := queue[0];
  pop_queue();
  if d.command = CLEAR_COMMAND then
    process_clear(d);
  else
    process_descriptor(d);
  end;
end;

rule "slice sends westbound"
  slice_fifo_count > 0 & (slice_fifo[0].kind = CLEAR_DONE | record_credits > 0)
==>
begin
  if slice_fifo[0].kind = MESSAGE_RECORD then
    assert top_fifo_records() < TOP_RECORD_FIFO_DEPTH "record beyond the top FIFO depth";
    record_credits := record_credits - 1;
  end;
  cover record_credits = 0 & slice_fifo_count = SLICE_RECORD_FIFO_DEPTH "record FIFO full without credit";
  top_fifo[top_fifo_count] := slice_fifo[0];
  top_fifo_count := top_fifo_count + 1;
  for i: 0..SLICE_RECORD_FIFO_DEPTH-2 do
    slice_fifo[i] := slice_fifo[i+1];
  end;
  undefine slice_fifo[SLICE_RECORD_FIFO_DEPTH-1];
  slice_fifo_count := slice_fifo_count - 1;
end;

-- top

rule "top takes record FIFO head"
  top_fifo_count > 0
==>
var
  e: westbound_t;
  c: collective_t;
begin
  e := top_fifo[0];
  for i: 0..TOP_RECORD_FIFO_DEPTH-1 do
    top_fifo[i] := top_fifo[i+1];
  end;
  undefine top_fifo[TOP_RECORD_FIFO_DEPTH];
  top_fifo_count := top_fifo_count - 1;

  c := e.collective;
  if e.kind = CLEAR_DONE then
    assert arming & c = arming_collective "clear done without a clear";
    clear_done := true;
  else
    assert record_credits + record_credits_owed + top_fifo_records() < TOP_RECORD_FIFO_DEPTH
      "record credit beyond the FIFO depth";
    record_credits := record_credits + 1;
    assert armed[c] "record for a collective that is not armed";
    assert e.round = traffic[c].round "record of an earlier round counted after the arm";
    assert !completed[c] "second record reached the collective table";
    completed[c] := true;
  end;
end;

-- The other messages of the collective complete elsewhere at any time.
ruleset c: collective_t do
  rule "collective done"
    armed[c] & completed[c]
  ==>
  begin
    armed[c] := false;
  end;
end;

rule "quiet"
  !top_walking & !slice_walking & !arming
  & queue_count = 0 & slice_fifo_count = 0 & top_fifo_count = 0
  & descriptor_credits = QUEUE_DEPTH & record_credits = TOP_RECORD_FIFO_DEPTH
  & forall c: collective_t do traffic[c].phase != SENDING end
==>
begin
end;

invariant "descriptor credits conserved"
  slice_walking | descriptor_credits + descriptor_credits_owed + queue_count = QUEUE_DEPTH;

invariant "record credits conserved"
  top_walking | record_credits + record_credits_owed + top_fifo_records() = TOP_RECORD_FIFO_DEPTH;

invariant "records never exceed the top FIFO"
  top_fifo_count <= TOP_RECORD_FIFO_DEPTH + 1;
