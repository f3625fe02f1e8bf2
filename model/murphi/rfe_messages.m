-- Hopkinsia-RFE memory update protocol at message level
--
-- Covers the expander's issue and close cycles, one merged queue per lane
-- and slice (spine queue and slice lane input queue together, credit = free
-- entry), the slice's marker collection, the bank conflict queues, the drain
-- report, the readout read-and-clear, slot release and slot reuse.
-- A bank applies an increment or a readout read atomically here; the bank
-- pipeline model covers R, D and W cycle by cycle.
--
-- Left out: status records and table writes in the order queue, the FIFO
-- (the readout always finds room), the counter select within a word (one
-- counter per row), weights other than 1, and the spine's separate credit
-- registers.  Each document sends at most HITS hits (two, with counters up to
-- 3, ran past five minutes).

const
  LANES: 2;
  SLICES: 2;
  BANKS: 2;
  SLOTS: 2;
  DEPTH: 2;
  CONFLICT_DEPTH: 2;
  HITS: 1;
  COUNT_MAX: 2;
  TARGETS: SLICES * BANKS + 1;

type
  lane_t: 0..LANES-1;
  slice_t: 0..SLICES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..COUNT_MAX;

  -- bank is undefined in a marker
  entry_t: record
    marker: boolean;
    slot: slot_t;
    bank: bank_t;
  end;

  lane_queue_t: record
    n: 0..DEPTH;
    e: array [0..DEPTH-1] of entry_t;
  end;

  conflict_queue_t: record
    n: 0..CONFLICT_DEPTH;
    e: array [0..CONFLICT_DEPTH-1] of entry_t;
  end;

  -- OPEN: hits may come; CLOSING: last hit issued, close cycle next;
  -- CLOSED: waiting for drain and readout
  slot_state_t: enum { FREE, OPEN, CLOSING, CLOSED };

var
  -- expander
  slot_state: array [slot_t] of slot_state_t;
  hits: array [slot_t] of 0..HITS;
  waiting: boolean;

  -- queues and slices
  lane_queue: array [lane_t] of array [slice_t] of lane_queue_t;
  conflict: array [slice_t] of array [bank_t] of conflict_queue_t;
  memory: array [slice_t] of array [bank_t] of array [slot_t] of count_t;
  bank_drained: array [slice_t] of array [slot_t] of array [bank_t] of boolean;

  -- spine readout
  order_n: 0..SLOTS;
  order: array [0..SLOTS-1] of slot_t;
  spine_drained: array [slot_t] of array [slice_t] of boolean;
  beat: 0..BANKS-1;

  -- ghost count per bin of each busy slot
  expected: array [slot_t] of array [slice_t] of array [bank_t] of count_t;

function saturate(value: 0..COUNT_MAX+1): count_t;
begin
  if value > COUNT_MAX then
    return COUNT_MAX;
  end;
  return value;
end;

function open_documents(): 0..SLOTS+1;
var n: 0..SLOTS+1;
begin
  n := 0;
  for s: slot_t do
    if slot_state[s] = OPEN | slot_state[s] = CLOSING then
      n := n + 1;
    end;
  end;
  if waiting then
    n := n + 1;
  end;
  return n;
end;

function stream_blocked(): boolean;
begin
  return waiting | exists s: slot_t do slot_state[s] = CLOSING end;
end;

-- increments of a slot still queued for one bank of one slice
function pending(s: slot_t; sl: slice_t; b: bank_t): 0..LANES*DEPTH+CONFLICT_DEPTH;
var n: 0..LANES*DEPTH+CONFLICT_DEPTH;
begin
  n := 0;
  for l: lane_t do
    for i := 0 to DEPTH-1 do
      if i < lane_queue[l][sl].n then
        if !lane_queue[l][sl].e[i].marker & lane_queue[l][sl].e[i].slot = s & lane_queue[l][sl].e[i].bank = b then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i := 0 to CONFLICT_DEPTH-1 do
    if i < conflict[sl][b].n then
      if !conflict[sl][b].e[i].marker & conflict[sl][b].e[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function slot_anywhere(s: slot_t): boolean;
begin
  return exists sl: slice_t do
           exists b: bank_t do
             pending(s, sl, b) > 0 |
             exists i: 0..CONFLICT_DEPTH-1 do
               i < conflict[sl][b].n & conflict[sl][b].e[i].slot = s
             end
           end
           |
           exists l: lane_t do
             exists i: 0..DEPTH-1 do
               i < lane_queue[l][sl].n & lane_queue[l][sl].e[i].slot = s
             end
           end
         end;
end;

procedure lane_pop(l: lane_t; sl: slice_t);
begin
  for i := 0 to DEPTH-2 do
    if i + 1 < lane_queue[l][sl].n then
      lane_queue[l][sl].e[i].marker := lane_queue[l][sl].e[i+1].marker;
      lane_queue[l][sl].e[i].slot := lane_queue[l][sl].e[i+1].slot;
      if lane_queue[l][sl].e[i+1].marker then
        undefine lane_queue[l][sl].e[i].bank;
      else
        lane_queue[l][sl].e[i].bank := lane_queue[l][sl].e[i+1].bank;
      end;
    end;
  end;
  undefine lane_queue[l][sl].e[lane_queue[l][sl].n - 1];
  lane_queue[l][sl].n := lane_queue[l][sl].n - 1;
end;

procedure lane_push(l: lane_t; sl: slice_t; entry: entry_t);
begin
  assert lane_queue[l][sl].n < DEPTH "lane queue overflow";
  lane_queue[l][sl].e[lane_queue[l][sl].n].marker := entry.marker;
  lane_queue[l][sl].e[lane_queue[l][sl].n].slot := entry.slot;
  if !entry.marker then
    lane_queue[l][sl].e[lane_queue[l][sl].n].bank := entry.bank;
  end;
  lane_queue[l][sl].n := lane_queue[l][sl].n + 1;
end;

procedure conflict_pop(sl: slice_t; b: bank_t);
begin
  for i := 0 to CONFLICT_DEPTH-2 do
    if i + 1 < conflict[sl][b].n then
      conflict[sl][b].e[i].marker := conflict[sl][b].e[i+1].marker;
      conflict[sl][b].e[i].slot := conflict[sl][b].e[i+1].slot;
    end;
  end;
  undefine conflict[sl][b].e[conflict[sl][b].n - 1];
  conflict[sl][b].n := conflict[sl][b].n - 1;
end;

procedure conflict_push(sl: slice_t; b: bank_t; entry: entry_t);
begin
  assert conflict[sl][b].n < CONFLICT_DEPTH "conflict queue overflow";
  conflict[sl][b].e[conflict[sl][b].n].marker := entry.marker;
  conflict[sl][b].e[conflict[sl][b].n].slot := entry.slot;
  conflict[sl][b].n := conflict[sl][b].n + 1;
end;

-- bank read-modify-write of one increment
procedure apply_increment(sl: slice_t; b: bank_t; s: slot_t);
begin
  if slot_state[s] = FREE then
    error "increment for a released slot";
  end;
  if bank_drained[sl][s][b] then
    error "increment behind the marker of its slot";
  end;
  memory[sl][b][s] := saturate(memory[sl][b][s] + 1);
end;

-- drain report from a slice to the spine
procedure report_drain(sl: slice_t; s: slot_t);
begin
  if slot_state[s] != CLOSED then
    error "drain report for a slot that is not closed";
  end;
  if spine_drained[s][sl] then
    error "second drain report for a slot";
  end;
  spine_drained[s][sl] := true;
  for b: bank_t do
    bank_drained[sl][s][b] := false;
  end;
end;

-- marker leaves the bank
procedure bank_marker(sl: slice_t; b: bank_t; s: slot_t);
begin
  if bank_drained[sl][s][b] then
    error "second marker for a slot in one bank";
  end;
  if pending(s, sl, b) != 0 then
    error "marker passed an increment of its slot";
  end;
  bank_drained[sl][s][b] := true;
  if forall c: bank_t do bank_drained[sl][s][c] end then
    report_drain(sl, s);
  end;
end;

startstate "reset"
begin
  for s: slot_t do
    slot_state[s] := FREE;
    undefine hits[s];
    for sl: slice_t do
      spine_drained[s][sl] := false;
      for b: bank_t do
        expected[s][sl][b] := 0;
        memory[sl][b][s] := 0;
        bank_drained[sl][s][b] := false;
      end;
    end;
  end;
  waiting := false;
  for l: lane_t do
    for sl: slice_t do
      lane_queue[l][sl].n := 0;
      undefine lane_queue[l][sl].e;
    end;
  end;
  for sl: slice_t do
    for b: bank_t do
      conflict[sl][b].n := 0;
      undefine conflict[sl][b].e;
    end;
  end;
  order_n := 0;
  undefine order;
  beat := 0;
end;

-- sender: the next word is the first hit of a new document
rule "new document"
  !stream_blocked() & open_documents() < SLOTS
==>
begin
  waiting := true;
end;

-- expander: lowest free slot
rule "allocate slot"
  waiting & exists s: slot_t do slot_state[s] = FREE end
==>
var chosen: slot_t;
begin
  for s := SLOTS-1 to 0 by -1 do
    if slot_state[s] = FREE then
      chosen := s;
    end;
  end;
  if slot_anywhere(chosen) then
    error "slot reused while its entries are queued";
  end;
  for sl: slice_t do
    if spine_drained[chosen][sl] then
      error "slot reused with a drain report left";
    end;
    for b: bank_t do
      if memory[sl][b][chosen] != 0 then
        error "slot reused before its rows were cleared";
      end;
      if bank_drained[sl][chosen][b] then
        error "slot reused with a bank marked drained";
      end;
    end;
  end;
  slot_state[chosen] := OPEN;
  hits[chosen] := 0;
  waiting := false;
end;

-- expander: one hit, with an optional increment per lane; pattern digit l
-- is 0 for no increment, else 1 + slice * BANKS + bank
ruleset s: slot_t; pattern: 0..TARGETS*TARGETS-1; last: boolean do
  rule "issue hit"
    !stream_blocked() & slot_state[s] = OPEN &
    (last | hits[s] < HITS-1)
  ==>
  var target: array [lane_t] of 0..TARGETS-1;
      sl: slice_t;
      b: bank_t;
      entry: entry_t;
      credit: boolean;
  begin
    target[0] := pattern % TARGETS;
    target[1] := pattern / TARGETS;

    credit := true;
    for l: lane_t do
      if target[l] != 0 then
        sl := (target[l] - 1) / BANKS;
        if lane_queue[l][sl].n = DEPTH then
          credit := false;
        end;
      end;
    end;

    -- no credit: the hit waits; the rule is a stutter
    if credit then
      for l: lane_t do
        if target[l] != 0 then
          sl := (target[l] - 1) / BANKS;
          b := (target[l] - 1) % BANKS;
          entry.marker := false;
          entry.slot := s;
          entry.bank := b;
          lane_push(l, sl, entry);
          expected[s][sl][b] := saturate(expected[s][sl][b] + 1);
        end;
      end;
      hits[s] := hits[s] + 1;
      if last then
        slot_state[s] := CLOSING;
        undefine hits[s];
      end;
    end;
  end;
end;

-- expander: close cycle, one marker into every lane queue of every slice
ruleset s: slot_t do
  rule "close"
    slot_state[s] = CLOSING &
    forall l: lane_t do forall sl: slice_t do lane_queue[l][sl].n < DEPTH end end
  ==>
  var entry: entry_t;
  begin
    entry.marker := true;
    entry.slot := s;
    undefine entry.bank;
    for l: lane_t do
      for sl: slice_t do
        lane_push(l, sl, entry);
      end;
    end;
    assert order_n < SLOTS "order queue overflow";
    order[order_n] := s;
    order_n := order_n + 1;
    slot_state[s] := CLOSED;
  end;
end;

-- slice: lane head wins the bank, which takes its conflict queue first
ruleset sl: slice_t; l: lane_t do
  rule "lane to bank"
    lane_queue[l][sl].n > 0 & !lane_queue[l][sl].e[0].marker &
    conflict[sl][lane_queue[l][sl].e[0].bank].n = 0
  ==>
  begin
    apply_increment(sl, lane_queue[l][sl].e[0].bank, lane_queue[l][sl].e[0].slot);
    lane_pop(l, sl);
  end;

  rule "lane to conflict queue"
    lane_queue[l][sl].n > 0 & !lane_queue[l][sl].e[0].marker &
    conflict[sl][lane_queue[l][sl].e[0].bank].n < CONFLICT_DEPTH
  ==>
  var entry: entry_t;
  begin
    entry.marker := false;
    entry.slot := lane_queue[l][sl].e[0].slot;
    conflict_push(sl, lane_queue[l][sl].e[0].bank, entry);
    lane_pop(l, sl);
  end;
end;

ruleset sl: slice_t; b: bank_t do
  rule "conflict queue to bank"
    conflict[sl][b].n > 0
  ==>
  var entry: entry_t;
  begin
    entry.marker := conflict[sl][b].e[0].marker;
    entry.slot := conflict[sl][b].e[0].slot;
    conflict_pop(sl, b);
    if entry.marker then
      bank_marker(sl, b, entry.slot);
    else
      apply_increment(sl, b, entry.slot);
    end;
  end;
end;

-- slice: a marker on every lane goes to the back of every conflict queue
ruleset sl: slice_t do
  rule "collect markers"
    forall l: lane_t do lane_queue[l][sl].n > 0 & lane_queue[l][sl].e[0].marker end &
    forall b: bank_t do conflict[sl][b].n < CONFLICT_DEPTH end
  ==>
  var s: slot_t;
      entry: entry_t;
  begin
    s := lane_queue[0][sl].e[0].slot;
    for l: lane_t do
      if lane_queue[l][sl].e[0].slot != s then
        error "lanes hold markers of different slots";
      end;
      lane_pop(l, sl);
    end;
    entry.marker := true;
    entry.slot := s;
    undefine entry.bank;
    for b: bank_t do
      conflict_push(sl, b, entry);
    end;
  end;
end;

-- spine: beat k reads and clears bank k of every slice
rule "readout beat"
  order_n > 0 & forall sl: slice_t do spine_drained[order[0]][sl] end
==>
var s: slot_t;
begin
  s := order[0];
  if slot_state[s] != CLOSED then
    error "readout of a slot that is not closed";
  end;
  for sl: slice_t do
    if memory[sl][beat][s] != expected[s][sl][beat] then
      error "readout count differs from the increments sent";
    end;
    memory[sl][beat][s] := 0;
    expected[s][sl][beat] := 0;
  end;

  if beat = BANKS-1 then
    beat := 0;
    for sl: slice_t do
      spine_drained[s][sl] := false;
    end;
    for i := 0 to SLOTS-2 do
      if i + 1 < order_n then
        order[i] := order[i+1];
      end;
    end;
    undefine order[order_n - 1];
    order_n := order_n - 1;
    slot_state[s] := FREE;
  else
    beat := beat + 1;
  end;
end;

-- every document can still finish
liveness "all slots can come free"
  forall s: slot_t do slot_state[s] = FREE end & !waiting;
