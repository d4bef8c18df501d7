-- One set of one bank, clocked cycle by cycle through the pipeline, the drain and the export queue.

const
  KEYS: 4;                  -- four keys of one set, so that one spills
  UPDATE_CAP: 2;            -- updates of one key in one interval
  INTERVAL_UPDATES: 5;      -- updates in one interval
  COUNT_MAX: 4;             -- room for a count taken twice
  TAGS: 2;                  -- closing and opening interval
  MARKS_OPEN: 1;            -- marks issued ahead of their bank-done
  QUEUE_DEPTH: 1;           -- the input register; credit return is in the protocol model
  BUFFER_DEPTH: 2;          -- one entry per way covers the single set
  EXPORT_DEPTH: 4;
  ACCESS_SLOTS: 3;          -- S, X and W full, one slot left to the drain
  DRAIN_SLOTS: 1;
  HOLD_MATCHED_ENTRY: true; -- keep a write-buffer entry that the dequeued key matched

type
  key_t: 0..KEYS;           -- 0 is a free entry
  count_t: 0..COUNT_MAX;
  balance_t: -COUNT_MAX..COUNT_MAX;
  tag_t: 0..TAGS-1;
  way_t: 0..1;

  op_t: enum { OP_NONE, OP_UPDATE, OP_QUERY, OP_MARK };
  source_t: enum { SRC_NONE, SRC_PREV, SRC_PREV2, SRC_BASE, SRC_NEW, SRC_SPILL, SRC_MISS };
  dest_t: enum { DEST_NONE, DEST_WAY0, DEST_WAY1, DEST_CAM, DEST_SPILL };
  beat_t: enum { BEAT_NONE, BEAT_ACCESS, BEAT_DRAIN, BEAT_DONE };

  entry_t: record
    key: key_t;
    count: count_t;
  end;

  access_t: record
    op: op_t;
    key: key_t;
    tag: tag_t;               -- interval of the table it must reach
    expect: count_t;          -- query: updates of its key ahead of it, unless the key spills
    read: boolean;            -- SRAM read issued at D
    after_spill: boolean;     -- D matched a spilled access
    source: source_t;
    dest: dest_t;
    base: count_t;
    result: count_t;
  end;

  buffer_entry_t: record
    valid: boolean;
    way: way_t;
    key: key_t;
    count: count_t;
  end;

  table_t: record
    way: array [way_t] of entry_t;
    cam: entry_t;
    cam_taken: boolean;       -- CAM free mask, set at the decision
    tag: tag_t;
  end;

var
  -- DESIGN STATE
  input_queue: array [0..QUEUE_DEPTH-1] of access_t;
  input_count: 0..QUEUE_DEPTH;
  s_stage: access_t;
  x_stage: access_t;
  w_stage: access_t;          -- result register
  w2_stage: access_t;         -- second-previous result
  write_buffer: array [0..BUFFER_DEPTH-1] of buffer_entry_t;
  table: table_t;             -- accumulating copy
  drain_left: 0..3;           -- live entries of the retired copy
  draining: boolean;
  mark_waiting: boolean;
  mark_tag: tag_t;
  export_queue: array [0..EXPORT_DEPTH-1] of beat_t;
  export_count: 0..EXPORT_DEPTH;
  export_reserved: 0..ACCESS_SLOTS;

  -- GHOST STATE
  outstanding: array [tag_t] of array [1..KEYS] of balance_t;
  issue_tag: tag_t;
  marks_open: 0..MARKS_OPEN;
  updates_left: 0..INTERVAL_UPDATES;
  query_left: boolean;

-- HELPERS

procedure clear_access(var a: access_t);
begin
  a.op := OP_NONE;
  a.key := 0;
  a.tag := 0;
  a.expect := 0;
  a.read := false;
  a.after_spill := false;
  a.source := SRC_NONE;
  a.dest := DEST_NONE;
  a.base := 0;
  a.result := 0;
end;

function saturate(v: 0..COUNT_MAX*3): count_t;
begin
  if v > COUNT_MAX then
    return COUNT_MAX;
  end;
  return v;
end;

function is_update_of(a: access_t; k: key_t): boolean;
begin
  return a.op = OP_UPDATE & a.key = k;
end;

function dest_way(w: way_t): dest_t;
begin
  if w = 0 then
    return DEST_WAY0;
  end;
  return DEST_WAY1;
end;

function buffer_index_of_way(w: way_t): -1..BUFFER_DEPTH-1;
begin
  for i: 0..BUFFER_DEPTH-1 do
    if write_buffer[i].valid & write_buffer[i].way = w then
      return i;
    end;
  end;
  return -1;
end;

function buffer_index_of_key(k: key_t): -1..BUFFER_DEPTH-1;
begin
  for i: 0..BUFFER_DEPTH-1 do
    if write_buffer[i].valid & write_buffer[i].key = k then
      return i;
    end;
  end;
  return -1;
end;

function buffer_count(): 0..BUFFER_DEPTH;
var n: 0..BUFFER_DEPTH;
begin
  n := 0;
  for i: 0..BUFFER_DEPTH-1 do
    if write_buffer[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Way content as the read path sees it: a buffered write overrides the SRAM.
function effective_way(w: way_t): entry_t;
var e: entry_t;
    i: -1..BUFFER_DEPTH-1;
begin
  i := buffer_index_of_way(w);
  if i >= 0 then
    e.key := write_buffer[i].key;
    e.count := write_buffer[i].count;
    return e;
  end;
  return table.way[w];
end;

function beats_of(b: beat_t): 0..EXPORT_DEPTH;
var n: 0..EXPORT_DEPTH;
begin
  n := 0;
  for i: 0..EXPORT_DEPTH-1 do
    if i < export_count & export_queue[i] = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function drain_beats(): 0..EXPORT_DEPTH;
begin
  return beats_of(BEAT_DRAIN) + beats_of(BEAT_DONE);
end;

procedure push_beat(b: beat_t);
begin
  assert export_count < EXPORT_DEPTH "export queue overflow";
  export_queue[export_count] := b;
  export_count := export_count + 1;
end;

procedure pop_beat();
begin
  for i: 0..EXPORT_DEPTH-2 do
    export_queue[i] := export_queue[i+1];
  end;
  export_queue[EXPORT_DEPTH-1] := BEAT_NONE;
  export_count := export_count - 1;
end;

function pipeline_empty(): boolean;
begin
  return s_stage.op = OP_NONE & x_stage.op = OP_NONE & w_stage.op = OP_NONE;
end;

function held_in_table(t: tag_t; k: key_t): count_t;
var n: 0..COUNT_MAX*3;
    e: entry_t;
begin
  n := 0;
  if table.tag = t then
    for w: way_t do
      e := effective_way(w);
      if e.key = k then
        n := n + e.count;
      end;
    end;
    if table.cam.key = k then
      n := n + table.cam.count;
    end;
  end;
  return saturate(n);
end;

function pending_updates(t: tag_t; k: key_t): 0..QUEUE_DEPTH+3;
var n: 0..QUEUE_DEPTH+3;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < input_count & is_update_of(input_queue[i], k) & input_queue[i].tag = t then
      n := n + 1;
    end;
  end;
  if is_update_of(s_stage, k) & s_stage.tag = t then n := n + 1; end;
  if is_update_of(x_stage, k) & x_stage.tag = t then n := n + 1; end;
  if is_update_of(w_stage, k) & w_stage.tag = t then n := n + 1; end;
  return n;
end;

function places_of(k: key_t): 0..3;
var n: 0..3;
    e: entry_t;
begin
  n := 0;
  for w: way_t do
    e := effective_way(w);
    if e.key = k then n := n + 1; end;
  end;
  if table.cam.key = k then n := n + 1; end;
  return n;
end;

-- STAGE W

procedure write_back(a: access_t);
var i: -1..BUFFER_DEPTH-1;
    w: way_t;
begin
  if a.op = OP_NONE then
    return;
  end;
  assert a.tag = table.tag "access reaches the table of another interval";

  if a.op = OP_QUERY then
    assert a.result = a.expect | (a.result = 0 & places_of(a.key) = 0)
      "query misses an earlier update of its interval";
    push_beat(BEAT_ACCESS);
    export_reserved := export_reserved - 1;
    return;
  end;

  if a.dest = DEST_SPILL then
    push_beat(BEAT_ACCESS);
    export_reserved := export_reserved - 1;
    outstanding[a.tag][a.key] := outstanding[a.tag][a.key] - a.result;
    return;
  end;

  export_reserved := export_reserved - 1;
  if a.dest = DEST_CAM then
    assert table.cam.key = 0 | table.cam.key = a.key "CAM entry overwritten by another key";
    table.cam.key := a.key;
    table.cam.count := a.result;
    return;
  end;

  if a.dest = DEST_WAY0 then w := 0; else w := 1; end;
  assert table.way[w].key = 0 | table.way[w].key = a.key "way overwritten by another key";
  i := buffer_index_of_way(w);
  if i >= 0 then
    assert write_buffer[i].key = a.key "buffered way overwritten by another key";
    write_buffer[i].count := a.result;
  else
    for j: 0..BUFFER_DEPTH-1 do
      if i < 0 & !write_buffer[j].valid then
        i := j;
      end;
    end;
    assert i >= 0 "write buffer overflow";
    write_buffer[i].valid := true;
    write_buffer[i].way := w;
    write_buffer[i].key := a.key;
    write_buffer[i].count := a.result;
  end;
end;

-- STAGE X

procedure execute(var a: access_t; previous: access_t; second: access_t);
var v: 0..COUNT_MAX*2;
begin
  if a.op = OP_NONE then
    return;
  end;
  switch a.source
  case SRC_PREV:
    v := previous.result;
  case SRC_PREV2:
    v := second.result;
  case SRC_BASE:
    v := a.base;
  else
    v := 0;
  end;
  if a.op = OP_UPDATE then
    v := v + 1;
  end;
  a.result := saturate(v);
  a.base := 0;
end;

-- STAGE S

procedure select_hit(var a: access_t; ahead: access_t; ahead2: access_t);
var i: -1..BUFFER_DEPTH-1;
    e: entry_t;
    free: array [way_t] of boolean;
begin
  if a.op = OP_NONE then
    return;
  end;

  -- forwarding from updates in flight, never from a spill or a query
  if is_update_of(ahead, a.key) & ahead.dest != DEST_SPILL then
    a.source := SRC_PREV;
    if a.op = OP_UPDATE then a.dest := ahead.dest; end;
    return;
  end;
  if is_update_of(ahead2, a.key) & ahead2.dest != DEST_SPILL then
    a.source := SRC_PREV2;
    if a.op = OP_UPDATE then a.dest := ahead2.dest; end;
    return;
  end;

  -- written entries
  i := buffer_index_of_key(a.key);
  if i >= 0 then
    a.source := SRC_BASE;
    a.base := write_buffer[i].count;
    if a.op = OP_UPDATE then a.dest := dest_way(write_buffer[i].way); end;
    return;
  end;
  if table.cam.key = a.key then
    a.source := SRC_BASE;
    a.base := table.cam.count;
    if a.op = OP_UPDATE then a.dest := DEST_CAM; end;
    return;
  end;
  if a.read then
    for w: way_t do
      e := effective_way(w);
      if a.source = SRC_NONE & e.key = a.key then
        a.source := SRC_BASE;
        a.base := e.count;
        if a.op = OP_UPDATE then a.dest := dest_way(w); end;
      end;
    end;
    if a.source != SRC_NONE then
      return;
    end;
  end;

  -- follower of a spill without a read
  if !a.read then
    assert a.after_spill | is_update_of(ahead, a.key) | is_update_of(ahead2, a.key)
      "access without an SRAM read finds no source";
    if a.op = OP_QUERY then
      a.source := SRC_MISS;
    else
      a.source := SRC_SPILL;
      a.dest := DEST_SPILL;
    end;
    return;
  end;

  -- miss
  if a.op = OP_QUERY then
    a.source := SRC_MISS;
    return;
  end;
  for w: way_t do
    e := effective_way(w);
    free[w] := e.key = 0 & ahead.dest != dest_way(w) & ahead2.dest != dest_way(w);
  end;
  a.source := SRC_NEW;
  if free[0] & free[1] then
    a.dest := dest_way(a.key % 2);
  elsif free[0] then
    a.dest := DEST_WAY0;
  elsif free[1] then
    a.dest := DEST_WAY1;
  elsif table.cam.key = 0 & !table.cam_taken then
    a.dest := DEST_CAM;
    table.cam_taken := true;
  else
    a.source := SRC_SPILL;
    a.dest := DEST_SPILL;
  end;
end;

-- DRAIN ENGINE

procedure drain_cycle();
begin
  if !draining | drain_beats() >= DRAIN_SLOTS | export_count + export_reserved >= EXPORT_DEPTH then
    return;
  end;
  if drain_left > 0 then
    push_beat(BEAT_DRAIN);
    drain_left := drain_left - 1;
  else
    push_beat(BEAT_DONE);
    draining := false;
  end;
end;

-- STAGE D

function in_window(k: key_t): boolean;
begin
  return is_update_of(s_stage, k) | is_update_of(x_stage, k) | is_update_of(w_stage, k)
       | buffer_index_of_key(k) >= 0;
end;

function writes_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if s_stage.op = OP_UPDATE then n := n + 1; end;
  if x_stage.op = OP_UPDATE & (x_stage.dest = DEST_WAY0 | x_stage.dest = DEST_WAY1) then n := n + 1; end;
  if w_stage.op = OP_UPDATE & (w_stage.dest = DEST_WAY0 | w_stage.dest = DEST_WAY1) then n := n + 1; end;
  return n;
end;

procedure dequeue(var next: access_t; var read_issued: boolean);
var head: access_t;
    needs_read: boolean;
begin
  clear_access(next);
  read_issued := false;
  if input_count = 0 | mark_waiting then
    return;
  end;
  head := input_queue[0];

  if head.op = OP_MARK then
    if !pipeline_empty() then
      return;
    end;
    mark_waiting := true;
    mark_tag := head.tag;
  else
    if beats_of(BEAT_ACCESS) + export_reserved >= ACCESS_SLOTS
       | export_count + export_reserved >= EXPORT_DEPTH then
      return;
    end;
    needs_read := head.op = OP_QUERY | !in_window(head.key);
    if needs_read & BUFFER_DEPTH - buffer_count() <= writes_in_flight() then
      return;
    end;
    next := head;
    next.read := needs_read;
    next.after_spill := (is_update_of(x_stage, head.key) & x_stage.dest = DEST_SPILL)
                      | (is_update_of(w_stage, head.key) & w_stage.dest = DEST_SPILL);
    read_issued := needs_read;
    export_reserved := export_reserved + 1;
  end;

  for i: 0..QUEUE_DEPTH-1 do
    if i < QUEUE_DEPTH-1 then
      input_queue[i] := input_queue[i+1];
    end;
  end;
  clear_access(input_queue[QUEUE_DEPTH-1]);
  input_count := input_count - 1;
end;

-- MARK AND SWAP

-- The retired copy keeps only its number of live entries, because its content no longer meets the pipeline.
procedure swap_if_ready();
var t: tag_t;
    live: 0..3;
begin
  if !mark_waiting | buffer_count() > 0 | draining then
    return;
  end;
  t := table.tag;
  live := 0;
  for w: way_t do
    if table.way[w].key != 0 then
      live := live + 1;
    end;
  end;
  if table.cam.key != 0 then
    live := live + 1;
  end;
  for k: 1..KEYS do
    assert outstanding[t][k] = held_in_table(t, k) "swap with an update of the closing interval outside the table";
    outstanding[t][k] := 0;
  end;

  for w: way_t do
    table.way[w].key := 0;
    table.way[w].count := 0;
  end;
  table.cam.key := 0;
  table.cam.count := 0;
  table.cam_taken := false;
  table.tag := mark_tag;
  mark_waiting := false;
  mark_tag := 0;
  drain_left := live;
  draining := true;
end;

-- WRITE BUFFER TO SRAM

procedure retire_buffer(read_issued: boolean; dequeued_key: key_t);
begin
  if read_issued then
    return;
  end;
  for i: 0..BUFFER_DEPTH-1 do
    if write_buffer[i].valid & !(HOLD_MATCHED_ENTRY & write_buffer[i].key = dequeued_key) then
      table.way[write_buffer[i].way].key := write_buffer[i].key;
      table.way[write_buffer[i].way].count := write_buffer[i].count;
      write_buffer[i].valid := false;
      write_buffer[i].way := 0;
      write_buffer[i].key := 0;
      write_buffer[i].count := 0;
    end;
  end;
end;

-- ENVIRONMENT

-- Arrival 0 is none, 1..KEYS an update, KEYS+1..2*KEYS a query, 2*KEYS+1 a mark.
function arrival_allowed(arrival: 0..2*KEYS+1): boolean;
begin
  if arrival = 0 then
    return true;
  end;
  if arrival <= KEYS then
    return outstanding[issue_tag][arrival] < UPDATE_CAP & updates_left > 0;
  elsif arrival <= 2*KEYS then
    return query_left;
  end;
  return marks_open < MARKS_OPEN;
end;

procedure arrive(arrival: 0..2*KEYS+1);
var a: access_t;
    k: key_t;
begin
  if arrival = 0 | input_count >= QUEUE_DEPTH then
    return;
  end;
  clear_access(a);
  if arrival <= KEYS then
    k := arrival;
    a.op := OP_UPDATE;
    a.key := k;
    a.tag := issue_tag;
    outstanding[issue_tag][k] := outstanding[issue_tag][k] + 1;
    updates_left := updates_left - 1;
  elsif arrival <= 2*KEYS then
    k := arrival - KEYS;
    a.op := OP_QUERY;
    a.key := k;
    a.tag := issue_tag;
    a.expect := outstanding[issue_tag][k];
    query_left := false;
  else
    issue_tag := (issue_tag + 1) % TAGS;
    a.op := OP_MARK;
    a.tag := issue_tag;
    marks_open := marks_open + 1;
    updates_left := INTERVAL_UPDATES;
    query_left := true;
  end;
  input_queue[input_count] := a;
  input_count := input_count + 1;
end;

-- START

startstate "reset"
begin
  for i: 0..QUEUE_DEPTH-1 do
    clear_access(input_queue[i]);
  end;
  input_count := 0;
  clear_access(s_stage);
  clear_access(x_stage);
  clear_access(w_stage);
  clear_access(w2_stage);
  for i: 0..BUFFER_DEPTH-1 do
    write_buffer[i].valid := false;
    write_buffer[i].way := 0;
    write_buffer[i].key := 0;
    write_buffer[i].count := 0;
  end;
  for w: way_t do
    table.way[w].key := 0;
    table.way[w].count := 0;
  end;
  table.cam.key := 0;
  table.cam.count := 0;
  table.cam_taken := false;
  table.tag := 0;
  drain_left := 0;
  draining := false;
  mark_waiting := false;
  mark_tag := 0;
  for i: 0..EXPORT_DEPTH-1 do
    export_queue[i] := BEAT_NONE;
  end;
  export_count := 0;
  export_reserved := 0;
  for t: tag_t do
    for k: 1..KEYS do
      outstanding[t][k] := 0;
    end;
  end;
  issue_tag := 0;
  marks_open := 0;
  updates_left := INTERVAL_UPDATES;
  query_left := true;
end;

-- CLOCK

ruleset arrival: 0..2*KEYS+1; export_credit: boolean do
  rule "clock"
    arrival_allowed(arrival)
  ==>
  var previous_w: access_t;
      previous_w2: access_t;
      previous_x: access_t;
      previous_s: access_t;
      next_s: access_t;
      read_issued: boolean;
      dequeued_key: key_t;
      head_leaves: boolean;
  begin
    head_leaves := export_credit & export_count > 0;
    previous_s := s_stage;
    previous_x := x_stage;
    previous_w := w_stage;
    previous_w2 := w2_stage;

    -- S decides against the state at the start of the cycle
    select_hit(previous_s, previous_x, previous_w);
    previous_s.read := false;
    previous_s.after_spill := false;
    execute(previous_x, previous_w, previous_w2);
    previous_x.source := SRC_NONE;

    -- D sees the registers at the start of the cycle
    dequeue(next_s, read_issued);
    dequeued_key := next_s.key;

    -- SRAM writes, then the write-back of this cycle
    retire_buffer(read_issued, dequeued_key);
    write_back(previous_w);

    -- advance the registers
    w2_stage := previous_w;
    w2_stage.expect := 0;
    w2_stage.read := false;
    w2_stage.after_spill := false;
    w2_stage.source := SRC_NONE;
    w2_stage.base := 0;
    if w2_stage.op != OP_UPDATE | w2_stage.dest = DEST_SPILL then
      clear_access(w2_stage);
    end;
    w_stage := previous_x;
    x_stage := previous_s;
    s_stage := next_s;

    drain_cycle();
    swap_if_ready();

    if head_leaves then
      if export_queue[0] = BEAT_DONE then
        marks_open := marks_open - 1;
      end;
      pop_beat();
    end;

    arrive(arrival);
  end;
end;

-- PROPERTIES

invariant "a key is held in one place only"
  forall k: 1..KEYS do
    places_of(k) <= 1
  end;

invariant "every update is counted exactly once"
  forall t: tag_t do
    forall k: 1..KEYS do
      outstanding[t][k] = held_in_table(t, k) + pending_updates(t, k)
    end
  end;

