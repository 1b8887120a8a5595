Interface specification
=======================

This is what the outside world sees of ``evb_top``: its ports, the formats on
the links, in the frames and in the store, the control messages, the QSPI
protocol and the register map. Verification works from this page and from the
limits in the design specification. The constants are in the package
``evb_pkg``.

Every multi-byte field is big-endian (network order) unless a table says
otherwise. On a wide bus the first byte is in the top byte lane, [127:120] of
a 128-bit word and [63:56] of a 64-bit word.

Top-level ports
---------------

The balls and banks of every port are in the pin and bank plan. Every bank except bank 8 runs at 2.5 V. "Clock" names the
domain that launches or captures the signal at the pin.

======================= ===== ====== ========== ================ ===========================================
Port                    Width Dir    Standard   Clock            Function
======================= ===== ====== ========== ================ ===========================================
reference_clock         1     in     LVCMOS25   (is ref)         25 MHz oscillator, ULC GPLL0 input
detector_clock          1     in     LVDS       (is detector)    75 MHz forwarded clock, LLC GPLL0 input
board_reset_n           1     in     LVCMOS25   none             asynchronous board reset, low active
link_in                 16    in     LVDS       link_l, link_r   links 0 to 7 left side, 8 to 15 right side
trigger_throttle        1     out    LVDS       core             throttle to the trigger, high = stop
trigger_out_of_step     1     out    LVDS       core             links out of step, high = out of step
rgmii_txc               6     out    LVCMOS25   tx               forwarded 125 MHz transmit clock per port
rgmii_txd               24    out    LVCMOS25   tx (DDR)         port p uses [4p+3:4p]
rgmii_tx_ctl            6     out    LVCMOS25   tx (DDR)         TX_EN on the rising, TX_EN xor TX_ER on
                                                                 the falling edge
rgmii_rxc               6     in     LVCMOS25   (is rx p)        receive clock of port p, on a PCLK pin
rgmii_rxd               24    in     LVCMOS25   rx p (DDR)       port p uses [4p+3:4p]
rgmii_rx_ctl            6     in     LVCMOS25   rx p (DDR)       RX_DV and RX_DV xor RX_ER
mdc                     1     out    LVCMOS25   core             MDIO clock, 75 MHz / 30 = 2.5 MHz
mdio                    1     inout  LVCMOS25   core             needs a board pull-up
phy_reset_n             1     out    LVCMOS25   core             low while the core is in reset
phy_interrupt_n         1     in     LVCMOS25   none             shown on test_point[1] only
sram_a                  21    out    LVCMOS25   sram             word address
sram_dq                 72    inout  LVCMOS25   sram, capture    [63:0] data, [71:64] check bits
sram_ce_n               1     out    LVCMOS25   sram             chip enable, low active
sram_we_n               1     out    LVCMOS25   sram             write enable, low active
sram_adv_ld             1     out    LVCMOS25   sram             low: load a new address
sram_oe_n               1     out    LVCMOS25   sram             low while the SRAM side is out of reset
sram_cen_n              1     out    LVCMOS25   sram             clock enable, low
sram_clk                2     out    LVCMOS25   sram             one forwarded clock per SRAM, inverted
sram_bw_n               8     out    LVCMOS25   sram             byte writes, held low (whole words only)
qspi_sck                1     in     LVCMOS25   oversampled      host clock, at most 12.5 MHz
qspi_cs_n               1     in     LVCMOS25   oversampled      host chip select, low active
qspi_io                 4     inout  LVCMOS25   core             host data
host_interrupt_n        1     out    LVCMOS25   core             low while INTERRUPT_STATUS & ENABLE != 0
led                     2     out    LVCMOS25   core             [0] every PLL locked, [1] throttle
test_point              3     out    LVCMOS25   core             [0] detector clock present,
                                                                 [1] phy_interrupt_n, [2] out of step
======================= ===== ====== ========== ================ ===========================================

The SRAM byte writes are held low because every store write is a whole 72-bit
word, so sram_bw_n has no timing. The two SRAMs each take 36 bits of sram_dq
and four byte writes (sram_bw_n[3:0] the first, [7:4] the second).

Link format
-----------

A link carries 8b/10b symbols as in IEEE 802.3 clause 36 (running disparity,
bit "a" of each 10-bit symbol sent first) at 300 Mb/s, bit-synchronous to the
detector clock, four bits per 75 MHz cycle. The idle fill is K28.5. The front
end must send at least one K28.5 between fragments and at least 64 K28.5 after
the detector clock returns.

============ ===================== ========================================
Symbols      Field                 Content
============ ===================== ========================================
1            SOF                   K27.7 (0xFB)
4            event number
2            payload length        0 to 2,048
2            front-end flags       copied into the event
length       payload
4            CRC-32                least significant byte first
1            EOF                   K29.7 (0xFD)
============ ===================== ========================================

The CRC is the Ethernet CRC-32 (polynomial 0x04C11DB7, reflected, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over header and payload. Since it is
sent like the Ethernet FCS, running the CRC over header, payload and CRC gives
the residue 0xDEBB20E3 (0xC704DD7B unreflected).

A fragment gets status bits, which the receiver delivers with it:

============== === ==========================================================
Status bit     Bit Set when
============== === ==========================================================
CRC_ERROR      0   the fragment ends with EOF and the CRC check fails
CODE_ERROR     1   a symbol or disparity error, or a control character other
                   than SOF and EOF, occurs inside the fragment
TRUNCATED      2   the length field exceeds 2,048, a byte other than EOF
                   follows the header, length payload bytes and the 4 CRC
                   bytes, or SOF arrives inside the fragment
LENGTH_ERROR   3   EOF comes before the header and CRC are complete, or with
                   fewer payload bytes than the length field
============== === ==========================================================

A symbol with a code error, and a K28.5 inside a fragment, is kept as a payload
byte and sets CODE_ERROR. A truncated fragment is delivered
with the bytes kept, which is at most the length field and at most 2,048, and
CRC_ERROR is not judged for it. A fragment cut by a missing EOF keeps exactly
length bytes, and the receiver then skips to the next SOF. A fragment cut by
SOF is followed at once by the fragment that the SOF starts. A fragment cut by
a link reset, or dropped because a FIFO is full, never appears.

A fragment ended by an early EOF or cut by SOF keeps the bytes after its header
less the last four received, which are taken as its CRC, and header bytes among
those four read 0. A fragment that ends inside its header has no reliable event
number. It counts as received and as a CRC error, and whether it is discarded
or joins an event is not specified.

Event format
------------

An event is the merger's output and also the concatenated UDP payload of its
packets. It starts with a 32-byte header:

======= =============================================================
Bytes   Field
======= =============================================================
0-3     event length in bytes, header included, a multiple of 8
4-7     event number
8-11    ESN
12      version, 1
13      flags: bit 0 first event after a resume, bit 1 at least one
        enabled link timed out
14-15   fragment count
16-17   links present (bit n = link n)
18-19   links timed out
20-21   links with a bad fragment (status not 0)
22-23   links enabled
24      run epoch
25      destination
26-31   zero
======= =============================================================

Then, for each present link in ascending order, an 8-byte fragment header and
the payload, zero-padded to a multiple of 8:

======= =============================================================
Bytes   Field
======= =============================================================
0       link number
1       status bits
2-3     front-end flags
4-5     payload length
6-7     event number, low 16 bits
======= =============================================================

The largest event is 32 + 16 x (8 + 2,048) = 32,928 bytes. On the 128-bit
stream an event takes ceil(length / 16) beats, and when the length is 8 mod 16
the low half of the last beat is zero.

The first event after a core reset, or after a FIRST_ESN write, has ESN
FIRST_ESN, and each event after it adds one (wrapping at 2^32). Its
destination is ``assign_table[event_number mod ASSIGN_LENGTH]``.

Frame format
------------

A frame is the bytes from the destination MAC address to the end of the UDP
payload. It is stored and sent identically, and the MAC adds the preamble and
FCS. Packet k of an event carries event bytes [k x C, min((k + 1) x C, L)),
where L is the event length and C = chunk_bytes(MTU) = 16 x floor((MTU - 50) /
16), which is 1,440 at MTU 1500 and 512 at MTU 576. The packet count is
ceil(L / C) and a frame is 64 + chunk bytes.

============= ======= =====================================================
Header        Bytes   Content
============= ======= =====================================================
Ethernet      0-5     destination MAC from the destination table
              6-11    source MAC of the egress port
              12-13   0x0800
IPv4          14      0x45
              15      0x00
              16-17   total length, 20 + 8 + 22 + chunk
              18-19   identification, destination sequence number [15:0]
              20-21   0x4000 (DF)
              22      TTL 64
              23      protocol 17
              24-25   header checksum
              26-29   source IP of the egress port
              30-33   destination IP from the destination table
UDP           34-35   source port, the data UDP port
              36-37   destination port from the destination table
              38-39   length, 8 + 22 + chunk
              40-41   checksum
Event builder 42      version 1 in [7:4], flags in [3:0] (bit 0 last
                      packet of the event)
              43      run epoch
              44-45   packet index, from 0
              46-47   packet count
              48-51   ESN
              52-55   event number
              56-59   destination sequence number
              60-63   previous ESN
============= ======= =====================================================

The UDP checksum covers the pseudo-header (source IP, destination IP, 0, 17,
UDP length), the UDP header and the payload, and a computed 0 is sent as
0xFFFF. The destination sequence number counts the fresh frames built for this
destination since the core reset, from 0. The previous ESN is the ESN of this
destination's previous event, and the first event of a destination carries its
own ESN. A destination that loses a whole event finds its ESN in the previous
ESN of the next event it receives, and a run of lost events is recovered one at
a time, since the resent frames carry their own previous ESN.

Store layout
------------

The store is 2M words of 72 bits. Data is in [63:0] and the check bits in
[71:64], with the first frame byte of a word in [63:56]. Packet k of an event
is at base + k x S words, where S = stride_words(MTU) = 2 + 8 + C / 8 (190 at
MTU 1500, 74 at 576) and base is even. A stored packet is a 2-word descriptor followed by the
frame, 8 bytes per word, zero-padded to an even number of words. The
descriptor takes two words so that the frame starts on a 128-bit beat.

====== ======= =======================================================
Word   Bits    Field
====== ======= =======================================================
0      63:32   ESN
       31:16   packet index
       15:0    frame bytes
1      63:32   event number
       31:24   destination
       23:16   flags, bit 0 last packet
       15:0    packet count
====== ======= =======================================================

An event's region is [base, base + (count - 1) x S + words of the last
packet). The next event starts at the next even address after it. Whenever
less than the largest event region, 4,766 words, is left before the end of the
store (2M words), the next event starts at 0 instead, whether or not its own
region would fit. For example, with the head 1,152 words below the end, a
668-word event is stored at 0. The first event after a core reset starts at 0.

SECDED code
~~~~~~~~~~~

Data bit j (0 to 63) takes Hamming position p(j), the j-th integer from 3 up
that is not a power of two (3, 5, 6, 7, 9, ..., 71). Check bit c[i], i = 0 to
6, is the XOR of the data bits whose position has bit i set. Check bit c[7] is
the XOR of all 64 data bits and c[6:0], so the 72-bit word has even parity.

On a read the syndrome is the recomputed c[6:0] XOR the stored c[6:0], and the
parity is taken over all 72 bits.

========== ========= ==========================================================
Syndrome   Parity    Outcome
========== ========= ==========================================================
0          even      clean
0          odd       c[7] is wrong, data is good, corrected
1 to 71    odd       the bit at that position is flipped back, corrected
72 to 127  odd       uncorrectable
not 0      even      uncorrectable
========== ========= ==========================================================

==================== ==========
Data [63:0]          Check [7:0]
==================== ==========
0x0000000000000000   0x00
0x0000000000000001   0x83
0x8000000000000000   0xC7
0x0123456789ABCDEF   0x9C
0xFFFFFFFFFFFFFFFF   0xFF
==================== ==========

Control messages
----------------

A control message is the UDP payload of a datagram to the control UDP port of
any of our ports. It starts with an 8-byte header:

======= ================================================
Bytes   Field
======= ================================================
0       type
1       version, 1
2       run epoch
3       item count
4       destination index, 0 to 63
5-7     zero (not checked)
======= ================================================

======= ============== ============ ===================================================
Type    Message        Count        Items after the header
======= ============== ============ ===================================================
0x01    gap report     1 to 16      8 bytes each: ESN (4), first packet (2), last
                                    packet (2)
0x02    release        0 to 32      cumulative mark ESN (4), then count single ESNs
                                    (4 each)
0x03    credit         1            credit limit (4), an absolute frame count
0x04    whole-event    1 to 16      ESN (4 each)
        request
0x81    refusal        1 to 16      12 bytes each: ESN (4), first (2), last (2),
        notice (ours)               reason (1), zero (3)
0x82    status notice  1            ESN of the oldest unreleased event with frames
        (ours)                      sent (4), its last packet sent (2), zero (2),
                                    destination sequence number (4), credit limit (4)
======= ============== ============ ===================================================

A received message is dropped and counted (COUNTER 116) unless every one of
these holds:

* the destination index is below 64 and its table entry has been written
  since the core reset,
* the source IP equals the table IP of the stated destination,
* the destination is enabled and its port is below 6,
* the epoch equals RUN_EPOCH,
* the version is 1,
* the type is 0x01, 0x02, 0x03 or 0x04,
* the count is within the range of its type,
* the UDP length is 8 + 8 + 8 x count (gap report), 8 + 12 + 4 x count
  (release), 8 + 12 (credit) or 8 + 8 + 4 x count (whole-event request),
* for a gap report or a whole-event request, the destination's resend queue
  has room for every item (it holds 32 ranges).

Every accepted whole-event request adds 1 to WHOLE_REQUESTS, also when all its
ESNs are refused. Type 0x04 is new
in release 2.0. A destination written for release 1.0 never sends it, and no
other message changes meaning.

Messages from the six ports are handled one at a time, taking the ports in
round-robin order, and each message is handled whole before the next.

Gap report
~~~~~~~~~~

Each range is looked up in the index entry of slot ESN mod 4096 and gets one
outcome:

==================================================== ==========================
Condition, in this order                             Outcome
==================================================== ==========================
first > last, slot holds another ESN or is free,     refusal, 0x02 unknown
other destination, last >= packet count
released (own bit or destination mark)               refusal, 0x01 released
last >= packets sent                                 refusal, 0x05 unwritten
store-lost                                           refusal, 0x03 store lost
last >= packets written                              refusal, 0x05 unwritten
otherwise                                            queued for resend
==================================================== ==========================

A packet that is read back can still fail on its way out. The store-read
framer drops it if a stored word is uncorrectable, if its stored descriptor
disagrees with the request (ESN, packet index, frame length or destination),
or if its IPv4 header or UDP checksum is wrong. The packet is then refused in
a notice of its own. The refusal reasons are:

====== ================ ======================================================
Reason Name             Given when
====== ================ ======================================================
0x01   released         the event is released
0x02   unknown          the range does not name a live event of this
                        destination, or lies outside its packets
0x03   store lost       the event lost store writes in an SRAM reset
0x04   uncorrectable    a word of the stored packet is uncorrectable
0x05   unwritten        the packets are not sent or not written yet
0x06   mismatch         the stored descriptor disagrees with the request
0x07   checksum         a checksum of the stored frame is wrong, or the frame
                        is shorter than its 64-byte header
====== ================ ======================================================

A refusal with 0x05 means that the packets are not available yet and will
still come (as deferred frames, or after their write), so the destination
asks again later. The other reasons mean that it should give up on those
packets, count them as received for its credit, and release the event. The
refused ranges of one report go back in one refusal notice. A queued range is
checked again when its reads are issued, and it is dropped without a notice if
its entry has been released meanwhile. A deferred frame that the framer drops
for reason 0x04, 0x06 or 0x07 is answered like a failed resend. It counts as
sent against the destination's credit, and the destination gets a refusal
notice for the packet.

Whole-event request
~~~~~~~~~~~~~~~~~~~

Each ESN is looked up in the index entry of slot ESN mod 4096 as the gap range
from packet 0 to the last packet sent so far (sent - 1), and gets one outcome:

==================================================== ==========================
Condition, in this order                             Outcome
==================================================== ==========================
slot holds another ESN or is free, other destination refusal, 0x02 unknown
released (own bit or destination mark)               refusal, 0x01 released
no packet sent                                       refusal, 0x05 unwritten
store-lost                                           refusal, 0x03 store lost
packet sent - 1 not yet written                      refusal, 0x05 unwritten
no room in the resend queue (cannot happen, since    as for a gap range
the room is reserved at acceptance)
otherwise                                            queued for resend as the
                                                     range 0 to sent - 1
==================================================== ==========================

A queued whole event is then a gap range in every respect. It is counted in
COUNTER 120, checked again before each read, dropped without a notice once
its entry is released, and served in order with the destination's gap ranges.
Packets sent after the lookup are not part of it, and they reach the
destination as fresh or deferred frames. A refused ESN is counted in COUNTER
121 and goes into the message's refusal notice with first packet 0, last
packet 0xFFFF and its reason, so that the destination can tell it from a
refused gap range. A store-lost ESN is the exception. Its notice names packets
0 to sent - 1, because the destination counts the packets of a store-lost
refusal as received for its credit, and 0xFFFF would count packets that have
not been charged. A refusal with 0x05 means, as for a gap range, that the
destination asks again later.

New messages
~~~~~~~~~~~~

The first queued range of every accepted gap report or whole-event request
makes the message new, unless 64 messages are new already. A message whose
ranges are all refused is not new. The FIFO of new messages is shared by the
six ports and served in arrival order for each port. A message whose port has
its two resends in the framer is passed over, so it holds back no message for
another port, and while it waits the round robin of queued ranges stays off
its port, so the next free place there goes to it. The first packet
of the oldest new message on any port goes out ahead of the range that its
destination has under way, and is taken off its range, so it is sent once.
The first resent byte of a new message leaves its port within 100 us of the
message's arrival while at most five other new messages wait for the same
port, at full fresh load on a table that puts at most 11/64 of the weight on
any port.

Release, credit and notices
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release mark replaces the destination's mark only if it is serially greater
and not newer than the destination's newest event with a frame sent.
An entry is released if its own bit is set or its ESN is serially at or below
its destination's mark. A single ESN sets the bit of its entry if the slot
holds that ESN for this destination, and is otherwise ignored. The index keeps
every mark no older than the tail.

A credit limit replaces the destination's limit only if it is serially
greater, so a late message cannot take back credit. Every limit is 0 after a
core reset, so a destination must send a credit message before it gets fresh
frames on the direct path, and its frames wait in the store until then. A fresh frame may leave
only while limit - sent > 0 in serial arithmetic.

Our notices go from the data UDP port of the destination's egress port to the
table UDP port, with IPv4 identification 0, DF, TTL 64 and both checksums.
They are not stored, do not count in the destination sequence and need no
credit. The item count of a status notice is 1, and a refusal notice is 50 + 12
x count bytes long, a status notice 66 bytes (the MAC pads neither, since both
exceed 60 bytes). A port sends a notice ahead of fresh frames, in the order of its
resend frames. A status notice names the destination's oldest unreleased
event with frames sent to it and the last packet of that event sent so far,
with the destination sequence number of the last fresh frame sent to it and the
current credit limit. Naming the oldest event, not the newest, is what lets a
destination that has lost every credited frame learn of an event hidden behind
a newer one (Release protocol models, section Rules of the design).

Ethernet ports
--------------

Each port is 1000BASE-T over RGMII, full duplex, with the PHY adding the RGMII
clock delays in both directions. On transmit the MAC adds 7 bytes of 0x55, the
SFD and the FCS to each frame, pads a frame shorter than 60 bytes with zeros
(only an ARP reply is that short), and leaves a gap of 13 byte times between
frames. It holds at most two frames of ours at a time, counted from the first
word in to the last word out, and tx_ready stays low while it holds two. A
pending ARP reply goes out at the next frame boundary, ahead of the held
frames, so it starts at most 1,539 byte times (12.3 us) after its request has
been received, the time of one largest frame on the wire and its gap.

On receive a frame must have a good FCS, no RX_ER and 64 to 1,522 bytes
including the FCS, or it is counted as a receive error. A good frame is kept as
a control message only if all of these hold:

* the destination MAC is the port's own address (broadcast is not taken),
* the type is 0x0800 and the first IPv4 byte is 0x45, so a VLAN tag or IP
  options drop the frame,
* the IPv4 total length is 29 to 1,500, the frame is not a fragment (MF clear,
  offset 0), the protocol is 17, the destination IP is the port's own and the
  header checksum is good,
* the UDP destination port is the control UDP port and the UDP length is 9 to
  the IP length less 20.

The UDP checksum is not checked. A kept message goes to the RX FIFO (512 words
of 8 bytes) as its UDP payload with the source IP and UDP port, and a message
that does not fit is dropped and counted by the filter. An ARP request (to
broadcast or to our MAC, hardware type 1, protocol 0x0800, sizes 6 and 4,
operation 1) for the port's own IP is answered with a reply from the port's MAC
and IP. One request is held at a time, and a request that arrives while one
waits is dropped and counted by the filter. Every other frame is dropped and
counted by the filter.

QSPI
----

The host bus is QSPI in mode 0 (SCK idles low, inputs are sampled on the
rising edge), four lines throughout, most significant nibble first. The core
clock oversamples SCK, so SCK is at most 12.5 MHz.

A transaction starts when CS_N falls. The host sends an opcode byte (0x02
write, 0x03 read) and a 2-byte register address.

* Write: the host sends 4 data bytes per register. A register is written when
  its 4th byte completes, and the address then increments.
* Read: after the address the host releases the lines for 4 dummy SCK cycles,
  and must have released them by the fourth dummy rising edge. We drive the
  lines from just after that edge until CS_N rises, 4 bytes per register,
  incrementing the address. Each register is requested at an SCK rising edge
  and sampled whole within 11 core cycles (147 ns) of it. The first register
  is requested at the last address edge and launched 4 SCK cycles later, and
  each later one is requested at the edge that launches the register before
  it and launched 8 SCK cycles later. The lines are released within 58 ns of
  CS_N rising.

CS_N rising ends the transaction, and a partial register is discarded. An
unknown opcode makes us ignore the transaction until CS_N rises. A transaction
is recognized only from a falling CS_N that we see after a core reset has
ended. For example, a write of 0x000005DC to MTU is the nibbles 0,2, 0,0,0,5,
0,0,0,0,0,5,D,C in 14 SCK cycles.

============================================= =========== ==================
QSPI timing at the pins                       Value       Note
============================================= =========== ==================
SCK frequency                                 <= 12.5 MHz
SCK high and low time                         >= 40 ns
CS_N high between transactions                >= 80 ns
host data and CS_N setup to SCK rising        >= 5 ns
host data hold after SCK rising               >= 32 ns
our data valid after SCK rising               <= 58 ns    see note
our data hold after SCK rising                >= 26 ns    see note
============================================= =========== ==================

Note that our outputs change between 26 and 58 ns after the rising edge, so
close to the falling edge but not on it. An oversampled slave that waited for
the falling edge would change 53 ns after it, later than the host's next
rising edge at 12.5 MHz. The I/O timing budget derives
these figures. The host must sample only on the rising edge.

Register map
------------

Registers are 32 bits at 16-bit register addresses. An address not listed reads
0 and ignores writes. Bits not listed read 0. Register reads wait for the first
16 core cycles after a core reset, while the valid flags of the register table
are cleared. A QSPI transaction cannot reach the bus that early, because its
first request comes 6 SCK cycles (36 core cycles at 12.5 MHz) after CS_N
falls.

=============== ================== ====== =============== =====================================================
Address         Name               Access Reset           Fields and side effects
=============== ================== ====== =============== =====================================================
0x0000          ID                 RO     0x45564231      "EVB1"
0x0001          VERSION            RO     0x00020000      release 2.0 (release 1.0 read 0x00010000)
0x0002          CONTROL            RW/W1P 0               see below
0x0003          STATUS             RO     none            see below
0x0004          LINK_ENABLE        RW     0xFFFF          [15:0], bit n enables link n, from the next
                                                          event start
0x0005          MTU                RW     1500            [10:0], clamped to 576..1500 on the whole
                                                          word, as ASSIGN_LENGTH is, used from the
                                                          next event start
0x0006          ASSIGN_LENGTH      RW     1               [6:0], clamped to 1..64, from the next event
                                                          start. The active bank's length, see Assign
                                                          table banks
0x0007          FIRST_ESN          RW     0               ESN of the next event, loaded at the write if
                                                          run enable is 0, otherwise only stored
0x0008          FIRST_EVENT        RW     0               the merger's starting event number, same rule
0x0009          FRAGMENT_TIMEOUT   RW     7500            [23:0], core cycles
0x000A          REALIGN_TIMEOUT    RW     75000           [23:0], core cycles
0x000B          THROTTLE_STORE     RW     1957888         [21:0], store words in use
0x000C          THROTTLE_INDEX     RW     4031            [12:0], index entries in use
0x000D          STALL_STORE        RW     2088960         [21:0]
0x000E          STALL_INDEX        RW     4095            [12:0]
0x000F          UDP_PORTS          RW     0xC000C001      data port [31:16], control port [15:0]
0x0010          RUN_EPOCH          RO     0 at            [7:0], adds 1 at the end of every core reset
                                          configuration
0x0011          DEAD_LINK          RW     2               [2:0], consecutive timeouts that drop a link
                                                          from the wait set, 0 never drops one
0x0012          INTERRUPT_STATUS   RW1C   0               [4:0], see below
0x0013          INTERRUPT_ENABLE   RW     0               [4:0]
0x0014          INDEX_USED         RO     0               [12:0]
0x0015          STORE_USED         RO     0               [21:0], words
0x0016          RESUME_EVENT       RO     0               first event number after the last resume
0x0017          OUTAGE_CYCLES      RO     0               length of the last detector clock outage in
                                                          core cycles
0x0018          LINK_ALIGNED       RO     none            [15:0], bit n is set while link n is aligned
0x0019          LINK_WAIT_SET      RO     none            [15:0], bit n is set while the merger waits
                                                          for link n
0x001A          REFUSED_WRITE      RO     0               [31] a DESTINATION or table write was refused, [15:0]
                                                          the address of the latest refused write
0x001B          THROTTLE_DEFERRED  RW     48              [12:0], events with deferred frames left to
                                                          fetch, see Throttle below
0x001C          DEFERRED_EVENTS    RO     0               [12:0], events with deferred frames left to
                                                          fetch
0x0020 + 4p     PORT p, p = 0..5   RW     0               +0 MAC [47:32] in [15:0], +1 MAC [31:0], +2 IP,
                                                          +3 reads 0
0x0040 + n      DELAY_TAP n        RO     none            [6:0], DELAYF tap of link n
0x0050          TABLE_CONTROL      RW/W1P 0               see Assign table banks
0x0051          SWITCH_ESN         RO     0               ESN of the first event assigned from the active
                                                          bank after the last switch
0x0052 + b      TABLE_LENGTH b     RW     1               [6:0], length of bank b, clamped to 1..64
0x0054          WHOLE_REQUESTS     RO     0               whole-event requests accepted, wraps at 2^32
0x0055          TABLE_SWITCHES     RO     0               bank switches taken, wraps at 2^32
0x0100 + 4d     DESTINATION d      RW     0               +0 MAC [47:32] in [15:0], +1 MAC [31:0], +2 IP,
                                                          +3 bit 31 enable, [18:16] port, [15:0] UDP port
0x0200 + i      ASSIGN i           RW     0               [5:0] destination of entry i of the active
                                                          bank, i = 0..63
0x0300 + 64b    TABLE_ENTRY b, i   RW     0x00010000      [5:0] destination, [20:16] weight, clamped to
+ i                                                       1..16, of entry i of bank b
0x0400 + c      COUNTER c          RO     0               see the counter map, wraps at 2^32
0x0800          MDIO               RW     0               see below
=============== ================== ====== =============== =====================================================

DELAY_TAP is at 0x0040 + n. At 0x0030 + n it would overlap PORT 4 (0x0030 to
0x0032) and PORT 5 (0x0034 to 0x0036), so it was moved (design review table,
DR-13).

PORT registers and UDP_PORTS must be written before the port carries traffic,
because the MAC reads them in its own clocks as static values. Frame headers
take the new values from the next event start. A write to DESTINATION d
+3 sends the whole entry (the three other words as last written) to the units,
which use it from the next event start. A write to DESTINATION d +3 whose
port field [18:16] is 6 or 7 is refused. The entry keeps all four words as
they were, nothing is sent to the units, and REFUSED_WRITE is set to
0x80000000 plus the address of the write (0x80000127 for destination 9, for
example). Only a core reset clears REFUSED_WRITE. A write to ASSIGN i takes
effect at the next event start.

"Event start" is not one cycle for every setting:

* LINK_ENABLE acts at once on the merger's scan of the link heads, and the
  event header records its value at the decision.
* ASSIGN_LENGTH is taken by the merger in the cycle it decides the event, and
  the assign table entry at the end of the division, within 35 core cycles
  after that.
* MTU, the data UDP port and RUN_EPOCH are taken when the segmenter accepts the
  event descriptor.
* The destination entry and the egress port's address are read by the
  segmenter a few cycles after that. A destination write still on its way to
  the segmenter's table is applied first.

A write that lands before an event's window applies to that event. For one
that lands inside the window the outcome for that event is not specified,
so verification changes these settings only while no event is being built.

A write to FIRST_ESN or FIRST_EVENT while run enable is 0 loads both values
into the merger. The index takes FIRST_ESN as its tail only while it holds no
entry. Written while the index holds entries, it is loaded into the merger
but not the index, and the outcome for later events is not specified, so the
host writes FIRST_ESN only while INDEX_USED is 0. The merger discards every fragment whose event number is not
serially newer than FIRST_EVENT - 1, so after a core reset it takes event
numbers 0 to 2^31 - 2 until FIRST_EVENT is written.

Assign table banks
~~~~~~~~~~~~~~~~~~

The assign table has two banks of 64 entries, each entry a destination and a
weight, and a length per bank. ASSIGN i and ASSIGN_LENGTH read and write the
bank that is active at the access, so a host written for release 1.0, which
never asks for a switch, works on bank 0 as before. TABLE_ENTRY and
TABLE_LENGTH name the bank. The design specification gives the position map
and the switch.

========= ======== =====================================================
Bits      Access   TABLE_CONTROL
========= ======== =====================================================
0         W1P      1 asks for a switch to the standby bank
0         R        active bank
1         R        switch pending
2         R        standby bank's map being built (a part of pending)
4         R        bank 0 weighted (an entry's weight is not 1)
5         R        bank 1 weighted
========= ======== =====================================================

A refused table write leaves the entry or length as it was and sets
REFUSED_WRITE to 0x80000000 plus its address, as a refused DESTINATION write
does. These writes are refused:

* a TABLE_ENTRY write to the active bank that changes the entry's weight
  (after clamping),
* a length write (TABLE_LENGTH or ASSIGN_LENGTH) to the active bank while it is
  weighted,
* a TABLE_ENTRY write that changes the weight, or a length write, to the
  standby bank while a switch is pending.

A destination write is never refused, and a TABLE_ENTRY write whose weight,
after clamping, equals the entry's is a destination write. A weight written
as 0 is taken as 1 and one above 16 as 16, from bits [20:16] alone. A length
is clamped on the whole word as ASSIGN_LENGTH is, and a refused length write
is refused even if it would not change the length. ASSIGN i keeps the entry's
weight and reads back the destination alone. A switch asked while one is pending is ignored. The
switch is taken at the first event decision after the standby map is
complete, and SWITCH_ESN and TABLE_SWITCHES follow in the same cycle. A core
reset makes bank 0 active, stops a build in progress, clears WHOLE_REQUESTS,
TABLE_SWITCHES and SWITCH_ESN, and clears both banks to length 1, weight 1
and destination 0 within 64 core cycles after it ends.

CONTROL
~~~~~~~

========= ======== =====================================================
Bits      Access   Function
========= ======== =====================================================
0         RW       run enable. At 0 the throttle is asserted.
1         W1P      full reset: resets the core domain alone
2         W1P      left link side reset
3         W1P      right link side reset
4         W1P      SRAM side reset
13:8      W1P      tx port p reset, bit 8 + p
21:16     W1P      rx port p reset, bit 16 + p
========= ======== =====================================================

A W1P bit reads 0, and writing 1 starts a reset of that domain that lasts 16
core cycles (213 ns), at least 16 of its own clock cycles. The SRAM side reset
is longer. It holds PLL_UR in reset for 256 core cycles (3.4 us), and the SRAM
domain stays in reset until the PLL has locked again, as after a loss of
lock. STATUS bit 1 falls and bit 16 rises meanwhile, and INTERRUPT_STATUS
bit 3 is set. Every write to CONTROL also writes run enable, so a reset request
must carry the run enable wanted. The clock and reset plan says what each
reset does. The merger itself does not look at run enable, so fragments that
arrive while it is 0 are still built into events and sent.

STATUS
~~~~~~

========= ==========================================================
Bits      Meaning
========= ==========================================================
3:0       PLL locked: [0] core and tx, [1] sram, [2] left link, [3] right
          link
4         detector clock present
5         throttle asserted (the trigger_throttle output)
6         links out of step: the merger is realigning after a link side
          reset. trigger_out_of_step is high while this bit is set, and
          also after a reset until every enabled link has aligned once,
          which this bit does not show
7         store or index at its stall level, so the merger decides no
          new event
9:8       link side in reset, [8] left, [9] right
15:10     RXC present, bit 10 + p
16        SRAM side in reset
17        DEFERRED_EVENTS at or above THROTTLE_DEFERRED
18        throttle held until every deferred cursor has caught up
========= ==========================================================

Throttle
~~~~~~~~

trigger_throttle is high while any of these holds:

========================================== =====================================
Cause                                      Seen in
========================================== =====================================
STORE_USED at or above THROTTLE_STORE      STORE_USED
INDEX_USED at or above THROTTLE_INDEX      INDEX_USED
DEFERRED_EVENTS at or above                STATUS bit 17
THROTTLE_DEFERRED
the hold (below)                           STATUS bit 18
run enable 0                               CONTROL bit 0
SRAM side in reset                         STATUS bit 16
core reset                                 (no register access)
========================================== =====================================

The hold is set when one of the three levels is reached while any destination
has deferred frames left to fetch or in flight, and it is cleared once no
destination has any. So after a level is reached, the throttle stays high
until the deferred cursors have caught up, even after the level itself has
been left or written higher. A level reached while nothing is deferred sets no
hold, and the throttle then falls with the level.

DEFERRED_EVENTS counts the events that have at least one deferred frame not
yet fetched by its cursor. An event counts from the deferral of its last
packet until the cursor has fetched or skipped that packet, and a disabled
destination's events count until they are skipped. From a change of
DEFERRED_EVENTS, or a write of THROTTLE_DEFERRED, trigger_throttle follows
within three core cycles after the register takes the value. A write of
THROTTLE_DEFERRED takes effect at once, and 0 keeps the throttle high.

INTERRUPT_STATUS
~~~~~~~~~~~~~~~~

==== ==========================================================
Bit  Set when
==== ==========================================================
0    a link side enters reset (detector clock outage, PLL unlock or
     host link reset)
1    the merger resumes after realigning (STATUS bit 6 falls)
2    trigger_throttle rises, which includes clearing run enable
3    the SRAM side enters reset
4    a store read beat with an uncorrectable word is delivered
==== ==========================================================

Bits 0 to 3 are set on the rising edge of the STATUS level named, and a level
already high when a core reset ends sets nothing. Writing 1 clears a bit. If a
bit is set and cleared in the same cycle, it stays set. host_interrupt_n is low while INTERRUPT_STATUS & INTERRUPT_ENABLE is not
0.

MDIO
~~~~

A write starts a clause 22 frame: [31:30] 01 write or 10 read, [29:25] PHY
address, [24:20] register, [15:0] write data. A read of the register returns
[31] busy and [15:0] the data of the last read frame. A write while busy is
ignored, and so is a write with [31:30] 00 or 11. MDC runs at 2.5 MHz (the core
clock divided by 30), and a frame takes 64 MDC cycles, 25.6 us.

Counter map
~~~~~~~~~~~

Each counter counts one-cycle pulses in the core and wraps at 2^32. A read in
the cycle of an increment returns the old or the new value, and no increment
is lost. The counters marked "fast" take a pulse in every cycle. The others
take at most 7 pulses in any 130 core cycles, and pulses beyond that are lost.

========= ==================================================================== ======
Counter   Counts                                                               Rate
========= ==================================================================== ======
0 + n     fragments received on link n
16 + n    fragments with a CRC error, link n
32 + n    code errors while aligned, link n (symbol or disparity errors and
          control characters other than K28.5, SOF and EOF)
48 + n    fragments dropped for a full FIFO, link n
64 + n    eye searches started after a link reset or after errors, link n
80        events built                                                         fast
81        events with a timeout                                                fast
82        fragments discarded (stale, or older than the resume event)          fast
83        frames built                                                         fast
84 + p    frames sent by port p, ARP replies included
90 + p    frames received by port p (control messages kept and ARP requests
          answered)
96 + p    receive errors, port p (FCS, RX_ER, under 64 or over 1,522 bytes)
102 + p   received frames dropped by the filter, port p
108 + p   ARP replies, port p
114       store read beats with a corrected word                               fast
115       store read beats with an uncorrectable word                          fast
116       control messages dropped                                             fast
117       detector clock outages
118       frames handed to a port (last word into the MAC)                     fast
119       frames dropped by a tx port reset                                    fast
120       gap ranges put on a resend queue                                     fast
121       gap ranges and read-back packets refused                             fast
122       resent frames handed to a port                                       fast
123       fresh frames deferred to the store                                   fast
124       deferred frames handed to a port                                     fast
125       refusal notices sent                                                 fast
126       status notices sent                                                  fast
127       release marks and single ESNs passed to the index, with the forced   fast
          marks of a disabled destination, whether or not they release an
          entry
========= ==================================================================== ======

Requests that meet
------------------

Where two requests can act on one entry, address or resource in the same cycle
or the same event, this is the outcome.

============================================ ===============================================================
Requests                                     Outcome
============================================ ===============================================================
Release and gap report for the same ESN      The release acts first. The range sees the entry released and
in one cycle                                 is refused with 0x01.
Release of an event with a resend queued or  Reads already issued complete and are sent, and so does the
in flight                                    next packet of a range under way if its recheck came before the
                                             release. The rest of that range and the ranges not yet started
                                             are dropped without a notice.
Credit update and a frame for the same       The frame is checked against the limit held before the
destination in one cycle                     message, which is never above the new one. The new limit
                                             applies from the next cycle.
Two credit messages for one destination in   The intake takes them in turn, and each one raises the limit
the same cycle from two ports                only if it is serially greater, so the greater limit holds
                                             whatever the order.
Credit message for a destination that the    The message is judged on the destination entry as the intake
host disables at the same time               finds it in its check, a few cycles after the last beat. A
                                             disable that reaches the intake's copy of the table first drops
                                             the message, which is counted in COUNTER 116, and the limit
                                             stays. A disable that reaches the copy in the cycle of the
                                             check or later leaves the message to raise the limit. The order is free. The
                                             limit is kept while the destination is disabled and holds when
                                             it is enabled again.
Credit message for a disabled destination    Dropped and counted in COUNTER 116. The limit does not change.
Disable of a destination while its frames    Frames already in a direct queue, in the framer or in a MAC
are in flight                                still leave, since they were charged when they were handed, and
                                             so do resend reads already issued. Frames decided after the
                                             disable are deferred and passed without credit, queued ranges
                                             are dropped without a notice as their turn comes, and a forced
                                             release mark at the newest ESN built for the destination goes
                                             to the index. No status notice is started while the destination
                                             is disabled.
Disable or enable of a destination while     The cursor fetches the packet only if the destination was
the deferred cursor visits it                enabled when the cursor picked it, which is when its credit is
                                             checked, and is still enabled at the index lookup. Otherwise
                                             the packet is passed with a skip and without credit. The choice
                                             holds until the lookup's result. So a disable after the lookup
                                             lets an accepted fetch be read and sent, and an enable after the
                                             pick leaves the packet passed. The next packet is decided on the
                                             new enable. Either way no read count is left on the entry, and
                                             the tail passes the event.
Deferred fetch and release of one event      The release does not stop the cursor. The event's unsent
                                             frames are still fetched and sent against credit, and the
                                             tail waits for them.
The same gap reported through two ports      The order between the two messages is free. Both are served,
                                             and the packets go out twice, bit-identical.
Gap ranges that overlap, or the same range   Each range is checked, queued and served on its own, so a
twice, in one report or in two               packet is read and sent once for every accepted range that
                                             holds it, bit-identical each time. Every accepted range holds a
                                             read count on its entry until its last read has completed, so
                                             the event stays in the store until then.
A second gap report while the resend of the  Its ranges queue behind the earlier ones of the destination. A
first is in flight                           destination has one range under way at a time, and the next one
                                             starts only once every read of the one before has completed.
                                             The first packet of the new message is the exception. It goes
                                             out from the FIFO of new messages ahead of the range under way,
                                             and its range then starts one packet later.
Whole-event request and release of the same  Messages are handled one at a time. A release handled first
ESN                                          makes the ESN refused with 0x01. A release after the event is
                                             queued acts as for a gap range: reads already issued are sent,
                                             and the rest is dropped without a notice.
Whole-event request and a gap report for the Both are queued and served on their own, so a packet named by
same event                                   both is sent twice, bit-identical. The order of the two
                                             messages is free when they come through two ports.
Whole-event request and a tail advance       The accepted range holds a read count on its entry, so the tail
                                             does not pass the event until its last read has completed. A
                                             request for an event the tail has passed is refused with 0x02.
Whole-event request and an SRAM-side reset   As for a gap range. Reads in flight fail and are issued again
                                             once the SRAM side is back, and the framer refuses a packet
                                             that does not read back whole. An event with a store write not
                                             acknowledged when the reset started is store-lost, so a request
                                             looked up after that is refused with 0x03. A request taken
                                             during the reset is looked up as usual, and so is one in the
                                             first cycle after the reset ends.
Whole-event request for an event still being The range covers the packets sent when it is looked up. The
sent                                         later packets leave as fresh or deferred frames, each exactly
                                             once, and are not resent.
Whole-event request and a destination        As for a gap range. A disabled destination's queued ranges are
disable or port move                         dropped without a notice. After a port move the resend goes to
                                             the destination's new port.
Whole-event request and a table switch       No effect. The index entry keeps the destination that the event
                                             was assigned, and a switch changes only later events.
Table switch asked and an event decision in  The switch takes the next decision only if the standby map was
the same cycle                               complete in the cycle before, otherwise the decision after it.
                                             Every event is assigned wholly from one bank.
Table write and an event decision in the     A destination write to the active bank that lands inside the
same cycle                                   event's window applies to that event or not, as an ASSIGN write
                                             in release 1.0. The order is free.
                                             Its packets are sent again even if the first copies have not
                                             left yet.
Gap reports for one destination in the same  The intake takes them one after the other, from the port after
cycle from two ports                         the one it served last, so the order is free. The later report
                                             is checked for room after the ranges of the earlier one are
                                             reserved. If together they need more places than the queue has
                                             free, the later report is dropped whole and counted in COUNTER
                                             116. A report is never queued in part.
Release while a resend read that failed in   The failed read is looked up again before it is reissued. For a
an SRAM reset waits to be issued again       released event it is dropped without a notice and not read
                                             again. A failed deferred fetch is always read again, as the
                                             release does not stop the cursor.
Release after a range of the event was       A refusal is final and the range was never queued, so the
refused                                      release acts as usual. A later report of the range is refused
                                             with 0x01.
Gap report for a packet that has been        Refused with 0x05, because the sent count of the entry rises
fetched but has not entered its MAC          only when the frame enters the MAC, so a resend never leaves
                                             ahead of the first copy.
Host write to a destination or assign        A write that reaches the unit before the event's window (see
entry while in use                           the register map, event start) applies to that event. The
                                             outcome for an event whose window it lands in is not
                                             specified. Frames already built, and their resends, keep
                                             their headers.
MTU or ASSIGN_LENGTH change mid-event        Same rule.
LINK_ENABLE change while the merger waits    The scan uses the new mask from its next pass, so a link
                                             that is disabled stops being waited for at once.
Egress port change mid-event                 The event in progress goes out on the old port. Later events
                                             are deferred until the old port holds no frame of the
                                             destination, then go out on the new port.
Host write to a destination entry in the     The drain compares the frame's port with the table port as that
cycle a frame of the destination is handed   cycle's write leaves it, so the port change is seen in either
to a port, or the cycle after                order. The event in progress keeps its port, and later events
                                             wait for the old port as for any egress port change.
Host write to a destination entry while a tx For the reset and four cycles after it, every frame that
port holding frames of the destination is in entered the port's MAC counts as sent, and the drained direct
reset                                        frames are reported as handed. The destination may move once
                                             its frames are drained, without waiting for the wire, and its
                                             next events leave by the new port. Destinations recover the
                                             drained frames with gap reports.
CONTROL tx port reset written while frames   The direct queue and the frame under way are drained, counted
for the port are queued                      in COUNTER 119 and reported as handed, so the index and the
                                             credit count them as sent. A service frame for the port is
                                             taken and dropped the same way. A dropped resend or notice is
                                             lost, and a dropped deferred frame counts as sent. Every
                                             dropped frame stays in the store until it is released.
Written and sent acknowledgements for one    Both are counted, in successive cycles, the sent one first.
slot in one cycle
Release mark and tail advance                The index takes one operation a cycle, and a release goes ahead
                                             of an advance. No advance is tried in the cycle after a mark is
                                             issued, and every later one sees the mark, so an entry released
                                             by a mark or a single ESN is freed by the next advance that
                                             finds it settled, sent and without reads.
Status notice and a release of the event it  The notice names the event that its PROBE lookup found
names                                        unreleased, so it can name an event whose release arrived a few
                                             cycles before the notice left. The order is free.
Status notice and a credit message for the   The notice carries the limit before or after the message. The
destination in the same cycles               order is free.
THROTTLE_STORE or THROTTLE_INDEX written     The index compares the use with the new level from the cycle
while the throttle is asserted               after the write, and trigger_throttle follows a cycle later. A
                                             level raised above the use releases the throttle unless run
                                             enable is 0, the SRAM side is in reset or the hold is set,
                                             which holds the throttle until every deferred cursor has caught
                                             up if it rose while a destination had deferred frames. A level
                                             written at or below the use asserts it.
Allocation while an event is open            Refused. allocate_ready is low from an allocation until that
                                             event's last beat has entered the store, so one event is
                                             open at a time.
A third frame for a port whose MAC holds     tx_ready is low until the first of them has left the TX
two                                          FIFO, and the frame waits in the direct queue.
A frame for a port that enters reset         A frame already under way is discarded and reported dropped.
                                             direct_room of the port is 0 until the reset and the drain
                                             end, so the segmenter defers later frames to the store. A
                                             frame is under way once its first beat has left the
                                             scheduler's input register or service input buffer. A frame
                                             still there when the reset starts, or offered during the
                                             reset or the drain, is dropped if its first beat leaves
                                             before the drain ends and sent whole otherwise. Which of
                                             the two happens is free. Either way the frame is reported
                                             once and keeps its order among the port's direct or
                                             service frames.
Tail release and allocation in one cycle     The allocation sees the old levels. The freed entry leaves
                                             INDEX_USED in the second cycle after the free. Its words
                                             leave STORE_USED in the third cycle after the next tail
                                             advance has examined the new tail entry, or after the free
                                             if it was the last entry. allocate_ready rises a cycle
                                             after INDEX_USED, or with STORE_USED, whichever held it
                                             low.
Gap report for a packet not yet written      Refused with 0x05, so it is never read early.
Gap report during an SRAM reset              Checked and queued as usual. Its reads wait until the reset
                                             ends.
New event whose slot (ESN mod 4096) is still Allocation waits until the tail frees the slot, and the merger
held                                         backs up behind it.
FIRST_ESN or FIRST_EVENT write while         The value is stored and not loaded.
running
Interrupt bit set and cleared in one cycle   It stays set.
MDIO write while busy                        Ignored.
Full reset written over QSPI                 The write completes and the core reset starts. The rest of
                                             the transaction is ignored and the host must raise CS_N.
DESTINATION +3 write with port 6 or 7        Refused. The entry and the units' tables keep the old entry,
in a burst after words 0 to 2                while words 0 to 2 of the burst are stored and are sent with
                                             the next accepted +3 write. REFUSED_WRITE holds the address.
SRAM reset written over QSPI                 The write completes and the transaction goes on. The store
                                             refuses transfers until the SRAM side is back, as after a
                                             loss of lock.
============================================ ===============================================================

Domain resets at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The clock and
reset plan gives the mechanism and the crossings.

================= ==========================================================================
Reset alone       What the ports show
================= ==========================================================================
core              Every register returns to its reset value except RUN_EPOCH, which adds 1
                  when the reset ends. trigger_throttle and trigger_out_of_step are high,
                  qspi_io is released and phy_reset_n is low, so the PHYs restart. A frame
                  on an RGMII wire is cut short. The index and store start empty, and
                  messages of the old epoch are dropped afterwards. A core reset is not an
                  outage, so trigger_out_of_step falls when it ends and the aligned links
                  stay aligned. When a core reset meets a link side reset or a detector
                  clock outage, trigger_out_of_step stays high after it until every
                  enabled link has aligned again, and LINK_ALIGNED shows the links of a
                  side in reset as not aligned. The merger starts in its normal mode
                  (STATUS bit 6 clear), because an outage already under way is no outage
                  edge to it, so no event after the core reset carries the resume flag
                  and RESUME_EVENT stays 0. A clock that is stopped when the core reset
                  ends is not reported present and its outage is not counted.
link side         The fragment in progress on each of its links is dropped. Complete
                  fragments stay in the FIFO and take part in the resume search, so an
                  event complete on every link is built, and fragments older than the
                  resume event are discarded. trigger_out_of_step rises and the links
                  realign and resume without a full reset.
sram              The SRAM pins go idle (sram_ce_n and sram_oe_n high, sram_dq released).
                  The store accepts no write or read request until the reset has ended
                  and every unacknowledged packet has been reported lost, so fresh frames
                  wait in the segmenter and the merger backs up behind it. Store reads in
                  flight fail and are issued again afterwards, and events with
                  unacknowledged writes become store-lost.
tx port p         The frame on the wire is cut short and the MAC's FIFOs are emptied.
                  Those frames already count as sent. The frames in the port's direct
                  queue are drained, counted in COUNTER 119 and reported to the index as
                  handed to the port. All of them are still in the store, and destinations
                  recover them with gap reports.
rx port p         The frame being received is rolled back. Messages already committed to
                  the RX FIFO stay and are still handed to the core. A frame whose
                  preamble starts on the first RXC edge after the reset ends is received.
================= ==========================================================================
