-- every unit steps on its own rule, so a message may wait any number of
-- cycles; passes after INDEX keep their order at every stage

const
  KEYS: 2;
  VALUES: 2;
  SLOTS: 2;
  STASH_DEPTH: 1;
  START_LEVEL: 0;
  MAX_LEVEL: 1;
  BUCKETS: 2;
  IN_FLIGHT: 2;
  PASSES: 4;
  CHANNEL: 3;

  ISSUED: 0;
  READ_DONE: 1;
  COMPARED: 2;
  DECIDED: 3;

  -- delete of the buffered bucket: 0 frozen (memory copy only), 1 eco
  DELETE_MODE: 1;

  -- 0 as planned; 1 the mover asks for its next read before its last write
  -- has landed; 2 INDEX frees a bucket when the writer leaves DECIDE rather
  -- than when its write has landed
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
  pass_index_t: 0..PASSES-1;
  pass_count_t: 0..PASSES;
  channel_index_t: 0..CHANNEL-1;
  channel_count_t: 0..CHANNEL;

  opcode_t: enum { LOOKUP, INSERT, UPDATE, DELETE };
  kind_t: enum { EMPTY, OPERATION, MOVER_READ, MOVER_WRITE_LOW, MOVER_WRITE_HIGH };
  status_t: enum { MISS, HIT, INSERTED, EXISTING, UPDATED, DELETED, FULL };
  place_t: enum { NOWHERE, IN_SLOT, IN_STASH };
  step_t: 0..3;

  mover_state_t: enum { MOVER_IDLE, WAIT_READ_GRANT, WAIT_LOADED, LOADED,
                        WAIT_WRITE_GRANT, WAIT_WRITTEN_LOW, WAIT_WRITTEN_HIGH };
  request_t: enum { NO_REQUEST, READ_REQUEST, WRITE_REQUEST };
  message_kind_t: enum { GRANTED_READ, GRANTED_WRITE, BUFFER_LOADED,
                         WRITTEN_LOW, WRITTEN_HIGH, RELEASE };

  message_t: record
    kind: message_kind_t;
    bucket: bucket_t;
  end;

  channel_t: record
    count: channel_count_t;
    entry: array[channel_index_t] of message_t;
  end;

  entry_t: record
    valid: boolean;
    key: key_t;
    value: value_t;
  end;

  word_t: record
    slot: array[slot_t] of entry_t;
    split_level: level_t;
  end;

  pass_t: record
    kind: kind_t;
    step: step_t;
    op: opcode_t;
    key: key_t;
    value: value_t;
    seq: seq_t;
    expect_status: status_t;
    expect_value: value_t;
    bucket: bucket_t;
    index_level: level_t;
    use_buffer: boolean;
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

  -- INDEX
  level: level_t;
  split: bucket_t;
  held: array[bucket_t] of boolean;
  window: boolean;
  request: request_t;
  queue: array[queue_t] of pass_t;
  queued: count_t;

  -- passes after INDEX, oldest first
  pipe: array[pass_index_t] of pass_t;
  passes: pass_count_t;

  -- datapath
  memory: array[bucket_t] of word_t;
  stash: array[stash_t] of entry_t;
  buffer: word_t;
  buffer_loaded: boolean;

  -- mover
  mover: mover_state_t;

  -- channels
  to_index: channel_t;
  to_mover: channel_t;

  reference: array[key_t] of reference_t;
  in_flight: count_t;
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

function is_writer(p: pass_t): boolean;
begin
  return (p.kind = OPERATION & p.op != LOOKUP)
       | p.kind = MOVER_WRITE_LOW | p.kind = MOVER_WRITE_HIGH;
end;

-- channels

procedure send(var c: channel_t; kind: message_kind_t; b: bucket_t);
begin
  assert c.count < CHANNEL "message: channel overflow";
  c.entry[c.count].kind := kind;
  c.entry[c.count].bucket := b;
  c.count := c.count + 1;
end;

procedure take(var c: channel_t);
begin
  for i: 0..CHANNEL-2 do
    c.entry[i] := c.entry[i + 1];
  end;
  undefine c.entry[CHANNEL-1];
  c.count := c.count - 1;
end;

-- reference and checks

function same_value(a: value_t; b: value_t): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  end;
  return a = b;
end;

function at_rest(): boolean;
begin
  return in_flight = 0 & passes = 0 & to_index.count = 0 & to_mover.count = 0
       & (mover = MOVER_IDLE | mover = WAIT_READ_GRANT | mover = LOADED
          | mover = WAIT_WRITE_GRANT);
end;

function view(b: bucket_t): word_t;
begin
  if window & buffer_loaded & b = split then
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
var count: 0..PASSES;
begin
  for b: bucket_t do
    count := 0;
    for i: pass_index_t do
      if i < passes & is_writer(pipe[i]) then
        if pipe[i].bucket = b then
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

-- datapath steps

procedure compare(var p: pass_t);
var source: word_t;
begin
  if p.use_buffer then
    assert buffer_loaded "message: buffer searched before the read pass loaded it";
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
  if p.use_buffer | p.op = LOOKUP then
    undefine p.word;
  end;
  undefine p.index_level;
end;

procedure write_buffer(s: slot_t; e: entry_t);
begin
  assert window "ownership: buffer written only while it is the current copy";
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
  undefine p.result;
  undefine write_slot;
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
  end;

  undefine p.place;
  undefine p.slot;
  undefine p.stash_entry;
  undefine p.free_slot;
  undefine p.found_value;
  undefine p.use_buffer;
  undefine p.value;
  undefine p.key;
  if p.memory_write then
    p.slot := write_slot;
  else
    undefine p.word;
  end;
end;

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

procedure respond(p: pass_t);
begin
  assert p.seq = 0 "order: responses leave in issue order";
  for q: queue_t do
    if queue[q].kind = OPERATION then
      queue[q].seq := queue[q].seq - 1;
    end;
  end;
  for i: pass_index_t do
    if pipe[i].kind = OPERATION then
      if pipe[i].seq > 0 then
        pipe[i].seq := pipe[i].seq - 1;
      end;
    end;
  end;
  if p.status != p.expect_status | !same_value(p.result, p.expect_value) then
    data_error := true;
  end;
  in_flight := in_flight - 1;
end;

-- a pass moves to its next step once every older pass has made that step
function may_step(i: pass_index_t): boolean;
begin
  if i >= passes then
    return false;
  end;
  if pipe[i].step = DECIDED then
    return i = 0;
  end;
  if i = 0 then
    return true;
  end;
  return pipe[i - 1].step > pipe[i].step;
end;

function op_ready(): boolean;
var b: bucket_t;
begin
  if queued = 0 | passes = PASSES then
    return false;
  end;
  b := bucket_of(hash[queue[0].key]);
  return !held[b];
end;

function mover_ready(): boolean;
begin
  if passes + 2 > PASSES then
    return false;
  end;
  switch request
  case READ_REQUEST:
    return !held[split];
  case WRITE_REQUEST:
    return !held[split] & !held[split + power(level)];
  else
    return false;
  end;
end;

procedure append(p: pass_t);
begin
  pipe[passes] := p;
  passes := passes + 1;
end;

-- after the post-reset clear; the hashes are chosen first

startstate "cleared"
begin
  undefine hash;
  level := START_LEVEL;
  split := 0;
  for b: bucket_t do
    held[b] := false;
    undefine memory[b];
    for s: slot_t do
      memory[b].slot[s].valid := false;
    end;
    memory[b].split_level := START_LEVEL;
  end;
  window := false;
  request := NO_REQUEST;
  for q: queue_t do
    make_empty(queue[q]);
  end;
  queued := 0;
  for i: pass_index_t do
    make_empty(pipe[i]);
  end;
  passes := 0;
  for j: stash_t do
    undefine stash[j];
    stash[j].valid := false;
  end;
  undefine buffer;
  buffer_loaded := false;
  mover := MOVER_IDLE;
  undefine to_index;
  to_index.count := 0;
  undefine to_mover;
  to_mover.count := 0;
  for k: key_t do
    undefine reference[k];
    reference[k].present := false;
  end;
  in_flight := 0;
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

-- acceptance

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

  queue[queued] := p;
  queued := queued + 1;
  in_flight := in_flight + 1;
end;
end;

-- mover requests and reports

rule "mover asks for its read"
  hashes_chosen() & mover = MOVER_IDLE & level < MAX_LEVEL
==>
begin
  mover := WAIT_READ_GRANT;
  request := READ_REQUEST;
end;

rule "mover asks for its writes"
  mover = LOADED
==>
begin
  mover := WAIT_WRITE_GRANT;
  request := WRITE_REQUEST;
end;

rule "mover receives"
  to_mover.count > 0
==>
var m: message_t;
begin
  m := to_mover.entry[0];
  take(to_mover);
  switch m.kind
  case GRANTED_READ:
    assert mover = WAIT_READ_GRANT "message: mover got an unexpected read grant";
    mover := WAIT_LOADED;
  case BUFFER_LOADED:
    assert mover = WAIT_LOADED "message: mover got an unexpected buffer load";
    mover := LOADED;
  case GRANTED_WRITE:
    assert mover = WAIT_WRITE_GRANT "message: mover got an unexpected write grant";
    mover := WAIT_WRITTEN_LOW;
  case WRITTEN_LOW:
    assert mover = WAIT_WRITTEN_LOW "message: mover got an unexpected low write";
    mover := WAIT_WRITTEN_HIGH;
  case WRITTEN_HIGH:
    assert mover = WAIT_WRITTEN_HIGH "message: mover got an unexpected high write";
    mover := MOVER_IDLE;
  else
    error "message: mover got a message meant for INDEX";
  end;
  if FAULT = 1 & mover = WAIT_WRITTEN_HIGH then
    mover := MOVER_IDLE;
  end;
end;

-- hold releases from WRITE

rule "index receives"
  to_index.count > 0
==>
var m: message_t;
begin
  m := to_index.entry[0];
  take(to_index);
  assert m.kind = RELEASE "message: INDEX got a message meant for the mover";
  assert held[m.bucket] "message: INDEX got a release of a bucket that nobody holds";
  held[m.bucket] := false;
end;

rule "index issues an operation"
  hashes_chosen() & op_ready()
==>
var
  p: pass_t;
  b: bucket_t;
begin
  b := bucket_of(hash[queue[0].key]);
  p := queue[0];
  p.step := ISSUED;
  p.bucket := b;
  p.index_level := level_of(hash[p.key]);
  p.use_buffer := window & b = split & (p.op != DELETE | DELETE_MODE = 1);
  if is_writer(p) then
    held[b] := true;
  end;
  for q: 0..IN_FLIGHT-2 do
    queue[q] := queue[q + 1];
  end;
  make_empty(queue[IN_FLIGHT-1]);
  queued := queued - 1;
  append(p);
end;

-- the two write passes leave INDEX back to back, and P advances with the
-- second
rule "index issues a mover pass"
  mover_ready()
==>
var p: pass_t;
begin
  make_empty(p);
  p.step := ISSUED;
  if request = READ_REQUEST then
    p.kind := MOVER_READ;
    p.bucket := split;
    p.index_level := level;
    append(p);
    window := true;
    send(to_mover, GRANTED_READ, split);
  else
    p.kind := MOVER_WRITE_LOW;
    p.bucket := split;
    p.index_level := level;
    append(p);
    held[split] := true;
    window := false;
    p.kind := MOVER_WRITE_HIGH;
    p.bucket := split + power(level);
    append(p);
    held[split + power(level)] := true;
    if split + 1 = power(level) then
      split := 0;
      level := level + 1;
    else
      split := split + 1;
    end;
    send(to_mover, GRANTED_WRITE, p.bucket);
  end;
  request := NO_REQUEST;
end;

-- the pipeline after INDEX

ruleset i: pass_index_t do
rule "pass steps"
  may_step(i)
==>
var p: pass_t;
begin
  p := pipe[i];
  switch p.step
  case ISSUED:
    if p.kind = OPERATION | p.kind = MOVER_READ then
      p.word := memory[p.bucket];
      if p.kind = OPERATION & p.use_buffer then
        undefine p.word;
      end;
    end;
    p.step := READ_DONE;
    pipe[i] := p;

  case READ_DONE:
    if p.kind = OPERATION then
      compare(p);
    elsif p.kind = MOVER_READ then
      buffer := p.word;
      buffer_loaded := true;
      undefine p.word;
      send(to_mover, BUFFER_LOADED, p.bucket);
    end;
    p.step := COMPARED;
    pipe[i] := p;

  case COMPARED:
    if p.kind = OPERATION then
      decide(p);
    end;
    if FAULT = 2 & is_writer(p) & p.kind = OPERATION then
      send(to_index, RELEASE, p.bucket);
    end;
    p.step := DECIDED;
    pipe[i] := p;

  case DECIDED:
    -- WRITE and RETURN
    switch p.kind
    case OPERATION:
      if p.memory_write then
        write_memory(p);
      end;
      if is_writer(p) & FAULT != 2 then
        send(to_index, RELEASE, p.bucket);
      end;
      respond(p);
    case MOVER_WRITE_LOW:
      split_half(memory[p.bucket], p.index_level, 0);
      send(to_index, RELEASE, p.bucket);
      send(to_mover, WRITTEN_LOW, p.bucket);
    case MOVER_WRITE_HIGH:
      split_half(memory[p.bucket], p.index_level, 1);
      send(to_index, RELEASE, p.bucket);
      send(to_mover, WRITTEN_HIGH, p.bucket);
      undefine buffer;
      buffer_loaded := false;
    end;
    for j: 0..PASSES-2 do
      pipe[j] := pipe[j + 1];
    end;
    make_empty(pipe[PASSES-1]);
    passes := passes - 1;
  end;
end;
end;

invariant "ownership: one writer per bucket"
  one_writer_per_bucket();

invariant "data: results and table agree with the reference"
  !data_error & (at_rest() -> table_matches());

liveness "deadlock: every accepted operation completes"
  in_flight = 0;

liveness "deadlock: the mover finishes its split"
  mover = MOVER_IDLE;
