-- Index pipeline of packet_index and resend_credit, one rule firing per core cycle

-- Every operation on an index entry passes READ, DECIDE and WRITE. READ
-- presents the slot to the table RAM, whose data appears in DECIDE. DECIDE
-- takes the entry from the WRITE stage or from the last entry written, if
-- either holds the same slot, and decides. WRITE writes the entry back. The
-- tail and the marks are registers written in DECIDE, and a sweep raises
-- one destination's mark per cycle to the tail. A shadow table applies every
-- operation at once, in issue order, with 4-bit ESNs, and the pipeline must
-- agree with it. The bound of a mark by the newest ESN sent is left to
-- protocol.m, so a mark here may name any ESN up to the head.

const
  DESTINATIONS: 2;
  ENTRIES: 2;
  PACKETS: 1;
  ESN_RANGE: 8;          -- 3-bit ESNs in the pipeline
  GHOST_RANGE: 16;       -- 4-bit ESNs in the shadow
  STALE: 1;              -- oldest message is this far behind the tail
  READS: 1;              -- reads in flight per entry
  LOOKUPS: 1;            -- gap lookups and read counts
  SINGLES: 1;            -- single releases
  MARKS: 0;              -- release marks
  MUTANT: 0;

type
  Destination: 0..DESTINATIONS-1;
  Slot: 0..ENTRIES-1;
  Packet: 0..PACKETS-1;
  Packets: 0..PACKETS;
  Reads: 0..2;
  Esn: 0..ESN_RANGE-1;
  Ghost: 0..GHOST_RANGE-1;
  Offset: 0..ENTRIES+STALE-1;
  Operation: enum { BUBBLE, ALLOCATE, WRITTEN, SENT, LOOKUP, READ_DONE, RELEASE, MARK, ADVANCE };

  Entry: record
    valid: boolean;
    esn: Esn;
    destination: Destination;
    settled: Packets;       -- writes acknowledged or lost
    sent: Packets;
    released: boolean;
    reads: Reads;
  end;

  Shadow: record
    valid: boolean;
    esn: Ghost;
    destination: Destination;
    settled: Packets;
    sent: Packets;
    released: boolean;
    reads: Reads;
  end;

  Stage: record
    operation: Operation;
    slot: Slot;
    esn: Ghost;             -- ALLOCATE, LOOKUP, RELEASE, MARK
    destination: Destination;
    packet: Packet;         -- LOOKUP: last packet of the range
    expected: boolean;      -- shadow's decision
    entry: Entry;           -- DECIDE: RAM data, WRITE: entry to write
    writes: boolean;
  end;

var
  table: array [Slot] of Entry;
  tail: Esn;
  mark: array [Destination] of Esn;
  sweep: Destination;
  read_stage: Stage;
  decide_stage: Stage;
  write_stage: Stage;
  last_written: Stage;

  shadow: array [Slot] of Shadow;
  shadow_tail: Ghost;
  shadow_head: Ghost;
  shadow_mark: array [Destination] of Ghost;


-- serial arithmetic

function less(a: Esn; b: Esn): boolean;
var difference: Esn;
begin
  difference := (b - a + ESN_RANGE) % ESN_RANGE;
  return difference != 0 & difference < ESN_RANGE / 2;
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

-- ESNs a message may still carry, from STALE behind the tail up to the head
function in_window(offset: Offset): boolean;
begin
  return offset < (shadow_head - shadow_tail + GHOST_RANGE) % GHOST_RANGE + STALE;
end;

function window_esn(offset: Offset): Ghost;
begin
  return (shadow_tail + GHOST_RANGE - STALE + offset) % GHOST_RANGE;
end;


-- pipeline decisions

function released(entry: Entry): boolean;
begin
  return entry.released | !less(mark[entry.destination], entry.esn);
end;

function shadow_released(slot: Slot): boolean;
begin
  return shadow[slot].released | !less_ghost(shadow_mark[shadow[slot].destination], shadow[slot].esn);
end;

function can_free(entry: Entry): boolean;
begin
  return entry.valid & released(entry) & (entry.reads = 0 | MUTANT = 1) &
         entry.settled = PACKETS & entry.sent = PACKETS;
end;

function accepts(entry: Entry; esn: Ghost; d: Destination; last: Packet): boolean;
begin
  return entry.valid & entry.esn = narrow(esn) & entry.destination = d & !released(entry) &
         last < entry.sent & last < entry.settled;
end;

-- RAM data with the bypasses from WRITE and from the entry written last cycle
function current_entry(): Entry;
begin
  if write_stage.writes & write_stage.slot = decide_stage.slot & MUTANT != 2 then
    return write_stage.entry;
  elsif last_written.writes & last_written.slot = decide_stage.slot & MUTANT != 3 then
    return last_written.entry;
  else
    return decide_stage.entry;
  end;
end;

procedure empty_stage(var stage: Stage);
begin
  undefine stage;
  stage.operation := BUBBLE;
  stage.writes := false;
end;

-- DECIDE of the operation in decide_stage, giving the next WRITE stage
procedure decide(var next: Stage; var mark_written: boolean; var mark_destination: Destination);
var entry: Entry;
    freed: boolean;
begin
  next := decide_stage;
  next.writes := false;
  mark_written := false;
  if decide_stage.operation != BUBBLE & decide_stage.operation != MARK then
    entry := current_entry();
  end;

  switch decide_stage.operation
  case BUBBLE:

  case ALLOCATE:
    assert !entry.valid "allocation over a live entry";
    entry.valid := true;
    entry.esn := narrow(decide_stage.esn);
    entry.destination := decide_stage.destination;
    entry.settled := 0;
    entry.sent := 0;
    entry.released := false;
    entry.reads := 0;
    next.writes := true;

  case WRITTEN:
    assert entry.valid & entry.settled < PACKETS "write settled twice";
    entry.settled := entry.settled + 1;
    next.writes := true;

  case SENT:
    assert entry.valid & entry.sent < PACKETS "packet sent twice";
    entry.sent := entry.sent + 1;
    next.writes := true;

  case LOOKUP:
    if accepts(entry, decide_stage.esn, decide_stage.destination, decide_stage.packet) then
      entry.reads := entry.reads + 1;
      next.writes := true;
      assert decide_stage.expected "gap range accepted, shadow refused it";
    else
      assert !decide_stage.expected "gap range refused, shadow accepted it";
    end;

  case READ_DONE:
    assert entry.valid & entry.reads > 0 "read count below zero";
    entry.reads := entry.reads - 1;
    next.writes := true;

  case RELEASE:
    if entry.valid & entry.esn = narrow(decide_stage.esn) & entry.destination = decide_stage.destination then
      entry.released := true;
      next.writes := true;
    end;

  case MARK:
    if less(mark[decide_stage.destination], narrow(decide_stage.esn)) then
      mark[decide_stage.destination] := narrow(decide_stage.esn);
    end;
    mark_written := true;
    mark_destination := decide_stage.destination;

  case ADVANCE:
    freed := entry.valid & entry.esn = tail & can_free(entry);
    assert freed = decide_stage.expected "tail decision differs from the shadow";
    if freed then
      if less(mark[entry.destination], entry.esn) then
        mark[entry.destination] := entry.esn;
      end;
      mark_written := true;
      mark_destination := entry.destination;
      undefine entry;
      entry.valid := false;
      tail := (tail + 1) % ESN_RANGE;
      next.writes := true;
    end;
  end;

  -- WRITE keeps only what it writes.
  if !next.writes then next.operation := BUBBLE; end;
  undefine next.esn;
  undefine next.destination;
  undefine next.packet;
  undefine next.expected;
  undefine next.entry;
  if next.writes then next.entry := entry; end;
end;


-- shadow, one operation at a time in issue order

procedure apply(var stage: Stage);
var slot: Slot;
begin
  slot := stage.slot;
  stage.expected := false;
  switch stage.operation
  case BUBBLE:

  case ALLOCATE:
    shadow[slot].valid := true;
    shadow[slot].esn := stage.esn;
    shadow[slot].destination := stage.destination;
    shadow[slot].settled := 0;
    shadow[slot].sent := 0;
    shadow[slot].released := false;
    shadow[slot].reads := 0;
    shadow_head := (shadow_head + 1) % GHOST_RANGE;

  case WRITTEN:
    shadow[slot].settled := shadow[slot].settled + 1;

  case SENT:
    shadow[slot].sent := shadow[slot].sent + 1;

  case LOOKUP:
    if shadow[slot].valid & shadow[slot].esn = stage.esn & shadow[slot].destination = stage.destination &
       !shadow_released(slot) & stage.packet < shadow[slot].sent & stage.packet < shadow[slot].settled then
      shadow[slot].reads := shadow[slot].reads + 1;
      stage.expected := true;
    end;

  case READ_DONE:
    shadow[slot].reads := shadow[slot].reads - 1;

  case RELEASE:
    if shadow[slot].valid & shadow[slot].esn = stage.esn & shadow[slot].destination = stage.destination then
      shadow[slot].released := true;
    end;

  case MARK:
    if less_ghost(shadow_mark[stage.destination], stage.esn) then
      shadow_mark[stage.destination] := stage.esn;
    end;

  -- The shadow raises every mark as the tail passes.
  case ADVANCE:
    slot := ghost_slot(shadow_tail);
    if shadow[slot].valid & shadow[slot].esn = shadow_tail & shadow_released(slot) &
       shadow[slot].reads = 0 & shadow[slot].settled = PACKETS & shadow[slot].sent = PACKETS then
      stage.expected := true;
      undefine shadow[slot];
      shadow[slot].valid := false;
      for d: Destination do
        if less_ghost(shadow_mark[d], shadow_tail) then shadow_mark[d] := shadow_tail; end;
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

procedure renumber_stage(var stage: Stage; amount: Ghost);
begin
  if !isundefined(stage.esn) then
    stage.esn := down_ghost(stage.esn, amount);
  end;
  if !isundefined(stage.entry.valid) then
    if stage.entry.valid then stage.entry.esn := down(stage.entry.esn, amount); end;
  end;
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
    end;
    for s: Slot do
      if table[s].valid then table[s].esn := down(table[s].esn, amount); end;
      if shadow[s].valid then shadow[s].esn := down_ghost(shadow[s].esn, amount); end;
    end;
    renumber_stage(read_stage, amount);
    renumber_stage(decide_stage, amount);
    renumber_stage(write_stage, amount);
    renumber_stage(last_written, amount);
    shadow_head := down_ghost(shadow_head, amount);
    shadow_tail := down_ghost(shadow_tail, amount);
  end;
end;


-- one core cycle

procedure cycle(operation: Operation; slot: Slot; esn: Ghost; d: Destination; packet: Packet);
var next_write: Stage;
    mark_written: boolean;
    mark_destination: Destination;
    sweep_target: Esn;
    data: Entry;
begin
  -- sweep target from the tail as it was during the cycle
  sweep_target := (tail + ESN_RANGE - 1) % ESN_RANGE;
  if read_stage.operation != BUBBLE & read_stage.operation != MARK then
    data := table[read_stage.slot];
  end;

  -- DECIDE
  decide(next_write, mark_written, mark_destination);

  -- sweep, yielding to a mark written in DECIDE
  if MUTANT != 4 then
    if !mark_written | mark_destination != sweep then
      if less(mark[sweep], sweep_target) then mark[sweep] := sweep_target; end;
    end;
    sweep := (sweep + 1) % DESTINATIONS;
  end;

  -- WRITE, and the RAM read of READ sees the old word
  last_written := write_stage;
  last_written.operation := BUBBLE;
  if !last_written.writes then undefine last_written.slot; end;
  if write_stage.writes then
    table[write_stage.slot] := write_stage.entry;
  end;
  write_stage := next_write;

  -- RAM data that a bypass will replace is dropped, which leaves nothing
  -- in DECIDE that the table does not hold already.
  decide_stage := read_stage;
  if read_stage.operation != BUBBLE & read_stage.operation != MARK then
    if MUTANT != 2 & MUTANT != 3 &
       ((write_stage.writes & write_stage.slot = read_stage.slot) |
        (last_written.writes & last_written.slot = read_stage.slot)) then
      undefine decide_stage.entry;
    else
      decide_stage.entry := data;
    end;
  end;

  -- READ, where a tail advance takes its slot from the tail register just
  -- written, so an advance right behind another reads the slot already freed
  empty_stage(read_stage);
  read_stage.operation := operation;
  read_stage.slot := slot;
  if operation = ADVANCE then
    read_stage.slot := tail % ENTRIES;
  end;
  read_stage.esn := esn;
  read_stage.destination := d;
  read_stage.packet := packet;
  apply(read_stage);
  renumber();
end;


startstate
begin
  for s: Slot do
    undefine table[s];
    table[s].valid := false;
    undefine shadow[s];
    shadow[s].valid := false;
  end;
  tail := 0;
  shadow_tail := 0;
  shadow_head := 0;
  for d: Destination do
    mark[d] := ESN_RANGE - 1;
    shadow_mark[d] := GHOST_RANGE - 1;
  end;
  sweep := 0;
  empty_stage(read_stage);
  empty_stage(decide_stage);
  empty_stage(write_stage);
  empty_stage(last_written);
end;


-- requests, each one cycle

rule "idle cycle"
  true
==>
begin
  cycle(BUBBLE, 0, 0, 0, 0);
end;

ruleset d: Destination do
  rule "allocate"
    (shadow_head - shadow_tail + GHOST_RANGE) % GHOST_RANGE < ENTRIES
  ==>
  begin
    cycle(ALLOCATE, ghost_slot(shadow_head), shadow_head, d, 0);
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

ruleset s: Slot do
  rule "write acknowledged"
    shadow[s].valid & shadow[s].settled < PACKETS
  ==>
  begin
    cycle(WRITTEN, s, 0, 0, 0);
  end;

  rule "frame sent"
    shadow[s].valid & shadow[s].sent < PACKETS & next_to_send(s)
  ==>
  begin
    cycle(SENT, s, 0, 0, 0);
  end;

  rule "read done"
    LOOKUPS = 1 & shadow[s].valid & shadow[s].reads > 0
  ==>
  begin
    cycle(READ_DONE, s, 0, 0, 0);
  end;
end;

-- A range or release naming another destination's event is refused or
-- ignored on the tag check alone, so the model sends only the owner's.
function owner(e: Ghost; d: Destination): boolean;
begin
  return !shadow[ghost_slot(e)].valid | shadow[ghost_slot(e)].destination = d;
end;

ruleset o: Offset; d: Destination; k: Packet do
  rule "gap lookup"
    LOOKUPS = 1 & in_window(o) & owner(window_esn(o), d) &
    !(shadow[ghost_slot(window_esn(o))].valid & shadow[ghost_slot(window_esn(o))].reads = READS)
  ==>
  begin
    cycle(LOOKUP, ghost_slot(window_esn(o)), window_esn(o), d, k);
  end;
end;

ruleset o: Offset; d: Destination do
  rule "single release"
    SINGLES = 1 & in_window(o) & owner(window_esn(o), d)
  ==>
  begin
    cycle(RELEASE, ghost_slot(window_esn(o)), window_esn(o), d, 0);
  end;

  rule "release mark"
    MARKS = 1 & in_window(o)
  ==>
  begin
    cycle(MARK, 0, window_esn(o), d, 0);
  end;
end;

-- A tail advance is tried at most every other cycle, so that it reads the slot of the updated tail.
rule "tail advance"
  read_stage.operation != ADVANCE | MUTANT = 5
==>
begin
  cycle(ADVANCE, ghost_slot(shadow_tail), 0, 0, 0);
end;


-- With the pipeline empty, table and registers match the shadow.
invariant "pipeline matches the shadow"
  (read_stage.operation != BUBBLE | decide_stage.operation != BUBBLE | write_stage.operation != BUBBLE) |
  (tail = narrow(shadow_tail) &
   forall s: Slot do
     table[s].valid = shadow[s].valid &
     (!table[s].valid |
      (table[s].esn = narrow(shadow[s].esn) & table[s].destination = shadow[s].destination &
       table[s].settled = shadow[s].settled &
       table[s].sent = shadow[s].sent & table[s].released = shadow[s].released &
       table[s].reads = shadow[s].reads & released(table[s]) = shadow_released(s)))
   endforall);
