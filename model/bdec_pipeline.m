-- Pilotfish-BDEC dispatch pipeline, S9 to S12, one rule per core clock edge

const
  FUNCTIONS: 2;
  ENTRIES: 2;
  WAIT_DEPTH: 2;
  BANKS: 1;
  ROWS: 2;
  WORDS: BANKS * ROWS;

  -- A full write to the word that the write-back buffer holds, or is about
  -- to hold, goes through the buffer instead of straight to the bank.
  FULL_WRITE_THROUGH_BUFFER: true;

  -- The busy check of a partial write looks at the write in the merge stage
  -- as well as at the buffer itself.
  BUSY_SEES_MERGE: true;

  -- The registered tracker-full flag is loaded from the tracker's next state.
  FULL_FLAG_FROM_NEXT: true;

  -- An allocation written at this edge applies the release of the last edge,
  -- which its S10 decision could not see.
  PRIOR_RELEASE_SEEN: true;

  -- A follower takes over the blocked bit of the parked entry released ahead
  -- of it.
  INHERIT_BLOCKED: true;

  -- An entry written at an edge with a retirement clears what it took over
  -- from the last edge's release as well as its own blocked bit.
  CLEAR_INHERITED: true;

  -- Release slots leave at S10 in the order in which they were read.
  SLOTS_IN_ORDER: true;

  -- The descriptor read-ahead has the register file's read port in the cycle
  -- after a parked read, and no parked read is issued then.
  READ_AHEAD_FIRST: true;

  -- A parked trapped write released at the edge of an S10 decision counts as
  -- pending for that decision.
  RELEASED_WRITE_PENDING: true;

  -- The plan has four release slots for its four-edge read loop. With two
  -- tracker entries at most two accesses are ever in the release path.
  SLOTS: 2;

type
  FunctionId: scalarset(FUNCTIONS);
  EntryId: 0..ENTRIES-1;
  BankId: 0..BANKS-1;
  RowId: 0..ROWS-1;
  WordId: 0..WORDS-1;
  Half: 0..1;
  Bit: 0..1;
  DataValue: 0..1;
  MarkState: enum { UNMARKED, MARK_OPEN };

  RequestKind: enum { NONE, TRAP_WRITE, TRAP_READ, SHADOW_READ, SHADOW_WRITE };
  Shape: enum { LOW, BOTH, STRADDLE };
  Operation: enum { IDLE, READ, MERGE, WRITE };
  PathStage: enum { READING, ARRIVING, LOADED };

  Request: record
    func: FunctionId;
    kind: RequestKind;
    shape: Shape;
    word: WordId;
    data: DataValue;
    -- order check: the one marked request of a run
    marked: boolean;
  end;

  -- one access in a bank's merge stage, with the values a read must return
  BankAccess: record
    operation: Operation;
    row: RowId;
    enables: array [Half] of boolean;
    data: array [Half] of Bit;
    expected: array [Half] of Bit;
  end;

  Buffer: record
    valid: boolean;
    row: RowId;
    data: array [Half] of Bit;
  end;

  -- an entry in use is parked or, once its descriptor is out, pending
  TrackerEntry: record
    valid: boolean;
    parked: boolean;
    sent: boolean;
    last: boolean;
    blocked: boolean;
    pred_valid: boolean;
    pred: EntryId;
    request: Request;
  end;

  WaitEntry: record
    request: Request;
    blocked: boolean;
    pred_valid: boolean;
    pred: EntryId;
  end;

  -- allocation decided at S10, written into its entry at the next edge
  Allocation: record
    valid: boolean;
    index: EntryId;
    parked: boolean;
    blocked: boolean;
    pred_valid: boolean;
    pred: EntryId;
    request: Request;
  end;

  -- a parked access read into the release path, oldest read first
  PathEntry: record
    entry: EntryId;
    stage: PathStage;
  end;

  Unpark: record
    valid: boolean;
    index: EntryId;
    write: boolean;
    inherit: boolean;
  end;

var
  bank: array [BankId] of array [RowId] of array [Half] of Bit;
  buffer: array [BankId] of Buffer;
  merge: array [BankId] of BankAccess;

  tracker: array [EntryId] of TrackerEntry;
  free_list: array [0..ENTRIES-1] of EntryId;
  free_count: 0..ENTRIES;
  tracker_full: boolean;
  alloc: Allocation;
  prior: Unpark;

  path: array [0..SLOTS-1] of PathEntry;
  path_count: 0..SLOTS;
  done_valid: boolean;
  done_entry: EntryId;

  wait_queue: array [0..WAIT_DEPTH-1] of WaitEntry;
  wait_count: 0..WAIT_DEPTH;

  -- checker state
  memory: array [WordId] of array [Half] of Bit;
  marked: boolean;
  writes_pending: array [FunctionId] of 0..ENTRIES;
  mark_state: MarkState;
  mark_func: FunctionId;
  earlier_open: 0..ENTRIES + WAIT_DEPTH + 1;

-- request geometry

function bank_of(w: WordId): BankId;
begin
  return w % BANKS;
end;

function row_of(w: WordId): RowId;
begin
  return w / BANKS;
end;

function upper_word(w: WordId): WordId;
begin
  return (w + 1) % WORDS;
end;

function is_trap(k: RequestKind): boolean;
begin
  return k = TRAP_WRITE | k = TRAP_READ;
end;

function is_access(k: RequestKind): boolean;
begin
  return k = SHADOW_READ | k = SHADOW_WRITE;
end;

function uses_bank(r: Request; b: BankId): boolean;
begin
  if !is_access(r.kind) then
    return false;
  end;
  if bank_of(r.word) = b then
    return true;
  end;
  return r.shape = STRADDLE & bank_of(upper_word(r.word)) = b;
end;

function word_in_bank(r: Request; b: BankId): WordId;
begin
  if bank_of(r.word) = b then
    return r.word;
  end;
  return upper_word(r.word);
end;

function half_enabled(r: Request; b: BankId; h: Half): boolean;
begin
  if r.shape = STRADDLE then
    if bank_of(r.word) = b then
      return h = 1;
    end;
    return h = 0;
  end;
  return r.shape = BOTH | h = 0;
end;

function full_write(r: Request): boolean;
begin
  return r.kind = SHADOW_WRITE & r.shape = BOTH;
end;

-- buffer state after the next edge, when this bank has an access at that edge
function buffer_busy_for(b: BankId; row: RowId): boolean;
begin
  if BUSY_SEES_MERGE & merge[b].operation = MERGE then
    return merge[b].row != row;
  end;
  return buffer[b].valid & buffer[b].row != row;
end;

function buffer_will_hold(b: BankId; row: RowId): boolean;
begin
  if merge[b].operation = MERGE then
    return merge[b].row = row;
  end;
  return buffer[b].valid & buffer[b].row = row;
end;

function bank_busy(r: Request): boolean;
begin
  if r.kind != SHADOW_WRITE | full_write(r) then
    return false;
  end;
  for b: BankId do
    if uses_bank(r, b) then
      if buffer_busy_for(b, row_of(word_in_bank(r, b))) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- tracker state as the S10 check reads it

function pending_write(e: EntryId): boolean;
begin
  return tracker[e].valid & !tracker[e].parked & tracker[e].request.kind = TRAP_WRITE;
end;

function in_flight_write(f: FunctionId): boolean;
begin
  return alloc.valid & !alloc.parked & alloc.request.kind = TRAP_WRITE & alloc.request.func = f;
end;

function in_flight_park(f: FunctionId): boolean;
begin
  return alloc.valid & alloc.parked & alloc.request.func = f;
end;

-- a trapped write of f is pending, leaving out the one that retires now
function write_hit(f: FunctionId; retiring: 0..ENTRIES): boolean;
begin
  for e: EntryId do
    if pending_write(e) & tracker[e].request.func = f & e != retiring then
      return true;
    end;
  end;
  return in_flight_write(f);
end;

-- the hit flags of an S10 decision, as the tracker stands after its edge
function write_hit_after(f: FunctionId; retiring: 0..ENTRIES; released: Unpark): boolean;
begin
  if RELEASED_WRITE_PENDING & released.valid then
    if released.write & tracker[released.index].request.func = f then
      return true;
    end;
  end;
  return write_hit(f, retiring);
end;

function park_hit_after(f: FunctionId; released: Unpark): boolean;
begin
  for e: EntryId do
    if tracker[e].valid & tracker[e].parked & tracker[e].request.func = f then
      if !released.valid then
        return true;
      elsif released.index != e then
        return true;
      end;
    end;
  end;
  return in_flight_park(f);
end;

-- youngest parked entry of f, or ENTRIES
function tail_of(f: FunctionId): 0..ENTRIES;
begin
  if in_flight_park(f) then
    return alloc.index;
  end;
  for e: EntryId do
    if tracker[e].valid & tracker[e].parked & tracker[e].last & tracker[e].request.func = f then
      return e;
    end;
  end;
  return ENTRIES;
end;

function earlier_waiting(f: FunctionId; position: 0..WAIT_DEPTH): boolean;
begin
  for i := 0 to WAIT_DEPTH-1 do
    if i < position & i < wait_count then
      if wait_queue[i].request.func = f then
        return true;
      end;
    end;
  end;
  return false;
end;

function must_park(w: WaitEntry): boolean;
begin
  return w.pred_valid | (w.blocked & is_access(w.request.kind));
end;

function output_ok(r: Request): boolean;
begin
  if is_trap(r.kind) then
    return !tracker_full;
  end;
  return !bank_busy(r);
end;

function wait_ready(i: 0..WAIT_DEPTH-1): boolean;
begin
  if earlier_waiting(wait_queue[i].request.func, i) then
    return false;
  end;
  if must_park(wait_queue[i]) then
    return !tracker_full;
  end;
  return output_ok(wait_queue[i].request);
end;

-- a trapped write of f retires now and no other trapped write of f is pending
function clears(f: FunctionId; retiring: 0..ENTRIES): boolean;
begin
  if retiring = ENTRIES then
    return false;
  end;
  if tracker[retiring].request.kind != TRAP_WRITE | tracker[retiring].request.func != f then
    return false;
  end;
  return !write_hit(f, retiring);
end;

procedure clear_access(var a: BankAccess);
begin
  undefine a;
  a.operation := IDLE;
end;

-- a request takes effect: a trap is queued for firmware, an access leaves S10.
-- While the marked request is open, only the requests of its function taken
-- before it may take effect, and it comes right after them. If two requests
-- of a function ever swap, marking the earliest one that is passed shows it.
-- Once it has taken effect another request may be marked.
procedure take_effect(r: Request);
begin
  if r.marked then
    assert earlier_open = 0 "request of a function took effect out of order";
    mark_state := UNMARKED;
    undefine mark_func;
  elsif mark_state = MARK_OPEN & r.func = mark_func then
    assert earlier_open > 0 "request of a function took effect out of order";
    earlier_open := earlier_open - 1;
  end;
  if r.kind = TRAP_WRITE then
    writes_pending[r.func] := writes_pending[r.func] + 1;
  end;
end;

-- S10 dispatch of a shadow access into the S11 flops
procedure dispatch(r: Request; var access: array [BankId] of BankAccess);
var w: WordId;
begin
  take_effect(r);
  assert writes_pending[r.func] = 0 "shadow access passed a pending trapped write";
  for b: BankId do
    if uses_bank(r, b) then
      assert access[b].operation = IDLE "two accesses to one bank in a cycle";
      w := word_in_bank(r, b);
      access[b].row := row_of(w);
      for h: Half do
        access[b].enables[h] := half_enabled(r, b, h);
        if access[b].enables[h] then
          if r.kind = SHADOW_WRITE then
            access[b].data[h] := r.data;
            memory[w][h] := access[b].data[h];
          else
            access[b].expected[h] := memory[w][h];
          end;
        end;
      end;
      if r.kind = SHADOW_READ then
        access[b].operation := READ;
      elsif full_write(r) & !(FULL_WRITE_THROUGH_BUFFER & buffer_will_hold(b, row_of(w))) then
        access[b].operation := WRITE;
      else
        access[b].operation := MERGE;
      end;
    end;
  end;
end;

procedure take_free(var e: EntryId);
begin
  assert free_count > 0 "allocation with no free entry";
  e := free_list[0];
  for i := 0 to ENTRIES-2 do
    if i + 1 < free_count then
      free_list[i] := free_list[i+1];
    end;
  end;
  undefine free_list[free_count-1];
  free_count := free_count - 1;
end;

procedure give_free(e: EntryId);
begin
  free_list[free_count] := e;
  free_count := free_count + 1;
end;

-- progress measure, most significant first: waiting requests, an allocation
-- in flight, parked entries outside the release path, the release path's
-- remaining steps, entries pending at firmware, merges, dirty buffers
const MEASURE_BASE: 10;

function in_path(e: EntryId): boolean;
begin
  for i := 0 to SLOTS-1 do
    if i < path_count then
      if path[i].entry = e then
        return true;
      end;
    end;
  end;
  return done_valid & done_entry = e;
end;

function progress_measure(): 0..10000000;
var parked: 0..ENTRIES;
var pending: 0..ENTRIES;
var steps: 0..4 * SLOTS + 1;
var merges: 0..BANKS;
var dirty: 0..BANKS;
var flight: 0..1;
begin
  parked := 0;
  pending := 0;
  for e: EntryId do
    if tracker[e].valid then
      if tracker[e].parked then
        if !in_path(e) then
          parked := parked + 1;
        end;
      else
        pending := pending + 1;
      end;
    end;
  end;
  steps := 0;
  for i := 0 to SLOTS-1 do
    if i < path_count then
      switch path[i].stage
      case READING: steps := steps + 4;
      case ARRIVING: steps := steps + 3;
      case LOADED: steps := steps + 2;
      end;
    end;
  end;
  if done_valid then
    steps := steps + 1;
  end;
  flight := 0;
  if alloc.valid then
    flight := 1;
  end;
  merges := 0;
  dirty := 0;
  for b: BankId do
    if merge[b].operation != IDLE then
      merges := merges + 1;
    end;
    if buffer[b].valid then
      dirty := dirty + 1;
    end;
  end;
  return ((((((wait_count * MEASURE_BASE + flight) * MEASURE_BASE + parked) * MEASURE_BASE + steps)
          * MEASURE_BASE + pending) * MEASURE_BASE + merges) * MEASURE_BASE + dirty);
end;

-- lowest entry pending at firmware, or ENTRIES
function first_pending(): 0..ENTRIES;
begin
  for e: EntryId do
    if tracker[e].valid & !tracker[e].parked then
      return e;
    end;
  end;
  return ENTRIES;
end;

startstate
begin
  for b: BankId do
    for r: RowId do
      for h: Half do
        bank[b][r][h] := 0;
      end;
    end;
    undefine buffer[b];
    buffer[b].valid := false;
    clear_access(merge[b]);
  end;
  for w: WordId do
    for h: Half do
      memory[w][h] := 0;
    end;
  end;
  marked := false;
  for e: EntryId do
    undefine tracker[e];
    tracker[e].valid := false;
    free_list[e] := e;
  end;
  free_count := ENTRIES;
  tracker_full := false;
  undefine alloc;
  alloc.valid := false;
  undefine prior;
  prior.valid := false;
  undefine path;
  path_count := 0;
  done_valid := false;
  undefine done_entry;
  undefine wait_queue;
  wait_count := 0;
  for f: FunctionId do
    writes_pending[f] := 0;
  end;
  mark_state := UNMARKED;
  undefine mark_func;
  earlier_open := 0;
end;

-- requests of f taken and not yet in effect
function open_requests(f: FunctionId): 0..ENTRIES + WAIT_DEPTH + 1;
var count: 0..ENTRIES + WAIT_DEPTH + 1;
begin
  count := 0;
  for i := 0 to WAIT_DEPTH-1 do
    if i < wait_count then
      if wait_queue[i].request.func = f then
        count := count + 1;
      end;
    end;
  end;
  for e: EntryId do
    if tracker[e].valid then
      if tracker[e].parked & tracker[e].request.func = f
         & !(done_valid & done_entry = e) then
        count := count + 1;
      end;
    end;
  end;
  if alloc.valid then
    if alloc.parked & alloc.request.func = f then
      count := count + 1;
    end;
  end;
  return count;
end;

-- requests that S9 can present besides none: a trapped write or read, a
-- shadow read of word 0, a low write of word 0 with 0 or 1, a full write of
-- word 0 with 0, and a low write of word 1. Word 1 shares the bank in the
-- other row and only makes the bank busy.
const CHOICES: 8;

procedure decode(f: FunctionId; c: 1..CHOICES-1; var r: Request);
begin
  r.func := f;
  r.shape := LOW;
  r.word := 0;
  r.data := 0;
  r.marked := false;
  if c = 1 then
    r.kind := TRAP_WRITE;
  elsif c = 2 then
    r.kind := TRAP_READ;
  elsif c = 3 then
    r.kind := SHADOW_READ;
    r.shape := BOTH;
  elsif c = 7 then
    r.kind := SHADOW_WRITE;
    r.word := 1;
  else
    r.kind := SHADOW_WRITE;
    r.data := (c - 4) % 2;
    if c = 6 then
      r.shape := BOTH;
    end;
  end;
end;

function response_ok(response: 0..ENTRIES): boolean;
begin
  if response = ENTRIES then
    return true;
  end;
  return tracker[response].valid & !tracker[response].parked & tracker[response].sent;
end;

-- a parked shadow access that may be read into the release path
function fetch_ready(e: EntryId): boolean;
begin
  if !(tracker[e].valid & tracker[e].parked & is_access(tracker[e].request.kind)) then
    return false;
  end;
  if in_path(e) | tracker[e].blocked then
    return false;
  end;
  return !tracker[e].pred_valid | in_path(tracker[e].pred);
end;

function trap_waiting(): boolean;
begin
  for e: EntryId do
    if tracker[e].valid & tracker[e].parked & is_trap(tracker[e].request.kind) & !tracker[e].pred_valid then
      return true;
    end;
  end;
  return false;
end;

-- the register file's read port is busy with a parked read in this cycle
function port_reading(): boolean;
begin
  for i := 0 to SLOTS-1 do
    if i < path_count then
      if path[i].stage = READING then
        return true;
      end;
    end;
  end;
  return false;
end;

-- one core clock edge: the request in S9 (kind NONE for none), a firmware
-- response and a claim of the descriptor read-ahead on the read port
procedure cycle(r: Request; response: 0..ENTRIES; claim: boolean);
  var f: FunctionId;
  var access: array [BankId] of BankAccess;
  var new_held: boolean;
  var new_park: boolean;
  var new_go: boolean;
  var new_allocates: boolean;
  var new_shadow_go: boolean;
  var tail: 0..ENTRIES;
  var candidate: 0..WAIT_DEPTH;
  var cand: WaitEntry;
  var cand_park: boolean;
  var cand_allocates: boolean;
  var cand_shadow: boolean;
  var wait_go: boolean;
  var trap_turn: boolean;
  var leaving: 0..SLOTS;
  var unpark: Unpark;
  var unpark_blocked: boolean;
  var fetch: 0..ENTRIES;
  var next_alloc: Allocation;
  var index: EntryId;
  var entry_next: array [EntryId] of TrackerEntry;
  var wait_next: array [0..WAIT_DEPTH-1] of WaitEntry;
  var count_next: 0..WAIT_DEPTH;
  var path_next: array [0..SLOTS-1] of PathEntry;
  var path_count_next: 0..SLOTS;
  var follows: boolean;
  var freed: boolean;
  var clear_now: boolean;
  var value: Bit;
  var measure: 0..10000000;
  var quiet: boolean;
  var full_before: boolean;
  begin
    -- With no new request and the lowest entry pending at firmware retired,
    -- every cycle must bring the pipeline closer to empty. This stands in for
    -- deadlock freedom without a liveness search.
    quiet := r.kind = NONE & response = first_pending();
    measure := progress_measure();
    full_before := free_count = 0;
    if r.kind != NONE then
      f := r.func;
    end;
    if r.kind = SHADOW_WRITE & r.data = 1 then
      marked := true;
    end;
    for b: BankId do
      clear_access(access[b]);
    end;

    -- S12: merge stage reads the SRAM output and the buffer of each bank
    for b: BankId do
      alias m: merge[b] do
        if m.operation = READ then
          for h: Half do
            if m.enables[h] then
              if buffer[b].valid & buffer[b].row = m.row then
                value := buffer[b].data[h];
              else
                value := bank[b][m.row][h];
              end;
              assert value = m.expected[h] "read missed the latest write to a half";
            end;
          end;
        end;
      end;
    end;

    -- Release at this edge: the access that left S10 at the last edge, or
    -- else the lowest parked trap that waits for nothing
    undefine unpark;
    unpark.valid := false;
    if done_valid then
      unpark.valid := true;
      unpark.index := done_entry;
      unpark.write := false;
    else
      for e: EntryId do
        if !unpark.valid & tracker[e].valid & tracker[e].parked & is_trap(tracker[e].request.kind)
           & !tracker[e].pred_valid then
          unpark.valid := true;
          unpark.index := e;
          unpark.write := tracker[e].request.kind = TRAP_WRITE;
        end;
      end;
    end;
    unpark_blocked := false;
    if unpark.valid then
      unpark_blocked := tracker[unpark.index].blocked
                        & !clears(tracker[unpark.index].request.func, response);
      unpark.inherit := unpark.write | (INHERIT_BLOCKED & unpark_blocked);
      assert tracker[unpark.index].valid & tracker[unpark.index].parked "release of an entry that is not parked";
    end;

    -- Parked access read next, decided from registered state
    fetch := ENTRIES;
    if path_count < SLOTS & !(READ_AHEAD_FIRST & claim) then
      for e: EntryId do
        if fetch = ENTRIES & fetch_ready(e) then
          fetch := e;
        end;
      end;
    end;
    assert !(claim & fetch < ENTRIES) "two reads on the register-file port in a cycle";

    -- S10: the oldest waiting request that is free to go
    candidate := WAIT_DEPTH;
    for i := 0 to WAIT_DEPTH-1 do
      if candidate = WAIT_DEPTH & i < wait_count then
        if wait_ready(i) then
          candidate := i;
        end;
      end;
    end;
    cand_park := false;
    cand_allocates := false;
    cand_shadow := false;
    if candidate < WAIT_DEPTH then
      cand := wait_queue[candidate];
      cand_park := must_park(cand);
      cand_allocates := cand_park | is_trap(cand.request.kind);
      cand_shadow := !cand_park & is_access(cand.request.kind);
    end;

    -- S10: the new request goes, parks or waits
    new_held := false;
    new_park := false;
    new_go := false;
    if r.kind != NONE then
      new_held := (is_access(r.kind) & (write_hit_after(f, response, unpark) | park_hit_after(f, unpark)))
                | (is_trap(r.kind) & park_hit_after(f, unpark));
      new_park := new_held & !earlier_waiting(f, wait_count) & !tracker_full;
      new_go := !earlier_waiting(f, wait_count) & !new_held & output_ok(r);
    end;
    new_allocates := (is_trap(r.kind) & new_go) | new_park;
    new_shadow_go := is_access(r.kind) & new_go;

    -- one allocation and one shadow access per cycle, the new request first
    wait_go := candidate < WAIT_DEPTH
             & !(cand_allocates & new_allocates)
             & !(cand_shadow & new_shadow_go);

    -- The head slot yields to the new request and to a waiting candidate for
    -- its output, even one that does not leave. After an access has left, a
    -- waiting parked trap gets the next release edge.
    trap_turn := done_valid & trap_waiting();
    leaving := SLOTS;
    for i := 0 to SLOTS-1 do
      if leaving = SLOTS & i < path_count & (i = 0 | !SLOTS_IN_ORDER) then
        if path[i].stage = LOADED & !bank_busy(tracker[path[i].entry].request)
           & !new_shadow_go & !cand_shadow & !trap_turn then
          leaving := i;
        end;
      end;
    end;

    -- Allocation of this cycle, registered for the next edge
    undefine next_alloc;
    next_alloc.valid := false;
    if new_allocates then
      take_free(index);
      next_alloc.valid := true;
      next_alloc.index := index;
      next_alloc.parked := new_park;
      next_alloc.request := r;
      next_alloc.blocked := new_park & write_hit_after(f, response, unpark);
      tail := tail_of(f);
      next_alloc.pred_valid := new_park & tail < ENTRIES;
      if next_alloc.pred_valid then
        next_alloc.pred := tail;
      end;
    elsif wait_go & cand_allocates then
      take_free(index);
      next_alloc.valid := true;
      next_alloc.index := index;
      next_alloc.parked := cand_park;
      next_alloc.request := cand.request;
      next_alloc.blocked := cand_park & cand.blocked & !clears(cand.request.func, response);
      next_alloc.pred_valid := cand_park & cand.pred_valid;
      if next_alloc.pred_valid then
        next_alloc.pred := cand.pred;
      end;
    end;

    -- Effects of this cycle: the retirement and the release of this edge
    -- come ahead of the S10 decisions, which already count them
    if response < ENTRIES then
      if tracker[response].request.kind = TRAP_WRITE then
        writes_pending[tracker[response].request.func] := writes_pending[tracker[response].request.func] - 1;
      end;
    end;
    if unpark.valid & !done_valid then
      take_effect(tracker[unpark.index].request);
    end;

    -- then in S10 order
    if new_go then
      if is_trap(r.kind) then
        take_effect(r);
      else
        dispatch(r, access);
      end;
    end;
    if wait_go & !cand_park then
      assert !earlier_waiting(cand.request.func, candidate) "waiting request overtook an earlier one";
      if is_trap(cand.request.kind) then
        take_effect(cand.request);
      else
        dispatch(cand.request, access);
      end;
    end;
    if leaving < SLOTS then
      dispatch(tracker[path[leaving].entry].request, access);
    end;

    -- Edge: tracker entries
    for e: EntryId do
      entry_next[e] := tracker[e];
      clear_now := tracker[e].valid & clears(tracker[e].request.func, response);
      if alloc.valid & alloc.index = e then
        assert !tracker[e].valid "allocation of an entry in use";
        undefine entry_next[e];
        entry_next[e].valid := true;
        entry_next[e].parked := alloc.parked;
        entry_next[e].sent := !alloc.parked;
        entry_next[e].last := alloc.parked;
        entry_next[e].request := alloc.request;
        entry_next[e].blocked := alloc.blocked;
        entry_next[e].pred_valid := alloc.pred_valid;
        if alloc.pred_valid then
          entry_next[e].pred := alloc.pred;
          if PRIOR_RELEASE_SEEN & prior.valid & prior.index = alloc.pred then
            entry_next[e].pred_valid := false;
            entry_next[e].blocked := entry_next[e].blocked | prior.inherit;
          end;
        end;
        -- a retirement now also clears what came from the last edge's release
        if CLEAR_INHERITED then
          entry_next[e].blocked := entry_next[e].blocked & !clears(alloc.request.func, response);
        else
          entry_next[e].blocked := (alloc.blocked & !clears(alloc.request.func, response))
                                 | (entry_next[e].blocked & !alloc.blocked);
        end;
        if alloc.pred_valid then
          if unpark.valid & unpark.index = alloc.pred then
            entry_next[e].pred_valid := false;
            entry_next[e].blocked := entry_next[e].blocked | unpark.inherit;
          end;
          if !entry_next[e].pred_valid then
            undefine entry_next[e].pred;
          end;
        end;
      elsif tracker[e].valid then
        freed := response = e | (done_valid & done_entry = e);
        if freed then
          undefine entry_next[e];
          entry_next[e].valid := false;
        else
          if unpark.valid & unpark.index = e then
            entry_next[e].parked := false;
            entry_next[e].sent := true;
            entry_next[e].last := false;
          end;
          if alloc.valid & alloc.pred_valid & alloc.pred = e then
            entry_next[e].last := false;
          end;
          follows := unpark.valid & tracker[e].pred_valid & tracker[e].pred = unpark.index;
          entry_next[e].blocked := (tracker[e].blocked & !clear_now) | (follows & unpark.inherit);
          if follows then
            entry_next[e].pred_valid := false;
            undefine entry_next[e].pred;
          end;
        end;
      end;
      -- parking state and order flags mean nothing once an entry is pending
      -- at firmware
      if entry_next[e].valid & !entry_next[e].parked then
        entry_next[e].request.marked := false;
        entry_next[e].last := false;
        entry_next[e].blocked := false;
        entry_next[e].pred_valid := false;
        undefine entry_next[e].pred;
      end;
    end;

    -- Edge: frees, a retirement first
    if response < ENTRIES then
      give_free(response);
    end;
    if done_valid then
      give_free(done_entry);
    end;

    -- Edge: wait queue
    count_next := 0;
    undefine wait_next;
    for i := 0 to WAIT_DEPTH-1 do
      if i < wait_count & !(wait_go & i = candidate) then
        wait_next[count_next] := wait_queue[i];
        alias w: wait_next[count_next] do
          clear_now := clears(w.request.func, response);
          follows := unpark.valid & w.pred_valid & w.pred = unpark.index;
          w.blocked := (w.blocked & !clear_now) | (follows & unpark.inherit);
          if follows then
            w.pred_valid := false;
            undefine w.pred;
          end;
          if wait_go & i > candidate & w.request.func = cand.request.func then
            if cand_park then
              w.pred_valid := true;
              w.pred := next_alloc.index;
            elsif cand.request.kind = TRAP_WRITE then
              w.blocked := true;
            end;
          end;
        end;
        count_next := count_next + 1;
      end;
    end;
    if r.kind != NONE & !new_go & !new_park then
      alias w: wait_next[count_next] do
        w.request := r;
        w.blocked := write_hit_after(f, response, unpark);
        tail := tail_of(f);
        w.pred_valid := tail < ENTRIES;
        if w.pred_valid then
          w.pred := tail;
          if unpark.valid & unpark.index = tail then
            w.pred_valid := false;
            w.blocked := w.blocked | unpark.inherit;
            undefine w.pred;
          end;
        end;
        if wait_go & cand.request.func = f then
          if cand_park then
            w.pred_valid := true;
            w.pred := next_alloc.index;
          elsif cand.request.kind = TRAP_WRITE then
            w.blocked := true;
          end;
        end;
      end;
      count_next := count_next + 1;
    end;
    wait_queue := wait_next;
    wait_count := count_next;

    -- Edge: release path. The slot that left goes to the done register, the
    -- others move on one stage, and a new read joins at the tail.
    undefine path_next;
    path_count_next := 0;
    for i := 0 to SLOTS-1 do
      if i < path_count & i != leaving then
        path_next[path_count_next] := path[i];
        if path[i].stage = READING then
          path_next[path_count_next].stage := ARRIVING;
        elsif path[i].stage = ARRIVING then
          path_next[path_count_next].stage := LOADED;
        end;
        path_count_next := path_count_next + 1;
      end;
    end;
    if fetch < ENTRIES then
      assert path_count_next < SLOTS "release slot taken twice";
      path_next[path_count_next].entry := fetch;
      path_next[path_count_next].stage := READING;
      path_count_next := path_count_next + 1;
    end;
    if leaving < SLOTS then
      done_valid := true;
      done_entry := path[leaving].entry;
    else
      done_valid := false;
      undefine done_entry;
    end;
    path := path_next;
    path_count := path_count_next;

    -- Edge: merge results load the buffers, direct writes and write-backs
    -- use the bank port
    for b: BankId do
      alias m: merge[b] do
        if m.operation = MERGE then
          if !(buffer[b].valid & buffer[b].row = m.row) then
            assert !buffer[b].valid "write-back buffer overwritten while dirty";
            for h: Half do
              buffer[b].data[h] := bank[b][m.row][h];
            end;
          end;
          for h: Half do
            if m.enables[h] then
              buffer[b].data[h] := m.data[h];
            end;
          end;
          buffer[b].valid := true;
          buffer[b].row := m.row;
        elsif buffer[b].valid & access[b].operation = IDLE then
          for h: Half do
            bank[b][buffer[b].row][h] := buffer[b].data[h];
          end;
          undefine buffer[b];
          buffer[b].valid := false;
        end;
        if access[b].operation = WRITE then
          for h: Half do
            bank[b][access[b].row][h] := access[b].data[h];
          end;
          clear_access(access[b]);
        end;
      end;
    end;

    tracker := entry_next;
    alloc := next_alloc;

    -- the release of this edge matters next only to an allocation that names
    -- it as pred
    undefine prior;
    prior.valid := false;
    if unpark.valid & next_alloc.valid then
      if next_alloc.pred_valid then
        if next_alloc.pred = unpark.index then
          prior := unpark;
        end;
      end;
    end;
    if FULL_FLAG_FROM_NEXT then
      tracker_full := free_count = 0;
    else
      tracker_full := full_before;
    end;
    merge := access;

    if quiet & measure != 0 then
      assert progress_measure() < measure "no progress with the inputs quiet";
    end;
  end;

ruleset response: 0..ENTRIES; claim: boolean do
  rule "idle cycle"
    response_ok(response)
    & (claim -> port_reading())
  ==>
  var r: Request;
  begin
    undefine r;
    r.kind := NONE;
    cycle(r, response, claim);
  end;
end;

ruleset f: FunctionId; c: 1..CHOICES-1; mark: boolean; response: 0..ENTRIES; claim: boolean do
  rule "request cycle"
    (c = 5 -> !marked)
    & (mark -> mark_state = UNMARKED)
    & wait_count < WAIT_DEPTH
    & response_ok(response)
    & (claim -> port_reading())
  ==>
  var r: Request;
  begin
    decode(f, c, r);
    if mark then
      r.marked := true;
      mark_state := MARK_OPEN;
      mark_func := f;
      earlier_open := open_requests(f);
    end;
    cycle(r, response, claim);
  end;
end;

-- ownership: every entry is free, in use, or being allocated, exactly once
function holders(e: EntryId): 0..3;
var count: 0..3;
begin
  count := 0;
  if tracker[e].valid then
    count := count + 1;
  end;
  if alloc.valid then
    if alloc.index = e then
      count := count + 1;
    end;
  end;
  for i := 0 to ENTRIES-1 do
    if i < free_count then
      if free_list[i] = e then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "tracker entry lost or doubled"
  forall e: EntryId do holders(e) = 1 end;
