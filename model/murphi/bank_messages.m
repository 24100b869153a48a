-- =====================================================================
-- bank_messages.m    Spine-to-bank requests, ranges and drains
-- =====================================================================

const
  BANK_COUNT: 2;
  SLOT_COUNT: 4;
  DRAIN_WORDS: 2;
  RANGE_BEATS: 5;
  LATENCY: 5;
  OUTPUT_WORDS: 2;

type
  bank_t: 0..BANK_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  pair_t: 0..1;
  word_t: 0..DRAIN_WORDS-1;
  beat_t: 0..RANGE_BEATS-1;
  delay_t: 1..LATENCY;
  fifo_t: 0..OUTPUT_WORDS;

  spine_slot_t: enum { SPINE_FREE, SPINE_OPEN, SPINE_CLOSED, SPINE_RANGED };
  bank_slot_t: enum { BANK_FREE, BANK_OPEN, BANK_CLOSED, BANK_SENDING, BANK_SENT };

  drain_word_record: record
    active: boolean;
    slot: slot_t;
    word: word_t;
  end;

  bank_record: record
    state: array[slot_t] of bank_slot_t;
    entries_left: array[slot_t] of boolean;
    range_next: slot_t;
    sending: boolean;
    send_slot: slot_t;
    send_beat: beat_t;
    drain_slot: slot_t;
    drain_word: word_t;
    pipe: array[delay_t] of drain_word_record;
  end;

  receiver_record: record
    next_slot: slot_t;
    beats: 0..RANGE_BEATS;
    slot: slot_t;
  end;

var
  banks: array[bank_t] of bank_record;

  slot_state: array[slot_t] of spine_slot_t;
  range_seen: array[slot_t] of array[bank_t] of boolean;
  receivers: array[bank_t] of receiver_record;
  fill_slot: slot_t;
  drain_slot: slot_t;
  drain_word: word_t;
  output_used: fifo_t;
  in_flight: 0..LATENCY;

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

-- a slot of the pair has closed and some bank has not yet sent its range
function pair_busy(p: pair_t): boolean;
begin
  return exists s: slot_t do
    pair_of(s) = p & slot_state[s] = SPINE_CLOSED
  end;
end;

function all_ranges(s: slot_t): boolean;
begin
  return forall b: bank_t do range_seen[s][b] end;
end;

-- ---------------------------------------------------------------------
-- Legal spine requests
-- ---------------------------------------------------------------------

function spine_may_write(): boolean;
begin
  return (slot_state[fill_slot] = SPINE_FREE | slot_state[fill_slot] = SPINE_OPEN)
    & !pair_busy(pair_of(fill_slot));
end;

function spine_may_close(write: boolean): boolean;
begin
  return slot_state[fill_slot] = SPINE_OPEN | (write & spine_may_write());
end;

-- A drain read is issued only when the output buffer has room for every
-- word still on its way back, because the bank latency cannot stall.
function spine_may_drain(): boolean;
begin
  return slot_state[drain_slot] = SPINE_RANGED
    & !pair_busy(pair_of(drain_slot))
    & output_used + in_flight < OUTPUT_WORDS;
end;

-- ---------------------------------------------------------------------
-- Bank side
-- ---------------------------------------------------------------------

procedure bank_request(b: bank_t; write: boolean; last: boolean; slot: slot_t; drain: boolean; drained: slot_t; word: word_t);
var
  p: pair_t;
begin
  alias bank: banks[b] do

  -- write and last
  if write then
    assert bank.state[slot] = BANK_FREE | bank.state[slot] = BANK_OPEN "write to a slot that is not open";
    p := pair_of(slot);
    for s: slot_t do
      assert pair_of(s) != p | (bank.state[s] != BANK_CLOSED & bank.state[s] != BANK_SENDING) "write to a pair whose range is pending";
    end;
    bank.state[slot] := BANK_OPEN;
  end;

  if last then
    assert bank.state[slot] = BANK_OPEN "last for a slot that is not open";
    bank.state[slot] := BANK_CLOSED;
  end;

  -- drain read
  for k := LATENCY to 2 by -1 do
    bank.pipe[k] := bank.pipe[k-1];
  end;
  undefine bank.pipe[1];
  bank.pipe[1].active := drain;

  if drain then
    assert drained = bank.drain_slot & word = bank.drain_word "drain read out of order";
    assert bank.state[drained] = BANK_SENT "drain read before the range was sent";
    bank.pipe[1].slot := drained;
    bank.pipe[1].word := word;
    if word = DRAIN_WORDS-1 then
      bank.state[drained] := BANK_FREE;
      bank.drain_slot := next_slot(drained);
      bank.drain_word := 0;
    else
      bank.drain_word := word + 1;
    end;
  end;

  endalias;
end;

procedure bank_range(b: bank_t; gone: boolean);
begin
  alias bank: banks[b] do

  -- merge buffer empties in its own time
  if gone then
    for s: slot_t do
      if bank.state[s] = BANK_CLOSED then
        bank.entries_left[s] := false;
      end;
    end;
  end;

  if bank.sending then
    if bank.send_beat = RANGE_BEATS-1 then
      bank.state[bank.send_slot] := BANK_SENT;
      bank.sending := false;
      undefine bank.send_slot;
      undefine bank.send_beat;
    else
      bank.send_beat := bank.send_beat + 1;
    end;
  elsif bank.state[bank.range_next] = BANK_CLOSED & !bank.entries_left[bank.range_next] then
    bank.state[bank.range_next] := BANK_SENDING;
    bank.entries_left[bank.range_next] := true;
    bank.sending := true;
    bank.send_slot := bank.range_next;
    bank.send_beat := 0;
    bank.range_next := next_slot(bank.range_next);
  end;

  endalias;
end;

-- ---------------------------------------------------------------------
-- Spine receive side
-- ---------------------------------------------------------------------

procedure spine_receive(ready: boolean);
var
  word_back: boolean;
begin
  -- range beats, tied to slots by order alone
  for b: bank_t do
    alias receiver: receivers[b] do
    if banks[b].sending then
      assert slot_state[receiver.next_slot] = SPINE_CLOSED "range beat for no closed slot";
      assert banks[b].send_slot = receiver.next_slot "range message out of slot order";
      assert receiver.beats = banks[b].send_beat "range beats interleaved";
      receiver.beats := receiver.beats + 1;
      if receiver.beats = RANGE_BEATS then
        range_seen[receiver.next_slot][b] := true;
        if all_ranges(receiver.next_slot) then
          slot_state[receiver.next_slot] := SPINE_RANGED;
        end;
        receiver.next_slot := next_slot(receiver.next_slot);
        receiver.beats := 0;
      end;
    end;
    endalias;
  end;

  -- drain words, all banks in lockstep
  word_back := banks[0].pipe[LATENCY].active;
  for b: bank_t do
    assert banks[b].pipe[LATENCY].active = word_back "banks out of lockstep";
  end;

  if ready & output_used > 0 then
    output_used := output_used - 1;
  end;

  if word_back then
    assert output_used < OUTPUT_WORDS "drain word with no room in the output buffer";
    output_used := output_used + 1;
    in_flight := in_flight - 1;
  end;
end;

-- ---------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------

startstate "reset"
begin
  for b: bank_t do
    for s: slot_t do
      banks[b].state[s] := BANK_FREE;
      banks[b].entries_left[s] := true;
      range_seen[s][b] := false;
    end;
    banks[b].range_next := 0;
    banks[b].sending := false;
    undefine banks[b].send_slot;
    undefine banks[b].send_beat;
    banks[b].drain_slot := 0;
    banks[b].drain_word := 0;
    for k: delay_t do
      undefine banks[b].pipe[k];
      banks[b].pipe[k].active := false;
    end;
    receivers[b].next_slot := 0;
    receivers[b].beats := 0;
    undefine receivers[b].slot;
  end;

  for s: slot_t do
    slot_state[s] := SPINE_FREE;
  end;
  fill_slot := 0;
  drain_slot := 0;
  drain_word := 0;
  output_used := 0;
  in_flight := 0;
end;

-- ---------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------

ruleset write: boolean; last: boolean; drain: boolean; gone: 0..BANK_COUNT; ready: boolean do
  rule "cycle"
    (!write | spine_may_write())
    & (!last | spine_may_close(write))
    & (!drain | spine_may_drain())
  ==>
  var
    slot: slot_t;
    drained: slot_t;
    word: word_t;
  begin
    slot := fill_slot;
    drained := drain_slot;
    word := drain_word;

    -- response side first, it holds last cycle's outputs
    spine_receive(ready);

    -- gone names the bank whose merge buffer emptied, 0 for none
    for b: bank_t do
      bank_range(b, gone = b + 1);
      bank_request(b, write, last, slot, drain, drained, word);
    end;

    -- spine bookkeeping
    if write then
      slot_state[slot] := SPINE_OPEN;
    end;
    if last then
      slot_state[slot] := SPINE_CLOSED;
      for b: bank_t do
        range_seen[slot][b] := false;
      end;
      fill_slot := next_slot(slot);
    end;

    if drain then
      in_flight := in_flight + 1;
      if word = DRAIN_WORDS-1 then
        slot_state[drained] := SPINE_FREE;
        drain_slot := next_slot(drained);
        drain_word := 0;
      else
        drain_word := word + 1;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

invariant "banks drain the same word"
  forall b: bank_t do
    banks[b].drain_slot = drain_slot & banks[b].drain_word = drain_word
  end;

invariant "spine drains only with every range"
  slot_state[drain_slot] != SPINE_RANGED | all_ranges(drain_slot);

invariant "ranges in slot order"
  forall b: bank_t do
    forall s: slot_t do
      banks[b].state[s] != BANK_SENDING | s = banks[b].send_slot
    end
  end;

liveness "every closed slot drains"
  forall s: slot_t do slot_state[s] = SPINE_FREE end
  & output_used = 0;
