-- Credits, interval marks and the interval-end handshake between the time-sync side, the crossbar, two banks and the export merger.

const
  BANKS: 2;
  QUEUE_DEPTH: 1;           -- crossbar credits per bank
  BEX_CREDITS: 1;           -- merger input buffer per bank
  IDS: 4;                   -- interval IDs seen at ts_interval_id
  SEQS: 4;                  -- tables alive at once, with one to spare
  OUTSTANDING_MARKS: 1;     -- earlier marks allowed when an end is taken
  BLOCK_AFTER_DONE: true;   -- merger takes nothing from a done bank until the end beat
  TICKS: 4;                 -- ticks in one run

type
  bank_t: 0..BANKS-1;
  id_t: 0..IDS-1;
  seq_t: 0..SEQS-1;
  ts_state_t: enum { TS_IDLE, TS_REQUEST, TS_RELEASE };
  item_t: enum { ITEM_NONE, ITEM_ACCESS, ITEM_MARK };
  beat_kind_t: enum { BEAT_NONE, BEAT_SPILL, BEAT_AGGREGATE, BEAT_DONE, BEAT_END };

  mark_t: record
    valid: boolean;
    id: id_t;                 -- interval that the mark opens
    merged: boolean;          -- the table that the mark closes held more than one interval
    seq: seq_t;               -- table that the mark opens
  end;

  item_rec_t: record
    kind: item_t;
    mark: mark_t;
  end;

  table_info_t: record
    id: id_t;
    unknown: boolean;
    merged: boolean;
    seq: seq_t;
    live: boolean;            -- holds at least one entry
  end;

  beat_t: record
    kind: beat_kind_t;
    id: id_t;
    unknown: boolean;
    merged: boolean;
    seq: seq_t;
  end;

  bank_state_t: record
    queue: array [0..QUEUE_DEPTH-1] of item_rec_t;
    queue_count: 0..QUEUE_DEPTH;
    credits_returning: 0..QUEUE_DEPTH;
    accumulating: table_info_t;
    retired: table_info_t;
    draining: boolean;
    bex_credits: 0..BEX_CREDITS;
  end;

  merger_input_t: record
    buffer: array [0..BEX_CREDITS-1] of beat_t;
    count: 0..BEX_CREDITS;
    credits_returning: 0..BEX_CREDITS;
    done: boolean;
  end;

var
  -- TIME-SYNC SIDE
  ts_state: ts_state_t;
  ts_request: boolean;
  ts_id: id_t;
  ts_merged: boolean;         -- sent with the request
  ts_merged_since: boolean;   -- ticks merged since the last request was loaded
  ts_next_id: id_t;
  ticks_left: 0..TICKS;
  ts_ack_seen: boolean;       -- synchronized acknowledge

  -- CORE
  core_request_seen: boolean; -- synchronized request
  core_ack: boolean;
  pending_mark: mark_t;
  marks_open: 0..2;
  next_seq: seq_t;
  xbar_credits: array [bank_t] of 0..QUEUE_DEPTH;
  banks: array [bank_t] of bank_state_t;
  inputs: array [bank_t] of merger_input_t;
  done_beat: beat_t;
  port: beat_t;

  -- GHOST STATE
  expected_end: seq_t;
  ghost_open_seq: seq_t;      -- table opened by the latest tick that was not merged
  ghost_id: array [seq_t] of id_t;
  ghost_merged: array [seq_t] of boolean;
  ghost_unknown: array [seq_t] of boolean;

-- HELPERS

procedure clear_beat(var b: beat_t);
begin
  b.kind := BEAT_NONE;
  b.id := 0;
  b.unknown := false;
  b.merged := false;
  b.seq := 0;
end;

procedure clear_mark(var m: mark_t);
begin
  m.valid := false;
  m.id := 0;
  m.merged := false;
  m.seq := 0;
end;

procedure clear_item(var i: item_rec_t);
begin
  i.kind := ITEM_NONE;
  clear_mark(i.mark);
end;

procedure clear_table(var t: table_info_t);
begin
  t.id := 0;
  t.unknown := false;
  t.merged := false;
  t.seq := 0;
  t.live := false;
end;

procedure enqueue(b: bank_t; kind: item_t; m: mark_t);
begin
  assert xbar_credits[b] > 0 "crossbar credit underflow";
  xbar_credits[b] := xbar_credits[b] - 1;
  assert banks[b].queue_count < QUEUE_DEPTH "bank input queue overflow";
  banks[b].queue[banks[b].queue_count].kind := kind;
  banks[b].queue[banks[b].queue_count].mark := m;
  banks[b].queue_count := banks[b].queue_count + 1;
end;

procedure dequeue(b: bank_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < QUEUE_DEPTH-1 then
      banks[b].queue[i] := banks[b].queue[i+1];
    end;
  end;
  clear_item(banks[b].queue[QUEUE_DEPTH-1]);
  banks[b].queue_count := banks[b].queue_count - 1;
  banks[b].credits_returning := banks[b].credits_returning + 1;
end;

procedure push_beat(b: bank_t; beat: beat_t);
begin
  assert banks[b].bex_credits > 0 "export credit underflow";
  assert inputs[b].count < BEX_CREDITS "merger buffer overflow";
  inputs[b].buffer[inputs[b].count] := beat;
  inputs[b].count := inputs[b].count + 1;
  banks[b].bex_credits := banks[b].bex_credits - 1;
end;

-- Accesses may hold every slot but one, and the drain may hold one.
function beat_slot_free(b: bank_t): boolean;
begin
  return banks[b].bex_credits > 0;
end;

function aggregates_left(s: seq_t): boolean;
begin
  for b: bank_t do
    if banks[b].draining & banks[b].retired.seq = s then
      return true;
    end;
    for i: 0..BEX_CREDITS-1 do
      if i < inputs[b].count & inputs[b].buffer[i].kind = BEAT_AGGREGATE & inputs[b].buffer[i].seq = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- An end is pending from its tick until its mark is in and the drain started by the mark before it has sent its end beat.
function end_pending(): boolean;
begin
  return ts_state != TS_IDLE | pending_mark.valid | marks_open > 1;
end;

-- TIME-SYNC SIDE

rule "tick"
  ticks_left > 0
==>
begin
  ticks_left := ticks_left - 1;
  if ts_state = TS_IDLE & !ts_ack_seen then
    ts_next_id := (ts_next_id + 1) % IDS;
    assert !end_pending() "tick starts an end while another is pending";
    ts_id := ts_next_id;
    ts_merged := ts_merged_since;
    ts_merged_since := false;
    ts_request := true;
    ts_state := TS_REQUEST;
    ghost_open_seq := (ghost_open_seq + 1) % SEQS;
    ghost_id[ghost_open_seq] := ts_next_id;
    ghost_merged[ghost_open_seq] := false;
    ghost_unknown[ghost_open_seq] := false;
  else
    assert end_pending() "tick merged while no end is pending";
    ts_merged_since := true;
    ghost_merged[ghost_open_seq] := true;
  end;
end;

rule "ts sees acknowledge"
  ts_ack_seen & ts_state != TS_RELEASE
==>
begin
  assert ts_state = TS_REQUEST "acknowledge the time-sync side does not expect";
  ts_request := false;
  ts_state := TS_RELEASE;
end;

rule "ts sees acknowledge fall"
  !ts_ack_seen & ts_state = TS_RELEASE
==>
begin
  ts_state := TS_IDLE;
  ts_id := 0;
  ts_merged := false;
end;

rule "synchronize request"
  core_request_seen != ts_request
==>
begin
  core_request_seen := ts_request;
end;

rule "synchronize acknowledge"
  ts_ack_seen != core_ack
==>
begin
  ts_ack_seen := core_ack;
end;

-- CORE HANDSHAKE

rule "core takes an interval end"
  core_request_seen & !core_ack & !pending_mark.valid & marks_open <= OUTSTANDING_MARKS
==>
begin
  assert ts_request "request captured after it fell";
  core_ack := true;
  pending_mark.valid := true;
  pending_mark.id := ts_id;
  pending_mark.merged := ts_merged;
  next_seq := (next_seq + 1) % SEQS;
  pending_mark.seq := next_seq;
end;

-- Holding the acknowledge keeps the time-sync side merging ticks until the end stops pending.
rule "core releases acknowledge"
  !core_request_seen & core_ack & !pending_mark.valid & marks_open <= OUTSTANDING_MARKS
==>
begin
  core_ack := false;
end;

-- CROSSBAR

rule "insert mark"
  pending_mark.valid & forall b: bank_t do xbar_credits[b] > 0 end
==>
begin
  for b: bank_t do
    enqueue(b, ITEM_MARK, pending_mark);
  end;
  assert marks_open < 2 "third table involved";
  marks_open := marks_open + 1;
  clear_mark(pending_mark);
end;

-- Target 0 and 1 are one bank, 2 is both.
ruleset target: 0..BANKS do
  rule "issue record"
    (target < BANKS & xbar_credits[target] > 0)
    | (target = BANKS & forall b: bank_t do xbar_credits[b] > 0 end)
  ==>
  var none: mark_t;
  begin
    clear_mark(none);
    for b: bank_t do
      if b = target | target = BANKS then
        enqueue(b, ITEM_ACCESS, none);
      end;
    end;
  end;
end;

ruleset b: bank_t do
  rule "credit reaches crossbar"
    banks[b].credits_returning > 0
  ==>
  begin
    assert xbar_credits[b] < QUEUE_DEPTH "crossbar credit overflow";
    xbar_credits[b] := xbar_credits[b] + 1;
    banks[b].credits_returning := banks[b].credits_returning - 1;
  end;
end;

-- BANKS

ruleset b: bank_t; spills: boolean do
  rule "bank serves access"
    banks[b].queue_count > 0 & banks[b].queue[0].kind = ITEM_ACCESS
    & (!spills | beat_slot_free(b))
  ==>
  var beat: beat_t;
  begin
    if spills then
      clear_beat(beat);
      beat.kind := BEAT_SPILL;
      push_beat(b, beat);
    else
      banks[b].accumulating.live := true;
    end;
    dequeue(b);
  end;
end;

ruleset b: bank_t do
  rule "bank swaps at mark"
    banks[b].queue_count > 0 & banks[b].queue[0].kind = ITEM_MARK & !banks[b].draining
  ==>
  var m: mark_t;
  begin
    m := banks[b].queue[0].mark;
    banks[b].retired := banks[b].accumulating;
    banks[b].retired.merged := m.merged;
    clear_table(banks[b].accumulating);
    banks[b].accumulating.id := m.id;
    banks[b].accumulating.seq := m.seq;
    banks[b].draining := true;
    dequeue(b);
  end;

  rule "bank drains"
    banks[b].draining & beat_slot_free(b)
  ==>
  var beat: beat_t;
  begin
    clear_beat(beat);
    beat.seq := banks[b].retired.seq;
    if banks[b].retired.live then
      beat.kind := BEAT_AGGREGATE;
      banks[b].retired.live := false;
    else
      beat.kind := BEAT_DONE;
      beat.id := banks[b].retired.id;
      beat.unknown := banks[b].retired.unknown;
      beat.merged := banks[b].retired.merged;
      banks[b].draining := false;
      clear_table(banks[b].retired);
    end;
    push_beat(b, beat);
  end;

  rule "export credit reaches bank"
    inputs[b].credits_returning > 0
  ==>
  begin
    assert banks[b].bex_credits < BEX_CREDITS "export credit overflow";
    banks[b].bex_credits := banks[b].bex_credits + 1;
    inputs[b].credits_returning := inputs[b].credits_returning - 1;
  end;
end;

-- MERGER

ruleset b: bank_t do
  rule "merger takes beat"
    inputs[b].count > 0 & (!BLOCK_AFTER_DONE | !inputs[b].done)
    & (inputs[b].buffer[0].kind = BEAT_DONE | port.kind = BEAT_NONE)
  ==>
  var beat: beat_t;
  begin
    beat := inputs[b].buffer[0];
    if beat.kind = BEAT_DONE then
      assert !inputs[b].done "bank-done from a bank that is already done";
      if done_beat.kind = BEAT_NONE then
        done_beat := beat;
      else
        assert done_beat = beat "bank-done beats of one end disagree";
      end;
      inputs[b].done := true;
    else
      port := beat;
    end;
    for i: 0..BEX_CREDITS-1 do
      if i < BEX_CREDITS-1 then
        inputs[b].buffer[i] := inputs[b].buffer[i+1];
      end;
    end;
    clear_beat(inputs[b].buffer[BEX_CREDITS-1]);
    inputs[b].count := inputs[b].count - 1;
    inputs[b].credits_returning := inputs[b].credits_returning + 1;
  end;
end;

rule "merger sends interval end"
  (forall b: bank_t do inputs[b].done end) & port.kind = BEAT_NONE & done_beat.kind = BEAT_DONE
==>
begin
  port := done_beat;
  port.kind := BEAT_END;
  clear_beat(done_beat);
end;

rule "export port"
  port.kind != BEAT_NONE
==>
begin
  switch port.kind
  case BEAT_AGGREGATE:
    assert port.seq = expected_end "aggregate outside the turn of its table";
  case BEAT_END:
    assert marks_open > 0 "end beat of a table that no mark closed";
    assert port.seq = expected_end "end beat out of order";
    assert !aggregates_left(port.seq) "end beat ahead of an aggregate of its table";
    assert port.id = ghost_id[port.seq] & port.unknown = ghost_unknown[port.seq] "end beat with the wrong ID";
    assert port.merged = ghost_merged[port.seq] "merged flag on the wrong table";
    ghost_id[port.seq] := 0;
    ghost_merged[port.seq] := false;
    ghost_unknown[port.seq] := false;
    expected_end := (expected_end + 1) % SEQS;
    marks_open := marks_open - 1;
    for b: bank_t do
      inputs[b].done := false;
    end;
  else
  end;
  clear_beat(port);
end;

-- START

startstate "reset"
begin
  ts_state := TS_IDLE;
  ts_request := false;
  ts_id := 0;
  ts_merged := false;
  ts_merged_since := false;
  ts_next_id := 0;
  ticks_left := TICKS;
  ts_ack_seen := false;
  core_request_seen := false;
  core_ack := false;
  clear_mark(pending_mark);
  marks_open := 0;
  next_seq := 0;
  for b: bank_t do
    xbar_credits[b] := QUEUE_DEPTH;
    for i: 0..QUEUE_DEPTH-1 do
      clear_item(banks[b].queue[i]);
    end;
    banks[b].queue_count := 0;
    banks[b].credits_returning := 0;
    clear_table(banks[b].accumulating);
    banks[b].accumulating.unknown := true;
    clear_table(banks[b].retired);
    banks[b].draining := false;
    banks[b].bex_credits := BEX_CREDITS;
    for i: 0..BEX_CREDITS-1 do
      clear_beat(inputs[b].buffer[i]);
    end;
    inputs[b].count := 0;
    inputs[b].credits_returning := 0;
    inputs[b].done := false;
  end;
  clear_beat(done_beat);
  clear_beat(port);
  expected_end := 0;
  ghost_open_seq := 0;
  for s: seq_t do
    ghost_id[s] := 0;
    ghost_merged[s] := false;
    ghost_unknown[s] := false;
  end;
  ghost_unknown[0] := true;
end;

-- PROPERTIES

invariant "crossbar credits match the bank queues"
  forall b: bank_t do
    xbar_credits[b] + banks[b].queue_count + banks[b].credits_returning = QUEUE_DEPTH
  end;

invariant "export credits match the merger buffers"
  forall b: bank_t do
    banks[b].bex_credits + inputs[b].count + inputs[b].credits_returning = BEX_CREDITS
  end;

liveness "every interval end is delivered"
  ts_state = TS_IDLE & !ts_request & !core_ack & !pending_mark.valid & marks_open = 0
  & port.kind = BEAT_NONE;
