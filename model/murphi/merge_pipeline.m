-- =====================================================================
-- merge_pipeline.m    Bank write pipeline, merge buffer and drain path
-- =====================================================================

const
  ENTRY_COUNT: 3;
  SLOT_COUNT: 2;
  WORD_COUNT: 4;
  BYTE_COUNT: 2;
  PARTLY_WRITTEN_LIMIT: ENTRY_COUNT;

  -- A complete entry waits one edge when a partial write to its word is in
  -- the merge stage. Without it the merged byte leaves with the entry.
  HOLD_WRITE_ON_MERGE: true;

  -- An allocation may take an entry whose SRAM write is picked in the same
  -- cycle. Without it the entry is free only from the next cycle.
  ALLOCATE_ON_PICK: true;

  -- Release 1.0 also read-modify-wrote the oldest incomplete entry when no
  -- more than one entry was free.
  EVICT_FOR_ROOM: false;

  -- Makes a full buffer an error, to show that legal traffic reaches it
  FULL_IS_ERROR: false;

  -- Cycles from a slot's last to the start of its range. The spine sends
  -- the pair nothing meanwhile, so only the buffer can hold it up.
  RANGE_WAIT_LIMIT: 2 * ENTRY_COUNT + 10;

type
  -- Entries, words and bytes are interchangeable, so the verifier checks
  -- one state of each class of their permutations.
  entry_t: scalarset(ENTRY_COUNT);
  word_t: scalarset(WORD_COUNT);
  byte_t: scalarset(BYTE_COUNT);

  age_t: 0..ENTRY_COUNT-1;
  count_t: 0..ENTRY_COUNT;
  slot_t: 0..SLOT_COUNT-1;
  pair_t: 0..1;
  word_count_t: 0..WORD_COUNT;
  drain_count_t: 0..WORD_COUNT-1;
  stage_t: 1..4;
  read_stage_t: 1..3;

  -- Each copy of a byte holds a flag in place of its value, set while it
  -- is the byte that the spine wrote last.
  byte_flags: array[byte_t] of boolean;

  slot_state_t: enum { SLOT_FREE, SLOT_OPEN, SLOT_CLOSED, SLOT_RANGED };
  bank_slot_t: enum { BANK_OPEN, BANK_CLOSING, BANK_CLOSED };

  write_request: record
    write: boolean;
    last: boolean;
    partial: boolean;
    slot: slot_t;
    word: word_t;
    bytes: byte_flags;
  end;

  -- A drain read carries no word, because no entry is left for it
  read_request: record
    active: boolean;
    slot: slot_t;
  end;

  entry_record: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
    have: byte_flags;
    data: byte_flags;
    age: age_t;
    reading: boolean;
  end;

  rmw_record: record
    active: boolean;
    entry: entry_t;
    data: byte_flags;
  end;

  buffer_op_t: enum { OP_NONE, OP_WRITE, OP_READ };

var
  -- bank
  memory: array[slot_t] of array[word_t] of byte_flags;
  write_stage: array[stage_t] of write_request;
  read_stage: array[read_stage_t] of read_request;
  entries: array[entry_t] of entry_record;
  rmw_first: array[pair_t] of rmw_record;
  rmw_second: array[pair_t] of rmw_record;
  bank_slot: array[slot_t] of bank_slot_t;
  range_next: slot_t;

  -- spine
  slot_state: array[slot_t] of slot_state_t;
  written: array[word_t] of byte_flags;
  closed_partly: array[slot_t] of word_count_t;
  range_wait: array[slot_t] of 0..RANGE_WAIT_LIMIT;
  fill_slot: slot_t;
  drain_slot: slot_t;
  drained: drain_count_t;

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
  return forall b: byte_t do h[b] end;
end;

function valid_entries(): count_t;
var
  n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function word_written(w: word_t): boolean;
begin
  return exists b: byte_t do written[w][b] end;
end;

function partly_written(): word_count_t;
var
  n: word_count_t;
begin
  n := 0;
  for x: word_t do
    if word_written(x) & !complete(written[x]) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- partly written words that the spine counts against the limit
function counted_words(): 0..WORD_COUNT*(SLOT_COUNT+1);
var
  n: 0..WORD_COUNT*(SLOT_COUNT+1);
begin
  n := partly_written();
  for s: slot_t do
    n := n + closed_partly[s];
  end;
  return n;
end;

function pair_blocked(p: pair_t): boolean;
begin
  return exists s: slot_t do
    pair_of(s) = p & slot_state[s] = SLOT_CLOSED
  end;
end;

-- ---------------------------------------------------------------------
-- Spine requests
-- ---------------------------------------------------------------------

function idle_request(last: boolean): write_request;
var
  r: write_request;
begin
  undefine r;
  r.write := false;
  r.last := last;
  if last then
    r.slot := fill_slot;
  end;
  return r;
end;

function full_request(w: word_t; last: boolean): write_request;
var
  r: write_request;
begin
  r := idle_request(last);
  r.write := true;
  r.partial := false;
  r.slot := fill_slot;
  r.word := w;
  for x: byte_t do
    r.bytes[x] := true;
  end;
  return r;
end;

function partial_request(w: word_t; b: byte_t; last: boolean): write_request;
var
  r: write_request;
begin
  r := full_request(w, last);
  r.partial := true;
  for x: byte_t do
    r.bytes[x] := x = b;
  end;
  return r;
end;

-- ---------------------------------------------------------------------
-- Legal spine requests
-- ---------------------------------------------------------------------

-- A last may leave words partly written. Without a write it needs an open
-- slot.
function may_idle(last: boolean): boolean;
begin
  return !last | slot_state[fill_slot] = SLOT_OPEN;
end;

function may_write(w: word_t): boolean;
begin
  return (slot_state[fill_slot] = SLOT_FREE | slot_state[fill_slot] = SLOT_OPEN)
    & !pair_blocked(pair_of(fill_slot))
    & !word_written(w);
end;

-- every byte of a slot is written once, and the limit leaves the buffer room
function may_write_byte(w: word_t; b: byte_t): boolean;
begin
  if slot_state[fill_slot] != SLOT_FREE & slot_state[fill_slot] != SLOT_OPEN then
    return false;
  end;
  if pair_blocked(pair_of(fill_slot)) | written[w][b] then
    return false;
  end;
  return word_written(w) | counted_words() < PARTLY_WRITTEN_LIMIT;
end;

function may_drain(drain: boolean): boolean;
var
  p: pair_t;
begin
  if !drain then
    return true;
  end;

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

function waiting(e: entry_t): boolean;
begin
  return entries[e].valid & !entries[e].reading & !complete(entries[e].have);
end;

function oldest_waiting(e: entry_t): boolean;
begin
  return forall x: entry_t do
    !waiting(x) | entries[x].age >= entries[e].age
  end;
end;

function must_leave(e: entry_t): boolean;
var
  free: count_t;
begin
  if !waiting(e) then
    return false;
  end;
  if bank_slot[entries[e].slot] != BANK_OPEN then
    return true;
  end;
  free := ENTRY_COUNT - valid_entries();
  return EVICT_FOR_ROOM & free <= 1 & oldest_waiting(e);
end;

-- ---------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------

-- The buffer picks its SRAM access one cycle ahead of the edge, from the
-- entries of that cycle, as the RTL's access registers do. The model writes
-- the SRAM at the pick, which no other access on that pair can tell apart.
procedure clock(request: write_request; drain: boolean);
var
  old_entries: array[entry_t] of entry_record;
  old_first: array[pair_t] of rmw_record;
  old_second: array[pair_t] of rmw_record;
  old_read: array[read_stage_t] of read_request;
  old_write: array[stage_t] of write_request;
  old_bank: array[slot_t] of bank_slot_t;
  op: array[pair_t] of buffer_op_t;
  op_entry: array[pair_t] of entry_t;
  merge_hit: boolean;
  merge_entry: entry_t;
  merge_lost: boolean;
  taken: boolean;
  found: boolean;
  e: entry_t;
  freed_age: age_t;
  slot_empty: boolean;
  read: read_request;
begin
  old_entries := entries;
  old_first := rmw_first;
  old_second := rmw_second;
  old_read := read_stage;
  old_write := write_stage;
  old_bank := bank_slot;

  alias
    merging: old_write[3]
  do

  -- merge stage compare
  merge_hit := false;
  if merging.write & merging.partial then
    for x: entry_t do
      if old_entries[x].valid & old_entries[x].slot = merging.slot & old_entries[x].word = merging.word then
        merge_hit := true;
        merge_entry := x;
      end;
    end;
  end;

  -- SRAM edge ending this cycle
  for p: pair_t do
    assert !(old_write[4].write & pair_of(old_write[4].slot) = p & old_read[2].active & pair_of(old_read[2].slot) = p)
      "write and drain read on one SRAM edge";
  end;

  if old_write[4].write then
    for b: byte_t do
      memory[old_write[4].slot][old_write[4].word][b] := true;
    end;
  end;

  -- buffer pick for the next edge of each pair
  for p: pair_t do
    op[p] := OP_NONE;
    taken := (merging.write & !merging.partial & pair_of(merging.slot) = p)
           | (old_read[1].active & pair_of(old_read[1].slot) = p);

    if !taken then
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
        op[p] := OP_WRITE;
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
          op[p] := OP_READ;
        end;
      end;
    end;
  end;

  for p: pair_t do
    undefine rmw_first[p];
    rmw_first[p].active := false;
    if op[p] = OP_WRITE then
      memory[old_entries[op_entry[p]].slot][old_entries[op_entry[p]].word] := old_entries[op_entry[p]].data;
    elsif op[p] = OP_READ then
      rmw_first[p].active := true;
      rmw_first[p].entry := op_entry[p];
      rmw_first[p].data := memory[old_entries[op_entry[p]].slot][old_entries[op_entry[p]].word];
      entries[op_entry[p]].reading := true;
    end;
  end;
  rmw_second := old_first;

  -- read-modify-write select, two cycles after the pick
  for p: pair_t do
    if old_second[p].active then
      e := old_second[p].entry;
      assert old_entries[e].valid & old_entries[e].reading "select without its entry";
      for b: byte_t do
        if !old_entries[e].have[b] then
          entries[e].data[b] := old_second[p].data[b];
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
      if op[p] = OP_WRITE & op_entry[p] = merge_entry then
        merge_lost := true;
      end;
    end;
    if !merge_lost then
      for b: byte_t do
        if merging.bytes[b] then
          entries[merge_entry].data[b] := true;
          entries[merge_entry].have[b] := true;
        end;
      end;
    end;
  end;

  -- picked writes free their entries
  for p: pair_t do
    if op[p] = OP_WRITE then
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

  -- allocate on a miss
  if merging.write & merging.partial & !merge_hit then
    found := false;
    for x: entry_t do
      if !entries[x].valid & (ALLOCATE_ON_PICK | !old_entries[x].valid) & !found then
        e := x;
        found := true;
      end;
    end;
    assert found "merge buffer overflow";
    entries[e].age := valid_entries();
    entries[e].valid := true;
    entries[e].slot := merging.slot;
    entries[e].word := merging.word;
    entries[e].reading := false;
    entries[e].have := merging.bytes;
    for b: byte_t do
      if merging.bytes[b] then
        entries[e].data[b] := true;
      else
        undefine entries[e].data[b];
      end;
    end;
  end;

  -- Every older copy of a merged byte is stale from the merge stage on.
  -- Drain reads of the slot's last copy have taken their data by then.
  if merging.write & merging.partial then
    for b: byte_t do
      if merging.bytes[b] then
        memory[merging.slot][merging.word][b] := false;
        for p: pair_t do
          if rmw_first[p].active & entries[rmw_first[p].entry].slot = merging.slot & entries[rmw_first[p].entry].word = merging.word then
            rmw_first[p].data[b] := false;
          end;
          if rmw_second[p].active & entries[rmw_second[p].entry].slot = merging.slot & entries[rmw_second[p].entry].word = merging.word then
            rmw_second[p].data[b] := false;
          end;
        end;
      end;
    end;
  end;

  -- a lost merge is the fault the hold prevents
  assert !merge_lost "partial write merged into an entry written on the same edge";

  -- drain read path
  read_stage[3] := old_read[2];
  read_stage[2] := old_read[1];
  undefine read;
  read.active := drain;
  if drain then
    read.slot := drain_slot;
  end;
  read_stage[1] := read;

  -- write pipeline
  undefine write_stage[4];
  write_stage[4].write := false;
  write_stage[4].last := false;
  if merging.write & !merging.partial then
    write_stage[4] := merging;
    write_stage[4].last := false;
  end;
  write_stage[3] := old_write[2];
  write_stage[2] := old_write[1];
  write_stage[1] := request;

  -- A slot closes in the cycle after its last leaves the merge stage. Its
  -- range begins once none of its entries is busy, and the spine sees it at
  -- once and may drain in the next cycle, which covers every later drain.
  for s: slot_t do
    if old_bank[s] = BANK_CLOSING then
      bank_slot[s] := BANK_CLOSED;
    end;
  end;
  if merging.last then
    bank_slot[merging.slot] := BANK_CLOSING;
  end;

  for s: slot_t do
    if slot_state[s] = SLOT_CLOSED then
      assert range_wait[s] < RANGE_WAIT_LIMIT "range does not begin in time";
      range_wait[s] := range_wait[s] + 1;
    end;
  end;

  slot_empty := forall x: entry_t do
    !old_entries[x].valid | old_entries[x].slot != range_next
  end;
  if old_bank[range_next] = BANK_CLOSED & slot_empty then
    -- drain reads return the SRAM word, as no entry is left for them
    for x: word_t do
      for b: byte_t do
        assert memory[range_next][x][b] "drained byte differs from the byte written";
      end;
    end;
    bank_slot[range_next] := BANK_OPEN;
    slot_state[range_next] := SLOT_RANGED;
    closed_partly[range_next] := 0;
    range_wait[range_next] := 0;
    range_next := next_slot(range_next);
  end;

  endalias;

  -- spine bookkeeping
  if request.write then
    slot_state[fill_slot] := SLOT_OPEN;
    for b: byte_t do
      if request.bytes[b] then
        written[request.word][b] := true;
      end;
    end;
  end;

  if request.last then
    slot_state[fill_slot] := SLOT_CLOSED;
    closed_partly[fill_slot] := partly_written();
    for x: word_t do
      for b: byte_t do
        written[x][b] := false;
      end;
    end;
    fill_slot := next_slot(fill_slot);
  end;

  if drain then
    if drained = WORD_COUNT-1 then
      slot_state[drain_slot] := SLOT_FREE;
      drain_slot := next_slot(drain_slot);
      drained := 0;
    else
      drained := drained + 1;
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
        memory[s][x][b] := true;
      end;
    end;
    bank_slot[s] := BANK_OPEN;
    slot_state[s] := SLOT_FREE;
    closed_partly[s] := 0;
    range_wait[s] := 0;
  end;

  for k: stage_t do
    undefine write_stage[k];
    write_stage[k].write := false;
    write_stage[k].last := false;
  end;
  for k: read_stage_t do
    undefine read_stage[k];
    read_stage[k].active := false;
  end;

  for e: entry_t do
    undefine entries[e];
    entries[e].valid := false;
  end;

  for p: pair_t do
    undefine rmw_first[p];
    rmw_first[p].active := false;
    undefine rmw_second[p];
    rmw_second[p].active := false;
  end;

  range_next := 0;

  for x: word_t do
    for b: byte_t do
      written[x][b] := false;
    end;
  end;
  fill_slot := 0;
  drain_slot := 0;
  drained := 0;
end;

-- ---------------------------------------------------------------------
-- Spine request each cycle
-- ---------------------------------------------------------------------

ruleset last: boolean; drain: boolean do
  rule "idle"
    may_idle(last) & may_drain(drain)
  ==>
  begin
    clock(idle_request(last), drain);
  end;

  ruleset w: word_t do
    rule "full write"
      may_write(w) & may_drain(drain)
    ==>
    begin
      clock(full_request(w, last), drain);
    end;

    ruleset b: byte_t do
      rule "partial write"
        may_write_byte(w, b) & may_drain(drain)
      ==>
      begin
        clock(partial_request(w, b, last), drain);
      end;
    end;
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

invariant "drain reads only ranged slots"
  forall k: read_stage_t do
    !read_stage[k].active | forall x: entry_t do
      !entries[x].valid | entries[x].slot != read_stage[k].slot
    end
  end;

invariant "not every entry busy"
  !FULL_IS_ERROR | valid_entries() < ENTRY_COUNT;
