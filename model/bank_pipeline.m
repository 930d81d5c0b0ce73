-- Macoma-RAST HiZ bank pipeline, one rule firing per clk cycle. Updates go
-- from the pin register through the queue, the schedule, the broadcast, the
-- bank read, the merge and the bank write. Lookups go from the lanes register
-- through transport to the bank read, under the registered stall.

const
  BANKS: 2;
  WORDS: 2;          -- words in each bank
  QUEUE: 2;          -- queue entries, and credits
  CAPACITY: 5;       -- output FIFO and tile port register together
  CODES: 1;          -- depth codes that an update writes
  FULL: CODES;       -- the full-range code of a tile filled on a miss
  AGE_SEEN: 4;       -- cycles after acceptance from which lookups see it
  TAGS: 1;
  -- make runs three settings, since the whole model runs far past five
  -- minutes: every kind of update without lookups, lookups with one kind of
  -- write to each word and tile_ready high, and the same with tile_ready
  -- random and a queue of one entry.
  LOOKUPS: true;
  ALWAYS_READY: false;
  UPDATE_CHOICES: LOOKUPS ? 2 + WORDS : 3 + WORDS * TAGS * (1 + 2 * CODES);
  LOOKUP_CHOICES: LOOKUPS ? 2 + WORDS : 1;

type
  bank_t: 0..BANKS-1;
  index_t: 0..WORDS-1;
  tag_t: 0..TAGS-1;
  tile_t: 0..1;
  code_t: 0..FULL;
  age_t: 1..AGE_SEEN;
  credit_t: 0..QUEUE;
  occupancy_t: 0..CAPACITY;

  word_t: record
    valid: boolean;
    tag: tag_t;
    bounds: array [tile_t] of code_t;
  end;

  op_t: enum { OP_WRITE, OP_INVALIDATE };

  update_t: record
    valid: boolean;
    drop: boolean;
    op: op_t;
    bank: bank_t;
    index: index_t;
    tag: tag_t;
    tile: tile_t;
    code: code_t;
    age: age_t;
  end;

  quad_t: record
    valid: boolean;
    bank: bank_t;
    index: index_t;
  end;

  access_t: enum { ACCESS_NONE, ACCESS_UPDATE_READ, ACCESS_UPDATE_WRITE,
                   ACCESS_SWEEP, ACCESS_LOOKUP };

  slice_t: record
    access: access_t;
    index: index_t;
    data: word_t;
  end;

  clear_t: enum { CLEAR_IDLE, CLEAR_DRAIN, CLEAR_SWEEP };

var
  -- banks
  memory: array [bank_t] of array [index_t] of word_t;
  read_data: array [bank_t] of word_t;
  slice: array [bank_t] of slice_t;

  -- update path
  backend_credits: credit_t;
  pin: update_t;
  queue: array [0..QUEUE-1] of update_t;
  queue_count: credit_t;
  credits_owed: credit_t;
  credit: boolean;
  schedule: update_t;
  broadcast: update_t;
  read_stage: update_t;
  merge_stage: update_t;

  -- lookup path
  lanes: quad_t;
  transport: quad_t;
  stall: boolean;
  compare_valid: boolean;
  collect_valid: boolean;
  occupancy: occupancy_t;

  -- clear engine
  clear_state: clear_t;
  sweep_index: index_t;
  swept: 0..WORDS;

  -- checking
  reference: array [bank_t] of array [index_t] of word_t;
  stopped: boolean;
  idle_phase: boolean;

function invalid_word(): word_t;
var w: word_t;
begin
  undefine w;
  w.valid := false;
  return w;
end;

function no_update(): update_t;
var u: update_t;
begin
  undefine u;
  u.valid := false;
  return u;
end;

function no_quad(): quad_t;
var q: quad_t;
begin
  undefine q;
  q.valid := false;
  return q;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.tag = b.tag & a.bounds[0] = b.bounds[0] & a.bounds[1] = b.bounds[1];
end;

function hits(w: word_t; u: update_t): boolean;
begin
  if !w.valid then
    return false;
  end;
  return w.tag = u.tag;
end;

-- Merge of one update into a word, as the specification's update table says
function merged(w: word_t; u: update_t): word_t;
var r: word_t;
begin
  r := w;
  if u.op = OP_WRITE then
    if !hits(w, u) then
      r.valid := true;
      r.tag := u.tag;
      for t: tile_t do
        r.bounds[t] := FULL;
      end;
    end;
    r.bounds[u.tile] := u.code;
  else
    if hits(w, u) then
      r := invalid_word();
    end;
  end;
  return r;
end;

function touches(u: update_t; b: bank_t; i: index_t): boolean;
begin
  if !u.valid then
    return false;
  end;
  if u.drop then
    return false;
  end;
  return u.bank = b & u.index = i;
end;

-- Accepted and not yet written
function pending(b: bank_t; i: index_t): boolean;
begin
  if touches(pin, b, i) | touches(schedule, b, i) | touches(broadcast, b, i)
     | touches(read_stage, b, i) | touches(merge_stage, b, i) then
    return true;
  end;
  for e: 0..QUEUE-1 do
    if e < queue_count & touches(queue[e], b, i) then
      return true;
    end;
  end;
  return (slice[b].access = ACCESS_UPDATE_WRITE | slice[b].access = ACCESS_SWEEP)
         & slice[b].index = i;
end;

-- Accepted AGE_SEEN or more cycles ago and not yet written
function overdue(b: bank_t; i: index_t): boolean;
begin
  if touches(schedule, b, i) & schedule.age = AGE_SEEN then
    return true;
  end;
  if touches(broadcast, b, i) | touches(read_stage, b, i)
     | touches(merge_stage, b, i) then
    return true;
  end;
  for e: 0..QUEUE-1 do
    if e < queue_count & touches(queue[e], b, i) & queue[e].age = AGE_SEEN then
      return true;
    end;
  end;
  return false;
end;

-- Hazard: the quad's word matches an update in the queue or the schedule,
-- the broadcast or the read stage
function hazard(q: quad_t): boolean;
begin
  if touches(schedule, q.bank, q.index) | touches(broadcast, q.bank, q.index)
     | touches(read_stage, q.bank, q.index) then
    return true;
  end;
  for e: 0..QUEUE-1 do
    if e < queue_count & touches(queue[e], q.bank, q.index) then
      return true;
    end;
  end;
  return false;
end;

-- Bank conflict: the registered schedule reads, and the read stage writes,
-- two cycles later
function conflict(q: quad_t): boolean;
begin
  if schedule.valid & schedule.bank = q.bank then
    return true;
  end;
  return read_stage.valid & read_stage.bank = q.bank;
end;

function older(age: age_t): age_t;
begin
  if age = AGE_SEEN then
    return AGE_SEEN;
  end;
  return age + 1;
end;

-- Bank 0 takes every kind of update and lookup. Bank 1 only makes bank
-- conflicts, with one kind of update to one word.
function decode_update(choice: 0..UPDATE_CHOICES-1): update_t;
var
  u: update_t;
  rest: 0..UPDATE_CHOICES;
begin
  u := no_update();
  if choice = 0 then
    return u;
  end;
  u.valid := true;
  u.age := 1;
  if choice = 1 & !LOOKUPS then
    u.drop := true;
    return u;
  end;
  u.drop := false;
  u.op := OP_WRITE;
  u.bank := 1;
  u.index := 0;
  u.tag := 0;
  u.tile := 0;
  u.code := 0;
  if LOOKUPS then
    if choice > 1 then
      u.bank := 0;
      u.index := choice - 2;
    end;
    return u;
  end;
  if choice = 2 then
    return u;
  end;
  rest := choice - 3;
  u.bank := 0;
  u.index := rest % WORDS;
  rest := rest / WORDS;
  u.tag := rest % TAGS;
  rest := rest / TAGS;
  if rest = 0 then
    u.op := OP_INVALIDATE;
    undefine u.tile;
    undefine u.code;
  else
    u.tile := (rest - 1) % 2;
    u.code := (rest - 1) / 2;
  end;
  return u;
end;

function decode_quad(choice: 0..LOOKUP_CHOICES-1): quad_t;
var q: quad_t;
begin
  q := no_quad();
  if choice = 1 then
    q.valid := true;
    q.bank := 1;
    q.index := 0;
  elsif choice > 1 then
    q.valid := true;
    q.bank := 0;
    q.index := choice - 2;
  end;
  return q;
end;

startstate "after core reset"
begin
  for b: bank_t do
    for i: index_t do
      -- SRAM contents are not reset
      memory[b][i].valid := true;
      memory[b][i].tag := 0;
      for t: tile_t do
        memory[b][i].bounds[t] := 0;
      end;
      reference[b][i] := invalid_word();
    end;
    read_data[b] := invalid_word();
    undefine slice[b];
    slice[b].access := ACCESS_NONE;
  end;
  backend_credits := 0;
  pin := no_update();
  for e: 0..QUEUE-1 do
    queue[e] := no_update();
  end;
  queue_count := 0;
  credits_owed := QUEUE;
  credit := false;
  schedule := no_update();
  broadcast := no_update();
  read_stage := no_update();
  merge_stage := no_update();
  lanes := no_quad();
  transport := no_quad();
  stall := false;
  compare_valid := false;
  collect_valid := false;
  occupancy := 0;
  clear_state := CLEAR_DRAIN;
  sweep_index := 0;
  swept := 0;
  stopped := false;
  idle_phase := false;
end;

ruleset update_choice: 0..UPDATE_CHOICES-1;
        lookup_choice: 0..LOOKUP_CHOICES-1;
        tile_ready: boolean;
        clear_request: boolean do
rule "clk cycle"
  (update_choice = 0 | backend_credits > 0)
  & (lookup_choice = 0 | !stall)
  & (tile_ready | !ALWAYS_READY)
  & (!stopped | (update_choice = 0 & lookup_choice = 0 & tile_ready & !clear_request))
==>
var
  incoming: update_t;
  new_quad: quad_t;
  hold: boolean;
  pop: boolean;
  head: update_t;
  next_quad: quad_t;
  in_flight: 0..CAPACITY + 6;
  stall_next: boolean;
  issue: boolean;
  send: boolean;
  drain_done: boolean;
  write_pending: boolean;
  next_slice: array [bank_t] of slice_t;
  sources: 0..4;
  base: word_t;
  lookups: boolean;
begin
  incoming := decode_update(update_choice);
  new_quad := decode_quad(lookup_choice);

  -- Checks on the bank edges of this cycle
  for b: bank_t do
    if slice[b].access = ACCESS_LOOKUP then
      assert swept = 0 | swept = WORDS "lookup sees a partly cleared bank";
      assert !overdue(b, slice[b].index) "lookup misses an update accepted 4 or more cycles before";
    end;
  end;

  -- The write stage of this cycle, before the slices load
  write_pending := exists b: bank_t do slice[b].access = ACCESS_UPDATE_WRITE endexists;

  -- Queue hold and issue: only the sweep holds the queue
  hold := clear_state = CLEAR_SWEEP;
  head := queue[0];
  pop := false;
  if queue_count > 0 & !hold then
    if head.drop then
      pop := true;
    elsif !(broadcast.valid & broadcast.bank = head.bank) then
      pop := true;
    end;
  end;

  -- Stall causes for the quad in transport next cycle
  if stall then
    next_quad := transport;
  else
    next_quad := lanes;
  end;
  in_flight := occupancy;
  if compare_valid then in_flight := in_flight + 1; end;
  if collect_valid then in_flight := in_flight + 1; end;
  for b: bank_t do
    if slice[b].access = ACCESS_LOOKUP then in_flight := in_flight + 1; end;
  end;
  if transport.valid then in_flight := in_flight + 1; end;
  if !stall & lanes.valid then in_flight := in_flight + 1; end;
  stall_next := clear_state != CLEAR_IDLE;
  if next_quad.valid then
    if conflict(next_quad) | hazard(next_quad) | in_flight > CAPACITY then
      stall_next := true;
    end;
  end;
  issue := transport.valid & !stall;

  -- Slice input registers: one source per bank edge
  for b: bank_t do
    undefine next_slice[b];
    next_slice[b].access := ACCESS_NONE;
    sources := 0;
    if broadcast.valid & broadcast.bank = b then
      next_slice[b].access := ACCESS_UPDATE_READ;
      next_slice[b].index := broadcast.index;
      sources := sources + 1;
    end;
    if merge_stage.valid & merge_stage.bank = b then
      -- forwarding of this slice's own write into the following merge
      if slice[b].access = ACCESS_UPDATE_WRITE & slice[b].index = merge_stage.index then
        base := slice[b].data;
      else
        base := read_data[b];
      end;
      next_slice[b].access := ACCESS_UPDATE_WRITE;
      next_slice[b].index := merge_stage.index;
      next_slice[b].data := merged(base, merge_stage);
      sources := sources + 1;
    end;
    if clear_state = CLEAR_SWEEP then
      next_slice[b].access := ACCESS_SWEEP;
      next_slice[b].index := sweep_index;
      next_slice[b].data := invalid_word();
      sources := sources + 1;
    end;
    if issue & transport.bank = b then
      assert sources = 0 "lookup and update on one bank edge";
      next_slice[b].access := ACCESS_LOOKUP;
      next_slice[b].index := transport.index;
    end;
    assert sources <= 1 "two update accesses on one bank edge";
  end;

  -- Banks
  lookups := false;
  for b: bank_t do
    switch slice[b].access
    case ACCESS_UPDATE_READ:
      read_data[b] := memory[b][slice[b].index];
    case ACCESS_UPDATE_WRITE, ACCESS_SWEEP:
      memory[b][slice[b].index] := slice[b].data;
      read_data[b] := invalid_word();
      if slice[b].access = ACCESS_SWEEP & b = 0 then
        swept := swept + 1;
      end;
    case ACCESS_LOOKUP:
      read_data[b] := invalid_word();
      lookups := true;
    else
      read_data[b] := invalid_word();
    end;
    slice[b] := next_slice[b];
  end;

  -- Update stages
  drain_done := !pin.valid & queue_count = 0 & !schedule.valid & !broadcast.valid
              & !read_stage.valid & !merge_stage.valid & !write_pending;
  merge_stage := read_stage;
  read_stage := broadcast;
  broadcast := schedule;
  if broadcast.valid then
    broadcast.age := older(broadcast.age);
  end;
  if pop & !head.drop then
    schedule := head;
    schedule.age := older(head.age);
  else
    schedule := no_update();
  end;

  -- Credits
  send := (credits_owed > 0 | pop) & clear_state = CLEAR_IDLE;
  if pop & !send then
    credits_owed := credits_owed + 1;
  elsif !pop & send then
    credits_owed := credits_owed - 1;
  end;
  if incoming.valid then
    backend_credits := backend_credits - 1;
  end;
  if credit then
    assert backend_credits < QUEUE "credit beyond the backend's count";
    backend_credits := backend_credits + 1;
  end;
  credit := send;

  -- Sweep start: every update accepted so far has been written, so all of
  -- them are erased; this cycle's arrival applies after the sweep
  if clear_state = CLEAR_DRAIN & drain_done then
    for b: bank_t do
      for i: index_t do
        reference[b][i] := invalid_word();
      end;
    end;
  end;
  if incoming.valid & !incoming.drop then
    reference[incoming.bank][incoming.index] :=
      merged(reference[incoming.bank][incoming.index], incoming);
  end;

  -- Queue
  if pop then
    for e: 0..QUEUE-1 do
      if e < QUEUE - 1 then
        queue[e] := queue[e + 1];
      end;
    end;
    queue[QUEUE-1] := no_update();
    queue_count := queue_count - 1;
  end;
  for e: 0..QUEUE-1 do
    if e < queue_count then
      queue[e].age := older(queue[e].age);
    end;
  end;
  if pin.valid then
    assert queue_count < QUEUE "update arrived without a credit";
    queue[queue_count] := pin;
    queue[queue_count].age := older(pin.age);
    queue_count := queue_count + 1;
  end;
  pin := incoming;

  -- Clear engine
  switch clear_state
  case CLEAR_IDLE:
    if clear_request then
      clear_state := CLEAR_DRAIN;
      swept := 0;
    end;
  case CLEAR_DRAIN:
    if drain_done then
      clear_state := CLEAR_SWEEP;
      sweep_index := 0;
    end;
  case CLEAR_SWEEP:
    if sweep_index = WORDS - 1 then
      clear_state := CLEAR_IDLE;
      sweep_index := 0;
    else
      sweep_index := sweep_index + 1;
    end;
  end;

  -- Lookup stages and the output
  if collect_valid then
    assert occupancy < CAPACITY "output FIFO overflow";
    occupancy := occupancy + 1;
  end;
  if tile_ready & occupancy > 0 then
    occupancy := occupancy - 1;
  end;
  collect_valid := compare_valid;
  compare_valid := lookups;
  if !stall then
    transport := lanes;
    lanes := new_quad;
  end;
  stall := stall_next;
end;
end;

invariant "credit conservation"
  backend_credits + queue_count + credits_owed
  + (pin.valid ? 1 : 0) + (credit ? 1 : 0) = QUEUE;

invariant "every written word holds its updates in order"
  clear_state = CLEAR_IDLE ->
  forall b: bank_t do forall i: index_t do
    pending(b, i) | same_word(memory[b][i], reference[b][i])
  end end;

function drained(): boolean;
begin
  return clear_state = CLEAR_IDLE & backend_credits = QUEUE & !lanes.valid
    & !transport.valid & !compare_valid & !collect_valid & occupancy = 0
    & !schedule.valid & !broadcast.valid & !read_stage.valid & !merge_stage.valid
    & forall b: bank_t do slice[b].access = ACCESS_NONE end;
end;

-- Deadlock: once the inputs stop, with tile_ready high, every state must
-- move on until the pipeline has drained. A state that only steps to itself
-- is reported by the checker's stuttering deadlock detection.
rule "inputs stop"
  !stopped
==>
begin
  stopped := true;
end;

rule "drained and stopped"
  stopped & drained()
==>
begin
  idle_phase := !idle_phase;
end;
