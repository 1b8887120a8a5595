Event-builder network interface
===============================

The FPGA (LFE5U-85F, speed grade 7, CABGA554) takes event fragments from 16
front-end links, merges them into events in event-number order, cuts every
event into numbered UDP datagrams no larger than the MTU and sends them through
six RGMII gigabit ports to up to 64 destination nodes. Every frame is also
written, exactly as it is sent, into an external SRAM store. Destinations
answer with gap reports, credits and releases. A gap report makes us read the
missing frames back and send them again, and a release lets us reuse the store
space of an event. Two LVDS pairs go back to the trigger: a throttle and an
out-of-step flag.

The main idea is that the merger never waits for the network. A frame goes
straight to its port when it can, and otherwise it is *deferred*: it stays in
the store and its port fetches it later, in order. So when the network falls
behind, it is the store that fills, and the throttle is raised from the store
and index levels long before anything is lost, or from the deferred backlog
when the store port cannot read it back beside full fresh load.
`Implementation state`_ lists what the RTL still lacks.

The bit-level formats, the ports and the register map are in the interface
specification. The clocks, crossings and resets are in the clock and reset
plan, the pin timing in the I/O timing budget, the model-checked protocol rules
in the release protocol models and the pins in the pin and bank plan.

Limits
------

These are the specification's limits. Verification tests at each of them, and
the design never relaxes one.

===================================== ===================================
Limit                                 Value
===================================== ===================================
Front-end links                       16, 300 Mb/s each, 8b/10b
Event rate                            up to 100 kHz
Largest fragment payload              2,048 bytes
Largest event                         32,928 bytes (32 + 16 x 2,056)
MTU                                   576 to 1500 bytes
Ports                                 6 RGMII, 1000BASE-T full duplex
Destinations                          64
Assign table length                   1 to 64 entries, two banks
Assign table weight                   1 to 16 a entry, a pattern of at
                                      most 1,024 events
Whole-event resend request            1 to 16 ESNs
Packet index                          4,096 entries
Store                                 2M x 72-bit words (16 MiB of data)
Fragment timeout                      100 us (7,500 core cycles) from the
                                      arrival of the event's first
                                      complete fragment at a link head
Realign timeout                       1 ms (75,000 core cycles) from the
                                      first enabled link aligned again,
                                      and again for the resume search
Dead link                             2 consecutive timeouts (DEAD_LINK)
Resend latency                        first resent byte within 100 us of
                                      a gap report, under full fresh load
Status notice                         after 1 ms (75,000 core cycles)
                                      without progress
Store throttle and stall levels       1,957,888 and 2,088,960 words
Index throttle and stall levels       4,031 and 4,095 entries
Deferred event throttle level         48 events with deferred frames left
                                      to fetch
===================================== ===================================

The throttle and stall levels, DEAD_LINK and both timeouts are host registers
with these reset values. They are derived in `Budgets`_.

Normal operation
----------------

Link receivers
~~~~~~~~~~~~~~

Each link is one LVDS pair carrying 8b/10b symbols at 300 Mb/s, bit-synchronous
to the forwarded 75 MHz detector clock. Since the bit rate is exactly four
times the detector clock, a receiver only has to find a phase. The detector
clock drives one PLL per side (links 0 to 7 on the left, 8 to 15 on the right),
which makes a 150 MHz edge clock for the IDDRX2F cells and a 75 MHz link clock
(sclk) through CLKDIVF, so a receiver gets four bits per sclk cycle.

At the end of its side's reset a receiver searches the eye. It steps its
DELAYF through all 128 taps and judges each tap over 256 sclk cycles. A tap
is good if a comma has set the symbol boundary and the window had no code
error and no comma off that boundary. It then returns to the centre of the
widest run of good taps and is aligned once a comma has confirmed the boundary
there and a further window of 256 cycles is clean. If the widest run is
shorter than 8 taps, or the confirmation fails, it searches again. A search
takes about 0.47 ms plus the wait for the first comma at the chosen tap. An
aligned receiver watches windows of 1,024 sclk cycles and searches again after
four windows in a row with errors, or after a link reset.

An aligned receiver decodes, checks running disparity and parses fragments
(SOF, 8-byte header, payload, CRC-32, EOF). Each fragment goes into the link's
fragment FIFO as one header word followed by its payload words, 8 bytes per
72-bit word. The payload words are written as they arrive. When the fragment
ends, the kept length and the status are written over the length field of the
header word, and only then is the fragment committed and counted across to the
core. There is no separate descriptor FIFO. The merger reads the header word
of each committed fragment as its descriptor, so it only ever sees complete
fragments. The FIFO is 1,024 x 72 bits, of which 1,023 words can be used, and
it crosses from sclk into the core clock.

Event merger
~~~~~~~~~~~~

The merger builds one event at a time. A scan visits one link head per core
cycle, 18 cycles a pass, and finds the oldest event number at the head of any
enabled link, the links that hold it and the links that have moved past it.
The merger waits until every link in the wait set holds that event or has
moved past it, or until the fragment timeout expires, and decides the event at
the end of a pass in which no head changed. Event numbers are compared in
serial-number arithmetic, so event 0 follows event 0xFFFFFFFF without special
cases.

It then writes the 32-byte event header and copies the fragments in link order,
each behind its own 8-byte fragment header and padded to 8 bytes. Two lanes,
one for links 0 to 7 and one for links 8 to 15, copy at once into a 48 KiB
event buffer of 3,072 rows of 128 bits, so the merger moves up to 16 bytes per
core cycle. Up to two events are queued towards the segmenter, one being read
and one being built. The segmenter may start reading an event before the lanes
finish it, and the lanes stall against its read pointer. The descriptor of an
event is offered only after the last word of the previous event has been
taken.

Each event gets the next event sequence number (ESN) and a destination from
the active bank of the assign table (see `Weighted destination tables`_). With
every weight 1, as after a core reset, that is
``assign_table[event_number mod ASSIGN_LENGTH]``. The first event after a core
reset, or after a FIRST_ESN write while run enable is 0, takes FIRST_ESN. As an
example, with ASSIGN_LENGTH 3 and the table (7, 2, 9), event 1000 goes to
destination 2 because 1000 mod 3 = 1. The merger does not look at run enable.
While run enable is 0 the throttle is held high, and fragments that still
arrive are built into events as usual.

Weighted destination tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The assign table has two banks, 0 and 1. Each bank has a length L (1 to 64)
and 64 entries of a destination and a weight (1 to 16), and a destination may
appear in several entries. The merger assigns from the *active* bank, and the
host writes the *standby* bank at any time and then asks for a switch. A bank
is *weighted* if any of its 64 entries has a weight other than 1.

A weighted bank repeats a pattern of T = w(0) + ... + w(L-1) events, at most
1,024, in which entry i takes w(i) positions. The positions of an entry are
spread through the pattern by a position map of T entry numbers, and event n
goes to the destination of entry map[n mod T]. The merger's serial divider
gives n mod T the same way it gives n mod L. An unweighted bank needs no map.
Its entry is n mod L, exactly as in release 1.0, so a host that writes the
entries and the length the old way sees the old behaviour, window for window.

The map is built earliest deadline first. The j-th position of entry i
(j = 0 to w(i) - 1) is due by position (j + 1) T / w(i) and may not be taken
before position j T / w(i). The builder fills positions p = 0 to T - 1 in
order. Entry i is *released* at p while x(i) T < (p + 1) w(i), where x(i) is
the number of positions it already has, and of the released entries the one
due first, the smallest (x(i) + 1) / w(i), takes position p (the lowest entry
number wins a tie). After T positions every entry has exactly w(i). As an
example, the weights (3, 1, 1) give the map 0, 0, 1, 0, 2. With equal weights
the map is 0, 1, ..., L - 1 over and over, so a bank of 64 entries of weight
16 assigns exactly as the same entries at weight 1. Both banks' maps are in
one block RAM of 2,048 x 9 bits in the merger, bank b at 1,024 b + p.

The builder keeps, for each entry, the balance (p + 1) w(i) - x(i) T, which is
above 0 exactly while the entry is released, and its deadline as
(x(i) + 1) x 720,720 / w(i). That is exact for every weight, since 720,720 is
the least common multiple of 1 to 16, so two deadlines compare without a
multiplier. A first pass sums the weights of the L entries into T. Each
position then reads the entries four a cycle, picks through a three-stage
comparison and waits for its pick to be written back, so a build takes
(T + 1) x (ceil(L / 4) + 2) + 2 core cycles. For T = 1,024 and L = 64 that is
18,452 cycles, 246 us.

The switch stays pending while the standby bank's map is built and takes
effect at the first event decision after the map is complete. The bank is
chosen in the cycle the merger decides the event, so every event is assigned
wholly from one bank and never from a half-built map. SWITCH_ESN then holds
the ESN of the first event from the new bank, and TABLE_SWITCHES counts the
switch. A core reset makes bank 0 active with no switch pending, and both
banks of length 1 with every weight 1 and every destination 0.

Every write that could change a map in use, or the map being built, is
refused and reported in REFUSED_WRITE. Each other case has one outcome:

============================================== ====================================
Write                                          Outcome
============================================== ====================================
destination of an active bank's entry          taken, from the next event start
                                               (the map holds entry numbers)
weight of an active bank's entry, changed      refused
length of the active bank while it is weighted refused
length of the active bank while it is not      taken at the next decision, as
                                               ASSIGN_LENGTH in release 1.0
weight or length of the standby bank while a   refused
switch is pending
destination of the standby bank while a        taken
switch is pending
weight 0 or above 16                           taken as 1 or 16
switch asked while one is pending              ignored, the pending switch goes on
============================================== ====================================

A bank cannot be empty, since its length is clamped to 1 to 64 and its weights
to 1 to 16. A bank never written sends every event to destination 0, as
release 1.0 does after a core reset.

Fresh segmenter
~~~~~~~~~~~~~~~

The segmenter cuts an event into chunks of C = chunk_bytes(MTU) bytes, the
largest multiple of 16 that keeps the IP datagram within the MTU. That is 1,440
bytes at MTU 1500 and 512 bytes at MTU 576. Since every chunk but the last is a
multiple of 16, every chunk starts on a 128-bit word and no byte shifting is
needed. The MTU and the destination-table entry are taken when the event
starts and hold for all its packets.

For each chunk the segmenter stages the data in one half of a double buffer
while summing it, then builds the 64-byte frame header (Ethernet, IPv4, UDP and
the 22-byte event-builder header) with both checksums. The checksum adds eight
16-bit words per cycle in a carry-save tree and folds the carries once per
chunk. A frame is never shorter than 72 bytes (an event is at least 32 bytes
and every chunk at least 8), so the MAC never pads one. The segmenter keeps
each destination's sequence number and previous ESN beside the destination
table, and clears them in the 128 cycles after a core reset.

At the start of an event the segmenter asks the packet index for a store region
and an index slot. Every frame, with its 2-word store descriptor in front, is
written to the store, and the same beats go to the port scheduler in step.
The design sends a frame to its port's direct queue only if all of these hold:

* the direct queue has room for the whole frame,
* the destination has credit (its limit minus the frames sent to it is above
  zero),
* the destination has no deferred frames.

Otherwise the frame is deferred, and only the store holds it. The segmenter
then waits only for the store's write FIFO, which the store arbiter serves
first, so the merger never waits on a port.

The decision takes one cycle, before the frame's first beat, and the segmenter
reports it to the resend and credit unit in the next cycle with the frame's
ESN, packet index, packet count, the frame bytes of the event's last packet,
its destination sequence number, destination and port (fresh_frame). The
unit charges credit and updates direct_allowed within four cycles, and two
decisions are at least five cycles apart, because every frame has at least
five beats. A destination whose entry is disabled, or whose port is 6 or 7,
never reaches the scheduler. Its frames are stored and reported deferred, and
the resend and credit unit skips them.

Packet index
~~~~~~~~~~~~

The index is a ring of 4,096 entries, slot = ESN mod 4096. An entry holds
ESN[18:12] as a check on the slot, the destination, the base address, the
packet count, the stride, the last-packet length and these counts and flags:

* settled, the packets whose store write the SRAM side has acknowledged or
  reported lost,
* sent, the packets handed to a port or passed by the deferred cursor,
* released and store-lost,
* reads in flight, up to 63 (32 queued ranges and one fetch).

There is no valid bit. An ESN is live when it lies at or after the tail ESN
and before the tail plus the number of live entries, and the slot's ESN[18:12]
and destination match the request. So a request for a freed or never
allocated event finds its ESN outside that window, or a different check field,
and is treated as unknown.

One event is open at a time. The index offers an allocation only when no event
is open, fewer than 4,096 entries are in use and the store has room for the
largest region from the next base, and it keeps allocate_ready low from an
allocation until that event's last beat has entered the store. For the 64
cycles after a reset the index loads every release mark and newest-sent ESN
with FIRST_ESN - 1, and allocation waits. The store is a ring of 2M words.
Packet k of an event is at base + k x S words, with S = stride_words(MTU),
which is 190 words at MTU 1500. The next event starts at the next even address
after the region. Whenever the room left before the end of the store is less
than the largest event region, 4,766 words (the largest event as 65 packets at
MTU 576), the next event starts at 0 instead, whether or not its own region
would fit. The words skipped at the wrap count as in use until the tail passes
them.

The index has these port groups besides allocation, close and occupancy:

================= ==========================================================
Group             Use
================= ==========================================================
written, sent     one pulse per packet, with its slot, from the store and the
                  port scheduler
write_lost        one pulse per packet lost in an SRAM reset, from the store
skip              an unsent packet of a store-lost event passed by the
                  deferred cursor, counted as sent
lookup            one of five modes (below). One result per lookup, in
                  order, with a verdict, the entry's base, stride, packet
                  count, last-packet length and sent count
read done, fail   the last read of a range, or a fetch, has returned or has
                  failed in an SRAM reset. Either lowers the read count
release           a single ESN, or a cumulative mark (release_mark) for a
                  destination. A forced mark (release_force) skips the
                  newest-sent check and releases a disabled destination
tail_esn          the oldest ESN that may still be in the index
================= ==========================================================

=========== ===================================================================
Lookup mode Checks and effect
=========== ===================================================================
RANGE       a gap range (ESN, destination, first and last packet), with every
            check of the gap report table. Accepted raises the read count
FETCH       a deferred fetch of packet lookup_last. Release and the sent count
            are not checked. Accepted raises the read count
RECHECK     a queued range about to be read. Tag, range, release and store
            loss are checked, and no count changes
PROBE       the status notice's walk. Only tag and release are checked, the
            range is ignored, and no count changes
WHOLE       a whole event of a whole-event request, as the range 0 to
            sent - 1. Tag, release, a sent count above 0, store loss and
            sent packets written are checked in that order, and the range
            and queue room as for RANGE. Accepted raises the read count
=========== ===================================================================

Every operation on an entry passes a pipeline of four stages, one per core
cycle, without stalls. ISSUE picks one request in this order: allocation,
close, sent, written, lost, skip, read fail, read done, release, lookup, and a
tail advance when nothing else waits. READ presents the slot to the block RAM,
RAM registers the RAM's output, and DECIDE decides and writes the entry back at
the end of its cycle. The RAM read misses the entries written in the two cycles
before DECIDE, so DECIDE takes the entry from those writes when either holds
the same slot. The written and sent pulses wait in queues of 32, so a
written and a sent pulse for one slot in one cycle are counted in successive
cycles, sent first. The lost pulses wait in a queue of 1,024 in a block RAM.
An SRAM reset reports at most 513 packets lost at once (the 512 that can be
unacknowledged and the one whose beats the reset cut), and the sent and
written pulses go first, so in the worst case none of them drains during the
burst.

A tail advance frees the entry at the tail when its check field matches the
tail ESN, it is released (its own bit, or the tail ESN at or below its
destination's mark), no read is in flight, and every packet is settled and
sent. A store-lost entry leaves by the same rule, since its lost writes count
as settled and the cursor's skips count as sent. So a region is never
overwritten while a resend or a deferred fetch still reads it. An advance is
tried at most every third cycle and never in the cycle after a release mark is
issued, because it must see the tail and the mark that the operations ahead of
it write.

A mark is taken only if it is serially above the destination's mark and not
above the newest ESN sent to that destination. A sweep raises one destination's
mark to the tail minus one every two cycles while the mark ports are free, and
a second sweep does the same for the newest-sent ESNs, so neither falls half
the ESN range behind. ESNs and marks are compared by the sign of their
difference, which differs from serial_less only at exactly 2^31 apart.

After a free, INDEX_USED drops a cycle later than the decision. The store tail
follows the base of the tail entry each time an advance examines it, and the
head once the last live entry leaves, also a cycle after the decision. So the
words of a freed entry are returned when the next advance examines the new
tail entry. The index reports the entries and store words in use (INDEX_USED,
STORE_USED) and drives the stall and throttle from them.

A FIRST_ESN loaded while the index is empty reloads the tail and the marks. A
FIRST_ESN written while entries are held does not, so the host must write it
only while INDEX_USED is 0. The newest-sent ESN of a destination follows the
latest sent pulse, not the serial maximum, which is right because every
destination's fresh frames are sent in ESN order.

Store controller
~~~~~~~~~~~~~~~~

The store is two 2M x 36 pipelined NoBL SRAMs on a shared address bus, used as
one 72-bit port at 133.33 MHz. Each word has 64 data bits and 8 SECDED check
bits. The core side encodes and decodes SECDED and passes 128-bit beats (two
words) through crossing FIFOs to the SRAM sequencer. The sequencer issues one
word per cycle in bursts of up to 16 beats (32 words) of one direction,
chooses writes first at every burst boundary and inserts one idle cycle when
the bus turns around. Address, control and write data leave from I/O
registers, the write data two edges after its address. Read data passes a
DELAYG of 40 steps and is taken in the input registers on the third SRAM clock
edge after its address, as the I/O timing budget derives.

The store takes the segmenter's beats through a register slice at its write
port, because its write ready follows the SRAM side's state and would otherwise
reach the segmenter's buffer read in the same cycle.

Every crossing FIFO is flow-controlled on its write side. The encoder stage
waits for the write buffer, read requests wait for the request FIFO, the
acknowledgement FIFO is kept from filling by counting the acknowledgements
still in the sequencer's pipeline, and a read beat leaves the data FIFO only
when the credit FIFO can take its token. The data FIFO itself cannot fill,
because the core side hands out at most 508 read credits. The SRAM reset
reaches the crossing FIFOs and the sequencer through local registered copies.
Each pin group synchronizes the cause of the SRAM reset beside its pins and
leaves reset before the sequencer, so that no reset net crosses the die in one
cycle and no command meets a pin group in reset.

The SRAM side acknowledges a stored packet when its last word has been driven
to the pins, and the acknowledgements come back in write order, so the index
counts the packet as written. The core keeps the index slot of every packet
whose last beat it has taken in a 512-entry pending list, written a cycle after
that beat, and each acknowledgement takes the oldest slot. The acknowledgement
follows the beat through the write buffer, the write FIFO and the SRAM
pipeline, so it always finds its slot listed (at least 20 core cycles later in
the unit testbench, which checks this every cycle). While the list holds 512
slots, the one being written included, the store takes no beat, and its write
ready falls once the port's register slice is full. A read returns a whole stored packet, beat by
beat with its tag (16 tags). A single-bit error is corrected and counted. An
uncorrectable word is flagged on its beat, and the framer is to drop that
frame and refuse the packet (reason uncorrectable), whether it was a resend
or a deferred fetch. Reads come in two classes, resends and deferred fetches,
and the store-read framer serves resends first.

Store-read framer
~~~~~~~~~~~~~~~~~

The framer (resend_framer) reads stored packets back and passes them to the
port scheduler as frames. It takes two request streams, resends and deferred
fetches, and serves a waiting resend first. A request is issued as one store
read of the whole stored packet once the staging buffer has a free slot for the
frame and fewer than 16 requests are under way in the framer. A deferred fetch
also waits while two store reads are out, because the store returns reads in
issue order and a resend would otherwise queue behind every fetch already
issued. The check is a cycle late, so a deferred fetch can be issued with two
reads ahead of it, three out in all. Because the framer issues at most one
request every second cycle, no more than two deferred fetches are out at once.
Resends do not wait for the limit, so up to 16 reads can be out while resends
are queued. The buffer is
1,024 rows of 128 bits in 16 slots of 64 rows, and a frame longer than 1,024
bytes takes an aligned pair of slots. A resend that does not fit holds the
deferred fetches behind it. The returned beats are written into the buffer
while the descriptor is compared with the request (ESN, packet index, frame
length and destination) and the IPv4 header and UDP checksums are summed. A
frame that passes every check goes on unchanged, and any other is dropped.

A checked frame leaves its slot when its port is open, not in request order, so
a frame for a busy port never holds the frames of the other ports. The framer
tells the scheduler which ports have a frame waiting and whether a resend is
among them, and the scheduler tells it which ports would start a service frame
now (port_open). The framer then sends, in this order, a drop (at once), the
oldest resend and the oldest deferred frame whose port is open, and claims the
port for it until the frame has started.

=================== ====== ===================================================
Port group          Dir    Use
=================== ====== ===================================================
resend_*            in     resend requests, served first
deferred_*          in     deferred fetch requests
read_*              out/in store read port: whole-packet reads with a tag,
                           the returned beats, and read_failed
frame_*             out    frames to the port scheduler, with frame_meta and
                           frame_resend held for the whole frame
completion_*        out    one completion per request: its tag, class,
                           outcome, ESN, packet index, destination and port
=================== ====== ===================================================

A request carries the even store address of the packet, the ESN, packet index,
frame length, destination, egress port and a tag of the requester's own, which
comes back in the completion. Each completion has one outcome. When a frame
has more than one fault, the first in this table is reported.

================ ============================================================
Outcome          Meaning
================ ============================================================
READ_FAILED      the read failed in an SRAM reset, and the request is to be
                 issued again
UNCORRECTABLE    a beat of the stored packet had an uncorrectable word
MISMATCH         the descriptor disagrees with the request
CHECKSUM         the IPv4 header or UDP checksum is wrong, the UDP checksum
                 field is 0, or the frame is shorter than its 64-byte header
SENT             the frame was passed on unchanged
================ ============================================================

Completions keep the request order within one port and class, and the resend
and credit unit matches them by tag. A sent frame completes after its last beat
has been taken by the scheduler, and a dropped one as soon as its outcome is
known. The framer keeps no record of what it has served, so the same packet
requested twice is read and sent twice. The store returns reads in issue
order, so the framer matches beats and failures to requests by order and does
not check the store's tags. It spends about 6 cycles per frame beyond the frame's
own beats.

The resend and credit unit issues a READ_FAILED request again and answers the
other drops, resend or deferred fetch alike, with a refusal notice (reasons
0x04, 0x06 and 0x07 in the interface specification, section Gap report).

Port scheduler
~~~~~~~~~~~~~~

Each port has a direct queue of 512 x 144 bits in four EBRs and a gearbox that
feeds its MAC 64 bits at a time. A direct frame enters the queue whole. The
first beat carries its index slot, and the side bits of the last beat carry
its byte count and destination, so a frame must be at least 17 bytes long,
which every frame is. The queue is read through the EBR's output register, and
only one beat is outside the RAM at a time, so a port takes one beat every 5
cycles from its queue (1.9 Gb/s against the 1 Gb/s it needs). The room that
each queue offers the segmenter (direct_room) leaves out the 2 beats that may
sit in the scheduler's input register, so it under-reports by 2 beats.

Deferred frames, resends and notices come from the resend and credit unit on
one *service* stream for all six ports. A service frame never enters a direct
queue. It passes a 2-entry input buffer, which also splits each beat into two
64-bit words, and a 2-word buffer at its port, whose ready is a register, on
its way to the port's gearbox. The MAC keeps at most
two of our frames. A port is open for a service frame once the last word of its
previous frame has gone and no direct frame is about to start, and the framer
only sends a frame to an open port (see `Store-read framer`_), so the shared
stream never waits for a busy port. A port holds its direct frames while a
resend for it waits or a frame has been claimed for it, and otherwise takes
deferred and direct frames in turn.

Every frame of every class is reported once on the sent channel, with its slot,
destination and class (direct, deferred, resend or notice), when its last word
enters the MAC or when a port reset drops it. The index counts only direct and
deferred frames as sent, because a resend or a notice is not a new packet.

The resend and credit unit issues the first frame of the oldest new gap report,
then further resend frames, and fetches deferred frames only for destinations
that have no frame in any direct queue. At a port, resends go ahead of fresh
frames, and deferred and direct frames take turns. The fetch rule keeps
per-destination order. A destination that has older frames still in a
direct queue sends those first, because its deferred frames are not fetched
until they have left. A destination returns to the direct path only after its
last deferred frame has entered the MAC. A deferred frame counts against the
destination's credit when it is fetched, and a direct frame when it enters
the direct queue. Every frame of an event, fresh or resent, leaves by the port
that the event was built for.

Gigabit MAC
~~~~~~~~~~~

Each MAC takes frames into a TX FIFO of 512 x 68 bits (two EBRs) in the core
clock, which publishes only whole frames. A 16-word FIFO in distributed RAM
carries the words to the 125 MHz transmit clock, where the transmitter adds the
preamble, SFD and FCS and sends them on RGMII with a gap of 13 byte times. The
transmitter starts a frame only once the whole frame is in the TX FIFO, so it
never underruns. A frame counts as held from its first word in to its last
word out, and tx_ready stays low while two are held, so a resend will wait
behind at most one frame.

Each RGMII receive input passes a DELAYG of 66 steps (USER_DEFINED mode)
before its input register, the centre of the receive window that the I/O
budget derives from its assumed RXC insertion of 3.0 ns (DR-16).
On receive the MAC checks the FCS and filters on the fly in the receive clock.
UDP datagrams to our MAC, IP and control port go to the RX FIFO (512 x 69 bits)
with their source IP and port, and ARP requests for our IP are handed to the
transmitter, which answers between frames. One ARP request is held at a time.
The UDP checksum is not checked, and frames with IP options or a VLAN tag are
dropped. A frame that fails a check is rolled back out of the RX FIFO. The port
address and the control UDP port are read in the transmit and receive clocks
as static values, so the host must set them before the port carries traffic.
The interface specification, section Ethernet ports, gives every rule.

The RX FIFO's block RAM is read without its output register, and the control
intake that reads all six ports sits near the middle of the die. A register
slice in the core clock follows each RX FIFO, and the intake chooses its next
port from a registered copy of the six valid flags, so the block RAM read, the
wires across the die and the round-robin choice each have a cycle of their
own. A message reaches the intake two cycles later than without them. The
copy of a valid flag cannot be stale when the intake chooses, because a port's
valid falls only when the intake takes its word, at least four cycles before
it chooses again.

The MDIO master runs clause 22 frames with MDC at 2.5 MHz, 25.6 us a frame.

Resend, release and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Destinations send control messages to our control port on any of our ports.
The resend and credit unit (resend_credit) takes them from the six RX FIFOs in
round-robin order, one whole message at a time, and checks it whole against
the rules of the interface specification before anything acts on it. A
message that fails a check is dropped and counted once (COUNTER 116). A valid
message is turned into items in message order, and it counts as progress for
its destination (see `Lost credited frames`_).

A *gap report* names up to 16 ranges (ESN, first packet, last packet). Each
range is looked up in the index (RANGE) and checked for tag, destination,
packet count, release, store loss, and whether its packets have been sent and
written. A range that passes goes on its destination's resend queue. The 64
queues of 32 ranges sit in one block RAM of 2,048 entries, which holds each
range as slot, first and last packet, and the full ESN is rebuilt from the
slot and the tail ESN, since an accepted range holds its entry in the index.
The room for every range of a report is reserved when the message is checked,
so an accepted range always finds a place. The refused ranges of one report go
back in one refusal notice. Resends consume no credit, because the destination
kept room for what it reports missing.

The notice builder makes a notice one 16-bit word a cycle, first over the
headers and the body for the checksums and then into the frame, so a notice
leaves at one beat in eight cycles. The largest refusal notice (16 ranges,
242 bytes) holds the service stream for 128 cycles, 1.7 us.

The first queued range of every accepted message, gap report or whole-event
request, makes the message *new* while the FIFO of new messages (64 entries)
has room. The unit serves the first packet of the oldest new message first,
ahead of the range that its destination has under way, and takes that packet
off its range, so no packet is sent twice. A look pointer walks the FIFO in
arrival order and passes over a message whose port already has two resends in
the framer, so a busy port holds back no other port's messages, and a port
with a message passed over takes no later message and no round-robin range
until that message has gone. The messages of one port thus keep their
arrival order. It then serves the other queued
ranges round robin over destinations, with one range of a destination under
way at a time. A message that finds the FIFO full is queued but not new.
Release 1.0 took a report as new only if its destination's queue was empty,
so a gap report for event E + 1 waited behind a whole-event resend of E (up to
23 frames, about 280 us at MTU 1500). Before every packet of a
range it looks the range up again (RECHECK), so a range whose event has been
released meanwhile stops without a notice, and the reads already issued
complete. Packet k of an event is at base + k x stride, which the unit forms
by shifting and adding, without a multiplier. The frame bytes of every packet
but the last follow from the stride, and those of the last one are kept per
event in an event table of 4,096 entries, which also holds the event's port
and the link to the destination's next event. The unit keeps at most 16
requests in the store-read framer, at most two resends and two deferred
fetches of one port among them, which bounds how long a frame for a busy port
holds the service stream. A range's read count in the index falls (read done)
once every packet of it has a final completion.

A *whole-event request* names up to 16 ESNs. Each one is looked up in the
index (WHOLE) as the range from packet 0 to the last packet sent so far,
sent - 1, and gets the outcomes of a gap range in the same order: unknown,
released, unwritten if no packet has been sent, store lost, unwritten if a
sent packet is not yet written, and otherwise queued. An accepted event is one
range on its destination's resend queue. It counts against the queue's 32
ranges and holds a read count on its entry like any range, and it is served in
order with the destination's gap ranges. A whole event at MTU 576 is up to 65
frames. The packets of the event that were not yet sent at the lookup come
later as fresh or deferred frames, exactly once each. A refused ESN goes into
the message's refusal notice with first packet 0 and last packet 0xFFFF, or
sent - 1 if it is store-lost, so that a destination that counts a store-lost
refusal against its credit counts only packets that were charged.

A *release* carries a cumulative mark and up to 32 single ESNs, which go to the
index in order. The tail treats an entry as released if its own bit is set or
its ESN is at or below its destination's mark. Marks are raised to the tail as
it passes, so a mark never falls half the ESN range behind. A lost release is
healed by the next one.

A *credit* message carries an absolute frame limit, which replaces the limit
only if it is serially greater. Every limit is 0 after a core reset, so a
destination gets fresh frames only from the store until its first credit
message. A fresh frame to destination d, direct or deferred, may leave only
while limit(d) - sent(d) > 0 in serial arithmetic. A direct frame is charged
when the segmenter reports it, a deferred one when its fetch is issued, and a
store-lost one when the cursor passes it. A lost credit message is healed by
the next one.

The credit engine keeps the counts that direct_allowed and the cursor need in
distributed RAM: the credit left, the frames in a direct queue, the deferred
frames not yet fetched, the fetched frames not yet sent, and the cursor. It
chooses one operation a cycle (a fresh frame first, then a sent frame, a cursor
step and a credit rise), reads the counts in the next cycle and writes them
back in the one after, and forwards counts just written to an operation on the
same destination. The flags are taken from the counts as they are written, and
direct_allowed a cycle later. So direct_allowed follows a fresh frame's report
within four cycles, and the segmenter's next decision comes at least five
cycles after the report. Sent frames wait in a 16-entry FIFO. Every frame has
at least five beats and the ports read their queues at one beat in four cycles,
so it never holds more than 13, and the unit testbench checks that bound on
every run.

Beside the counts the engine keeps one total for the throttle, the events that
have deferred frames left to fetch (DEFERRED_EVENTS). An event is counted from
the deferral of its last packet until the cursor steps past that packet. Since
a destination fetches in order and stays deferred until nothing of it is left,
an event has deferred frames waiting exactly while its last packet does.

The credit limits and the counts of fresh frames handed to a port are only
needed by credit messages and status notices, so each sits in a block RAM of
its own, read two cycles after its address. A credit message takes four cycles
from its acceptance to the raised limit, and the next one is accepted after
that. The handed counts have their own read, increment and write, and forward
the two writes that a read misses. A status notice reads both values through
the same read ports, in cycles that no credit message or handed frame uses,
and is handed to the notice builder once both have arrived.

Deferral
~~~~~~~~

A destination leaves the direct path with its first deferred frame. Its cursor
(slot and packet) then fetches its deferred frames in order: it looks the
packet up in the index (FETCH), issues a deferred request to the framer and,
after an event's last packet, follows the link to the destination's next
event. A fetch is issued only while the destination has credit and no frame in
a direct queue, and while its port has fewer than two deferred frames in the
framer and the scheduler, so a destination's direct frames always leave before
its deferred ones. The destinations of one port take turns at the cursor, so
that a port's lowest destination does not take every free fetch. The cursor's
scan passes over a destination whose fetch is out and one whose table port
already has its two deferred frames on their way, from flags registered a
cycle or two behind. The event table's port is still checked before the
lookup, so a stale flag only costs a pick. Without this the cursor spent most
of its cycles picking such destinations at MTU 576, and a port with hundreds
of deferred frames waited idle for the cursor to come round. A destination has at most one fetch in the framer at a time,
from its issue until its completion is final. A fetch that fails in an SRAM
reset is therefore issued again before any later frame of its destination, which
keeps the order. A store-lost packet is passed with a skip, which the index
counts as sent and which is charged to credit. The destination returns to the
direct path once no deferred frame is left unfetched and its last deferred
frame has entered the MAC, which may be in the middle of an event.

A destination whose port changes waits the same way. It stays on the port of
its last handed frame, direct or fetched, until it has no frame queued or in
flight there, and a fetch for the new port waits until then. The unit then
notes how many frames have entered the old port's MAC and waits until the MAC
has sent as many to their end, since the MAC may still hold two frames. For
four cycles after a tx port reset the MAC's sent count follows its entered
count, so that a frame-sent pulse still crossing from the tx clock is not
counted twice. A disabled
destination's deferred frames are skipped without credit, its queued ranges
are dropped without a notice, and a forced release
mark at the newest ESN built for it goes to the index when it is disabled and
again for every later event built for it.

Throttle and stall
~~~~~~~~~~~~~~~~~~

The throttle output is asserted while the store or the index is at or above
its throttle level, while DEFERRED_EVENTS is at or above its throttle level,
while run enable is 0, while the SRAM side is in reset, and during a core
reset. From the cycle in which a level
is crossed it takes three core cycles to reach the output register. The merger
decides no new event while the store or the index is at or above its stall
level, so it stalls at an event boundary. Apart from the fragment timeout, a
stall is the only thing that makes the on-chip buffers back up in the design,
and the throttle levels sit far enough below the stall levels that a trigger
which obeys the throttle never reaches them (see `Budgets`_).

Once the throttle has been asserted while any destination had deferred frames,
it is held until every deferred cursor has caught up, even if the store or the
backlog falls below its level earlier. The reason is the store port (see
`Store port`_). With fresh writes running, there is not enough read bandwidth
left for an all-deferred load to drain, so we stop the writes until it has.
The resend and credit unit sets the hold (throttle_hold) when one of the three
levels is reached while a destination has deferred frames, and clears it once
every destination's deferred and in-flight counts are 0.

The store and index levels alone are not enough, because the deferred backlog
can stop shrinking while the store is far below its level. After a credit
pause every destination is deferred, and on a table that puts consecutive
destinations on one port, resends can fill a port (see `Ports`_). Either way
the backlog only drains once the trigger stops, and without the deferred level
it would grow until the store reached its own level, about 30 ms of events,
which then take many milliseconds to reach their destinations. The deferred
level stops the trigger after a backlog that the ports clear in well under a
millisecond (see `Deferred backlog level`_).

Special cases
-------------

Fragment timeout and dead links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fragment timeout runs from the arrival of the event's first complete
fragment at the head of any link's FIFO. A head is stamped when the scan first
sees it and the decision waits for the end of a clean pass, so the timeout can
run up to about 36 core cycles (0.5 us) past the setting. When it expires, the
merger builds the event from the fragments present, sets the timeout flag in
the event header, lists the missing links of the wait set in its "links timed
out" field, and counts a timeout. The default of 100 us is longer than the
68.8 us that the largest legal fragment needs on the wire (see `Link FIFO`_).

A link that times out on DEAD_LINK events in a row (2 by default) leaves the
wait set. It rejoins as soon as a fragment newer than the last event built
reaches its head. DEAD_LINK 0 never drops a link. A fragment whose event
number is not newer than the last event built is discarded and counted, which
is what happens to a late fragment after its event timed out. After a core
reset the last event built is FIRST_EVENT - 1, so the merger takes event
numbers from FIRST_EVENT on. `Link FIFO`_ derives why DEAD_LINK is 2 and not 3.

Bad fragments
~~~~~~~~~~~~~

A fragment with a CRC or code error is still delivered, with its status bits,
and the event header lists its link as bad. A code error, a control character
other than SOF and EOF, or a K28.5 inside a fragment is kept as a payload byte
and sets CODE_ERROR. A fragment whose EOF does not come is ended by the first
byte after the header, length payload bytes and the 4 CRC bytes. It keeps
length bytes, is marked TRUNCATED, and the receiver skips to the next SOF. A
length field above 2,048 marks the fragment TRUNCATED and keeps at most 2,048
bytes, and an SOF inside a fragment ends it as TRUNCATED and starts the next
one. A fragment whose EOF comes early gets LENGTH_ERROR. When the fragment
FIFO is full, the fragment in progress is dropped whole, counted as an
overflow, and the receiver starts again at the next SOF.

Detector clock outage
~~~~~~~~~~~~~~~~~~~~~

When the detector clock stops, the clock monitor puts both link sides into
reset within about 45 core cycles (0.6 us) of the last clock edge, without
waiting for a PLL to lose lock. The
merger goes into realignment, trigger_out_of_step is asserted, and the host
sees the link sides in reset (STATUS bits 8 and 9, INTERRUPT_STATUS bit 0).
Each receiver drops the fragment in progress. The complete fragments already
in its FIFO stay readable, so the merger finishes the event it is copying.
Resends, releases, credits and host access go on, because the core runs from
the reference clock.

When the clock returns, the link sides stay in reset for another 256 core
cycles, in case a PLL's lock output lags the outage. Their edge clocks and
dividers then start in step (8 more core cycles), and the receivers search the
eye and realign. The realign timer starts once some enabled link is aligned
again. The merger waits until every enabled link is aligned or the realign
timeout has expired, then restarts the timer and looks for a common event. It
takes the newest event number at the heads of the aligned links as the target
and discards older fragments until every aligned link holds the target, or
until the realign timeout expires again. It then resumes at that event, sets
the resume flag on it, reports the number in RESUME_EVENT, and clears
out-of-step, which raises INTERRUPT_STATUS bit 1. OUTAGE_CYCLES holds the
length of the outage. A link that was not aligned in time is out of the wait
set until it rejoins as a dead link does. No full reset is needed.

The same realignment follows a host link reset. A single link that loses its
alignment (after errors, or because its front end stopped) does not stop the
merger. Its complete fragments are still built, it then times out like a link
with no fragments and leaves the wait set after DEAD_LINK timeouts, and it
rejoins once it has realigned and a fragment newer than the last event built
reaches its head. Stopping every link for a realignment instead would let the
live links' FIFOs fill within 273 us at line rate, long before the realign
timeout. trigger_out_of_step does not rise for such a link. A core reset is
not an outage, so the merger starts in its normal mode after it, and the links
stay aligned. A core reset during an outage or a link side reset also leaves
the merger in its normal mode, since the outage under way is no new outage to
it, so no resume flag follows. trigger_out_of_step then stays high until every
enabled link has aligned again, because a link counts as aligned only while its
side is out of reset and its eye search has ended.

SRAM reset
~~~~~~~~~~

A loss of lock on PLL_UR resets the SRAM domain alone, and so does the host,
by writing CONTROL bit 4, which holds PLL_UR in reset for 256 core cycles so
that its lock falls. The core side stops
accepting store writes and read requests within three core cycles, the time
its synchronizer takes. It reports every packet passed to the SRAM side
without an acknowledgement as lost and fails every outstanding read by its
tag, and only then accepts transfers again. A packet cut by the reset is
taken to its end after that, discarded and reported lost, while one whose
first beat had not yet left the store's input register is written whole. The segmenter hands each beat to the store and its port
together, so fresh frames wait while this lasts, and the merger and the link
FIFOs back up behind them. The words already written stay in the store.

In the design a failed read is issued again once the SRAM side is out of
reset, and every packet reported lost marks its event store-lost. A store-lost
event leaves the index once no write of it is pending and it is released,
without waiting for its written and sent counts. The deferred cursor passes a
store-lost packet and charges its credit as if it had been sent. The
destination sees the gap in its sequence numbers, and its gap report is
answered with a refusal notice (reason store-lost). It then counts those
packets as received, gives up on the event and releases it.

Port resets
~~~~~~~~~~~

A tx port reset drains that port's direct queue. Every frame in it is
reported as dropped (sent_dropped with sent_valid) and counted in COUNTER 119,
and the index counts it as handed to the port, since it stays in the store for
resends. A frame that was under way to the port is dropped the same way, and
direct_room is 0 until the reset and the drain end, so the next frames for the
port wait in the segmenter. The MAC empties its FIFOs and cuts the frame on the
wire short. Its TX FIFO frames were already reported as sent, and they too are
in the store.

The scheduler decides at the head of its input. A frame is dropped if its port
is in reset or draining when its first beat leaves the input register (direct)
or the 2-entry service buffer, or enters reset after that and before the
frame's last word has entered the MAC. The rest of a cut frame is thrown away
even when it arrives after the drain. A frame that is still in the input when
the reset starts, or is offered during the reset or the drain, can therefore be
sent or dropped. For example, a resend offered to a port in reset behind the
last beat of a frame for a stalled port reaches the head only after the drain,
and is sent. Either outcome is allowed, and either way the frame is reported
exactly once and keeps its order among the port's direct or service frames.

An rx port reset rolls the frame being received back out of the RX FIFO. The
messages already committed stay in it and are still read by the core.

Lost credited frames
~~~~~~~~~~~~~~~~~~~~

If every frame sent against a credit is lost, the destination sees nothing, so
it neither reports a gap nor grants more credit, and its frames would be
deferred for ever. To avoid that, a destination that has sent, unreleased
frames and has made no progress for 1 ms gets a status notice, repeated every
1 ms while this lasts. Progress means a frame sent to it or a valid control
message from it. The notice names the destination's oldest unreleased event
with frames sent to it and the last packet of that event sent so far, with the
destination sequence number and the credit limit, and it needs no credit.
Naming the newest event instead can leave an older event unknown to the
destination for ever, as the release protocol models show.

The unit checks each destination once every 64 cycles against the time of its
last progress, so a notice goes out between 75,000 and 75,064 cycles after it,
and the timer restarts at each notice. To find the oldest event it walks the
destination's chain of events from the oldest it still holds, with PROBE
lookups, and moves the start of the chain past every released or freed event
it meets. It sends a notice only if it finds an unreleased event with a frame
sent. The sequence number is that of the last fresh frame handed to a port or
passed by the cursor.

Host changes while running
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change of the MTU, the assign table, ASSIGN_LENGTH or a destination entry
takes effect from an event start. The interface specification, section
Register map, gives the window in which each unit reads it. When a
destination's egress port changes, its new events are deferred until the
old port holds none of its frames, and they then go out on the new port.
Disabling a destination releases all its events, skips its unsent frames and
drops its messages. Its new events are still built and stored, so that event
numbers and ESNs stay in step, and they are skipped and released in the same
way.

Budgets
-------

Figures marked *assumed* are not given by the customer or by a data sheet. We
size every rate for 16 links at full line rate and 100 kHz, which is above
what the links can really carry (see `Contradictions`_).

Link
~~~~

A link carries 300 Mb/s x 8/10 = 240 Mb/s of symbols, 30 Msymbols/s, which is
0.4 byte per 75 MHz core cycle and 300 symbols per event at 100 kHz. A fragment
costs 15 symbols of framing (SOF, 8 header bytes, 4 CRC bytes, EOF and one
K28.5), so at 100 kHz a link carries at most 285 payload bytes per event. That
is 16 x 285 = 4,560 bytes, or 3.65 Gb/s of fragment data. We still size for
300 bytes per link, 4,800 bytes per event and 3.84 Gb/s.

Merger
~~~~~~

An event then has 4,800 bytes of fragment data, a 32-byte header, 16 x 8
fragment headers and about 64 bytes of padding (300 bytes pad to 304), which
is 5,024 bytes, or 4.02 Gb/s at 100 kHz. Two 64-bit lanes at 75 MHz move 9.6
Gb/s, so the merger is at 42% load.

Link FIFO
~~~~~~~~~

The largest legal fragment takes 1 + 8 + 2,048 + 4 + 1 = 2,062 symbols, or
68.8 us at 30 Msymbols/s. While the merger waits for it, the other links fill
at line rate. A fragment of s payload bytes costs s + 15 symbols on the wire
and at most 8 + s + 7 bytes in the FIFO (its header word and padding), so
every symbol received fills at most one byte of FIFO. A link FIFO must hold:

========================================================= ============
Item                                                      FIFO bytes
========================================================= ============
largest fragment at the head, with its header word        2,056
arrivals while the other 15 largest fragments are copied  768
(15 x 2,048 bytes / 16 bytes per cycle = 1,920 cycles,
x 0.4)
arrivals during one 100 us timeout (100 us x 30 MB/s)     3,000
total                                                     5,824
FIFO, 1,023 usable words                                  8,184
========================================================= ============

This leaves 2,360 bytes (29%) for a single timeout. Counted in payload bytes
only, the sum is 2,048 + 768 + 3,000 = 5,816.

Consecutive timeouts, before a dead link leaves the wait set, add up. Each
restarts when the next event reaches the heads, and each adds up to 3,000
bytes while the merger takes only one fragment per timeout. Take link 3 dead
while the others carry 285-byte fragments (37 words each) at 100 kHz. With
DEAD_LINK 3 the third timeout ends at 300 us. Just before it, a live link has
received the fragments of 0 to 290 us, 30 of them, and the merger has taken
two, so it holds 28 x 37 = 1,036 words, more than its 1,023. With DEAD_LINK 2
it holds at most 19 x 37 = 703 words just before the second timeout, and in
general at most 768 + 2 x 3,000 = 6,768 bytes (846 words), because the head
fragment leaves at the first timeout. So DEAD_LINK resets to 2.

Realign timeout
~~~~~~~~~~~~~~~

An eye search takes 128 taps of 273 sclk cycles (34,944 cycles, 466 us), the
return to the chosen tap (at most about 250 cycles) and a confirming window of
256 cycles after the first comma there, about 35,470 cycles or 0.47 ms. The
first comma at the chosen tap can be up to one largest fragment away (69 us),
so a link is aligned 0.47 to 0.54 ms after its side leaves reset. The realign
timer starts when the first enabled link is aligned. After a detector clock
outage both sides start their searches together, so the others follow within
about 73 us. A link whose search fails (an eye narrower than 8 taps, or no
confirmation) searches again, which takes another 0.54 ms at most, and one that
waits in vain for a comma gives up after 16,384 sclk cycles (218 us) first. That
worst link is aligned within 218 + 542 = 760 us of the first, and the default
of 1 ms leaves 240 us. The timer then restarts for the resume search, which
needs one event period (10 us at 100 kHz) plus at most one largest fragment
(69 us) for every aligned link to hold a common event.

Store writes
~~~~~~~~~~~~

At MTU 1500 an event of 5,024 bytes becomes four packets (3 x 1,440 + 704). A
stored packet is the 2-word descriptor, the 64-byte header and the chunk,
padded to an even number of words, so the event takes 3 x 190 + 98 = 668
words, or 5,344 bytes. At 100 kHz that is 4.28 Gb/s, 66.8 M words/s. At MTU
576 the same event is ten packets in 9 x 74 + 62 = 728 words (4.66 Gb/s).

Store port
~~~~~~~~~~

================================================ ============
Figure                                           Gb/s
================================================ ============
raw data rate, 64 bits x 133.33 MHz              8.53
with 32-word bursts and one turnaround (32/33)   8.27
fresh writes at MTU 1500, served first           4.28
left for reads                                   3.99
resends, served first among reads                up to 1.5
left for deferred fetches                        2.49
================================================ ============

A deferred frame is read once, so an all-deferred load needs 4.28 Gb/s of
reads, more than the 3.99 Gb/s that is left beside the writes. Once every
destination is deferred (after a long resend burst, say), the backlog can
never shrink while fresh writes go on. Dropping the throttle as soon as the
store falls below its level would only repeat the cycle. That is why the
throttle is to be held until every deferred cursor has caught up. With the writes
stopped, reads get the whole 8.27 Gb/s, more than the six ports can take, so
the ports set the drain rate. Draining a store full to the throttle level
(1,957,888 words, 125 Mb) at 6 Gb/s takes about 21 ms.

The 512-beat direct queues keep ordinary bursts on the direct path. One queue
holds a whole 5,024-byte event at MTU 1500 (frames of 94, 94, 94 and 48 beats,
330 in all) with 182 beats to spare.

Store depth
~~~~~~~~~~~

2M words at 668 words per event hold 3,139 events, or 31.4 ms at 100 kHz. At
MTU 576 it is 2,880 events (28.8 ms). Below the throttle level the store holds
2,931 events at MTU 1500.

Until releases reach the index, nothing leaves the store. A run at this event size
therefore reaches the throttle level after 2,931 events (29 ms at 100 kHz),
or after about 410 largest events at MTU 576, and the store has no room for
another largest region after about 440 of them. Only a core reset empties it.

The index fills before the store when events take fewer than 2M / 4,096 = 512
store words (4,096 bytes stored, an event of 3,856 bytes at MTU 1500). At
100 kHz the index spans 41 ms.

Stall and throttle levels
~~~~~~~~~~~~~~~~~~~~~~~~~

The largest event (32,928 bytes) takes 65 packets at MTU 576, or 64 x 74 + 30
= 4,766 words. The store stall level, 2M - 8,192 = 2,088,960 words, leaves room
for one such region while the merger is stopped. An allocation itself waits
until a whole largest region fits, so a skip at the wrap can delay the
segmenter but never overwrites anything. Since the index wraps whenever less
than 4,766 words are left, up to 4,764 words are skipped per lap, and they count
as in use until the tail passes them.

The throttle levels must absorb what arrives after the throttle asserts. We
assume that the trigger stops within 10 us and that the front ends hold at most
8 accepted events (both *assumed*), which is at most 9 more events.

========================================================= ===============
Store, after throttle (largest events, MTU 576)           Words
========================================================= ===============
9 events x 4,766                                          42,894
link FIFOs, 16 x 8 KiB, stored at 592 bytes per 512       18,944
event buffer, 48 KiB, same expansion                      7,104
total                                                     68,942
margin, 2,088,960 - 1,957,888                             131,072
========================================================= ===============

The store margin is 1 MiB, 1.9 times the need.

========================================================= ===============
Index, after throttle                                     Entries
========================================================= ===============
9 events from the front ends                              9
events queued in link FIFOs during two 100 us timeouts    20
(DEAD_LINK 2)
events in the event buffer and segmenter                  2
total                                                     31
margin, 4,095 - 4,031                                     64
========================================================= ===============

Deferred backlog level
~~~~~~~~~~~~~~~~~~~~~~

The deferred level counts events rather than frames or store words. The same
data is 2.5 times as many frames at MTU 576 as at 1500, and the segmenter's
report of a deferred frame carries no frame length, while both the report and
the cursor know whether a frame is its event's last packet. An event of the
reference size takes about the same time of a port at either MTU (5,376 bytes
on the wire at 1500, 5,904 at 576).

The level must lie above the backlog that a load the design carries at full
rate builds up by itself, or that load would be throttled. The worst such load
is the clustered table without resends (DR-1). A port's 11 events arrive
within 110 us and need 473 us of its wire at MTU 1500, or 519 us at 576, so
about 8 of them still wait when the port's turn ends. They drain during the
turns of the next three or four ports, each of which builds its own, so the
backlog is 20 to 40 events. The full-rate runs at 271fbe5 saw at most 25 at
MTU 1500 and 39 at 576, and 37 on the spread table at MTU 1500 with 1.27 Gb/s
of resends (runs/fullrate_271fbe5.rst).

The level must also be low enough that the backlog drains soon after the
trigger stops, because its events wait that long for their last frames. After
the throttle rises, up to 9 more events arrive (see `Stall and throttle
levels`_), and they are deferred as well. A reference event takes 43 us of one
port at MTU 1500, or 58 us when a quarter of the port carries resends (1.5
Gb/s over six ports, see `Ports`_). Spread over the six ports, L + 9 events
then drain in (L + 9) x 9.7 us. We want every event complete within 1 ms of
the trigger stopping. A frame lost on its first sending needs a report and a
resend on top (up to 100 us for the resend and the destination's own report
time), so about 0.8 ms is left for the drain, L + 9 is at most 82, and L at
most 73.

We take 48 events. That is 1.2 times the highest backlog seen without
resends, and two thirds of the upper bound, because the clustered table does
not spread the backlog evenly over the ports. In the runs at 271fbe5 every
event was complete within 0.74 ms of the trigger stopping in each case that
reached the level. A credit pause of every destination reached it 0.84 and
1.08 ms into the pause, because the credit still left carried the first
events. A longer pause stops the trigger until the destinations grant credit
again and the cursors have caught up.
After two link timeouts up to 20 more events can wait in the link FIFOs (see
`Stall and throttle levels`_), which lengthens that drain by about 0.2 ms.
Those events leave back to back once the dead link has left the wait set, and
on the clustered table that burst alone reached the level in the dead-link runs
at 271fbe5, which held the trigger for 0.46 ms.

Ports
~~~~~

Per event at MTU 1500 the ports carry 5,024 bytes plus 4 x 88 bytes of header,
FCS, preamble and gap, 5,376 bytes, which is 4.30 Gb/s, 72% of six ports. The
budget is set by the fullest port. With 64 destinations on six ports, one port
carries 11 destinations, 11/64 x 4.30 = 0.739 Gb/s of fresh traffic. The 0.261
Gb/s left on it is, for resends spread like the fresh traffic, 0.261 x 64/11 =
1.52 Gb/s of resends in total. At MTU 576 an event is ten frames, fresh
traffic is 4.72 Gb/s, and the room for resends falls to 1.09 Gb/s.

So full fresh load plus 1.5 Gb/s of resends holds at MTU 1500 on a table that
puts at most 11/64 of the events on any port and spreads each port's
destinations through the event order. Beyond that deferred frames collect in
the store and the throttle follows, and nothing is lost.

A weighted table spreads the events of a port as well, within a bound that we
derive from the interleave. Every position of entry i has a window of
positions from floor(j T / w(i)) to ceil((j + 1) T / w(i)) - 1. Any stretch of
positions holds at most as many whole windows as it has positions, because
the windows of entry i that lie inside a stretch of length W number at most
W w(i) / T and the weights add up to T. For unit jobs with such windows on one
resource, that condition is enough for a schedule that meets every window,
and earliest deadline first finds one whenever one exists. So no position of
an entry is taken before its window opens or after it closes, and after any n
positions entry i holds x(i) with n w(i) / T - 1 < x(i) < n w(i) / T + 1. Any W
consecutive positions, also across the end of the pattern, then hold fewer
than W w(i) / T + 2 positions of entry i, and a port whose k entries hold the
share s of the weight takes fewer than W s + 2k of them. So over any stretch of
events, however long, a port gets fewer than 2k events beyond its share,
where release 1.0's n mod L gives fewer than k. The unit test checks the lag
bound after every prefix and the window bound for every entry and port of
each table it builds. So the budget above holds for a
weighted table with s at most 11/64 in place of the 11/64 of events: the port
carries its share on average, and the excess is fewer than 2k events, 22 for
eleven entries, which are deferred and fetched later and stay below the
deferred backlog level of 48 events. A table whose ports get more than 11/64
of the weight, or whose weights lay long runs on one port, falls back on the
store as the clustered table does. Laid end to end, 64 entries of weight 16
would send 16 consecutive events to one destination, 160 us of arrivals that
need 917 us of its port, and the store port would need 8.8 Gb/s with 1.5 Gb/s
of resends.

A table that gives one port 11 consecutive destinations is the hard case, and
it is the store port that limits it, not the ports. Eleven events for one port
then arrive within 110 us and need 473 us of it, while its direct queue holds
one and a half of them, so most of each burst is deferred. The full-rate runs
deferred 68% of the fresh frames without resends and 74% with them. Every
deferred frame is read back once, so the store port carries 4.28 Gb/s of
writes and about 3.2 Gb/s of deferred reads, 7.5 Gb/s in all, which fits the
8.27 Gb/s. Add 1.5 Gb/s of resends and it is 9.0 Gb/s, more than the raw 8.53
Gb/s, so this table cannot carry full fresh load and 1.5 Gb/s of resends at
once. The direct queues cannot grow to absorb the bursts, because 197 of the
208 block RAMs are in use. With such a table the design serves what the store
port allows. The deferred backlog grows to THROTTLE_DEFERRED, and the hold then
stops the trigger until every cursor has caught up (see `Deferred backlog
level`_). In the full-rate runs at 271fbe5, with 1.07 and 0.78 Gb/s of
resends carried, the trigger was held for 16% of the time at MTU 1500 and 38%
at 576, 3.07 and 2.40 Gb/s of the 3.81 Gb/s of event data offered were
delivered, and every event was complete within 0.7 ms of the trigger
stopping.

Resend latency
~~~~~~~~~~~~~~

======================================================== =========
Step                                                     us
======================================================== =========
report received (190 bytes on the wire, RX FIFO, parse)  2
index lookup                                             1
store read of one packet (190 words, behind one burst)   3
MAC, one frame on the wire and one queued (2 x 12.2)     25
total                                                    31
======================================================== =========

The 69 us left covers the first frames of up to five other new messages on the
same port (5 x 12.2 = 61 us). A whole-event request is served like a gap
report. Since the first range of every accepted message is new and its first
frame goes ahead of the range under way, the budget counts the new messages of
a port, not its destinations, and a destination's own resend in progress adds
at most the one frame that is on its way.

The store read step assumes the read is not queued behind many others. While
the merger catches up after link timeouts, writes take about two thirds of the
store port, and a read waited 24 to 30 us behind deferred fetches before the
framer limited them to two reads out. With the limit, the worst resend in the
dead-link runs took 68.3 us with 1.5 Gb/s of resend payload asked.

Resources
~~~~~~~~~

The customer's unit table gives 140 EBRs. The larger link FIFOs take four EBRs
each instead of two (+32), and six direct queues of 512 x 128 bits take four
EBRs each (24, where the port scheduler had 8 in all, +16). That is about 188
of 208 EBRs, 90%, against the 67% of the customer's table. The LUT budget of
54,700 (65%) is unchanged. As built the design uses 190 (91%) at 251a143, and 194 with the framer's
staging buffer of 1,024 rows (+4). The index keeps a copy of its entry
destinations (+2 over its estimate), and the resend and credit unit keeps its
credit limits and handed counts in two EBRs (+2), 13 for the unit. The
netlist of release 1.0 holds 196, and that of the field upgrade 197 (94.7%), the
one more being the merger's block of position maps.

Contradictions
--------------

Where two of the specification's figures disagree, we keep the external one
and record the arithmetic.

*Store depth.* The customer requirement quotes about 34 ms and 3,400 events.
That counts event data only. 16 MiB holds 3,339 events of 5,024 bytes (33.4
ms), or 3,495 events of 4,800 bytes of fragment data. With frame headers and
the 2-word descriptors an event takes 5,344 bytes, so the store holds 3,139
events, 31.4 ms (with a 1-word descriptor it would be 5,312 bytes and 3,158
events). We keep the SRAM's real size.

*Link rate.* The customer requirement gives 240 Mb/s of fragments per link,
which is the whole symbol rate after 8b/10b and leaves no symbol for framing
or commas. We keep the line rate, 300 Mb/s. Real fragment data is then at most
3.65 Gb/s, and we size every rate for 3.84 Gb/s.

*Pins.* The customer requirement places the SRAM and PHYs on the top and
bottom, but the package has 72 pins on the top (banks 0 and 1) and 27 on the
bottom (banks 4 and 8, with bank 8 for configuration), while the SRAM (108)
and RGMII with MDIO (74) need 182. We keep the package and spread them over
the side banks, as the pin and bank plan shows.

Implementation state
--------------------

The sections above describe the RTL as built. These parts are missing or
short of the design:

* A measured RGMII receive window. The DELAYG of 66 steps rests on an assumed
  RXC insertion of 3.0 ns. With about 2.2 ns, which nextpnr's delay presets
  suggest, it misses setup, and the delay is fixed in the bitstream (DR-16).
* Timing closure on the device. The full-device runs in runs/ give the clocks
  that are met and those that are not.
* Timing closure of release 2.0 (the field upgrade and the store fixes) on the
  device. Its RTL is built and tested, and the README's status rows give
  what of it is met and what is open.

The design review table gives the state of each test.
