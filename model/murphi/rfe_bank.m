-- Hopkinsia-RFE bank pipeline, cycle by cycle
--
-- One bank of one slice: two lane input queues, the conflict queue, R, D and
-- W on a 1R1W SRAM (read data registered, old data returned during a write
-- to the same row), the D bypass, the W bypass, readout read-and-clear and
-- the close markers.  One rule is one clock cycle.  The expander issues one
-- word per cycle into the lane queues (a hit with an optional increment per
-- lane, or a close marker on both lanes), and the readout sequencer reads
-- beats 0 to 3 of the head slot one per cycle, of which beats 0 and 3 fall
-- in this bank (rows 0 and 1).
--
-- Left out: the other bank (its drain is a free choice of the readout
-- start, and lanes never hold its entries), the spine queues and credit
-- registers (an entry arrives when the lane queue has room at the start of
-- the cycle), merging of queued increments, weights other than 1, and the
-- FIFO.  A document sends at most INCREMENTS increments (three ran past five
-- minutes).  The slot is released as soon as its last beat is at D, earlier
-- than in the design.

const
  SLOTS: 2;
  ROWS: 2;
  COUNTERS: 2;
  DEPTH: 2;
  CONFLICT_DEPTH: 2;
  INCREMENTS: 2;
  COUNT_MAX: 2;
  BEATS: 4;
  ADDRESSES: SLOTS * ROWS;
  TARGETS: ROWS * COUNTERS + 1;
  WORDS: 1 + SLOTS + SLOTS * TARGETS * TARGETS;

type
  lane_t: 0..1;
  slot_t: 0..SLOTS-1;
  row_t: 0..ROWS-1;
  address_t: 0..ADDRESSES-1;
  counter_t: 0..COUNTERS-1;
  count_t: 0..COUNT_MAX;
  word_t: array [counter_t] of count_t;
  beat_t: 0..BEATS-1;

  op_t: enum { IDLE, INCREMENT, MARKER, READ };

  -- slot, address and counter are undefined where the op does not use them
  entry_t: record
    op: op_t;
    slot: slot_t;
    address: address_t;
    counter: counter_t;
  end;

  queue_t: record
    n: 0..DEPTH;
    e: array [0..DEPTH-1] of entry_t;
  end;

  conflict_queue_t: record
    n: 0..CONFLICT_DEPTH;
    e: array [0..CONFLICT_DEPTH-1] of entry_t;
  end;

  -- D holds the read data, W holds the result word
  stage_t: record
    e: entry_t;
    word: word_t;
  end;

  slot_state_t: enum { FREE, OPEN, CLOSED };

var
  -- expander and readout sequencer
  slot_state: array [slot_t] of slot_state_t;
  sent: array [slot_t] of 0..INCREMENTS;
  order_n: 0..SLOTS;
  order: array [0..SLOTS-1] of slot_t;
  readout_active: boolean;
  beat: beat_t;

  -- slice and bank
  lane: array [lane_t] of queue_t;
  conflict: conflict_queue_t;
  stage_r: entry_t;
  stage_d: stage_t;
  stage_w: stage_t;
  sram: array [address_t] of word_t;
  drained: array [slot_t] of boolean;

  -- ghost count per counter
  expected: array [address_t] of word_t;

function saturate(value: 0..COUNT_MAX+1): count_t;
begin
  if value > COUNT_MAX then
    return COUNT_MAX;
  end;
  return value;
end;

function zero_word(): word_t;
var word: word_t;
begin
  for c: counter_t do
    word[c] := 0;
  end;
  return word;
end;

function idle_entry(): entry_t;
var entry: entry_t;
begin
  entry.op := IDLE;
  undefine entry.slot;
  undefine entry.address;
  undefine entry.counter;
  return entry;
end;

function writes(stage: stage_t): boolean;
begin
  return stage.e.op = INCREMENT | stage.e.op = READ;
end;

-- beat k reads bank k[0] XOR k[1], row k[1]; this is bank 0
function beat_in_bank(k: beat_t): boolean;
begin
  return (k % 2) = (k / 2);
end;

function increment_of(entry: entry_t; s: slot_t): boolean;
begin
  return entry.op = INCREMENT & entry.slot = s;
end;

function slot_in_flight(s: slot_t): boolean;
begin
  return increment_of(stage_r, s) | increment_of(stage_d.e, s) |
         exists i: 0..CONFLICT_DEPTH-1 do i < conflict.n & increment_of(conflict.e[i], s) end |
         exists l: lane_t do
           exists i: 0..DEPTH-1 do i < lane[l].n & increment_of(lane[l].e[i], s) end
         end;
end;

-- SRAM contents with the zero writes still in D and W applied
function cleared(a: address_t): boolean;
begin
  if stage_d.e.op = READ & stage_d.e.address = a then
    return true;
  end;
  if stage_w.e.op = READ & stage_w.e.address = a then
    return true;
  end;
  return forall c: counter_t do sram[a][c] = 0 end;
end;

procedure lane_pop(l: lane_t);
begin
  for i := 0 to DEPTH-2 do
    if i + 1 < lane[l].n then
      lane[l].e[i] := lane[l].e[i+1];
    end;
  end;
  undefine lane[l].e[lane[l].n - 1];
  lane[l].n := lane[l].n - 1;
end;

procedure lane_push(l: lane_t; entry: entry_t);
begin
  lane[l].e[lane[l].n] := entry;
  lane[l].n := lane[l].n + 1;
end;

startstate "reset"
begin
  for s: slot_t do
    slot_state[s] := FREE;
    undefine sent[s];
    drained[s] := false;
  end;
  order_n := 0;
  undefine order;
  readout_active := false;
  beat := 0;
  for l: lane_t do
    lane[l].n := 0;
    undefine lane[l].e;
  end;
  conflict.n := 0;
  undefine conflict.e;
  stage_r := idle_entry();
  stage_d.e := idle_entry();
  undefine stage_d.word;
  stage_w.e := idle_entry();
  undefine stage_w.word;
  for a: address_t do
    sram[a] := zero_word();
    expected[a] := zero_word();
  end;
end;

-- word: 0 none, 1..SLOTS close, then hits (slot, lane 0 target, lane 1
-- target; target 0 is no increment, else 1 + row * COUNTERS + counter)
ruleset word: 0..WORDS-1; pick: lane_t; start: boolean do
  rule "cycle"
    true
  ==>
  var operand: word_t;
      result: word_t;
      read_data: word_t;
      next_r: entry_t;
      next_d: stage_t;
      next_w: stage_t;
      release: boolean;
      contender: array [lane_t] of boolean;
      winner: lane_t;
      has_winner: boolean;
      loser_pushed: boolean;
      pop_conflict: boolean;
      push_entry: entry_t;
      push: boolean;
      pop_lane: array [lane_t] of boolean;
      read_now: boolean;
      read_address: address_t;
      s: slot_t;
      hit: 0..WORDS;
      target: array [lane_t] of 0..TARGETS-1;
      count: 0..2;
      credit: boolean;
      entry: entry_t;
  begin
    -- D: the D bypass takes the word that D produced last cycle, now in W
    release := false;
    next_w.e := stage_d.e;
    undefine next_w.word;
    if stage_d.e.op = INCREMENT | stage_d.e.op = READ then
      if writes(stage_w) & stage_w.e.address = stage_d.e.address then
        operand := stage_w.word;
      else
        operand := stage_d.word;
      end;
      if stage_d.e.op = INCREMENT then
        result := operand;
        result[stage_d.e.counter] := saturate(operand[stage_d.e.counter] + 1);
      else
        if operand != expected[stage_d.e.address] then
          error "readout count differs from the increments sent";
        end;
        expected[stage_d.e.address] := zero_word();
        result := zero_word();
        if stage_d.e.address % ROWS = ROWS - 1 then
          release := true;
        end;
      end;
      next_w.word := result;
    end;

    -- R: SRAM read, with the W bypass for the row being written
    next_d.e := stage_r;
    undefine next_d.word;
    if stage_r.op = INCREMENT | stage_r.op = READ then
      if writes(stage_w) & stage_w.e.address = stage_r.address then
        read_data := stage_w.word;
      else
        read_data := sram[stage_r.address];
      end;
      next_d.word := read_data;
    end;

    -- W: masked write of an increment, full zero write of a readout read
    if stage_w.e.op = INCREMENT then
      sram[stage_w.e.address][stage_w.e.counter] := stage_w.word[stage_w.e.counter];
    elsif stage_w.e.op = READ then
      sram[stage_w.e.address] := zero_word();
    elsif stage_w.e.op = MARKER then
      if drained[stage_w.e.slot] then
        error "second marker for a slot";
      end;
      if slot_in_flight(stage_w.e.slot) then
        error "marker left W ahead of an increment of its slot";
      end;
      drained[stage_w.e.slot] := true;
    end;

    -- readout sequencer, one beat per cycle
    read_now := false;
    if !readout_active & order_n > 0 & start then
      if drained[order[0]] then
        readout_active := true;
        beat := 0;
        drained[order[0]] := false;
      end;
    end;
    if readout_active then
      if beat_in_bank(beat) then
        read_now := true;
        read_address := order[0] * ROWS + beat / 2;
      end;
      if beat = BEATS-1 then
        readout_active := false;
        beat := 0;
        for i := 0 to SLOTS-2 do
          if i + 1 < order_n then
            order[i] := order[i+1];
          end;
        end;
        undefine order[order_n - 1];
        order_n := order_n - 1;
      else
        beat := beat + 1;
      end;
    end;

    -- arbitration: readout read, then the conflict queue head, then a lane
    for l: lane_t do
      contender[l] := lane[l].n > 0 & lane[l].e[0].op = INCREMENT;
      pop_lane[l] := false;
    end;
    has_winner := false;
    pop_conflict := false;
    if read_now then
      next_r.op := READ;
      next_r.address := read_address;
      next_r.slot := read_address / ROWS;
      undefine next_r.counter;
    elsif conflict.n > 0 then
      next_r := conflict.e[0];
      pop_conflict := true;
    elsif contender[0] | contender[1] then
      has_winner := true;
      if contender[0] & contender[1] then
        winner := pick;
      elsif contender[0] then
        winner := 0;
      else
        winner := 1;
      end;
      next_r := lane[winner].e[0];
      pop_lane[winner] := true;
    else
      next_r := idle_entry();
    end;

    -- one losing lane may enter the conflict queue
    push := false;
    for l: lane_t do
      if has_winner & winner = l then
        contender[l] := false;
      end;
    end;
    if conflict.n < CONFLICT_DEPTH & (contender[0] | contender[1]) then
      if contender[0] & contender[1] then
        winner := pick;
      elsif contender[0] then
        winner := 0;
      else
        winner := 1;
      end;
      push := true;
      push_entry := lane[winner].e[0];
      pop_lane[winner] := true;
    end;

    -- markers at both lane heads go behind the conflict queue entries
    if forall l: lane_t do lane[l].n > 0 & lane[l].e[0].op = MARKER end &
       conflict.n < CONFLICT_DEPTH then
      if lane[0].e[0].slot != lane[1].e[0].slot then
        error "lanes hold markers of different slots";
      end;
      push := true;
      push_entry := lane[0].e[0];
      pop_lane[0] := true;
      pop_lane[1] := true;
    end;

    if pop_conflict then
      for i := 0 to CONFLICT_DEPTH-2 do
        if i + 1 < conflict.n then
          conflict.e[i] := conflict.e[i+1];
        end;
      end;
      undefine conflict.e[conflict.n - 1];
      conflict.n := conflict.n - 1;
    end;
    if push then
      conflict.e[conflict.n] := push_entry;
      conflict.n := conflict.n + 1;
    end;

    -- expander word into the lane queues; credit = room at the start of the cycle
    for l: lane_t do
      if pop_lane[l] then
        lane_pop(l);
      end;
    end;

    if word >= 1 & word <= SLOTS then
      s := word - 1;
      if slot_state[s] = OPEN & lane[0].n < DEPTH & lane[1].n < DEPTH
         & !(pop_lane[0] & lane[0].n = DEPTH - 1)
         & !(pop_lane[1] & lane[1].n = DEPTH - 1) then
        entry.op := MARKER;
        entry.slot := s;
        undefine entry.address;
        undefine entry.counter;
        lane_push(0, entry);
        lane_push(1, entry);
        slot_state[s] := CLOSED;
        undefine sent[s];
        order[order_n] := s;
        order_n := order_n + 1;
      end;
    elsif word > SLOTS then
      hit := word - 1 - SLOTS;
      s := hit / (TARGETS * TARGETS);
      target[0] := hit % TARGETS;
      target[1] := (hit / TARGETS) % TARGETS;
      count := 0;
      credit := true;
      for l: lane_t do
        if target[l] != 0 then
          count := count + 1;
          if lane[l].n = DEPTH | (pop_lane[l] & lane[l].n = DEPTH - 1) then
            credit := false;
          end;
        end;
      end;

      -- first hit of a document allocates the lowest free slot
      if slot_state[s] = FREE & credit &
         forall t: slot_t do t >= s | slot_state[t] != FREE end then
        if slot_in_flight(s) then
          error "slot reused while its increments are queued";
        end;
        for r: row_t do
          if !cleared(s * ROWS + r) then
            error "slot reused before its rows were cleared";
          end;
        end;
        slot_state[s] := OPEN;
        sent[s] := 0;
      end;

      if slot_state[s] = OPEN & credit & sent[s] + count <= INCREMENTS then
        for l: lane_t do
          if target[l] != 0 then
            entry.op := INCREMENT;
            entry.slot := s;
            entry.address := s * ROWS + (target[l] - 1) / COUNTERS;
            entry.counter := (target[l] - 1) % COUNTERS;
            lane_push(l, entry);
            expected[entry.address][entry.counter] := saturate(expected[entry.address][entry.counter] + 1);
          end;
        end;
        sent[s] := sent[s] + count;
      end;
    end;

    if release then
      slot_state[next_w.e.slot] := FREE;
    end;

    -- pipeline advance
    stage_w := next_w;
    stage_d := next_d;
    stage_r := next_r;
  end;
end;
