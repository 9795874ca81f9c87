-- Pilotfish-BDEC dispatch pipeline, S9 to S12, one rule per core clock edge

const
  FUNCTIONS: 2;
  ENTRIES: 2;
  WAIT_DEPTH: 2;
  BANKS: 2;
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

type
  FunctionId: 0..FUNCTIONS-1;
  EntryId: 0..ENTRIES-1;
  BankId: 0..BANKS-1;
  RowId: 0..ROWS-1;
  WordId: 0..WORDS-1;
  Half: 0..1;
  Bit: 0..1;
  DataValue: 0..1;

  RequestKind: enum { NONE, TRAP_WRITE, SHADOW_READ, SHADOW_WRITE };
  Shape: enum { LOW, BOTH, STRADDLE };
  Operation: enum { IDLE, READ, MERGE, WRITE };

  Request: record
    func: FunctionId;
    kind: RequestKind;
    shape: Shape;
    word: WordId;
    data: DataValue;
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

  TrackerEntry: record
    pending: boolean;
    write: boolean;
    func: FunctionId;
  end;

var
  bank: array [BankId] of array [RowId] of array [Half] of Bit;
  buffer: array [BankId] of Buffer;
  merge: array [BankId] of BankAccess;

  tracker: array [EntryId] of TrackerEntry;
  free_list: array [0..ENTRIES-1] of EntryId;
  free_count: 0..ENTRIES;
  tracker_full: boolean;

  wait_queue: array [0..WAIT_DEPTH-1] of Request;
  wait_count: 0..WAIT_DEPTH;

  -- checker state
  memory: array [WordId] of array [Half] of Bit;
  marked: boolean;
  writes_pending: array [FunctionId] of 0..ENTRIES;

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

function uses_bank(r: Request; b: BankId): boolean;
begin
  if r.kind != SHADOW_READ & r.kind != SHADOW_WRITE then
    return false;
  end;
  if bank_of(r.word) = b then
    return true;
  end;
  return r.shape = STRADDLE & bank_of(upper_word(r.word)) = b;
end;

function same_output(a: Request; b: Request): boolean;
begin
  if a.kind = NONE | b.kind = NONE then
    return false;
  end;
  if a.kind = TRAP_WRITE | b.kind = TRAP_WRITE then
    return a.kind = b.kind;
  end;
  return exists x: BankId do uses_bank(a, x) & uses_bank(b, x) end;
end;

-- word and enabled halves that a request touches in bank b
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

-- hold rule

function write_pending(f: FunctionId): boolean;
begin
  for e: EntryId do
    if tracker[e].pending & tracker[e].write & tracker[e].func = f then
      return true;
    end;
  end;
  return false;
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
  switch r.kind
  case TRAP_WRITE:
    return tracker_full;
  else
    return write_pending(r.func) | bank_busy(r);
  end;
end;

procedure clear_access(var a: BankAccess);
begin
  undefine a;
  a.operation := IDLE;
end;

-- S10 dispatch into the S11 flops

procedure dispatch(r: Request; var access: array [BankId] of BankAccess);
var e: EntryId;
var w: WordId;
begin
  switch r.kind
  case TRAP_WRITE:
    -- allocation is seen by the hold rule from the next cycle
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
    tracker[e].pending := true;
    tracker[e].write := true;
    tracker[e].func := r.func;
    writes_pending[r.func] := writes_pending[r.func] + 1;

  else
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
end;

-- progress measure: waiting requests, pending entries, merges, dirty buffers
const MEASURE_BASE: 4;

function progress_measure(): 0..255;
var pending: 0..ENTRIES;
var merges: 0..BANKS;
var dirty: 0..BANKS;
begin
  pending := 0;
  for e: EntryId do
    if tracker[e].pending then
      pending := pending + 1;
    end;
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
  return ((wait_count * MEASURE_BASE + pending) * MEASURE_BASE + merges) * MEASURE_BASE + dirty;
end;

function first_pending(): 0..ENTRIES;
begin
  for e: EntryId do
    if tracker[e].pending then
      return e;
    end;
  end;
  return ENTRIES;
end;

procedure free_entry(e: EntryId);
begin
  assert tracker[e].pending "response for an entry that is not pending";
  if tracker[e].write then
    writes_pending[tracker[e].func] := writes_pending[tracker[e].func] - 1;
  end;
  tracker[e].pending := false;
  undefine tracker[e].write;
  undefine tracker[e].func;
  free_list[free_count] := e;
  free_count := free_count + 1;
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
    tracker[e].pending := false;
    undefine tracker[e].write;
    undefine tracker[e].func;
    free_list[e] := e;
  end;
  free_count := ENTRIES;
  tracker_full := false;
  undefine wait_queue;
  wait_count := 0;
  for f: FunctionId do
    writes_pending[f] := 0;
  end;
end;

-- requests that S9 can present: none, a trapped write, a shadow read of a
-- word or a straddle, a low, full or straddling shadow write
const CHOICES: 23;

procedure decode(f: FunctionId; c: 0..CHOICES-1; var r: Request);
var j: 0..7;
begin
  r.func := f;
  r.shape := LOW;
  r.word := 0;
  r.data := 0;
  if c = 0 then
    r.kind := NONE;
  elsif c = 1 then
    r.kind := TRAP_WRITE;
  elsif c < 5 then
    r.kind := SHADOW_READ;
    r.shape := BOTH;
    r.word := c - 2;
  elsif c < 7 then
    r.kind := SHADOW_READ;
    r.shape := STRADDLE;
    r.word := c - 5;
  else
    r.kind := SHADOW_WRITE;
    r.data := (c - 7) % 2;
    j := (c - 7) / 2;
    if j < 3 then
      r.word := j;
    elsif j < 6 then
      r.shape := BOTH;
      r.word := j - 3;
    else
      r.shape := STRADDLE;
      r.word := j - 6;
    end;
  end;
end;

-- one core clock edge: the request in S9 and a firmware response
ruleset f: FunctionId; c: 0..CHOICES-1; response: 0..ENTRIES do
  rule "cycle"
    (c = 0 -> f = 0)
    & (c >= 7 & c % 2 = 0 -> !marked)
    & (c != 0 -> wait_count < WAIT_DEPTH)
    & (response < ENTRIES -> tracker[response].pending)
  ==>
  var r: Request;
  var access: array [BankId] of BankAccess;
  var retired: boolean;
  var candidate: 0..WAIT_DEPTH;
  var leaving: Request;
  var value: Bit;
  var measure: 0..255;
  var quiet: boolean;
  var full_before: boolean;
  begin
    -- With no new request and the oldest pending entry retired, every cycle
    -- must bring the pipeline closer to empty. This stands in for deadlock
    -- freedom without a liveness search.
    quiet := c = 0 & response = first_pending();
    measure := progress_measure();
    full_before := free_count = 0;
    decode(f, c, r);
    if r.data = 1 then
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

    -- S10: the oldest free waiting request, unless S9 brings one for its output
    candidate := WAIT_DEPTH;
    for i := 0 to WAIT_DEPTH-1 do
      if candidate = WAIT_DEPTH & i < wait_count then
        if !held_back(wait_queue[i], i) then
          candidate := i;
        end;
      end;
    end;
    if candidate < WAIT_DEPTH then
      if same_output(r, wait_queue[candidate]) then
        candidate := WAIT_DEPTH;
      end;
    end;

    -- S10: the request in S9 either leaves or waits
    if r.kind != NONE then
      if held_back(r, wait_count) then
        wait_queue[wait_count] := r;
        wait_count := wait_count + 1;
      else
        if candidate < WAIT_DEPTH then
          assert wait_queue[candidate].func != r.func "two requests of one function dispatched together";
        end;
        dispatch(r, access);
      end;
    end;

    if candidate < WAIT_DEPTH then
      leaving := wait_queue[candidate];
      for j := 0 to WAIT_DEPTH-2 do
        if j >= candidate & j + 1 < wait_count then
          wait_queue[j] := wait_queue[j+1];
        end;
      end;
      undefine wait_queue[wait_count-1];
      wait_count := wait_count - 1;
      assert !earlier_waiting(leaving.func, candidate) "waiting request overtook an earlier one";
      dispatch(leaving, access);
    end;

    -- edge: merge results load the buffers, direct writes and write-backs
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

    -- edge: responses retire, credits return, the full flag loads
    if response < ENTRIES then
      free_entry(response);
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
end;
