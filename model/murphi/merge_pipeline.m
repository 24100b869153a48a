-- =====================================================================
-- merge_pipeline.m    Bank write pipeline, merge buffer and drain path
-- =====================================================================

const
  ENTRY_COUNT: 3;
  SLOT_COUNT: 2;
  WORD_COUNT: 2;
  BYTE_COUNT: 2;
  RANGE_BEATS: 5;
  PARTLY_WRITTEN_LIMIT: ENTRY_COUNT - 2;

  -- A complete entry waits one edge when a partial write to its word is in
  -- the merge stage. Without it the merged byte leaves with the entry.
  HOLD_WRITE_ON_MERGE: true;

  -- The spine's gap of one cycle after a partial write, in which it writes
  -- nothing to that pair. The bank does not rely on it.
  SPINE_GAP: false;

  -- Most entries busy at once. The hold-back of two keeps the buffer below
  -- the eviction threshold of one free entry.
  BUSY_BOUND: ENTRY_COUNT - 2;

type
  entry_t: 0..ENTRY_COUNT-1;
  count_t: 0..ENTRY_COUNT;
  slot_t: 0..SLOT_COUNT-1;
  pair_t: 0..1;
  word_t: 0..WORD_COUNT-1;
  byte_t: 0..BYTE_COUNT-1;
  stage_t: 1..4;
  beat_t: 0..RANGE_BEATS;

  -- 0 is the reset contents, 1 and 2 alternate between copies of a slot
  value_t: 0..2;

  -- 0 no write, 1 full word, 2 + b byte b alone
  write_kind_t: 0..BYTE_COUNT+1;

  byte_flags: array[byte_t] of boolean;
  byte_values: array[byte_t] of value_t;

  slot_state_t: enum { SLOT_FREE, SLOT_OPEN, SLOT_CLOSED, SLOT_RANGED };

  write_request: record
    write: boolean;
    last: boolean;
    partial: boolean;
    slot: slot_t;
    word: word_t;
    bytes: byte_flags;
    value: value_t;
  end;

  read_request: record
    active: boolean;
    slot: slot_t;
    word: word_t;
    expected: value_t;
    hit: boolean;
    hit_entry: entry_t;
    data: byte_values;
  end;

  entry_record: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
    have: byte_flags;
    data: byte_values;
    age: entry_t;
    reading: boolean;
  end;

  rmw_record: record
    active: boolean;
    entry: entry_t;
    data: byte_values;
  end;

  buffer_op_t: enum { OP_NONE, OP_COMPLETE, OP_RMW_READ };

var
  -- bank
  memory: array[slot_t] of array[word_t] of byte_values;
  write_stage: array[stage_t] of write_request;
  read_stage: array[stage_t] of read_request;
  entries: array[entry_t] of entry_record;
  rmw: array[pair_t] of rmw_record;
  bank_closed: array[slot_t] of boolean;
  range_next: slot_t;
  range_busy: boolean;
  range_slot: slot_t;
  range_left: beat_t;

  -- spine
  slot_state: array[slot_t] of slot_state_t;
  slot_value: array[slot_t] of value_t;
  written: array[word_t] of byte_flags;
  fill_slot: slot_t;
  drain_slot: slot_t;
  drain_word: word_t;

-- ---------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------

function pair_of(s: slot_t): pair_t;
begin
  return s % 2;
end;

function next_slot(s: slot_t): slot_t;
begin
  if s = SLOT_COUNT-1 then
    return 0;
  end;
  return s + 1;
end;

function complete(h: byte_flags): boolean;
begin
  for b: byte_t do
    if !h[b] then
      return false;
    end;
  end;
  return true;
end;

function free_entries(): count_t;
var
  n: count_t;
begin
  n := 0;
  for e: entry_t do
    if !entries[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function valid_entries(): count_t;
begin
  return ENTRY_COUNT - free_entries();
end;

function word_written(w: word_t): boolean;
begin
  for b: byte_t do
    if written[w][b] then
      return true;
    end;
  end;
  return false;
end;

function partly_written(): 0..WORD_COUNT;
var
  n: 0..WORD_COUNT;
begin
  n := 0;
  for x: word_t do
    if word_written(x) & !complete(written[x]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function pair_blocked(p: pair_t): boolean;
begin
  return exists s: slot_t do
    pair_of(s) = p & slot_state[s] = SLOT_CLOSED
  end;
end;

function request_byte(kind: write_kind_t; b: byte_t): boolean;
begin
  return kind = 1 | kind = b + 2;
end;

-- ---------------------------------------------------------------------
-- Legal spine requests
-- ---------------------------------------------------------------------

function spine_may_write(kind: write_kind_t; w: word_t): boolean;
begin
  if kind = 0 then
    return true;
  end;

  if slot_state[fill_slot] != SLOT_FREE & slot_state[fill_slot] != SLOT_OPEN then
    return false;
  end;

  if pair_blocked(pair_of(fill_slot)) then
    return false;
  end;

  if SPINE_GAP & write_stage[1].write & write_stage[1].partial
     & pair_of(write_stage[1].slot) = pair_of(fill_slot) then
    return false;
  end;

  -- every byte of a slot is written once
  if kind = 1 then
    return !word_written(w);
  end;
  if written[w][kind - 2] then
    return false;
  end;

  -- room in the merge buffer
  if !word_written(w) & partly_written() >= PARTLY_WRITTEN_LIMIT then
    return false;
  end;
  return true;
end;

function spine_may_close(kind: write_kind_t; w: word_t): boolean;
begin
  if kind = 0 & slot_state[fill_slot] != SLOT_OPEN then
    return false;
  end;

  for x: word_t do
    for b: byte_t do
      if !written[x][b] & !(kind != 0 & x = w & request_byte(kind, b)) then
        return false;
      end;
    end;
  end;
  return true;
end;

function spine_may_drain(): boolean;
var
  p: pair_t;
begin
  if slot_state[drain_slot] != SLOT_RANGED then
    return false;
  end;

  p := pair_of(drain_slot);
  if pair_blocked(p) then
    return false;
  end;

  -- The read's edge is two cycles out. A write issued two cycles ago and a
  -- partial write issued three cycles ago already hold that edge.
  if write_stage[2].write & pair_of(write_stage[2].slot) = p then
    return false;
  end;
  if write_stage[3].write & write_stage[3].partial & pair_of(write_stage[3].slot) = p then
    return false;
  end;
  return true;
end;

-- ---------------------------------------------------------------------
-- Merge buffer choices
-- ---------------------------------------------------------------------

function oldest_waiting(): entry_t;
var
  best: entry_t;
  found: boolean;
begin
  found := false;
  for e: entry_t do
    if entries[e].valid & !entries[e].reading & !complete(entries[e].have) then
      if !found | entries[e].age < entries[best].age then
        best := e;
        found := true;
      end;
    end;
  end;
  assert found "no waiting entry";
  return best;
end;

function has_waiting(): boolean;
begin
  return exists e: entry_t do
    entries[e].valid & !entries[e].reading & !complete(entries[e].have)
  end;
end;

function must_leave(e: entry_t): boolean;
begin
  if !entries[e].valid | entries[e].reading | complete(entries[e].have) then
    return false;
  end;
  if bank_closed[entries[e].slot] then
    return true;
  end;
  return free_entries() <= 1 & oldest_waiting() = e;
end;

-- ---------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------

procedure clock(kind: write_kind_t; w: word_t; last: boolean; drain: boolean);
var
  old_entries: array[entry_t] of entry_record;
  old_rmw: array[pair_t] of rmw_record;
  old_read: array[stage_t] of read_request;
  old_write: array[stage_t] of write_request;
  op: array[pair_t] of buffer_op_t;
  op_entry: array[pair_t] of entry_t;
  merge_hit: boolean;
  merge_entry: entry_t;
  merge_lost: boolean;
  full_write: boolean;
  drain_read: boolean;
  found: boolean;
  e: entry_t;
  freed_age: entry_t;
  slot_empty: boolean;
  fresh: write_request;
  fresh_read: read_request;
begin
  old_entries := entries;
  old_rmw := rmw;
  old_read := read_stage;
  old_write := write_stage;

  -- merge stage compare
  merge_hit := false;
  if old_write[3].write & old_write[3].partial then
    for x: entry_t do
      if old_entries[x].valid & old_entries[x].slot = old_write[3].slot & old_entries[x].word = old_write[3].word then
        merge_hit := true;
        merge_entry := x;
      end;
    end;
  end;

  -- edge owner on each pair
  for p: pair_t do
    op[p] := OP_NONE;
    full_write := old_write[4].write & pair_of(old_write[4].slot) = p;
    drain_read := old_read[2].active & pair_of(old_read[2].slot) = p;
    assert !(full_write & drain_read) "write and drain read on one SRAM edge";

    if !full_write & !drain_read then
      found := false;
      for x: entry_t do
        if old_entries[x].valid & pair_of(old_entries[x].slot) = p & !old_entries[x].reading & complete(old_entries[x].have) then
          if !(HOLD_WRITE_ON_MERGE & merge_hit & merge_entry = x) then
            if !found | old_entries[x].age < old_entries[op_entry[p]].age then
              op_entry[p] := x;
              found := true;
            end;
          end;
        end;
      end;
      if found then
        op[p] := OP_COMPLETE;
      else
        for x: entry_t do
          if must_leave(x) & pair_of(old_entries[x].slot) = p then
            if !found | old_entries[x].age < old_entries[op_entry[p]].age then
              op_entry[p] := x;
              found := true;
            end;
          end;
        end;
        if found then
          op[p] := OP_RMW_READ;
        end;
      end;
    end;
  end;

  -- SRAM edges
  if old_write[4].write then
    for b: byte_t do
      memory[old_write[4].slot][old_write[4].word][b] := old_write[4].value;
    end;
  end;

  for p: pair_t do
    rmw[p].active := false;
    undefine rmw[p].entry;
    undefine rmw[p].data;
    if op[p] = OP_COMPLETE then
      memory[old_entries[op_entry[p]].slot][old_entries[op_entry[p]].word] := old_entries[op_entry[p]].data;
    elsif op[p] = OP_RMW_READ then
      rmw[p].active := true;
      rmw[p].entry := op_entry[p];
      rmw[p].data := memory[old_entries[op_entry[p]].slot][old_entries[op_entry[p]].word];
      entries[op_entry[p]].reading := true;
    end;
  end;

  -- read-modify-write select
  for p: pair_t do
    if old_rmw[p].active then
      e := old_rmw[p].entry;
      assert old_entries[e].valid & old_entries[e].reading "select without its entry";
      for b: byte_t do
        if !old_entries[e].have[b] then
          entries[e].data[b] := old_rmw[p].data[b];
          entries[e].have[b] := true;
        end;
      end;
      entries[e].reading := false;
    end;
  end;

  -- merge into an entry, bytes of the write win over a select on this edge
  merge_lost := false;
  if merge_hit then
    for p: pair_t do
      if op[p] = OP_COMPLETE & op_entry[p] = merge_entry then
        merge_lost := true;
      end;
    end;
    if !merge_lost then
      for b: byte_t do
        if old_write[3].bytes[b] then
          entries[merge_entry].data[b] := old_write[3].value;
          entries[merge_entry].have[b] := true;
        end;
      end;
    end;
  end;

  -- completion writes free their entries
  for p: pair_t do
    if op[p] = OP_COMPLETE then
      freed_age := entries[op_entry[p]].age;
      undefine entries[op_entry[p]];
      entries[op_entry[p]].valid := false;
      for x: entry_t do
        if entries[x].valid & entries[x].age > freed_age then
          entries[x].age := entries[x].age - 1;
        end;
      end;
    end;
  end;

  -- allocate on a miss, an entry written on this edge counts as free
  if old_write[3].write & old_write[3].partial & !merge_hit then
    found := false;
    for x: entry_t do
      if !entries[x].valid & !found then
        e := x;
        found := true;
      end;
    end;
    assert found "merge buffer overflow";
    entries[e].age := valid_entries();
    entries[e].valid := true;
    entries[e].slot := old_write[3].slot;
    entries[e].word := old_write[3].word;
    entries[e].reading := false;
    for b: byte_t do
      entries[e].have[b] := old_write[3].bytes[b];
      if old_write[3].bytes[b] then
        entries[e].data[b] := old_write[3].value;
      else
        entries[e].data[b] := 0;
      end;
    end;
  end;

  -- a lost merge is the fault the hold prevents
  assert !merge_lost "partial write merged into an entry written on the same edge";

  -- drain read path
  if old_read[3].active then
    read_stage[4] := old_read[3];
    if old_read[3].hit then
      for b: byte_t do
        if old_entries[old_read[3].hit_entry].valid & old_entries[old_read[3].hit_entry].have[b] then
          read_stage[4].data[b] := old_entries[old_read[3].hit_entry].data[b];
        end;
      end;
    end;
    for b: byte_t do
      assert read_stage[4].data[b] = read_stage[4].expected "drained byte differs from the byte written";
    end;
  else
    undefine read_stage[4];
    read_stage[4].active := false;
  end;

  if old_read[2].active then
    read_stage[3] := old_read[2];
    read_stage[3].hit := false;
    for x: entry_t do
      if old_entries[x].valid & old_entries[x].slot = old_read[2].slot & old_entries[x].word = old_read[2].word then
        read_stage[3].hit := true;
        read_stage[3].hit_entry := x;
      end;
    end;
    read_stage[3].data := memory[old_read[2].slot][old_read[2].word];
  else
    undefine read_stage[3];
    read_stage[3].active := false;
  end;

  read_stage[2] := old_read[1];

  undefine fresh_read;
  fresh_read.active := drain;
  if drain then
    fresh_read.slot := drain_slot;
    fresh_read.word := drain_word;
    fresh_read.expected := slot_value[drain_slot];
  end;
  read_stage[1] := fresh_read;

  -- write pipeline
  if old_write[3].last then
    bank_closed[old_write[3].slot] := true;
  end;

  undefine write_stage[4];
  write_stage[4].write := false;
  write_stage[4].last := false;
  if old_write[3].write & !old_write[3].partial then
    write_stage[4] := old_write[3];
    write_stage[4].last := false;
  end;
  write_stage[3] := old_write[2];
  write_stage[2] := old_write[1];

  undefine fresh;
  fresh.write := kind != 0;
  fresh.last := last;
  if kind != 0 | last then
    fresh.slot := fill_slot;
  end;
  if kind != 0 then
    fresh.partial := kind != 1;
    fresh.word := w;
    fresh.value := slot_value[fill_slot];
    for b: byte_t do
      fresh.bytes[b] := request_byte(kind, b);
    end;
  end;
  write_stage[1] := fresh;

  -- range message
  if range_busy then
    range_left := range_left - 1;
    if range_left = 0 then
      slot_state[range_slot] := SLOT_RANGED;
      range_busy := false;
      undefine range_slot;
      undefine range_left;
    end;
  else
    slot_empty := forall x: entry_t do
      !old_entries[x].valid | old_entries[x].slot != range_next
    end;
    if bank_closed[range_next] & slot_empty then
      bank_closed[range_next] := false;
      range_busy := true;
      range_slot := range_next;
      range_left := RANGE_BEATS;
      range_next := next_slot(range_next);
    end;
  end;

  -- spine bookkeeping
  if kind != 0 then
    slot_state[fill_slot] := SLOT_OPEN;
    for b: byte_t do
      if request_byte(kind, b) then
        written[w][b] := true;
      end;
    end;
  end;

  if last then
    slot_state[fill_slot] := SLOT_CLOSED;
    for x: word_t do
      for b: byte_t do
        written[x][b] := false;
      end;
    end;
    fill_slot := next_slot(fill_slot);
  end;

  if drain then
    if drain_word = WORD_COUNT-1 then
      slot_state[drain_slot] := SLOT_FREE;
      slot_value[drain_slot] := 3 - slot_value[drain_slot];
      drain_slot := next_slot(drain_slot);
      drain_word := 0;
    else
      drain_word := drain_word + 1;
    end;
  end;
end;

-- ---------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------

startstate "reset"
begin
  for s: slot_t do
    for x: word_t do
      for b: byte_t do
        memory[s][x][b] := 0;
      end;
    end;
    bank_closed[s] := false;
    slot_state[s] := SLOT_FREE;
    slot_value[s] := 1;
  end;

  for k: stage_t do
    undefine write_stage[k];
    write_stage[k].write := false;
    write_stage[k].last := false;
    undefine read_stage[k];
    read_stage[k].active := false;
  end;

  for e: entry_t do
    undefine entries[e];
    entries[e].valid := false;
  end;

  for p: pair_t do
    undefine rmw[p];
    rmw[p].active := false;
  end;

  range_next := 0;
  range_busy := false;
  undefine range_slot;
  undefine range_left;

  for x: word_t do
    for b: byte_t do
      written[x][b] := false;
    end;
  end;
  fill_slot := 0;
  drain_slot := 0;
  drain_word := 0;
end;

-- ---------------------------------------------------------------------
-- Spine request each cycle
-- ---------------------------------------------------------------------

ruleset kind: write_kind_t; w: word_t; last: boolean; drain: boolean do
  rule "cycle"
    (kind != 0 | w = 0)
    & spine_may_write(kind, w)
    & (!last | spine_may_close(kind, w))
    & (!drain | spine_may_drain())
  ==>
  begin
    clock(kind, w, last, drain);
  end;
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

invariant "one entry per word"
  forall x: entry_t do
    forall y: entry_t do
      x = y | !entries[x].valid | !entries[y].valid
      | entries[x].slot != entries[y].slot | entries[x].word != entries[y].word
    end
  end;

invariant "busy entries within bound"
  valid_entries() <= BUSY_BOUND;

invariant "drain reads only ranged slots"
  forall k: stage_t do
    !read_stage[k].active | forall x: entry_t do
      !entries[x].valid | entries[x].slot != read_stage[k].slot | entries[x].word != read_stage[k].word
    end
  end;

liveness "every closed slot drains"
  forall s: slot_t do slot_state[s] = SLOT_FREE end
  & forall x: entry_t do !entries[x].valid end
  & !range_busy;
