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
and index levels long before anything is lost.

This document describes what each unit does, first in normal operation and
then in the special cases, and derives the sizes and margins. The bit-level
formats, the ports and the register map are in the interface specification
(doc/interface.rst), the clocks, crossings and resets in the clock and reset
plan (doc/clocks_resets.rst), the pin timing in the I/O timing budget
(doc/io_budget.rst), the model-checked protocol rules in the protocol models
(doc/protocol_model.rst) and the pins in the pin and bank plan (doc/pins.rst).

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
Assign table length                   1 to 64 entries
Packet index                          4,096 entries
Store                                 2M x 72-bit words (16 MiB of data)
Fragment timeout                      100 us (7,500 core cycles) from the
                                      first complete fragment of the event
Realign timeout                       1 ms (75,000 core cycles) from the
                                      end of a link side's reset
Resend latency                        first resent byte within 100 us of
                                      a gap report, under full fresh load
Status notice                         after 1 ms (75,000 core cycles)
                                      without progress
Store throttle and stall levels       1,957,888 and 2,088,960 words
Index throttle and stall levels       4,031 and 4,095 entries
===================================== ===================================

The throttle and stall levels and both timeouts are host registers with these
reset values. They are derived in `Budgets`_.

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
DELAYF through all 128 taps, judges each tap by the commas and code errors it
decodes there, and returns to the centre of the widest run of good taps. It
then decodes, checks running disparity, and parses fragments (SOF, 8-byte
header, payload, CRC-32, EOF).

Each fragment goes into the link's fragment FIFO as one header word followed by
its payload words, 8 bytes per 72-bit word. The payload words are written as
they arrive, and the header word (event number, front-end flags, kept length,
status) is filled in when the fragment ends. Only then is the fragment
committed and counted across to the core, so the merger only ever sees complete
fragments, and the header word is its descriptor. The FIFO is 1,024 x 72 bits
and crosses from sclk into the core clock.

Event merger
~~~~~~~~~~~~

The merger builds one event at a time. It takes the oldest event number at the
head of any enabled link and waits until every link in the wait set has a
complete fragment for it, has moved past it, or the fragment timeout expires.
Event numbers are compared in serial-number arithmetic, so event 0 follows
event 0xFFFFFFFF without special cases.

It then writes the 32-byte event header and copies the fragments in link order,
each behind its own 8-byte fragment header and padded to 8 bytes. Two lanes,
one for links 0 to 7 and one for links 8 to 15, copy at once into a 48 KiB
event buffer of 128-bit rows, so the merger moves up to 16 bytes per core
cycle. The segmenter may start
reading an event before the lanes finish it, and the lanes stall against its
read pointer.

Each event gets the next event sequence number (ESN) and a destination,
``assign_table[event_number mod ASSIGN_LENGTH]``. The first event after a core
reset, or after a FIRST_ESN write, takes FIRST_ESN. As an example, with
ASSIGN_LENGTH 3 and the table (7, 2, 9), event 1000 goes to destination 2
because 1000 mod 3 = 1.

Fresh segmenter
~~~~~~~~~~~~~~~

The segmenter cuts an event into chunks of C = chunk_bytes(MTU) bytes, the
largest multiple of 16 that keeps the IP datagram within the MTU. That is 1,440
bytes at MTU 1500 and 512 bytes at MTU 576. Since every chunk but the last is a
multiple of 16, every chunk starts on a 128-bit word and no byte shifting is
needed. The MTU and the destination-table entry are taken when the event
starts and hold for all its packets.

For each chunk the segmenter stages the data while summing it, then builds the
64-byte frame header (Ethernet, IPv4, UDP and the 22-byte event-builder header)
with both checksums. The checksum adds eight 16-bit words per cycle in a
carry-save tree and folds the carries once per chunk. A frame is never shorter
than 72 bytes (an event is at least 32 bytes and every chunk at least 8), so
the MAC never pads one.

At the start of an event the segmenter asks the packet index for a store region
and an index slot. Every frame, with its 2-word store descriptor in front, is
written to the store. The same frame also goes into its port's direct queue if
all of these hold:

* the direct queue has room for the whole frame,
* the destination has credit (its limit minus the frames sent to it is above
  zero),
* the destination has no deferred frames.

Otherwise the frame is deferred, and only the store holds it. The segmenter
waits only for the store's write FIFO, which the store arbiter serves first,
so the merger never waits on a port.

Packet index
~~~~~~~~~~~~

The index is a ring of 4,096 entries, slot = ESN mod 4096. An entry holds the
ESN, destination, egress port, base address, packet count, stride, last-packet
length, the count of packets whose store write the SRAM side has acknowledged
(written), the count of packets sent or handed to a port (sent), the released
and store-lost flags, and a count of store reads in flight.

Store regions are allocated in a ring of 2M words. Packet k of an event is at
base + k x S words, with S = stride_words(MTU), which is 190 words at MTU 1500.
The next event starts at the next even address after the region, and a region
that would straddle the end of the store starts at 0 instead. The words skipped
at the wrap count as in use until the tail passes them.

The tail moves past an entry only when every packet is written and sent, the
entry is released, and no read is in flight. So a region is never overwritten
while a resend or a deferred fetch still reads it. The index reports the
entries and store words in use (INDEX_USED, STORE_USED) and drives the stall
and throttle from them.

Store controller
~~~~~~~~~~~~~~~~

The store is two 2M x 36 pipelined NoBL SRAMs on a shared address bus, used as
one 72-bit port at 133.33 MHz. Each word has 64 data bits and 8 SECDED check
bits. The core side encodes and decodes SECDED and passes 128-bit beats (two
words) through crossing FIFOs to the SRAM sequencer, which runs 32-word bursts
and inserts one idle cycle when the bus turns around. Writes are served
first. Reads come in two classes, resends and deferred fetches, and the
store-read framer serves resends first.

The SRAM side acknowledges each stored packet when its last word has been
written, and the index counts it as written. A read returns a whole stored
packet with its tag. A single-bit error is corrected and counted. An
uncorrectable word makes the framer drop that frame, and the packet is refused
(reason uncorrectable) whether it was a resend or a deferred fetch.

Port scheduler
~~~~~~~~~~~~~~

Each port has a direct queue of 512 x 128 bits and keeps at most two frames in
its MAC TX FIFO. At every frame boundary a port sends, in this order:

1. the first frame of the oldest new gap report,
2. further resend frames,
3. deferred frames of destinations that have no frame in this port's direct
   queue,
4. direct frames.

Rule 3 keeps per-destination order. A destination that has older frames still
in the direct queue sends those first, and its deferred frames follow. A
destination returns to the direct path only after its last deferred frame has
entered the MAC. A deferred frame counts against the destination's credit when
it is fetched, and a direct frame when it enters the direct queue. Every frame
of an event, fresh or resent, leaves by the port that the event was built for.

Gigabit MAC
~~~~~~~~~~~

Each MAC adds the preamble and FCS to the frames it is given and sends them on
RGMII at 125 MHz. Its TX FIFO publishes only whole frames, so the transmitter
never underruns. On receive it checks the FCS and filters on the fly in the
receive clock. UDP datagrams to our IP and control port go to the RX FIFO with
their source IP and port, and ARP requests for our IP are handed to the
transmitter, which answers between frames. A frame that fails the check is
rolled back out of the RX FIFO. The port address and the control UDP port are
read in the transmit and receive clocks as static values, so the host must set
them before the port carries traffic.

Resend, release and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Destinations send control messages to our control port on any of our ports.
The checks that a message must pass, and the message layouts, are in the
interface specification. A valid message acts as follows.

A *gap report* names up to 16 ranges (ESN, first packet, last packet). Each
range is looked up in the index and checked for tag, destination, packet
count, release, store loss, and whether its packets have been sent and
written. A range that passes goes on its destination's resend queue (32
ranges per destination). A range that cannot be served gets a refusal notice
with its reason. Resends consume no credit, because the destination kept room
for what it reports missing.

A *release* carries a cumulative mark and up to 32 single ESNs. The tail treats
an entry as released if its own bit is set or its ESN is at or below its
destination's mark. Marks are raised to the tail as it passes, so a mark never
falls half the ESN range behind. A lost release is healed by the next one.

A *credit* message carries an absolute frame limit. A fresh frame to
destination d, direct or deferred, may leave only while limit(d) - sent(d) > 0
in serial arithmetic. A lost credit message is healed by the next one.

Throttle and stall
~~~~~~~~~~~~~~~~~~

The throttle output is asserted while the store or the index is at or above
its throttle level, while run enable is 0, and during a core reset. The merger
stalls, at an event boundary, while the store or the index is at or above its
stall level. Apart from the fragment timeout, a stall is the only thing that
makes the on-chip buffers back up, and the throttle levels sit far enough
below the stall levels that a trigger which obeys the throttle never reaches
them (see `Budgets`_).

Once the throttle has been asserted while any destination had deferred frames,
it is held until every deferred cursor has caught up, even if the store falls
below its level earlier. The reason is the store port (see `Store port`_). With
fresh writes running, there is not enough read bandwidth left for an
all-deferred load to drain, so we stop the writes until it has.

Special cases
-------------

Fragment timeout and dead links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fragment timeout runs from the arrival of the first complete fragment of
the event at the head of any link's FIFO. When it expires, the merger builds
the event from the fragments present, sets the timeout flag in the event
header, lists the missing links in its "links timed out" field, and counts a
timeout. The default of 100 us is longer than the 68.8 us that the largest
legal fragment needs on the wire (see `Link FIFO`_).

A link that times out on DEAD_LINK events in a row (3 by default) leaves the
wait set. It rejoins when it next delivers a complete fragment for the event
being built. A fragment whose event number is not newer than the last event
built is discarded and counted, which is what happens to a late fragment after
its event timed out. Note that three consecutive timeouts of 100 us can
overflow the FIFOs of the live links (see `Link FIFO`_).

Bad fragments
~~~~~~~~~~~~~

A fragment with a CRC or code error is still delivered, with its status bits,
and the event header lists its link as bad. A truncated fragment (length field
above 2,048, more than length + 4 bytes before EOF, or SOF inside a fragment)
is delivered with the bytes received and the TRUNCATED bit. A fragment whose
payload count differs from its length field gets LENGTH_ERROR. When the
fragment FIFO is full, the fragment in progress is dropped whole,
counted as an overflow, and the receiver starts again at the next SOF.

Detector clock outage
~~~~~~~~~~~~~~~~~~~~~

When the detector clock stops, both link sides go into reset, out-of-step is
asserted, and the host sees an outage (STATUS, INTERRUPT_STATUS bit 0). Each
receiver drops the fragment in progress. The complete fragments already in its
FIFO stay readable, so the merger finishes the event it is copying and any
event that the remaining fragments complete. Resends, releases, credits and
host access go on, because the core runs from the reference clock.

When the clock returns, the link PLLs relock, the receivers search the eye and
realign, and the merger waits until every enabled link is aligned or its
realign timeout has expired. It then resumes every aligned link at the first
event number present on all of them, discards older fragments, sets the resume
flag on that event, reports the number in RESUME_EVENT and the outage length in
OUTAGE_CYCLES, and raises INTERRUPT_STATUS bit 1. A link that missed the
realign timeout is out of the wait set until it delivers a fragment. No full
reset is needed.

SRAM reset
~~~~~~~~~~

A loss of lock on PLL_UR resets the SRAM domain alone. The core fails every
outstanding store read (the framer drops its partial frame and the reads in
flight are returned to their entries) and issues it again once the SRAM side
is out of reset, since the words already written are still there. While the
SRAM side is in reset, the store controller accepts writes from the segmenter
and discards them, so the fresh path and its direct frames go on. Every packet whose write was not
acknowledged is reported lost, and its event is marked store-lost.

A store-lost event leaves the index once no write of it is pending and it is
released, without waiting for its written and sent counts. The deferred cursor
passes a store-lost packet and charges its credit as if it had been sent. The
destination sees the gap in its sequence numbers, and its gap report is
answered with a refusal notice (reason store-lost). It then counts those
packets as received, gives up on the event and releases it.

Lost credited frames
~~~~~~~~~~~~~~~~~~~~

If every frame sent against a credit is lost, the destination sees nothing, so
it neither reports a gap nor grants more credit, and its frames would be
deferred for ever. To avoid that, a destination that has sent, unreleased
frames and has made no progress for 1 ms gets a status notice, repeated every
1 ms while this lasts. Progress means a frame sent to it or a valid control
message from it. The notice names the last ESN and packet sent, the
destination sequence number and the credit limit, and it needs no credit.

Host changes while running
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change of the MTU, the assign table, ASSIGN_LENGTH or a destination entry
takes effect at the next event start. When a destination's egress port
changes, its new events are deferred until the old port holds none of its
frames, and they then go out on the new port. Disabling a destination releases
all its events, skips its unsent frames and drops its messages.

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
FIFO, 1,024 words                                         8,192
========================================================= ============

This leaves 2,368 bytes (29%) for a single timeout. Counted in payload bytes
only, the sum is 2,048 + 768 + 3,000 = 5,816.

Consecutive timeouts, before a dead link leaves the wait set, do not fit. Each
restarts when the next event reaches the heads, and each adds up to 3,000
bytes while the merger takes only one fragment per timeout. With DEAD_LINK 3 a
live link can need 1,036 of its 1,024 words, which the design review table
records as DR-11 (open). With DEAD_LINK 2 the need is at most 768 + 2 x 3,000
= 6,768 bytes, because the head fragment leaves at the first timeout.

Realign timeout
~~~~~~~~~~~~~~~

The realign timeout runs from the end of a link side's reset, when its PLL is
locked and the detector clock is present. It covers the eye search (128 taps
of 272 sclk cycles, 34,816 cycles or 464 us), the first comma at the chosen tap
(at most one largest fragment away, 69 us) and the wait for an event number
that every link has (one event period, 10 us at 100 kHz). That is 543 us, and
the default of 1 ms leaves 457 us. A receiver gives up waiting for a comma at
the chosen tap after 16,384 sclk cycles (218 us), and even that case ends
within 692 us.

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
throttle is held until every deferred cursor has caught up. With the writes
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

The index fills before the store when events take fewer than 2M / 4,096 = 512
store words (4,096 bytes stored, an event of 3,856 bytes at MTU 1500). At
100 kHz the index spans 41 ms.

Stall and throttle levels
~~~~~~~~~~~~~~~~~~~~~~~~~

The largest event (32,928 bytes) takes 65 packets at MTU 576, or 64 x 74 + 30
= 4,766 words. The store stall level, 2M - 8,192 = 2,088,960 words, leaves room
for one such region while the merger is stopped. An allocation itself waits
until the whole region fits, so a skip at the wrap can delay the segmenter but
never overwrites anything.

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
events queued in link FIFOs during three 100 us timeouts  30
events in the event buffer and segmenter                  2
total                                                     41
margin, 4,095 - 4,031                                     64
========================================================= ===============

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
puts at most 11/64 of the events on any port. Beyond that deferred frames
collect in the store and the throttle follows, and nothing is lost.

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

The 69 us left covers the first frames of up to five other new reports on the
same port (5 x 12.2 = 61 us).

Resources
~~~~~~~~~

The customer's unit table gives 140 EBRs. The larger link FIFOs take four EBRs
each instead of two (+32), and six direct queues of 512 x 128 bits take four
EBRs each (24, where the port scheduler had 8 in all, +16). That is about 188
of 208 EBRs, 90%, against the 67% of the customer's table. The LUT budget of
54,700 (65%) is unchanged.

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

Resends, releases, credits, deferral, refusal notices and status notices are
specified here but not yet implemented. At this revision the top level ties
the store read port off, counts every received control message as dropped and
has no resend and credit unit. The design review table gives the state of
each test.
