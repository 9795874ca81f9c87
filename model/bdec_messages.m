-- Pilotfish-BDEC trap messages: host requests, tracker, trap queue, firmware

const
  FUNCTIONS: 2;
  ENTRIES: 2;
  GENERATIONS: 2;
  WAIT_DEPTH: 2;
  HELD_DEPTH: 2;
  TAGS: 2;

  -- A held response must reach the block before its entry has been allocated
  -- AGE_LIMIT more times. This is the exact bound, one use looser than the
  -- interface rule.
  AGE_LIMIT: GENERATIONS;

  -- Firmware empties its held responses before it sets ENABLE
  DISCARD_ON_ENABLE: true;

type
  FunctionId: 0..FUNCTIONS-1;
  EntryId: 0..ENTRIES-1;
  GenerationValue: 0..GENERATIONS-1;
  AgeCount: 0..GENERATIONS;
  TagValue: 0..TAGS-1;
  Slot: scalarset(HELD_DEPTH);
  RequestKind: enum { DIRECT, TRAP_READ, TRAP_WRITE };

  Request: record
    func: FunctionId;
    kind: RequestKind;
    tag: TagValue;
  end;

  TrackerEntry: record
    pending: boolean;
    write: boolean;
    func: FunctionId;
    tag: TagValue;
  end;

  Descriptor: record
    entry: EntryId;
    generation: GenerationValue;
    write: boolean;
    func: FunctionId;
    tag: TagValue;
  end;

  -- function and tag of a read response stand for its data
  Response: record
    valid: boolean;
    entry: EntryId;
    generation: GenerationValue;
    write: boolean;
    func: FunctionId;
    tag: TagValue;
    first: boolean;
    age: AgeCount;
    stale: boolean;
  end;

var
  -- block
  enable: boolean;
  generation: array [EntryId] of GenerationValue;
  tracker: array [EntryId] of TrackerEntry;
  free_list: array [0..ENTRIES-1] of EntryId;
  free_count: 0..ENTRIES;
  wait_queue: array [0..WAIT_DEPTH-1] of Request;
  wait_count: 0..WAIT_DEPTH;
  trap_queue: array [0..ENTRIES-1] of Descriptor;
  trap_count: 0..ENTRIES;

  -- firmware
  held: array [Slot] of Response;

  -- host and checker state
  next_tag: array [FunctionId] of TagValue;
  next_dispatch: array [FunctionId] of TagValue;
  read_outstanding: array [FunctionId] of array [TagValue] of boolean;
  writes_pending: array [FunctionId] of 0..ENTRIES;
  resets_left: 0..1;

-- helpers

procedure clear_response(var r: Response);
begin
  undefine r;
  r.valid := false;
end;

function write_pending(f: FunctionId): boolean;
begin
  for e: EntryId do
    if tracker[e].pending & tracker[e].write & tracker[e].func = f then
      return true;
    end;
  end;
  return false;
end;

function earlier_waiting(f: FunctionId; position: 0..WAIT_DEPTH): boolean;
begin
  for i := 0 to WAIT_DEPTH-1 do
    if i < position & i < wait_count then
      if wait_queue[i].func = f then
        return true;
      end;
    end;
  end;
  return false;
end;

function held_back(r: Request; position: 0..WAIT_DEPTH): boolean;
begin
  if earlier_waiting(r.func, position) then
    return true;
  end;
  if r.kind = DIRECT then
    return write_pending(r.func);
  end;
  return free_count = 0;
end;

procedure age_responses(e: EntryId);
begin
  for s: Slot do
    if held[s].valid & !held[s].stale & held[s].entry = e then
      if held[s].age < GENERATIONS then
        held[s].age := held[s].age + 1;
      end;
      if held[s].age >= AGE_LIMIT then
        assert !held[s].first "entry reused before its first response";
        clear_response(held[s]);
      end;
    end;
  end;
end;

procedure dispatch(r: Request);
var e: EntryId;
begin
  assert r.tag = next_dispatch[r.func] "request dispatched out of order";
  next_dispatch[r.func] := (next_dispatch[r.func] + 1) % TAGS;

  if r.kind = DIRECT then
    assert writes_pending[r.func] = 0 "direct access passed a pending trapped write";
    return;
  end;

  -- allocate the longest-free entry
  assert free_count > 0 "allocation with no free entry";
  e := free_list[0];
  for i := 0 to ENTRIES-2 do
    if i + 1 < free_count then
      free_list[i] := free_list[i+1];
    end;
  end;
  undefine free_list[free_count-1];
  free_count := free_count - 1;
  assert !tracker[e].pending "allocation of a pending entry";
  generation[e] := (generation[e] + 1) % GENERATIONS;
  tracker[e].pending := true;
  tracker[e].write := r.kind = TRAP_WRITE;
  tracker[e].func := r.func;
  tracker[e].tag := r.tag;
  age_responses(e);

  assert trap_count < ENTRIES "trap queue overflow";
  trap_queue[trap_count].entry := e;
  trap_queue[trap_count].generation := generation[e];
  trap_queue[trap_count].write := tracker[e].write;
  trap_queue[trap_count].func := r.func;
  trap_queue[trap_count].tag := r.tag;
  trap_count := trap_count + 1;

  if r.kind = TRAP_WRITE then
    writes_pending[r.func] := writes_pending[r.func] + 1;
  end;
end;

procedure free_entry(e: EntryId);
begin
  tracker[e].pending := false;
  undefine tracker[e].write;
  undefine tracker[e].func;
  undefine tracker[e].tag;
  free_list[free_count] := e;
  free_count := free_count + 1;
end;

-- the block takes one firmware response
procedure respond(var r: Response);
var e: EntryId;
var f: FunctionId;
var t: TagValue;
begin
  e := r.entry;
  if tracker[e].pending & generation[e] = r.generation & tracker[e].write = r.write then
    assert r.age = 0 & !r.stale "stale or repeated response completed another request";
    f := tracker[e].func;
    t := tracker[e].tag;
    if r.write then
      writes_pending[f] := writes_pending[f] - 1;
    else
      -- completion header from the entry, data from the response
      assert read_outstanding[f][t] "completion for no outstanding read";
      assert r.func = f & r.tag = t "read completed with another read's data";
      read_outstanding[f][t] := false;
    end;
    free_entry(e);
  else
    -- dropped and counted in BAD_RESPONSE
    assert !(r.first & r.age = 0 & !r.stale) "first response to a pending request dropped";
  end;
end;

procedure core_reset();
begin
  enable := false;
  for e: EntryId do
    generation[e] := 0;
    tracker[e].pending := false;
    undefine tracker[e].write;
    undefine tracker[e].func;
    undefine tracker[e].tag;
  end;
  for i := 0 to ENTRIES-1 do
    free_list[i] := i;
  end;
  free_count := ENTRIES;
  undefine wait_queue;
  wait_count := 0;
  undefine trap_queue;
  trap_count := 0;
  for f: FunctionId do
    next_tag[f] := 0;
    next_dispatch[f] := 0;
    for t: TagValue do
      read_outstanding[f][t] := false;
    end;
    writes_pending[f] := 0;
  end;
end;

startstate
begin
  core_reset();
  for s: Slot do
    clear_response(held[s]);
  end;
  resets_left := 1;
end;

-- host requests

ruleset f: FunctionId; k: RequestKind do
  rule "request"
    enable & wait_count < WAIT_DEPTH
    & !(k = TRAP_READ & read_outstanding[f][next_tag[f]])
  ==>
  var r: Request;
  begin
    r.func := f;
    r.kind := k;
    r.tag := next_tag[f];
    next_tag[f] := (next_tag[f] + 1) % TAGS;
    if k = TRAP_READ then
      read_outstanding[f][r.tag] := true;
    end;
    if held_back(r, wait_count) then
      wait_queue[wait_count] := r;
      wait_count := wait_count + 1;
    else
      dispatch(r);
    end;
  end;
end;

-- the oldest waiting request that is free leaves
ruleset i: 0..WAIT_DEPTH-1 do
  rule "wait queue leaves"
    i < wait_count
    & !held_back(wait_queue[i], i)
    & !exists j: 0..WAIT_DEPTH-1 do j < i & !held_back(wait_queue[j], j) end
  ==>
  var r: Request;
  begin
    r := wait_queue[i];
    for j := 0 to WAIT_DEPTH-2 do
      if j >= i & j + 1 < wait_count then
        wait_queue[j] := wait_queue[j+1];
      end;
    end;
    undefine wait_queue[wait_count-1];
    wait_count := wait_count - 1;
    dispatch(r);
  end;
end;

-- firmware

ruleset s: Slot do
  rule "firmware takes descriptor"
    trap_count > 0 & !held[s].valid
  ==>
  begin
    for t: Slot do
      if held[t].valid & held[t].first & !held[t].stale then
        assert held[t].entry != trap_queue[0].entry "descriptor for an entry still owed a response";
      end;
    end;
    held[s].valid := true;
    held[s].entry := trap_queue[0].entry;
    held[s].generation := trap_queue[0].generation;
    held[s].write := trap_queue[0].write;
    if !trap_queue[0].write then
      held[s].func := trap_queue[0].func;
      held[s].tag := trap_queue[0].tag;
    end;
    held[s].first := true;
    held[s].age := 0;
    held[s].stale := false;
    for i := 0 to ENTRIES-2 do
      if i + 1 < trap_count then
        trap_queue[i] := trap_queue[i+1];
      end;
    end;
    undefine trap_queue[trap_count-1];
    trap_count := trap_count - 1;
  end;

  rule "firmware responds"
    held[s].valid
  ==>
  begin
    respond(held[s]);
    clear_response(held[s]);
  end;

  rule "firmware responds and keeps a copy"
    held[s].valid
  ==>
  begin
    respond(held[s]);
    held[s].first := false;
  end;

  rule "firmware discards a copy"
    held[s].valid & (!held[s].first | held[s].stale)
  ==>
  begin
    clear_response(held[s]);
  end;
end;

rule "firmware sets ENABLE"
  !enable
==>
begin
  if DISCARD_ON_ENABLE then
    for s: Slot do
      clear_response(held[s]);
    end;
  end;
  enable := true;
end;

rule "core reset"
  resets_left > 0
==>
begin
  core_reset();
  for s: Slot do
    if held[s].valid then
      held[s].stale := true;
    end;
  end;
  resets_left := resets_left - 1;
end;

-- every request taken can still complete without a further reset
liveness "all requests complete"
  resets_left = 0 & enable & wait_count = 0 & trap_count = 0
  & forall e: EntryId do !tracker[e].pending end;
