-- a writer writes the macros on the edge that leaves DECIDE, which is also
-- the edge that loads RETURN, so WRITE has no register of its own here

const
  KEYS: 2;
  VALUES: 2;
  SLOTS: 2;
  STASH_DEPTH: 1;
  START_LEVEL: 1;
  MAX_LEVEL: 2;
  BUCKETS: 4;
  IN_FLIGHT: 2;

  -- delete of the buffered bucket: 0 frozen (memory copy only), 1 eco (acts
  -- on the buffer like the other operations), 2 clears the buffer too but
  -- takes its status from the memory copy
  DELETE_MODE: 1;

  -- 1 operations of P and the first write pass wait until the read pass has
  -- loaded the buffer; 0 they do not
  LOAD_HOLD: 1;

  -- 0 no INSERT or UPDATE acts on the buffer, to find the frozen loss of an
  -- entry that was in the memory copy before the split
  WINDOW_WRITERS: 1;

  -- 0 the design as planned; 1 to 7 each break one rule so that the check
  -- guarding it is seen to fail
  FAULT: 0;

type
  key_t: scalarset(KEYS);
  value_t: 1..VALUES;
  hash_t: 0..BUCKETS-1;
  bucket_t: 0..BUCKETS-1;
  level_t: START_LEVEL..MAX_LEVEL;
  slot_t: 0..SLOTS-1;
  stash_t: 0..STASH_DEPTH-1;
  seq_t: 0..IN_FLIGHT-1;
  count_t: 0..IN_FLIGHT;
  queue_t: 0..IN_FLIGHT-1;
  edge_t: 1..4;

  opcode_t: enum { LOOKUP, INSERT, UPDATE, DELETE };
  kind_t: enum { EMPTY, OPERATION, MOVER_READ, MOVER_WRITE_LOW, MOVER_WRITE_HIGH };
  status_t: enum { MISS, HIT, INSERTED, EXISTING, UPDATED, DELETED, FULL };
  place_t: enum { NOWHERE, IN_SLOT, IN_STASH };
  phase_t: enum { IDLE, WANT_READ, WINDOW, WRITE_HIGH_NEXT, DRAIN };
  stage_t: enum { ADDRESS, READ, COMPARE, DECIDE };

  entry_t: record
    valid: boolean;
    key: key_t;
    value: value_t;
  end;

  word_t: record
    slot: array[slot_t] of entry_t;
    split_level: level_t;
  end;

  -- kind EMPTY leaves every other field undefined
  pass_t: record
    kind: kind_t;
    op: opcode_t;
    key: key_t;
    value: value_t;
    seq: seq_t;
    expect_status: status_t;
    expect_value: value_t;
    bucket: bucket_t;
    index_level: level_t;
    use_buffer: boolean;
    clear_buffer: boolean;
    buffer_slot: slot_t;
    word: word_t;
    place: place_t;
    slot: slot_t;
    stash_entry: stash_t;
    free_slot: boolean;
    found_value: value_t;
    status: status_t;
    result: value_t;
    memory_write: boolean;
  end;

  reference_t: record
    present: boolean;
    value: value_t;
  end;

var
  hash: array[key_t] of hash_t;
  level: level_t;
  split: bucket_t;
  memory: array[bucket_t] of word_t;
  stash: array[stash_t] of entry_t;
  buffer: word_t;
  phase: phase_t;
  stage: array[stage_t] of pass_t;
  reserved: array[edge_t] of boolean;
  queue: array[queue_t] of pass_t;
  queued: count_t;
  in_flight: count_t;
  reference: array[key_t] of reference_t;
  data_error: boolean;

-- index arithmetic

function power(exponent: 0..MAX_LEVEL+1): 1..2*BUCKETS;
var result: 1..2*BUCKETS;
begin
  result := 1;
  for i: 1..MAX_LEVEL+1 do
    if i <= exponent then
      result := result * 2;
    end;
  end;
  return result;
end;

function bucket_of(h: hash_t): bucket_t;
var low: 0..BUCKETS-1;
begin
  low := h % power(level);
  if low < split then
    return h % power(level + 1);
  end;
  return low;
end;

function level_of(h: hash_t): level_t;
begin
  if h % power(level) < split then
    return level + 1;
  end;
  return level;
end;

function hash_bit(h: hash_t; bit: level_t): 0..1;
begin
  return (h / power(bit)) % 2;
end;

function bucket_in_use(b: bucket_t): boolean;
begin
  return b < power(level) + split;
end;

-- pass classes

function is_writer(p: pass_t): boolean;
begin
  return (p.kind = OPERATION & p.op != LOOKUP)
       | p.kind = MOVER_WRITE_LOW | p.kind = MOVER_WRITE_HIGH;
end;

-- an operation on the buffer leaves the macros alone
function reads_memory(p: pass_t): boolean;
begin
  return (p.kind = OPERATION & !p.use_buffer) | p.kind = MOVER_READ;
end;

function writes_memory(p: pass_t): boolean;
begin
  return (p.kind = OPERATION & p.op != LOOKUP & !p.use_buffer)
       | p.kind = MOVER_WRITE_LOW | p.kind = MOVER_WRITE_HIGH;
end;

function buffer_loading(): boolean;
begin
  return stage[ADDRESS].kind = MOVER_READ | stage[READ].kind = MOVER_READ;
end;

-- a write pass of the mover holds its own bucket; the first one also holds
-- the buddy, which the second one writes
function holds(p: pass_t; b: bucket_t; by_lookup: boolean): boolean;
begin
  if (p.kind = MOVER_WRITE_LOW | p.kind = MOVER_WRITE_HIGH) & (FAULT = 7 | FAULT = 2 & by_lookup) then
    return false;
  end;
  if p.kind = OPERATION & p.op != LOOKUP then
    return p.bucket = b;
  elsif p.kind = MOVER_WRITE_LOW then
    return p.bucket = b | p.bucket + power(p.index_level) = b;
  elsif p.kind = MOVER_WRITE_HIGH then
    return p.bucket = b;
  end;
  return false;
end;

-- the writer in DECIDE writes on the coming edge, so it no longer blocks
function held(b: bucket_t; by_lookup: boolean): boolean;
begin
  if FAULT = 6 & phase = WINDOW & b = split then
    return true;
  end;
  if LOAD_HOLD = 1 & phase = WINDOW & b = split & buffer_loading() then
    return true;
  end;
  return holds(stage[ADDRESS], b, by_lookup) | holds(stage[READ], b, by_lookup)
       | holds(stage[COMPARE], b, by_lookup);
end;

function head_bucket(): bucket_t;
begin
  if FAULT = 3 then
    return queue[0].bucket;
  end;
  return bucket_of(hash[queue[0].key]);
end;

function head_uses_buffer(b: bucket_t): boolean;
begin
  return phase = WINDOW & b = split & (queue[0].op != DELETE | DELETE_MODE = 1);
end;

function op_ready(): boolean;
var b: bucket_t;
begin
  if queued = 0 then
    return false;
  end;
  b := head_bucket();
  if held(b, queue[0].op = LOOKUP) then
    return false;
  end;
  if reserved[2] & !head_uses_buffer(b) & FAULT != 1 then
    return false;
  end;
  return true;
end;

function mover_ready(): boolean;
begin
  switch phase
  case WANT_READ:
    return (!held(split, false) | FAULT = 4) & (!reserved[2] | FAULT = 1);
  case WINDOW:
    return !held(split, false) & !held(split + power(level), false) & !(LOAD_HOLD = 1 & buffer_loading());
  case WRITE_HIGH_NEXT:
    return true;
  else
    return false;
  end;
end;

-- reference table and checks

function same_value(a: value_t; b: value_t): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  end;
  return a = b;
end;

function at_rest(): boolean;
begin
  return in_flight = 0 & phase != WRITE_HIGH_NEXT & phase != DRAIN
       & forall s: stage_t do stage[s].kind = EMPTY endforall;
end;

-- inside the window the buffer is the current copy of bucket P
function view(b: bucket_t): word_t;
begin
  if phase = WINDOW & b = split then
    return buffer;
  end;
  return memory[b];
end;

function table_matches(): boolean;
var
  word: word_t;
  count: 0..BUCKETS*SLOTS+STASH_DEPTH;
  value: value_t;
begin
  for b: bucket_t do
    word := view(b);
    for s: slot_t do
      if word.slot[s].valid then
        if !bucket_in_use(b) | bucket_of(hash[word.slot[s].key]) != b then
          return false;
        end;
      end;
    end;
  end;
  for k: key_t do
    count := 0;
    undefine value;
    for b: bucket_t do
      word := view(b);
      for s: slot_t do
        if word.slot[s].valid then
          if word.slot[s].key = k then
            count := count + 1;
            value := word.slot[s].value;
          end;
        end;
      end;
    end;
    for j: stash_t do
      if stash[j].valid then
        if stash[j].key = k then
          count := count + 1;
          value := stash[j].value;
        end;
      end;
    end;
    if reference[k].present then
      if count != 1 then
        return false;
      end;
      if value != reference[k].value then
        return false;
      end;
    elsif count != 0 then
      return false;
    end;
  end;
  return true;
end;

function one_writer_per_bucket(): boolean;
var count: 0..4;
begin
  for b: bucket_t do
    count := 0;
    for s: stage_t do
      if stage[s].kind = OPERATION & stage[s].op != LOOKUP then
        if stage[s].bucket = b then
          count := count + 1;
        end;
      elsif stage[s].kind = MOVER_WRITE_LOW | stage[s].kind = MOVER_WRITE_HIGH then
        if stage[s].bucket = b then
          count := count + 1;
        end;
      end;
    end;
    if count > 1 then
      return false;
    end;
  end;
  return true;
end;

procedure make_empty(var p: pass_t);
begin
  undefine p;
  p.kind := EMPTY;
end;

procedure canonical(var w: word_t);
begin
  for s: slot_t do
    if !w.slot[s].valid then
      undefine w.slot[s].key;
      undefine w.slot[s].value;
    end;
  end;
end;

-- half of the buffer that goes to the bucket of the given hash bit
procedure split_half(var w: word_t; bit: level_t; side: 0..1);
begin
  w := buffer;
  for s: slot_t do
    if w.slot[s].valid then
      if hash_bit(hash[w.slot[s].key], bit) != side then
        w.slot[s].valid := false;
      end;
    end;
  end;
  w.split_level := bit + 1;
  canonical(w);
end;

-- pipeline stages

procedure compare(var p: pass_t);
var source: word_t;
begin
  if p.use_buffer then
    source := buffer;
  else
    source := p.word;
  end;
  assert source.split_level = p.index_level "index: split record agrees with the index level";

  p.place := NOWHERE;
  p.free_slot := false;
  for s: slot_t do
    if source.slot[s].valid then
      if source.slot[s].key = p.key then
        assert p.place = NOWHERE "data: key held at most once";
        p.place := IN_SLOT;
        p.slot := s;
        p.found_value := source.slot[s].value;
      end;
    end;
  end;
  for j: stash_t do
    if stash[j].valid then
      if stash[j].key = p.key then
        assert p.place = NOWHERE "data: key held at most once";
        p.place := IN_STASH;
        p.stash_entry := j;
        p.found_value := stash[j].value;
      end;
    end;
  end;
  if p.place = NOWHERE then
    for s: slot_t do
      if !source.slot[s].valid & !p.free_slot then
        p.free_slot := true;
        p.slot := s;
      end;
    end;
  end;

  -- a clear-only delete decides on the memory copy and also clears the
  -- matching buffer entry
  if p.clear_buffer then
    for s: slot_t do
      if buffer.slot[s].valid then
        if buffer.slot[s].key = p.key then
          p.buffer_slot := s;
        end;
      end;
    end;
  end;

  if p.use_buffer | p.op = LOOKUP then
    undefine p.word;
  end;
  undefine p.index_level;
end;

procedure write_buffer(s: slot_t; e: entry_t);
begin
  assert phase = WINDOW "ownership: buffer written only while it is the current copy";
  buffer.slot[s] := e;
  canonical(buffer);
end;

procedure decide(var p: pass_t);
var
  e: entry_t;
  free: boolean;
  j: stash_t;
  write_slot: slot_t;
begin
  p.memory_write := false;
  undefine write_slot;
  undefine p.result;
  switch p.op
  case LOOKUP:
    if p.place = NOWHERE then
      p.status := MISS;
    else
      p.status := HIT;
      p.result := p.found_value;
    end;

  case INSERT:
    if p.place != NOWHERE then
      p.status := EXISTING;
      p.result := p.found_value;
    elsif p.free_slot then
      p.status := INSERTED;
      e.valid := true;
      e.key := p.key;
      e.value := p.value;
      if p.use_buffer then
        write_buffer(p.slot, e);
      else
        p.word.slot[p.slot] := e;
        write_slot := p.slot;
        p.memory_write := true;
      end;
    else
      free := false;
      for i: stash_t do
        if !stash[i].valid & !free then
          free := true;
          j := i;
        end;
      end;
      if free then
        p.status := INSERTED;
        stash[j].valid := true;
        stash[j].key := p.key;
        stash[j].value := p.value;
      else
        p.status := FULL;
      end;
    end;

  case UPDATE:
    if p.place = NOWHERE then
      p.status := MISS;
    else
      p.status := UPDATED;
      p.result := p.found_value;
      if p.place = IN_STASH then
        stash[p.stash_entry].value := p.value;
      else
        e.valid := true;
        e.key := p.key;
        e.value := p.value;
        if p.use_buffer then
          write_buffer(p.slot, e);
        else
          p.word.slot[p.slot] := e;
          write_slot := p.slot;
          p.memory_write := true;
        end;
      end;
    end;

  case DELETE:
    if p.place = NOWHERE then
      p.status := MISS;
    else
      p.status := DELETED;
      p.result := p.found_value;
      if p.place = IN_STASH then
        stash[p.stash_entry].valid := false;
        undefine stash[p.stash_entry].key;
        undefine stash[p.stash_entry].value;
      else
        e.valid := false;
        if p.use_buffer then
          write_buffer(p.slot, e);
        else
          p.word.slot[p.slot] := e;
          canonical(p.word);
          write_slot := p.slot;
          p.memory_write := true;
        end;
      end;
    end;
    if p.clear_buffer then
      if !isundefined(p.buffer_slot) then
        e.valid := false;
        write_buffer(p.buffer_slot, e);
      end;
    end;
  end;

  undefine p.place;
  undefine p.slot;
  undefine p.stash_entry;
  undefine p.free_slot;
  undefine p.found_value;
  undefine p.buffer_slot;
  undefine p.clear_buffer;
  undefine p.value;
  undefine p.key;
  if p.memory_write then
    p.slot := write_slot;
  else
    undefine p.word;
  end;
end;

-- the writer's macro edge: its own slot macro and the whole meta word
procedure write_memory(p: pass_t);
var w: word_t;
begin
  w := memory[p.bucket];
  for i: slot_t do
    w.slot[i].valid := p.word.slot[i].valid;
  end;
  w.slot[p.slot] := p.word.slot[p.slot];
  w.split_level := p.word.split_level;
  for i: slot_t do
    if w.slot[i].valid & isundefined(w.slot[i].key) then
      data_error := true;
      w.slot[i].valid := false;
    end;
  end;
  canonical(w);
  memory[p.bucket] := w;
end;

-- seq counts the older operations still without a response
procedure respond(p: pass_t);
begin
  assert p.seq = 0 "order: responses leave in issue order";
  for q: queue_t do
    if queue[q].kind = OPERATION then
      queue[q].seq := queue[q].seq - 1;
    end;
  end;
  for s: stage_t do
    if stage[s].kind = OPERATION then
      if stage[s].seq > 0 then
        stage[s].seq := stage[s].seq - 1;
      end;
    end;
  end;
  if p.status != p.expect_status | !same_value(p.result, p.expect_value) then
    data_error := true;
  end;
  in_flight := in_flight - 1;
end;

-- after the post-reset clear; the hashes are chosen first

startstate "cleared"
begin
  undefine hash;
  level := START_LEVEL;
  split := 0;
  for b: bucket_t do
    undefine memory[b];
    for s: slot_t do
      memory[b].slot[s].valid := false;
    end;
    memory[b].split_level := START_LEVEL;
  end;
  for j: stash_t do
    undefine stash[j];
    stash[j].valid := false;
  end;
  undefine buffer;
  phase := IDLE;
  for s: stage_t do
    make_empty(stage[s]);
  end;
  for e: edge_t do
    reserved[e] := false;
  end;
  for q: queue_t do
    make_empty(queue[q]);
  end;
  queued := 0;
  in_flight := 0;
  for k: key_t do
    undefine reference[k];
    reference[k].present := false;
  end;
  data_error := false;
end;

function hashes_chosen(): boolean;
begin
  return forall k: key_t do !isundefined(hash[k]) endforall;
end;

ruleset k: key_t; h: hash_t do
rule "choose hash"
  isundefined(hash[k])
==>
begin
  hash[k] := h;
end;
end;

-- acceptance, reference applied in acceptance order

ruleset op: opcode_t; k: key_t; v: value_t do
rule "accept"
  hashes_chosen() & in_flight < IN_FLIGHT & (v = 1 | op = INSERT | op = UPDATE)
==>
var p: pass_t;
begin
  make_empty(p);
  p.kind := OPERATION;
  p.op := op;
  p.key := k;
  if op = INSERT | op = UPDATE then
    p.value := v;
  end;
  p.seq := in_flight;

  switch op
  case LOOKUP:
    if reference[k].present then
      p.expect_status := HIT;
      p.expect_value := reference[k].value;
    else
      p.expect_status := MISS;
    end;
  case INSERT:
    if reference[k].present then
      p.expect_status := EXISTING;
      p.expect_value := reference[k].value;
    else
      p.expect_status := INSERTED;
      reference[k].present := true;
      reference[k].value := v;
    end;
  case UPDATE:
    if reference[k].present then
      p.expect_status := UPDATED;
      p.expect_value := reference[k].value;
      reference[k].value := v;
    else
      p.expect_status := MISS;
    end;
  case DELETE:
    if reference[k].present then
      p.expect_status := DELETED;
      p.expect_value := reference[k].value;
      reference[k].present := false;
      undefine reference[k].value;
    else
      p.expect_status := MISS;
    end;
  end;

  if FAULT = 3 then
    p.bucket := bucket_of(hash[k]);
  end;
  queue[queued] := p;
  queued := queued + 1;
  in_flight := in_flight + 1;
end;
end;

-- the mover starts a split at a free time, which covers every load setting

rule "mover start"
  hashes_chosen() & phase = IDLE & level < MAX_LEVEL
==>
begin
  phase := WANT_READ;
end;

-- one core_clk edge; choice 1 lets the mover take INDEX from a ready operation

ruleset choice: 0..1 do
rule "clock edge"
  hashes_chosen() & (choice = 0 | (op_ready() & mover_ready() & phase != WRITE_HIGH_NEXT))
==>
var
  old: array[stage_t] of pass_t;
  read_word: word_t;
  next: pass_t;
  issue_op: boolean;
  issue_mover: boolean;
  window: boolean;
  b: bucket_t;
begin
  -- INDEX decides from the state before the edge
  issue_op := false;
  issue_mover := false;
  if phase = WRITE_HIGH_NEXT then
    issue_mover := true;
  elsif choice = 1 then
    issue_mover := true;
  elsif op_ready() then
    issue_op := true;
  elsif mover_ready() then
    issue_mover := true;
  end;
  if issue_op then
    b := head_bucket();
  end;

  -- macro edge
  assert !(reads_memory(stage[ADDRESS]) & writes_memory(stage[DECIDE])) "ownership: no read and write on one macro edge";
  assert reserved[1] = writes_memory(stage[DECIDE]) "ownership: write edges match the reservations";
  undefine read_word;
  if reads_memory(stage[ADDRESS]) then
    read_word := memory[stage[ADDRESS].bucket];
  end;
  old := stage;

  -- WRITE and RETURN
  switch old[DECIDE].kind
  case OPERATION:
    if old[DECIDE].memory_write then
      write_memory(old[DECIDE]);
    end;
    respond(old[DECIDE]);
    old := stage;
  case MOVER_WRITE_LOW:
    split_half(memory[old[DECIDE].bucket], old[DECIDE].index_level, 0);
  case MOVER_WRITE_HIGH:
    split_half(memory[old[DECIDE].bucket], old[DECIDE].index_level, 1);
    phase := IDLE;
    undefine buffer;
  end;

  -- COMPARE sees the stash and buffer as the last edge left them
  next := old[READ];
  if next.kind = OPERATION then
    compare(next);
  end;

  -- DECIDE
  stage[DECIDE] := old[COMPARE];
  if stage[DECIDE].kind = OPERATION then
    decide(stage[DECIDE]);
  end;

  -- the read pass loads the buffer in its COMPARE edge
  if next.kind = MOVER_READ then
    assert phase != IDLE & phase != WANT_READ "ownership: buffer loaded only during a split";
    buffer := next.word;
    undefine next.word;
  end;
  if FAULT = 5 & next.kind = OPERATION & next.op = LOOKUP & next.place = IN_SLOT then
    next.status := HIT;
    next.result := next.found_value;
    respond(next);
    old[ADDRESS] := stage[ADDRESS];
    make_empty(next);
  end;
  stage[COMPARE] := next;

  -- READ
  next := old[ADDRESS];
  if reads_memory(next) then
    next.word := read_word;
    if next.kind = OPERATION & next.use_buffer then
      undefine next.word;
    end;
  end;
  stage[READ] := next;

  -- INDEX
  for e: 1..3 do
    reserved[e] := reserved[e + 1];
  end;
  reserved[4] := false;

  make_empty(next);
  if issue_op then
    next := queue[0];
    next.bucket := b;
    next.index_level := level_of(hash[next.key]);
    window := phase = WINDOW & b = split;
    next.use_buffer := head_uses_buffer(b);
    next.clear_buffer := window & next.op = DELETE & DELETE_MODE = 2;
    for q: 0..IN_FLIGHT-2 do
      queue[q] := queue[q + 1];
    end;
    make_empty(queue[IN_FLIGHT-1]);
    queued := queued - 1;
  elsif issue_mover then
    switch phase
    case WANT_READ:
      next.kind := MOVER_READ;
      next.bucket := split;
      next.index_level := level;
      phase := WINDOW;
    case WINDOW:
      next.kind := MOVER_WRITE_LOW;
      next.bucket := split;
      next.index_level := level;
      phase := WRITE_HIGH_NEXT;
    case WRITE_HIGH_NEXT:
      next.kind := MOVER_WRITE_HIGH;
      next.bucket := split + power(level);
      next.index_level := level;
      phase := DRAIN;
      -- P advances as the last write pass leaves INDEX
      if split + 1 = power(level) then
        split := 0;
        level := level + 1;
      else
        split := split + 1;
      end;
    end;
  end;
  if writes_memory(next) then
    reserved[4] := true;
  end;
  stage[ADDRESS] := next;
end;
end;

invariant "ownership: one writer per bucket"
  one_writer_per_bucket();

invariant "data: results and table agree with the reference"
  !data_error & (at_rest() -> table_matches());

liveness "deadlock: every accepted operation completes"
  in_flight = 0;

liveness "deadlock: the mover finishes its split"
  phase = IDLE;

assume "no INSERT or UPDATE acts on the buffer"
  WINDOW_WRITERS = 1
  | !(stage[ADDRESS].kind = OPERATION & stage[ADDRESS].use_buffer
      & (stage[ADDRESS].op = INSERT | stage[ADDRESS].op = UPDATE));
