-- Index pipeline of packet_index, one rule firing per core cycle

-- A rule is what ISSUE grants in that cycle. READ presents the slot to the
-- table RAM, RAM registers the old word, and DECIDE takes the entry from the
-- writes of the two operations ahead when either holds the same slot, decides
-- and writes it back. The tail, the live count, the marks and the newest ESN
-- sent per destination change at the end of DECIDE, and two sweeps raise the
-- marks and the newest ESNs to the tail minus one, each in a read and a write
-- cycle. A shadow table applies every operation at issue, in order, with
-- ESNs one bit wider than the pipeline's, and the pipeline must agree with it.

const
  DESTINATIONS: 2;
  ENTRIES: 2;
  PACKETS: 1;
  ESN_RANGE: 8;          -- ESNs in the pipeline
  GHOST_RANGE: 16;       -- ESNs in the shadow
  STALE: 1;              -- oldest message is this far behind the tail
  READS: 1;              -- reads in flight per entry
  LOOKUPS: 1;            -- range, fetch, recheck and probe lookups, read ends
  SINGLES: 1;            -- single releases
  MARKS: 0;              -- release marks
  FORCED: 0;             -- 1 forced marks too, 2 forced marks only
  LOSSES: 0;             -- lost writes
  MODES: 2;              -- 0 ranges and fetches, 1 rechecks and probes, 2 all four, 3 whole events
  PAIRS: 1;              -- two count pulses for one slot in one cycle
  BLOCKING: 1;           -- lookups and marks between two steps of the mark sweep
  MUTANT: 0;

type
  Destination: 0..DESTINATIONS-1;
  Slot: 0..ENTRIES-1;
  Packets: 0..PACKETS;
  Reads: 0..READS;
  Live: 0..ENTRIES;
  Esn: 0..ESN_RANGE-1;
  Ghost: 0..GHOST_RANGE-1;
  Offset: 0..ENTRIES+STALE-1;
  Debt: 0..BLOCKING;
  Operation: enum { BUBBLE, ALLOCATE, SENT, WRITTEN, LOST, READ_DONE, RELEASE, MARK, LOOKUP, ADVANCE };
  Mode: enum { RANGE, FETCH, RECHECK, PROBE, WHOLE };
  Verdict: enum { ACCEPTED, UNKNOWN, RELEASED, UNWRITTEN, STORE_LOST, QUEUE_FULL };

  -- no valid bit, an entry is live inside the window from the tail
  Entry: record
    esn: Esn;
    destination: Destination;
    settled: Packets;       -- writes acknowledged or lost
    sent: Packets;
    released: boolean;
    lost: boolean;
    reads: Reads;
  end;

  Shadow: record
    valid: boolean;
    esn: Ghost;
    destination: Destination;
    settled: Packets;
    sent: Packets;
    released: boolean;
    lost: boolean;
    reads: Reads;
  end;

  Stage: record
    operation: Operation;
    slot: Slot;
    esn: Ghost;             -- ALLOCATE, LOOKUP, RELEASE, MARK
    destination: Destination;
    mode: Mode;
    flag: boolean;          -- queue full of a range, force of a mark
    verdict: Verdict;       -- shadow's verdict of a lookup
    last: Packets;          -- shadow's last packet of an accepted whole event
    expected: boolean;      -- shadow's decision of a mark or advance
    from_last: boolean;     -- slot written by the operation just ahead
    from_second: boolean;   -- slot written by the one before that
    entry: Entry;           -- RAM: the RAM word, DECIDE: the version decided on
    word: Entry;            -- RAM word of a whole-event lookup, kept only for mutant 13
    known: boolean;         -- DECIDE: request in the window with a matching tag, or the tail tag
    below_mark: boolean;
    below_newest: boolean;
    value: Esn;             -- DECIDE: mark read for an advance, slot ESN of a sent pulse
  end;

var
  table: array [Slot] of Entry;
  tail: Esn;
  live: Live;
  mark: array [Destination] of Esn;
  newest: array [Destination] of Esn;
  mark_sweep: Destination;
  newest_sweep: Destination;
  mark_pending: boolean;
  newest_pending: boolean;
  read_stage: Stage;
  ram_stage: Stage;
  decide_stage: Stage;
  last_entry: Entry;        -- kept only for mutant 2
  queued: Operation;        -- count pulse waiting behind the one issued
  queued_slot: Slot;
  blocking: Debt;

  shadow: array [Slot] of Shadow;
  shadow_tail: Ghost;
  shadow_head: Ghost;
  shadow_mark: array [Destination] of Ghost;
  shadow_newest: array [Destination] of Ghost;


-- serial arithmetic

-- The RTL compares by the sign of the difference, as here.
function at_or_below(lower: Esn; upper: Esn): boolean;
begin
  return (upper - lower + ESN_RANGE) % ESN_RANGE < ESN_RANGE / 2;
end;

function less_ghost(a: Ghost; b: Ghost): boolean;
var difference: Ghost;
begin
  difference := (b - a + GHOST_RANGE) % GHOST_RANGE;
  return difference != 0 & difference < GHOST_RANGE / 2;
end;

function narrow(esn: Ghost): Esn;
begin
  return esn % ESN_RANGE;
end;

function ghost_slot(esn: Ghost): Slot;
begin
  return esn % ENTRIES;
end;

function minus_one(esn: Esn): Esn;
begin
  return (esn + ESN_RANGE - 1) % ESN_RANGE;
end;

-- ESNs a message may still carry, from STALE behind the tail up to the head
function in_window(offset: Offset): boolean;
begin
  return offset < (shadow_head - shadow_tail + GHOST_RANGE) % GHOST_RANGE + STALE;
end;

function window_esn(offset: Offset): Ghost;
begin
  return (shadow_tail + GHOST_RANGE - STALE + offset) % GHOST_RANGE;
end;

function writes_entry(operation: Operation): boolean;
begin
  return operation != BUBBLE & operation != MARK;
end;


-- lookup verdicts, in the order the RTL checks them

function verdict_of(mode: Mode; known: boolean; released: boolean; sent: Packets; settled: Packets;
                    lost: boolean; full: boolean): Verdict;
begin
  if !known then return UNKNOWN; end;
  switch mode
  case RANGE:
    if released then return RELEASED;
    elsif sent = 0 then return UNWRITTEN;
    elsif lost then return STORE_LOST;
    elsif settled = 0 then return UNWRITTEN;
    elsif full then return QUEUE_FULL;
    end;
  case FETCH:
    if lost then return STORE_LOST;
    elsif settled = 0 then return UNWRITTEN;
    end;
  case RECHECK:
    if released then return RELEASED;
    elsif lost then return STORE_LOST;
    end;
  case PROBE:
    if released then return RELEASED; end;
  case WHOLE:
    if released & MUTANT != 12 then return RELEASED;
    elsif sent = 0 then return UNWRITTEN;
    elsif lost then return STORE_LOST;
    elsif sent > settled then return UNWRITTEN;
    elsif full then return QUEUE_FULL;
    end;
  end;
  return ACCEPTED;
end;

-- the contract's verdict of a whole event, for the shadow
function whole_verdict(released: boolean; sent: Packets; settled: Packets; lost: boolean; full: boolean): Verdict;
begin
  if released then return RELEASED;
  elsif sent = 0 then return UNWRITTEN;
  elsif lost then return STORE_LOST;
  elsif sent > settled then return UNWRITTEN;
  elsif full then return QUEUE_FULL;
  end;
  return ACCEPTED;
end;

function counts(mode: Mode; verdict: Verdict): boolean;
begin
  return verdict = ACCEPTED & (mode = RANGE | mode = FETCH | mode = WHOLE);
end;

function modes_allow(mode: Mode): boolean;
begin
  switch MODES
  case 0: return mode = RANGE | mode = FETCH;
  case 1: return mode = RECHECK | mode = PROBE;
  case 2: return mode != WHOLE;
  else return mode = WHOLE;
  end;
end;


-- shadow, one operation at a time in issue order

function shadow_released(slot: Slot): boolean;
begin
  return shadow[slot].released | !less_ghost(shadow_mark[shadow[slot].destination], shadow[slot].esn);
end;

function shadow_known(slot: Slot; esn: Ghost; d: Destination): boolean;
begin
  return shadow[slot].valid & shadow[slot].esn = esn & shadow[slot].destination = d;
end;

procedure apply(var stage: Stage);
var slot: Slot;
    known: boolean;
begin
  if stage.operation != BUBBLE then slot := stage.slot; end;
  switch stage.operation
  case BUBBLE:

  case ALLOCATE:
    shadow[slot].valid := true;
    shadow[slot].esn := stage.esn;
    shadow[slot].destination := stage.destination;
    shadow[slot].settled := 0;
    shadow[slot].sent := 0;
    shadow[slot].released := false;
    shadow[slot].lost := false;
    shadow[slot].reads := 0;
    shadow_head := (shadow_head + 1) % GHOST_RANGE;

  case WRITTEN:
    shadow[slot].settled := shadow[slot].settled + 1;

  case LOST:
    shadow[slot].settled := shadow[slot].settled + 1;
    shadow[slot].lost := true;

  case SENT:
    shadow[slot].sent := shadow[slot].sent + 1;
    if MARKS = 1 then shadow_newest[shadow[slot].destination] := shadow[slot].esn; end;

  case READ_DONE:
    shadow[slot].reads := shadow[slot].reads - 1;

  case RELEASE:
    if shadow_known(slot, stage.esn, stage.destination) then
      shadow[slot].released := true;
    end;

  case LOOKUP:
    known := shadow_known(slot, stage.esn, stage.destination);
    if !known then
      stage.verdict := UNKNOWN;
    elsif stage.mode = WHOLE then
      stage.verdict := whole_verdict(shadow_released(slot), shadow[slot].sent, shadow[slot].settled,
                                     shadow[slot].lost, stage.flag);
    else
      stage.verdict := verdict_of(stage.mode, true, shadow_released(slot), shadow[slot].sent,
                                  shadow[slot].settled, shadow[slot].lost, stage.flag);
    end;
    if counts(stage.mode, stage.verdict) then
      shadow[slot].reads := shadow[slot].reads + 1;
      if stage.mode = WHOLE then stage.last := shadow[slot].sent - 1; end;
    end;

  -- A mark behind the tail changes nothing that matters, but the pipeline
  -- may still take it while its mark waits for the sweep, so only marks at
  -- or after the tail are compared.
  case MARK:
    stage.expected := less_ghost(shadow_mark[stage.destination], stage.esn) &
                      (stage.flag | !less_ghost(shadow_newest[stage.destination], stage.esn));
    if stage.expected then
      shadow_mark[stage.destination] := stage.esn;
    end;
    if less_ghost(stage.esn, shadow_tail) then
      undefine stage.expected;
    end;

  -- The shadow raises every mark and newest ESN as the tail passes.
  case ADVANCE:
    slot := ghost_slot(shadow_tail);
    stage.expected := false;
    if shadow[slot].valid & shadow[slot].esn = shadow_tail & shadow_released(slot) &
       shadow[slot].reads = 0 & shadow[slot].settled = PACKETS & shadow[slot].sent = PACKETS then
      stage.expected := true;
      undefine shadow[slot];
      shadow[slot].valid := false;
      for d: Destination do
        if less_ghost(shadow_mark[d], shadow_tail) then shadow_mark[d] := shadow_tail; end;
        if MARKS = 1 then
          if less_ghost(shadow_newest[d], shadow_tail) then shadow_newest[d] := shadow_tail; end;
        end;
      end;
      shadow_tail := (shadow_tail + 1) % GHOST_RANGE;
    end;
  end;
end;


-- All ESNs are moved down together by a multiple of the ring size until the
-- shadow tail is below ENTRIES. Serial comparisons and slots do not change
-- under the move, so it only removes copies of the same state.
function down(esn: Esn; amount: Ghost): Esn;
begin
  return (esn - amount % ESN_RANGE + ESN_RANGE) % ESN_RANGE;
end;

function down_ghost(esn: Ghost; amount: Ghost): Ghost;
begin
  return (esn - amount + GHOST_RANGE) % GHOST_RANGE;
end;

procedure renumber_entry(var entry: Entry; amount: Ghost);
begin
  if !isundefined(entry.esn) then entry.esn := down(entry.esn, amount); end;
end;

procedure renumber_stage(var stage: Stage; amount: Ghost);
begin
  if !isundefined(stage.esn) then stage.esn := down_ghost(stage.esn, amount); end;
  if !isundefined(stage.value) then stage.value := down(stage.value, amount); end;
  renumber_entry(stage.entry, amount);
end;

procedure renumber();
var amount: Ghost;
begin
  amount := shadow_tail - shadow_tail % ENTRIES;
  if amount != 0 then
    tail := down(tail, amount);
    for d: Destination do
      mark[d] := down(mark[d], amount);
      shadow_mark[d] := down_ghost(shadow_mark[d], amount);
      if MARKS = 1 then
        newest[d] := down(newest[d], amount);
        shadow_newest[d] := down_ghost(shadow_newest[d], amount);
      end;
    end;
    for s: Slot do
      renumber_entry(table[s], amount);
      if shadow[s].valid then shadow[s].esn := down_ghost(shadow[s].esn, amount); end;
    end;
    renumber_stage(read_stage, amount);
    renumber_stage(ram_stage, amount);
    renumber_stage(decide_stage, amount);
    renumber_entry(last_entry, amount);
    shadow_head := down_ghost(shadow_head, amount);
    shadow_tail := down_ghost(shadow_tail, amount);
  end;
end;

-- A freed entry keeps its old contents in the RTL. Nothing reads them once
-- the slot is outside the window and no operation in flight holds it, so
-- the model forgets them then.
function in_flight(s: Slot): boolean;
begin
  return (read_stage.operation != BUBBLE & read_stage.slot = s) |
         (ram_stage.operation != BUBBLE & ram_stage.slot = s) |
         (decide_stage.operation != BUBBLE & decide_stage.slot = s) |
         (queued != BUBBLE & queued_slot = s);
end;

procedure forget_stale();
begin
  for s: Slot do
    if (s - tail % ENTRIES + ENTRIES) % ENTRIES >= live & !in_flight(s) & MUTANT != 2 & MUTANT != 3 & MUTANT != 13 then
      undefine table[s];
    end;
  end;
end;

procedure empty_stage(var stage: Stage);
begin
  undefine stage;
  stage.operation := BUBBLE;
end;


-- one core cycle

procedure cycle(operation: Operation; slot: Slot; esn: Ghost; d: Destination; mode: Mode; flag: boolean);
var
  entry: Entry;
  data: Entry;
  version: Entry;
  tail_before: Esn;
  live_before: Live;
  mark_before: array [Destination] of Esn;
  freed: boolean;
  taken: boolean;
  verdict: Verdict;
  in_range: boolean;
  mark_written: boolean;
  mark_address: Destination;
  newest_written: boolean;
  newest_address: Destination;
  mark_step: boolean;
  newest_step: boolean;
  next_ram: Stage;
  next_decide: Stage;
  keep_data: boolean;
  advance_before: boolean;
  mark_before_issue: boolean;
  whole_sent: Packets;
begin
  -- registers as this cycle sees them
  tail_before := tail;
  live_before := live;
  for dd: Destination do mark_before[dd] := mark[dd]; end;
  if writes_entry(read_stage.operation) then
    data := table[read_stage.slot];
  end;
  advance_before := read_stage.operation = ADVANCE;
  mark_before_issue := read_stage.operation = MARK;
  freed := false;
  mark_written := false;
  newest_written := false;

  -- DECIDE
  if writes_entry(decide_stage.operation) then
    entry := decide_stage.entry;
  end;
  switch decide_stage.operation
  case BUBBLE:

  case ALLOCATE:
    entry.esn := narrow(decide_stage.esn);
    entry.destination := decide_stage.destination;
    entry.settled := 0;
    entry.sent := 0;
    entry.released := false;
    entry.lost := false;
    entry.reads := 0;
    live := live + 1;

  case WRITTEN:
    assert entry.settled < PACKETS "write settled twice";
    entry.settled := entry.settled + 1;

  case LOST:
    assert entry.settled < PACKETS "write settled twice";
    entry.settled := entry.settled + 1;
    entry.lost := true;

  case SENT:
    assert entry.sent < PACKETS "packet sent twice";
    entry.sent := entry.sent + 1;
    if MARKS = 1 then
      newest[entry.destination] := decide_stage.value;
      newest_written := true;
      newest_address := entry.destination;
    end;

  case READ_DONE:
    assert entry.reads > 0 "read count below zero";
    entry.reads := entry.reads - 1;

  case RELEASE:
    if decide_stage.known then entry.released := true; end;

  case LOOKUP:
    if decide_stage.known & MUTANT = 13 & decide_stage.mode = WHOLE then
      verdict := verdict_of(WHOLE, true, entry.released | !decide_stage.below_mark,
                            decide_stage.word.sent, decide_stage.word.settled, entry.lost, decide_stage.flag);
      whole_sent := decide_stage.word.sent;
    elsif decide_stage.known then
      whole_sent := entry.sent;
      verdict := verdict_of(decide_stage.mode, true, entry.released | !decide_stage.below_mark,
                            entry.sent, entry.settled, entry.lost, decide_stage.flag);
    else
      verdict := UNKNOWN;
    end;
    assert verdict = decide_stage.verdict "lookup verdict differs from the shadow";
    if counts(decide_stage.mode, verdict) & !(decide_stage.mode = WHOLE & MUTANT = 11) then
      assert entry.reads < READS "read count saturated";
      entry.reads := entry.reads + 1;
    end;
    if decide_stage.mode = WHOLE & verdict = ACCEPTED then
      if MUTANT = 10 then
        assert whole_sent = decide_stage.last "whole-event range differs from the shadow";
      else
        assert whole_sent - 1 = decide_stage.last "whole-event range differs from the shadow";
      end;
    end;

  case MARK:
    taken := decide_stage.below_mark & (decide_stage.flag | decide_stage.below_newest);
    if !isundefined(decide_stage.expected) then
      assert taken = decide_stage.expected "mark decision differs from the shadow";
    end;
    if taken then
      mark[decide_stage.destination] := narrow(decide_stage.esn);
      mark_written := true;
      mark_address := decide_stage.destination;
    end;

  -- The tag and the mark were taken in the RAM stage, the tail compare is here.
  case ADVANCE:
    if live != 0 & decide_stage.known then
      freed := (entry.released | at_or_below(tail, decide_stage.value)) &
               (entry.reads = 0 | MUTANT = 1) & entry.settled = PACKETS & entry.sent = PACKETS;
    end;
    assert freed = decide_stage.expected "tail decision differs from the shadow";
    if freed then
      tail := (tail + 1) % ESN_RANGE;
      live := live - 1;
    end;
  end;

  -- sweeps, each a read cycle and a write cycle through ports DECIDE leaves free
  mark_step := mark_pending & ram_stage.operation != LOOKUP & ram_stage.operation != MARK &
               ram_stage.operation != ADVANCE & decide_stage.operation != MARK;
  if mark_step & MUTANT != 4 then
    if !at_or_below(minus_one(tail_before), mark[mark_sweep]) then
      mark[mark_sweep] := minus_one(tail_before);
      mark_written := true;
      mark_address := mark_sweep;
    end;
  end;
  newest_step := MARKS = 1 & newest_pending & ram_stage.operation != MARK & decide_stage.operation != SENT;
  if newest_step & MUTANT != 7 then
    if !at_or_below(minus_one(tail_before), newest[newest_sweep]) then
      newest[newest_sweep] := minus_one(tail_before);
      newest_written := true;
      newest_address := newest_sweep;
    end;
  end;

  -- A write to the destination just read makes the read stale, so the sweep
  -- reads it again instead of writing.
  mark_pending := !mark_step & ram_stage.operation != LOOKUP & ram_stage.operation != MARK &
                  !(mark_written & mark_address = mark_sweep);
  newest_pending := MARKS = 1 & !newest_step & ram_stage.operation != MARK &
                    !(newest_written & newest_address = newest_sweep);
  if mark_step then
    mark_sweep := (mark_sweep + 1) % DESTINATIONS;
    blocking := 0;
  end;
  if newest_step then newest_sweep := (newest_sweep + 1) % DESTINATIONS; end;

  -- entry write at the end of DECIDE
  if writes_entry(decide_stage.operation) then
    table[decide_stage.slot] := entry;
  end;

  -- RAM to DECIDE, where the checks that need no entry are registered
  next_decide := ram_stage;
  if writes_entry(ram_stage.operation) then
    if MUTANT = 2 then
      if ram_stage.from_second then version := last_entry; else version := ram_stage.entry; end;
    elsif MUTANT = 3 then
      if ram_stage.from_last then version := table[ram_stage.slot]; else version := ram_stage.entry; end;
    elsif ram_stage.from_last | ram_stage.from_second then
      version := table[ram_stage.slot];
    else
      version := ram_stage.entry;
    end;
    next_decide.entry := version;
  end;
  undefine next_decide.from_last;
  undefine next_decide.from_second;

  switch ram_stage.operation
  case LOOKUP, RELEASE:
    -- The window comes from the tail and live count before this edge, with
    -- an allocation in DECIDE counted and an entry freed there taken off.
    in_range := (narrow(ram_stage.esn) - tail_before + ESN_RANGE) % ESN_RANGE <
                live_before + (decide_stage.operation = ALLOCATE ? 1 : 0);
    next_decide.known := false;
    if in_range & !(freed & narrow(ram_stage.esn) = tail_before & MUTANT != 9) then
      next_decide.known := version.esn = narrow(ram_stage.esn) & version.destination = ram_stage.destination;
    end;
    if ram_stage.operation = LOOKUP then
      next_decide.below_mark := !at_or_below(narrow(ram_stage.esn), mark[ram_stage.destination]);
    end;

  case MARK:
    next_decide.below_mark := !at_or_below(narrow(ram_stage.esn), mark[ram_stage.destination]);
    next_decide.below_newest := at_or_below(narrow(ram_stage.esn), newest[ram_stage.destination]);

  case ADVANCE:
    next_decide.known := false;
    if !isundefined(version.esn) then
      next_decide.known := version.esn = tail_before;
      next_decide.value := mark_before[version.destination];
    end;

  case SENT:
    if MARKS = 1 then
      next_decide.value := (tail_before + (ram_stage.slot - tail_before % ENTRIES + ENTRIES) % ENTRIES) % ESN_RANGE;
    end;
  end;

  -- READ to RAM, with the old word of the RAM. The bypass flags follow from
  -- the slots alone, since every operation but a mark writes its entry back.
  next_ram := read_stage;
  if writes_entry(read_stage.operation) then
    next_ram.from_second := writes_entry(decide_stage.operation) & decide_stage.slot = read_stage.slot;
    next_ram.from_last := writes_entry(ram_stage.operation) & ram_stage.slot = read_stage.slot;
    if MUTANT = 2 then
      keep_data := !next_ram.from_second;
    elsif MUTANT = 3 then
      keep_data := !next_ram.from_last;
    else
      keep_data := !next_ram.from_last & !next_ram.from_second;
    end;
    if keep_data then next_ram.entry := data; end;
    if MUTANT = 13 & read_stage.operation = LOOKUP then
      if read_stage.mode = WHOLE then next_ram.word := data; end;
    end;
  end;

  if MUTANT = 2 then
    if writes_entry(decide_stage.operation) then last_entry := entry; else undefine last_entry; end;
  end;

  decide_stage := next_decide;
  ram_stage := next_ram;

  -- ISSUE, where an advance takes its slot from the tail DECIDE has just written
  empty_stage(read_stage);
  read_stage.operation := operation;
  if operation != BUBBLE then
    read_stage.slot := slot;
    if operation = ADVANCE then
      read_stage.slot := tail % ENTRIES;
    end;
  end;
  if operation = ALLOCATE | operation = LOOKUP | operation = RELEASE | operation = MARK then
    read_stage.esn := esn;
    read_stage.destination := d;
  end;
  if operation = LOOKUP then read_stage.mode := mode; end;
  if operation = LOOKUP | operation = MARK then read_stage.flag := flag; end;
  if operation = LOOKUP | operation = MARK then
    if blocking < BLOCKING then blocking := blocking + 1; end;
  end;
  apply(read_stage);
  forget_stale();
  renumber();
end;


startstate
begin
  -- A mutant without a bypass reads the RAM's old word, so the RAM starts
  -- with an entry of a lap before.
  for s: Slot do
    undefine table[s];
    if MUTANT = 2 | MUTANT = 3 | MUTANT = 13 then
      table[s].esn := (ESN_RANGE - ENTRIES + s) % ESN_RANGE;
      table[s].destination := 0;
      table[s].settled := 0;
      table[s].sent := 0;
      table[s].released := false;
      table[s].lost := false;
      table[s].reads := 0;
    end;
    undefine shadow[s];
    shadow[s].valid := false;
  end;
  tail := 0;
  live := 0;
  shadow_tail := 0;
  shadow_head := 0;
  for d: Destination do
    mark[d] := ESN_RANGE - 1;
    shadow_mark[d] := GHOST_RANGE - 1;
    if MARKS = 1 then
      newest[d] := ESN_RANGE - 1;
      shadow_newest[d] := GHOST_RANGE - 1;
    else
      undefine newest[d];
      undefine shadow_newest[d];
    end;
  end;
  mark_sweep := 0;
  newest_sweep := 0;
  mark_pending := false;
  newest_pending := false;
  empty_stage(read_stage);
  empty_stage(ram_stage);
  empty_stage(decide_stage);
  undefine last_entry;
  queued := BUBBLE;
  undefine queued_slot;
  blocking := 0;
end;


-- requests, each one cycle

-- ISSUE order: allocation, sent, written, lost, read ends, releases, lookups, advance
function rank(operation: Operation): 0..10;
begin
  switch operation
  case ALLOCATE: return 0;
  case SENT: return 2;
  case WRITTEN: return 3;
  case LOST: return 4;
  case READ_DONE: return 7;
  case RELEASE, MARK: return 8;
  case LOOKUP: return 9;
  else return 10;
  end;
end;

function may_issue(operation: Operation): boolean;
begin
  return queued = BUBBLE | rank(operation) < rank(queued);
end;

rule "idle cycle"
  queued = BUBBLE
==>
begin
  cycle(BUBBLE, 0, 0, 0, RANGE, false);
end;

ruleset d: Destination do
  rule "allocate"
    (shadow_head - shadow_tail + GHOST_RANGE) % GHOST_RANGE < ENTRIES
  ==>
  begin
    cycle(ALLOCATE, ghost_slot(shadow_head), shadow_head, d, RANGE, false);
  end;
end;

-- Frames of a destination are sent in ESN order.
function next_to_send(s: Slot): boolean;
begin
  for other: Slot do
    if other != s & shadow[other].valid then
      if shadow[other].destination = shadow[s].destination & less_ghost(shadow[other].esn, shadow[s].esn) &
         shadow[other].sent < PACKETS then
        return false;
      end;
    end;
  end;
  return true;
end;

function can_send(s: Slot): boolean;
begin
  return shadow[s].valid & shadow[s].sent < PACKETS & next_to_send(s);
end;

function can_settle(s: Slot): boolean;
begin
  return shadow[s].valid & shadow[s].settled < PACKETS & !(queued != BUBBLE & queued_slot = s);
end;

ruleset s: Slot do
  rule "write acknowledged"
    may_issue(WRITTEN) & can_settle(s)
  ==>
  begin
    cycle(WRITTEN, s, 0, 0, RANGE, false);
  end;

  rule "write lost"
    LOSSES = 1 & may_issue(LOST) & can_settle(s)
  ==>
  begin
    cycle(LOST, s, 0, 0, RANGE, false);
  end;

  rule "frame sent"
    may_issue(SENT) & can_send(s)
  ==>
  begin
    cycle(SENT, s, 0, 0, RANGE, false);
  end;

  -- Both pulses of one slot in one cycle: the queues let the sent pulse go first.
  rule "frame sent and write acknowledged"
    PAIRS = 1 & queued = BUBBLE & can_send(s) & can_settle(s)
  ==>
  begin
    cycle(SENT, s, 0, 0, RANGE, false);
    queued := WRITTEN;
    queued_slot := s;
  end;

  rule "frame sent and write lost"
    PAIRS = 1 & LOSSES = 1 & queued = BUBBLE & can_send(s) & can_settle(s)
  ==>
  begin
    cycle(SENT, s, 0, 0, RANGE, false);
    queued := LOST;
    queued_slot := s;
  end;

  rule "read done"
    LOOKUPS = 1 & may_issue(READ_DONE) & shadow[s].valid & shadow[s].reads > 0
  ==>
  begin
    cycle(READ_DONE, s, 0, 0, RANGE, false);
  end;
end;

rule "queued pulse"
  queued != BUBBLE
==>
var operation: Operation;
    slot: Slot;
begin
  operation := queued;
  slot := queued_slot;
  queued := BUBBLE;
  undefine queued_slot;
  cycle(operation, slot, 0, 0, RANGE, false);
end;

-- A range or release naming another destination's event, or an event that
-- is not live, fails on the window or the tag alone, so the model sends only
-- the owner's and names destination 0 for the rest.
function owner(e: Ghost; d: Destination): boolean;
begin
  if shadow[ghost_slot(e)].valid & shadow[ghost_slot(e)].esn = e then
    return shadow[ghost_slot(e)].destination = d;
  end;
  return d = 0;
end;

-- Lookups and marks hold the mark sweep off, so a steady stream of them
-- would stop it. The model lets BLOCKING of them pass between two steps.
ruleset o: Offset; d: Destination; mode: Mode; full: boolean do
  rule "lookup"
    LOOKUPS = 1 & may_issue(LOOKUP) & blocking < BLOCKING & in_window(o) & owner(window_esn(o), d) &
    (!full | mode = RANGE | mode = WHOLE) & modes_allow(mode) &
    !(shadow[ghost_slot(window_esn(o))].valid & shadow[ghost_slot(window_esn(o))].reads = READS &
      (mode = RANGE | mode = FETCH | mode = WHOLE))
  ==>
  begin
    cycle(LOOKUP, ghost_slot(window_esn(o)), window_esn(o), d, mode, full);
  end;
end;

ruleset o: Offset; d: Destination do
  rule "single release"
    SINGLES = 1 & may_issue(RELEASE) & in_window(o) & owner(window_esn(o), d)
  ==>
  begin
    cycle(RELEASE, ghost_slot(window_esn(o)), window_esn(o), d, RANGE, false);
  end;
end;

ruleset o: Offset; d: Destination; forced: boolean do
  rule "release mark"
    MARKS = 1 & may_issue(MARK) & blocking < BLOCKING & in_window(o) & (!forced | FORCED >= 1) &
    (forced | FORCED != 2)
  ==>
  begin
    cycle(MARK, 0, window_esn(o), d, RANGE, forced);
  end;
end;

-- An advance needs the tail written by the one before it and the mark
-- written by a release mark just ahead, which its RAM cycle would miss.
rule "tail advance"
  may_issue(ADVANCE) &
  (read_stage.operation != ADVANCE | MUTANT = 5) &
  (ram_stage.operation != ADVANCE | MUTANT = 8) &
  (read_stage.operation != MARK | MUTANT = 6)
==>
begin
  cycle(ADVANCE, ghost_slot(shadow_tail), 0, 0, RANGE, false);
end;


-- With the pipeline empty, table and registers match the shadow.
invariant "pipeline matches the shadow"
  (read_stage.operation != BUBBLE | ram_stage.operation != BUBBLE | decide_stage.operation != BUBBLE) |
  (tail = narrow(shadow_tail) & live = (shadow_head - shadow_tail + GHOST_RANGE) % GHOST_RANGE &
   forall s: Slot do
     !shadow[s].valid |
     (table[s].esn = narrow(shadow[s].esn) & table[s].destination = shadow[s].destination &
      table[s].settled = shadow[s].settled & table[s].sent = shadow[s].sent &
      table[s].released = shadow[s].released & table[s].lost = shadow[s].lost &
      table[s].reads = shadow[s].reads &
      (table[s].released | at_or_below(table[s].esn, mark[table[s].destination])) = shadow_released(s))
   endforall);
