-- Release protocol of the event store: core side against two destinations

-- ESNs are counted from the index tail, and every ESN the tail has passed
-- reads as FREED, so the model cannot wrap. The serial arithmetic of the
-- real 32-bit counters is checked in index_pipeline.m instead. The index is
-- kept in ESN order, so slot k holds ESN k. Credit counts are counted from
-- what each destination has accounted for. The sizes below are the full
-- model, and configs.txt sets the smaller ones that are run.

const
  DESTINATIONS: 2;
  ENTRIES: 3;
  PACKETS: 2;
  ROOM: 2;              -- destination buffer, frames
  QUEUE: 2;             -- direct queue of the port, frames
  TO_DESTINATION: 2;    -- messages in flight towards the destinations
  TO_CORE: 2;           -- messages in flight towards the core
  RESETS: 0;            -- core resets per run of the model
  SRAM_RESETS: 1;       -- sram-domain resets
  CREDITS: 1;           -- credit limits, else credit is never short
  MARKS: 1;             -- cumulative releases, else single ones only
  GAP_RANGES: 1;        -- gap reports of two packets, else of one
  PROGRESS: 1;          -- check that the index can always drain
  WHOLE: 1;             -- whole-event requests
  RANGES: 2;            -- resend queue of a destination, ranges
  RECHECK: 1;           -- queued ranges checked again before each read
  FREED: -1;
  MUTANT: 0;

type
  Destination: 0..DESTINATIONS-1;
  Slot: 0..ENTRIES-1;
  Count: 0..ENTRIES;
  Esn: FREED..ENTRIES-1;
  Packet: 0..PACKETS-1;
  Packets: 0..PACKETS;
  Credit: 0..ROOM;
  Sent: 0..ROOM+2;
  Epoch: 0..1;
  Reads: 0..RANGES+1;
  Place: 0..RANGES-1;
  Kind: enum { FRAME, REFUSAL, STATUS, GAP, SINGLE, MARK, CREDIT, WHOLE_EVENT, NONE };

  Entry: record
    destination: Destination;
    built: Packets;
    pending: Packets;       -- store writes not yet acknowledged
    written: Packets;
    lost: boolean;
    sent: Packets;
    released: boolean;
    reads: Reads;
    -- destination's view of the event
    known: boolean;
    have: array [Packet] of boolean;
  end;

  Frame: record
    destination: Destination;
    esn: Esn;
    packet: Packet;
  end;

  Read: record
    resend: boolean;
    place: Place;           -- range of a resend
    destination: Destination;
    esn: Esn;
    packet: Packet;
  end;

  Staged: record
    resend: boolean;
    frame: Frame;
  end;

  -- A range behind the head with its first packet still unread is new, and
  -- that packet may go ahead of the head range.
  ResendRange: record
    esn: Esn;
    next: Packet;
    last: Packet;
    new: boolean;
    first: Packet;          -- with two ranges, kept only for the check
    issued: Packets;
  end;

  -- Fields a kind does not use stay at 0, FREED or false.
  Message: record
    kind: Kind;
    destination: Destination;
    esn: Esn;
    first: Packet;
    last: Packet;
    give_up: boolean;
    credit: Credit;
    epoch: Epoch;
  end;

var
  -- core
  index: array [Slot] of Entry;
  count: Count;
  mark: array [Destination] of Esn;
  limit: array [Destination] of Credit;
  sent: array [Destination] of Sent;
  deferring: array [Destination] of boolean;
  queue: array [0..QUEUE-1] of Frame;
  queued: 0..QUEUE;
  resend: array [Destination] of array [Place] of ResendRange;
  read: Read;
  framer: Staged;
  epoch: Epoch;
  resets: 0..RESETS;

  -- destinations
  granted: array [Destination] of Credit;

  -- network, each direction kept sorted so that equal bags are equal states
  outbound: array [0..TO_DESTINATION-1] of Message;
  inbound: array [0..TO_CORE-1] of Message;


-- index helpers

function credit(d: Destination): boolean;
begin
  return CREDITS = 0 | limit[d] > sent[d];
end;

function slot_of(esn: Esn): Slot;
begin
  return esn;
end;

function live(esn: Esn): boolean;
begin
  return esn != FREED & esn < count;
end;

function released(esn: Esn): boolean;
var slot: Slot;
begin
  slot := slot_of(esn);
  return index[slot].released | esn <= mark[index[slot].destination];
end;

function older(esn: Esn): Esn;
begin
  if esn = FREED then return FREED; else return esn - 1; end;
end;

function has_all(esn: Esn): boolean;
begin
  for k: Packet do
    if !index[slot_of(esn)].have[k] then return false; end;
  end;
  return true;
end;

-- newest event of a destination, the previous ESN in its next header
function newest(d: Destination): Esn;
var found: Esn;
begin
  found := FREED;
  for e: 0..ENTRIES-1 do
    if e < count then
      if index[slot_of(e)].destination = d then found := e; end;
    end;
  end;
  return found;
end;

function newest_sent(d: Destination): Esn;
var found: Esn;
begin
  found := FREED;
  for e: 0..ENTRIES-1 do
    if e < count then
      if index[slot_of(e)].destination = d & index[slot_of(e)].sent > 0 then found := e; end;
    end;
  end;
  return found;
end;

function previous_of(esn: Esn): Esn;
var found: Esn;
begin
  found := FREED;
  for e: 0..ENTRIES-1 do
    if e < esn then
      if index[slot_of(e)].destination = index[slot_of(esn)].destination then found := e; end;
    end;
  end;
  return found;
end;

-- oldest event of a destination with built frames not yet handed to the port
function cursor(d: Destination): Esn;
var slot: Slot;
begin
  for e: 0..ENTRIES-1 do
    if e < count then
      slot := slot_of(e);
      if index[slot].destination = d & index[slot].sent < index[slot].built then
        return e;
      end;
    end;
  end;
  return FREED;
end;

function queued_for(d: Destination): boolean;
begin
  for i: 0..QUEUE-1 do
    if i < queued & queue[i].destination = d then return true; end;
  end;
  return false;
end;


-- network

function kind_number(kind: Kind): 0..8;
begin
  switch kind
  case FRAME: return 0;
  case REFUSAL: return 1;
  case STATUS: return 2;
  case GAP: return 3;
  case SINGLE: return 4;
  case MARK: return 5;
  case CREDIT: return 6;
  case WHOLE_EVENT: return 7;
  else return 8;
  end;
end;

function key(m: Message): 0..100000;
var value: 0..100000;
begin
  value := kind_number(m.kind);
  value := value * DESTINATIONS + m.destination;
  value := value * (ENTRIES + 1) + (m.esn + 1);
  value := value * PACKETS + m.first;
  value := value * PACKETS + m.last;
  value := value * 2 + (m.give_up ? 1 : 0);
  value := value * (ROOM + 1) + m.credit;
  value := value * 2 + m.epoch;
  return value;
end;

procedure blank(var m: Message);
begin
  m.kind := NONE;
  m.destination := 0;
  m.esn := FREED;
  m.first := 0;
  m.last := 0;
  m.give_up := false;
  m.credit := 0;
  m.epoch := 0;
end;

function message(kind: Kind; d: Destination; e: Esn; first: Packet; last: Packet; give_up: boolean; credit: Credit): Message;
var m: Message;
begin
  m.kind := kind;
  m.destination := d;
  m.esn := e;
  m.first := first;
  m.last := last;
  m.give_up := give_up;
  m.credit := credit;
  m.epoch := epoch;
  return m;
end;

procedure sort_outbound();
var swap: Message;
begin
  for i: 0..TO_DESTINATION-1 do
    for j: 0..TO_DESTINATION-1 do
      if j > 0 & key(outbound[j-1]) > key(outbound[j]) then
        swap := outbound[j-1];
        outbound[j-1] := outbound[j];
        outbound[j] := swap;
      end;
    end;
  end;
end;

procedure sort_inbound();
var swap: Message;
begin
  for i: 0..TO_CORE-1 do
    for j: 0..TO_CORE-1 do
      if j > 0 & key(inbound[j-1]) > key(inbound[j]) then
        swap := inbound[j-1];
        inbound[j-1] := inbound[j];
        inbound[j] := swap;
      end;
    end;
  end;
end;

-- A message sent into a full network is lost.
procedure post_outbound(m: Message);
begin
  if outbound[TO_DESTINATION-1].kind = NONE then
    outbound[TO_DESTINATION-1] := m;
    sort_outbound();
  end;
end;

procedure post_inbound(m: Message);
begin
  if inbound[TO_CORE-1].kind = NONE then
    inbound[TO_CORE-1] := m;
    sort_inbound();
  end;
end;

function inbound_holds(m: Message): boolean;
begin
  for j: 0..TO_CORE-1 do
    if key(inbound[j]) = key(m) then return true; end;
  end;
  return false;
end;

function outbound_holds(m: Message): boolean;
begin
  for j: 0..TO_DESTINATION-1 do
    if key(outbound[j]) = key(m) then return true; end;
  end;
  return false;
end;

procedure send_frame(f: Frame);
begin
  post_outbound(message(FRAME, f.destination, f.esn, f.packet, 0, false, 0));
end;

function deferred_flight(d: Destination): Reads;
var total: Reads;
begin
  total := 0;
  if !isundefined(read.esn) then
    if !read.resend & read.destination = d then total := total + 1; end;
  end;
  if !isundefined(framer.frame.esn) then
    if !framer.resend & framer.frame.destination = d then total := total + 1; end;
  end;
  return total;
end;

function quiet(d: Destination): boolean;
begin
  return outbound[0].kind = NONE & !queued_for(d) & isundefined(framer.frame.esn) & isundefined(read.esn);
end;


-- ordering and accounting

function before(e: Esn; k: Packet; f: Frame): boolean;
begin
  return e != FREED & (e < f.esn | (e = f.esn & k < f.packet));
end;

-- A fresh frame enters the MAC only when no older fresh frame of its destination is still waiting.
procedure check_order(f: Frame; from_queue: boolean);
var d: Destination;
    slot: Slot;
begin
  d := f.destination;
  if f.esn != FREED then
    for e: 0..ENTRIES-1 do
      if e < count then
        slot := slot_of(e);
        if index[slot].destination = d & index[slot].sent < index[slot].built then
          assert !before(e, index[slot].sent, f) "per-destination order";
        end;
      end;
    end;
    for i: 0..QUEUE-1 do
      if i < queued & (i > 0 | !from_queue) then
        if queue[i].destination = d then
          assert !before(queue[i].esn, queue[i].packet, f) "per-destination order";
        end;
      end;
    end;
    if !isundefined(read.esn) then
      if !read.resend & read.destination = d then
        assert !before(read.esn, read.packet, f) "per-destination order";
      end;
    end;
    if from_queue & !isundefined(framer.frame.esn) then
      if !framer.resend & framer.frame.destination = d then
        assert !before(framer.frame.esn, framer.frame.packet, f) "per-destination order";
      end;
    end;
  end;
end;

procedure resume_direct(d: Destination);
begin
  if deferring[d] & cursor(d) = FREED & (deferred_flight(d) = 0 | MUTANT = 3) then
    deferring[d] := false;
  end;
end;

procedure hand_over(d: Destination; e: Esn);
var slot: Slot;
begin
  slot := slot_of(e);
  index[slot].sent := index[slot].sent + 1;
  if CREDITS = 1 then sent[d] := sent[d] + 1; end;
end;

-- The destination has accounted for one more frame, so every credit count moves down.
procedure account(d: Destination);
begin
  if CREDITS = 0 then return; end;
  assert sent[d] > 0 "destination accounts a frame never sent";
  sent[d] := sent[d] - 1;
  limit[d] := limit[d] - 1;
  granted[d] := granted[d] - 1;
  for j: 0..TO_CORE-1 do
    if inbound[j].kind = CREDIT & inbound[j].destination = d & inbound[j].epoch = epoch then
      if inbound[j].credit > 1 then
        inbound[j].credit := inbound[j].credit - 1;
      else
        blank(inbound[j]);
      end;
    end;
  end;
  sort_inbound();
end;

-- Only a frame header carries the destination's previous ESN.
procedure learn(e: Esn; header: boolean);
var previous: Esn;
begin
  index[slot_of(e)].known := true;
  if header then
    previous := previous_of(e);
    if previous != FREED then
      index[slot_of(previous)].known := true;
    end;
  end;
end;


-- Tail advance renumbers every ESN held anywhere. A message about a freed
-- event, or a credit limit the destination has already used, has no effect
-- when it arrives, so it is dropped here to keep the state space small.

procedure shift();
begin
  for d: Destination do
    mark[d] := older(mark[d]);
    for i: Place do
      if !isundefined(resend[d][i].esn) then
        resend[d][i].esn := older(resend[d][i].esn);
      end;
    end;
  end;
  for i: 0..QUEUE-1 do
    if i < queued then queue[i].esn := older(queue[i].esn); end;
  end;
  if !isundefined(read.esn) then read.esn := older(read.esn); end;
  if !isundefined(framer.frame.esn) then framer.frame.esn := older(framer.frame.esn); end;
  for j: 0..TO_DESTINATION-1 do
    if outbound[j].esn = 0 then blank(outbound[j]); else outbound[j].esn := older(outbound[j].esn); end;
  end;
  for j: 0..TO_CORE-1 do
    if inbound[j].esn = 0 then blank(inbound[j]); else inbound[j].esn := older(inbound[j].esn); end;
  end;
  sort_outbound();
  sort_inbound();
end;


-- store reads end here, and a failed read takes its range with it

-- The resend queue of a destination stays packed from place 0, and the head range is never new.
procedure drop_range(d: Destination; i: Place);
begin
  for j: Place do
    if j >= i & j < RANGES-1 then resend[d][j] := resend[d][j+1]; end;
  end;
  undefine resend[d][RANGES-1];
  if !isundefined(resend[d][0].esn) then resend[d][0].new := false; end;
  if !isundefined(read.esn) then
    if read.resend & read.destination = d & read.place > i then read.place := read.place - 1; end;
  end;
end;

procedure finish_read(failed: boolean);
var slot: Slot;
    d: Destination;
    i: Place;
begin
  assert live(read.esn) "read of a freed region";
  slot := slot_of(read.esn);
  d := read.destination;
  if read.resend then
    i := read.place;
    if MUTANT = 4 then
      index[slot].reads := index[slot].reads - 1;
      if failed | read.packet = resend[d][i].last then
        drop_range(d, i);
      else
        resend[d][i].next := read.packet + 1;
      end;
    elsif failed | read.packet = resend[d][i].last then
      index[slot].reads := index[slot].reads - 1;
      drop_range(d, i);
    elsif MUTANT != 20 | i = 0 then
      resend[d][i].next := read.packet + 1;
    end;
  else
    index[slot].reads := index[slot].reads - 1;
  end;
  undefine read;
  if failed then resume_direct(d); end;
end;


procedure clear_core();
begin
  undefine index;
  count := 0;
  for d: Destination do
    mark[d] := FREED;
    limit[d] := 0;
    sent[d] := 0;
    granted[d] := 0;
    deferring[d] := false;
  end;
  undefine queue;
  queued := 0;
  undefine resend;
  undefine read;
  undefine framer;
end;

startstate
begin
  clear_core();
  epoch := 0;
  resets := RESETS;
  for j: 0..TO_DESTINATION-1 do blank(outbound[j]); end;
  for j: 0..TO_CORE-1 do blank(inbound[j]); end;
end;


-- segmenter

ruleset d: Destination do
  rule "allocate"
    count < ENTRIES & (count = 0 | index[slot_of(count-1)].built = PACKETS)
  ==>
  var slot: Slot;
  begin
    slot := slot_of(count);
    index[slot].destination := d;
    index[slot].built := 0;
    index[slot].pending := 0;
    index[slot].written := 0;
    index[slot].lost := false;
    index[slot].sent := 0;
    index[slot].released := false;
    index[slot].reads := 0;
    index[slot].known := false;
    for k: Packet do index[slot].have[k] := false; end;
    count := count + 1;
  end;
end;

rule "build frame"
  count > 0 & index[slot_of(count-1)].built < PACKETS
==>
var e: Esn;
    slot: Slot;
    d: Destination;
    f: Frame;
begin
  e := count - 1;
  slot := slot_of(e);
  d := index[slot].destination;
  f.destination := d;
  f.esn := e;
  f.packet := index[slot].built;
  index[slot].built := index[slot].built + 1;
  index[slot].pending := index[slot].pending + 1;
  if queued < QUEUE & credit(d) & !deferring[d] then
    queue[queued] := f;
    queued := queued + 1;
    hand_over(d, e);
  else
    deferring[d] := true;
  end;
end;


-- store

-- Writes are acknowledged in the order they were issued.
rule "write acknowledged"
  exists e: 0..ENTRIES-1 do e < count & index[slot_of(e)].pending > 0 endexists
==>
var slot: Slot;
    k: Packet;
    done: boolean;
begin
  done := false;
  for e: 0..ENTRIES-1 do
    if e < count & !done then
      slot := slot_of(e);
      if index[slot].pending > 0 then
        done := true;
        k := index[slot].built - index[slot].pending;
        index[slot].written := index[slot].written + 1;
        index[slot].pending := index[slot].pending - 1;
      end;
    end;
  end;
end;

rule "sram reset"
  SRAM_RESETS = 1 &
  (!isundefined(read.esn) |
  exists e: 0..ENTRIES-1 do e < count & index[slot_of(e)].pending > 0 endexists)
==>
begin
  for e: 0..ENTRIES-1 do
    if e < count then
      if index[slot_of(e)].pending > 0 then
        index[slot_of(e)].lost := true;
        index[slot_of(e)].pending := 0;
      end;
    end;
  end;
  if !isundefined(read.esn) then finish_read(true); end;
end;

rule "read returns"
  !isundefined(read.esn) & isundefined(framer.frame.esn)
==>
var slot: Slot;
begin
  assert live(read.esn) "read of a freed region";
  slot := slot_of(read.esn);
  assert read.packet < index[slot].written "read of an unwritten packet";
  framer.resend := read.resend;
  framer.frame.destination := read.destination;
  framer.frame.esn := read.esn;
  framer.frame.packet := read.packet;
  finish_read(false);
end;


-- deferred cursor, resend queue and status notice

ruleset d: Destination do
  rule "deferred fetch"
    isundefined(read.esn) & cursor(d) != FREED & (credit(d) | MUTANT = 9) &
    !index[slot_of(cursor(d))].lost & index[slot_of(cursor(d))].sent < index[slot_of(cursor(d))].written
  ==>
  var e: Esn;
      slot: Slot;
  begin
    e := cursor(d);
    slot := slot_of(e);
    read.resend := false;
    read.destination := d;
    read.esn := e;
    read.packet := index[slot].sent;
    index[slot].reads := index[slot].reads + 1;
    hand_over(d, e);
    resume_direct(d);
  end;

  -- A store-lost packet cannot be read, so the cursor passes it and charges the credit as if it were sent.
  rule "deferred skip"
    cursor(d) != FREED & credit(d) & index[slot_of(cursor(d))].lost
  ==>
  begin
    hand_over(d, cursor(d));
    resume_direct(d);
  end;
end;

-- The head range, or the first packet of a new range behind it. A range is
-- looked up again before each read and ends there if its event was released
-- (no notice) or lost its store writes (refused).
ruleset d: Destination; i: Place do
  rule "resend read"
    isundefined(read.esn) & !isundefined(resend[d][i].esn) & (i = 0 | resend[d][i].new)
  ==>
  var e: Esn;
      slot: Slot;
  begin
    e := resend[d][i].esn;
    assert live(e) "read of a freed region";
    slot := slot_of(e);
    if RECHECK = 1 & released(e) then
      index[slot].reads := index[slot].reads - 1;
      drop_range(d, i);
    elsif RECHECK = 1 & index[slot].lost then
      post_outbound(message(REFUSAL, d, e, resend[d][i].next, resend[d][i].last, true, 0));
      index[slot].reads := index[slot].reads - 1;
      drop_range(d, i);
    else
      assert resend[d][i].next < index[slot].sent "resend of a packet not yet sent";
      if RANGES > 1 then
        assert resend[d][i].issued = resend[d][i].next - resend[d][i].first "resend beyond the range asked";
        resend[d][i].issued := resend[d][i].issued + 1;
      end;
      read.resend := true;
      read.place := i;
      read.destination := d;
      read.esn := e;
      read.packet := resend[d][i].next;
      resend[d][i].new := false;
      if MUTANT = 4 then
        index[slot].reads := index[slot].reads + 1;
      end;
    end;
  end;
end;

ruleset d: Destination do
  -- The 1 ms timer is taken as expired whenever nothing is on the way to the destination.
  rule "status notice"
    MUTANT != 6 & quiet(d) &
    exists e: 0..ENTRIES-1 do
      e < count & index[slot_of(e)].destination = d & index[slot_of(e)].sent > 0 & !released(e)
    endexists
  ==>
  var named: Esn;
      found: boolean;
  begin
    found := false;
    if MUTANT = 7 then
      named := newest_sent(d);
    else
      for e: 0..ENTRIES-1 do
        if !found & e < count then
          if index[slot_of(e)].destination = d & index[slot_of(e)].sent > 0 & !released(e) then
            found := true;
            named := e;
          end;
        end;
      end;
    end;
    post_outbound(message(STATUS, d, named, 0, 0, false, 0));
  end;
end;


-- port

rule "direct frame to mac"
  queued > 0
==>
begin
  check_order(queue[0], true);
  send_frame(queue[0]);
  for i: 0..QUEUE-1 do
    if i < QUEUE-1 then queue[i] := queue[i+1]; end;
  end;
  undefine queue[QUEUE-1];
  queued := queued - 1;
end;

-- Direct frames of a destination go before its deferred ones.
rule "stored frame to mac"
  !isundefined(framer.frame.esn) & (framer.resend | MUTANT = 2 | !queued_for(framer.frame.destination))
==>
var d: Destination;
begin
  d := framer.frame.destination;
  if !framer.resend then
    check_order(framer.frame, false);
  end;
  send_frame(framer.frame);
  undefine framer;
  resume_direct(d);
end;


-- control messages at the core

function queue_room(d: Destination): boolean;
begin
  return isundefined(resend[d][RANGES-1].esn);
end;

-- Every accepted message has one range here, and it is new unless it is the head.
procedure enqueue(d: Destination; e: Esn; first: Packet; last: Packet; counted: boolean);
var placed: boolean;
begin
  placed := false;
  for i: Place do
    if !placed & isundefined(resend[d][i].esn) then
      placed := true;
      resend[d][i].esn := e;
      resend[d][i].next := first;
      resend[d][i].last := last;
      resend[d][i].new := i > 0;
      if RANGES > 1 then
        resend[d][i].first := first;
        resend[d][i].issued := 0;
      end;
    end;
  end;
  if counted then
    index[slot_of(e)].reads := index[slot_of(e)].reads + 1;
  end;
end;

procedure gap_report(d: Destination; e: Esn; first: Packet; last: Packet);
var slot: Slot;
begin
  if live(e) then
    slot := slot_of(e);
    if index[slot].destination = d & !released(e) then
      if last >= index[slot].sent then
        post_outbound(message(REFUSAL, d, e, first, last, false, 0));
      elsif index[slot].lost then
        post_outbound(message(REFUSAL, d, e, first, last, true, 0));
      elsif last >= index[slot].written & MUTANT != 10 then
        post_outbound(message(REFUSAL, d, e, first, last, false, 0));
      elsif queue_room(d) then
        enqueue(d, e, first, last, MUTANT != 4);
      end;
    end;
  end;
end;

-- A whole event is the range from packet 0 to the last one sent, and
-- sent - 1 wraps to the last packet as 0xFFFF would. The message is dropped
-- at intake unless the queue has room. A refused ESN is named with packets 0
-- to 0xFFFF (0 to PACKETS-1 here), except for store lost: the destination
-- counts the packets of that refusal towards its credit, and one not sent
-- yet would be counted before the core charges it.
procedure whole_request(d: Destination; e: Esn);
var slot: Slot;
    last: Packet;
begin
  if queue_room(d) & live(e) then
    slot := slot_of(e);
    if index[slot].sent = 0 then
      last := PACKETS-1;
    else
      last := index[slot].sent - 1;
    end;
    if index[slot].destination = d & !released(e) then
      if index[slot].sent = 0 & MUTANT != 15 then
        post_outbound(message(REFUSAL, d, e, 0, PACKETS-1, false, 0));
      elsif index[slot].lost & MUTANT = 17 then
        post_outbound(message(REFUSAL, d, e, 0, PACKETS-1, true, 0));
      elsif index[slot].lost then
        post_outbound(message(REFUSAL, d, e, 0, last, true, 0));
      elsif index[slot].sent > index[slot].written & MUTANT != 18 then
        post_outbound(message(REFUSAL, d, e, 0, PACKETS-1, MUTANT = 19, 0));
      else
        if MUTANT = 12 then last := index[slot].sent; end;
        enqueue(d, e, 0, last, MUTANT != 13);
      end;
    end;
  end;
end;

procedure core_receives(m: Message);
begin
  if m.epoch = epoch | MUTANT = 8 then
    switch m.kind
    case GAP:
      gap_report(m.destination, m.esn, m.first, m.last);
    case WHOLE_EVENT:
      whole_request(m.destination, m.esn);
    case SINGLE:
      if live(m.esn) then
        if index[slot_of(m.esn)].destination = m.destination then
          index[slot_of(m.esn)].released := true;
        end;
      end;
    case MARK:
      if m.esn > mark[m.destination] & m.esn <= newest_sent(m.destination) then
        mark[m.destination] := m.esn;
      end;
    case CREDIT:
      if m.credit > limit[m.destination] then
        limit[m.destination] := m.credit;
      end;
    end;
  end;
end;


-- index tail

rule "tail advances"
  count > 0 & released(0) & (index[0].reads = 0 | MUTANT = 1) & index[0].pending = 0 &
  index[0].built = PACKETS & index[0].sent = PACKETS &
  (index[0].written = PACKETS | (index[0].lost & MUTANT != 5))
==>
begin
  assert has_all(0) "region freed before its release";
  for s: Slot do
    if s < ENTRIES-1 then index[s] := index[s+1]; end;
  end;
  undefine index[ENTRIES-1];
  count := count - 1;
  shift();
end;


-- core reset starts a new run epoch and leaves the network as it is

rule "core reset"
  resets > 0
==>
begin
  clear_core();
  epoch := 1 - epoch;
  resets := resets - 1;
end;


-- destinations

-- A destination counts a refused packet as received, or its credit limit would fall behind for good.
procedure destination_receives(m: Message);
var slot: Slot;
    d: Destination;
begin
  d := m.destination;
  if m.epoch = epoch & live(m.esn) then
    slot := slot_of(m.esn);
    switch m.kind
    case FRAME:
      assert index[slot].destination = d "frame at the wrong destination";
      learn(m.esn, true);
      if !index[slot].have[m.first] then
        index[slot].have[m.first] := true;
        account(d);
      end;
    case REFUSAL:
      if index[slot].destination = d then
        learn(m.esn, false);
        if m.give_up then
          assert index[slot].lost "packets given up of an event not store-lost";
          for k: Packet do
            if k >= m.first & k <= m.last & !index[slot].have[k] then
              index[slot].have[k] := true;
              if MUTANT != 11 then account(d); end;
            end;
          end;
        end;
      end;
    case STATUS:
      if index[slot].destination = d then learn(m.esn, false); end;
    end;
  end;
end;

ruleset d: Destination; e: 0..ENTRIES-1; first: Packet; last: Packet do
  rule "destination reports a gap"
    inbound[TO_CORE-1].kind = NONE & e < count & first <= last & (first = last | GAP_RANGES = 1) &
    index[slot_of(e)].destination = d & index[slot_of(e)].known &
    forall k: Packet do (k < first | k > last | !index[slot_of(e)].have[k]) endforall &
    !inbound_holds(message(GAP, d, e, first, last, false, 0))
  ==>
  begin
    post_inbound(message(GAP, d, e, first, last, false, 0));
  end;
end;

-- A destination may ask for any event of its own that it lacks, seen or not,
-- since it can tell its events from the assign table.
ruleset d: Destination; e: 0..ENTRIES-1 do
  rule "destination asks for a whole event"
    WHOLE = 1 & inbound[TO_CORE-1].kind = NONE & e < count & index[slot_of(e)].destination = d &
    !has_all(e) & !inbound_holds(message(WHOLE_EVENT, d, e, 0, 0, false, 0))
  ==>
  begin
    post_inbound(message(WHOLE_EVENT, d, e, 0, 0, false, 0));
  end;
end;

ruleset d: Destination; e: 0..ENTRIES-1 do
  rule "destination releases one event"
    inbound[TO_CORE-1].kind = NONE & e < count & index[slot_of(e)].destination = d & has_all(e) &
    !inbound_holds(message(SINGLE, d, e, 0, 0, false, 0))
  ==>
  begin
    post_inbound(message(SINGLE, d, e, 0, 0, false, 0));
  end;

  -- Every event of the destination up to the mark must be complete or given up.
  rule "destination releases up to a mark"
    MARKS = 1 & inbound[TO_CORE-1].kind = NONE & e < count & index[slot_of(e)].destination = d &
    forall x: 0..ENTRIES-1 do
      (x > e | x >= count | index[slot_of(x)].destination != d | has_all(x))
    endforall &
    !inbound_holds(message(MARK, d, e, 0, 0, false, 0))
  ==>
  begin
    post_inbound(message(MARK, d, e, 0, 0, false, 0));
  end;
end;

ruleset d: Destination do
  rule "destination grants credit"
    CREDITS = 1 & inbound[TO_CORE-1].kind = NONE & !inbound_holds(message(CREDIT, d, FREED, 0, 0, false, ROOM))
  ==>
  begin
    post_inbound(message(CREDIT, d, FREED, 0, 0, false, ROOM));
    granted[d] := ROOM;
  end;
end;


-- network

ruleset j: 0..TO_DESTINATION-1 do
  rule "message reaches destination"
    outbound[j].kind != NONE
  ==>
  var m: Message;
  begin
    m := outbound[j];
    blank(outbound[j]);
    sort_outbound();
    destination_receives(m);
  end;

  rule "message to destination lost"
    outbound[j].kind != NONE
  ==>
  begin
    blank(outbound[j]);
    sort_outbound();
  end;
end;

ruleset j: 0..TO_CORE-1 do
  rule "message reaches core"
    inbound[j].kind != NONE
  ==>
  var m: Message;
  begin
    m := inbound[j];
    blank(inbound[j]);
    sort_inbound();
    core_receives(m);
  end;

  rule "message to core lost"
    inbound[j].kind != NONE
  ==>
  begin
    blank(inbound[j]);
    sort_inbound();
  end;

  rule "gap report duplicated"
    inbound[j].kind = GAP & inbound[TO_CORE-1].kind = NONE
  ==>
  begin
    post_inbound(inbound[j]);
  end;
end;


invariant "credits never exceeded"
  forall d: Destination do sent[d] <= granted[d] endforall;

-- With a core reset in the run, a reset also empties the index, so this is a real check only after it.
liveness "index drains"
  PROGRESS = 0 | count = 0;
