Clock and reset plan
====================

The core runs from the 25 MHz reference, not from the detector clock, so that
resends, releases, credits and host access go on while the detector clock is
absent. All four PLLs are used. PLL_UL makes the core and transmit clocks,
PLL_UR the SRAM clock, and PLL_LL and PLL_LR the link clocks of the left and
right sides from the forwarded detector clock. Each domain has its own reset,
asserted asynchronously and released on its own clock, and every signal that
crosses between domains goes through one of the mechanisms listed below.

Clocks
------

============= ============ ====================================== ===============================================
Domain        Frequency    Source                                 Logic
============= ============ ====================================== ===============================================
ref           25 MHz       oscillator on the ULC GPLL0 input      PLL_UL and PLL_UR inputs only
core          75 MHz       PLL_UL CLKOP                           merger, segmenter, index, store core side,
                                                                  scheduler, MAC TX FIFOs and core side, host
                                                                  registers, link side start sequence
tx            125 MHz      PLL_UL CLKOS                           six MAC transmitters, forwarded TXC
sram          133.33 MHz   PLL_UR CLKOP                           SRAM sequencer and I/O registers
rx0 to rx5    125 MHz      PHY RXC on a PCLK pin                  MAC receivers up to the RX FIFO
detector      75 MHz       detector_clock pin                     link PLL inputs and the clock monitor divider
link_l,       75 MHz       PLL_LL, PLL_LR CLKOP through           link receivers of that side
link_r sclk                ECLKSYNCB and CLKDIVF (divide 2)
link_l,       150 MHz      PLL_LL, PLL_LR CLKOP through           IDDRX2F cells only
link_r eclk                ECLKSYNCB
============= ============ ====================================== ===============================================

The I/O timing budget shows that the SRAM read data can be captured on the
SRAM clock itself behind a fixed input delay, so ``sram_capture_clock`` is the
SRAM clock (SRAM_CAPTURE_SHIFT 0) and is not a clock of its own. Twelve of the
sixteen primary clocks are used: core, tx, sram, the six RXC, the two sclk and
the detector clock. The edge clocks use the edge clock network of their bank.

PLL settings
~~~~~~~~~~~~

Every PLL uses internal feedback from CLKOP. The output frequency is
f_in / CLKI_DIV x CLKFB_DIV, and the VCO runs at that times CLKOP_DIV. The ECP5
allows 3.125 to 400 MHz at the phase detector and 400 to 800 MHz at the VCO.

======== ======== ======== ========= ========= ========= =========== ========== ===================
PLL      Input    CLKI_DIV CLKFB_DIV CLKOP_DIV CLKOS_DIV PFD         VCO        Outputs
======== ======== ======== ========= ========= ========= =========== ========== ===================
PLL_UL   25 MHz   1        3         10        6         25 MHz      750 MHz    CLKOP 75, CLKOS 125
PLL_UR   25 MHz   3        16        4         4         8.333 MHz   533.33 MHz CLKOP 133.33, CLKOS
                                                                                133.33 (capture)
PLL_LL   75 MHz   1        2         4         unused    75 MHz      600 MHz    CLKOP 150
PLL_LR   75 MHz   1        2         4         unused    75 MHz      600 MHz    CLKOP 150
======== ======== ======== ========= ========= ========= =========== ========== ===================

As a check on PLL_UL, 25 / 1 x 3 = 75 MHz, 75 x 10 = 750 MHz and 750 / 6 = 125
MHz. For PLL_UR, 25 / 3 x 16 = 133.33 MHz and 133.33 x 4 = 533.33 MHz. The
ecppll calculator does not find the PLL_UL pair (asked for 75 and 125 MHz it
settles on a 600 MHz VCO and gives 150 MHz on the second output), so these
dividers are set by hand. For 133.33 MHz it proposes CLKOP_DIV 5 and a 667
MHz VCO, which would also do. We keep 4, so that a coarse phase step of the
capture clock is a quarter of the SRAM period and a fine step 1/32 of it.

PLL_UR is the only PLL with PLLRST_ENA set, so that its RST input is live.
The host SRAM reset drives it from the core clock. While RST is high the PLL
stops its outputs and its lock falls, and after RST falls it locks again as at
power-up.

The reference enters on the ULC GPLL0 input, which has a dedicated path to
PLL_UL only. It is not promoted to a primary clock, so it reaches PLL_UR over
general routing across the top of the die. The detector clock pair sits on the
LLC GPLL0 input. Because the clock monitor clocks flops on it, nextpnr
promotes it to a primary clock, entering through general routing, and feeds
both link PLLs from that primary clock. Both routes are legal. The general
routing adds jitter to the PLL_UR and link PLL inputs, which the PLLs filter
in part, and this jitter has not been quantified. The pin and bank plan,
section Clock pins, gives the routes as placed.

Each link PLL's 150 MHz output drives an ECLKSYNCB, whose edge clock feeds the
IDDRX2F cells of that side and a CLKDIVF (divide by 2) that makes the 75 MHz
sclk. A core-clock sequence starts them in step when a side leaves reset. The
CLKDIVF is released 4 core cycles after the cause of the reset has ended and
been synchronized, with the edge clock still stopped, and the ECLKSYNCB is
started 4 core cycles later. So sclk always starts in a known phase with
respect to eclk. The sequence runs on the core clock because that clock is
present while the detector clock is not. Since the link bit rate is four times
the detector clock, the phase between the clock and the data does not matter,
because each receiver finds its own with its DELAYF.

Clock monitors
~~~~~~~~~~~~~~

The detector clock and each RXC drive a divide-by-16 toggle flop of their own,
reset only by the board reset. The core synchronizes each toggle and counts
the core cycles since its last edge. A clock is present from the first toggle
edge seen and is lost after 32 core cycles without one (427 ns, four toggle
edges of a 75 MHz clock). The loss of the detector clock puts both link sides
into reset at once, without waiting for a PLL to lose lock, and OUTAGE_CYCLES
counts core cycles from the loss, starting at 32, until the clock is present
again. The link sides then stay in reset for another 256 core cycles (3.4 us),
so that a PLL whose lock output lags the outage cannot release them early. A
lost RXC resets its rx domain until the clock is present again.

clock_reset parameters
~~~~~~~~~~~~~~~~~~~~~~

======================== ======= ============================================================
Parameter                Value   Meaning
======================== ======= ============================================================
SRAM_CAPTURE_SHIFT       0       PLL_UR CLKOS delay in 1/32 SRAM periods. 0 makes the capture
                                 clock the SRAM clock
REQUEST_CYCLES           16      core cycles that a host reset request is held
ABSENT_CYCLES            32      core cycles without a monitor edge before a clock is lost
DETECTOR_SETTLE_CYCLES   256     core cycles that the link sides stay in reset after the
                                 detector clock is back
SRAM_PLL_RESET_CYCLES    256     core cycles that PLL_UR is held in reset for a host SRAM
                                 reset (3.4 us)
======================== ======= ============================================================

SRAM_PLL_RESET_CYCLES is an assumed figure. The minimum RST pulse of the
ECP5 PLL and the way its lock output follows RST have not been taken from the
data sheet or seen on a board. The domain reset does not depend on them,
because the hold asserts it directly, but the PLL must be reset long enough
to restart cleanly.

Crossings
---------

Every crossing is listed here. A Gray-coded pointer or count must reach its
first synchronizer flop with a skew between its bits below one period of the
faster of its two clocks, so that at most one bit is in flight when it is
sampled. The routed delays are to be taken from nextpnr's timing report of the
whole design. That check has not been written or run yet.

==== ==================== =============================== ============================== =============================
No.  From, to             Signals                         Mechanism                      Bound on routed delay
==== ==================== =============================== ============================== =============================
1    sclk, core           16 fragment FIFOs (1,024 x 72)  link_fifo: Gray count of       Gray skew < 13.33 ns
                                                          committed fragments one way,
                                                          Gray read pointer back
2    sclk, core           aligned, 16 levels              sync_bit                       < 13.33 ns
3    sclk, core           fragment, CRC error, code       link_event_sync, a Gray count  Gray skew < 13.33 ns
                          error, overflow and realign     (1 bit, 3 bits for code
                          events                          errors), one pulse per step
4    sclk, core           delay_tap, 16 x 7 bits          two flops per bit, a value is  bit skew < 13.33 ns, the
                                                          taken when two samples agree   tap changes at most once
                                                                                         per 16 sclk cycles
5    core, sram           store write beats (512), read   async_fifo                     Gray skew < 7.5 ns. The
                          requests (16), returned                                        16-entry FIFOs in
                          credits (16)                                                   distributed RAM: memory
                                                                                         to read < 15 ns
6    sram, core           read data (512), write          async_fifo                     Gray skew < 7.5 ns. The ack
                          acknowledgements (16)                                          FIFO: memory to read
                                                                                         < 26.7 ns
7    core, tx             six line FIFOs of 16 x 68 in    async_fifo                     Gray skew < 8 ns, memory to
                          distributed RAM, behind the                                    read < 16 ns
                          TX FIFOs
8    tx, core             frames taken from each TX FIFO  3-bit Gray count, two flops    Gray skew < 8 ns
9    rx p, core           six RX FIFOs (512 x 69)         mac_frame_fifo, committed at   Gray skew < 8 ns
                                                          the end of a good frame
10   tx, rx p, core       MAC frame, error, drop and ARP  mac_pulse_sync (toggle, three  < 13.33 ns, pulses at least
                          counts                          flops, edge detect)            four core cycles apart
11   rx p, tx             ARP request (requester MAC and  toggle handshake, MAC and IP   held value stable
                          IP)                             held until taken               before the toggle lands
12   core, tx and rx p    port address, control UDP port  static, false path             none, written before the
                                                                                         port carries traffic
13   any, core            tx, sram and link resets        sync_bit                       < 13.33 ns
                          (``*_at_core``), four PLL locks
14   core, tx and sram    core reset, as seen by the MAC  sync_bit                       < 8 ns, < 7.5 ns
                          transmitter and the SRAM
                          sequencer
15   detector, rx p,      clock monitor toggles           sync_bit                       < 13.33 ns
     core
16   core, any            host reset requests, link side  request_stretch in the core,   none (asynchronous assert)
                          start sequence, PLL_UR RST      reset_sync in the target
                                                          domain
17   pins, core           qspi_sck, qspi_cs_n, qspi_io,   two flops each                 pin-to-flop delays of SCK,
                          mdio                                                           CS_N and IO differ by < 5 ns
18   board_reset_n, all   reset                           reset_sync per domain          none (asynchronous assert)
19   eclk, sclk           IDDRX2F outputs                 primitive, CLKDIVF aligned     checked by nextpnr
==== ==================== =============================== ============================== =============================

The MAC TX FIFO (512 x 68, two EBRs) is written and read in the core clock,
because the EBR output is too slow to use at 125 MHz. Its frames move into the
16-word line FIFO, which carries them to the transmit clock (row 7). The mover
takes one word per core cycle and the transmitter one per eight transmit
cycles, so a frame never runs dry once started.

The only configuration used outside the core is the port address and the
control UDP port, which the MAC reads in its transmit and receive clocks (rows
11 and 12). These are treated as static, so they must be written before the
port carries traffic. A write while frames flow can misfilter or misaddress a
frame for a few cycles. The link receivers take no configuration. The transmit
clock and the core come from one PLL, but we still cross them with FIFOs and do
not time paths between them.

In an async_fifo the memory is written at least two read-clock cycles before
the pointer that exposes it can be seen, so the memory's write-to-read path
needs no bound of its own when it is an EBR. A FIFO in distributed RAM must
keep that path below two read periods, which is the bound given in rows 5 to 7.

Link fragment FIFO
~~~~~~~~~~~~~~~~~~

The link FIFOs do not use async_fifo, because a link reset must not flush the
fragments that are already complete. A fragment is stored as a header word
followed by its payload words, and the header word is also its descriptor.
The write side keeps a write pointer, which advances with every word, and a
commit pointer, which moves up to it when the fragment ends and the kept length
and status have been written over the header word's length field. Only a
Gray-coded count of committed fragments crosses to the core, and the core reads
a header word only for a fragment that the count includes. A link reset aborts
the fragment in progress, moving the write pointer back to the commit pointer,
and never touches the committed count, so the core side sees a steady count
even while the link side has no clock. The core's read pointer crosses back in
Gray code for the free space. The write side keeps one word free, so 1,023 of
the 1,024 words can be used.

A core reset, on the other hand, empties the link FIFOs. The link side sees the
core reset through a sync_bit, clears both pointers, and its parser drops
symbols until the first SOF after it sees the core out of reset. The eye search
is not restarted, so the links stay aligned.

Resets
------

Each domain has a reset_sync (three stages) that asserts the reset
asynchronously and releases it on the domain's own clock. A host request is a
one-cycle pulse in the core, which clock_reset stretches to 16 core cycles (213
ns), at least 16 cycles of any target clock. A host full reset resets the core
domain alone, and the board reset asserts every domain's reset.

========= ================================================ ===============================================
Domain    Asserted by                                      Released
========= ================================================ ===============================================
core      board_reset_n, CONTROL bit 1, PLL_UL unlock      three core cycles after every cause ends
tx p      board_reset_n, CONTROL bit 8 + p, PLL_UL unlock  three tx cycles after
sram      board_reset_n, PLL_UR unlock, CONTROL bit 4      three sram cycles after PLL_UR has locked
          (PLL_UR held in reset for 256 core cycles)       again and every cause has ended
link side board_reset_n, CONTROL bit 2 or 3, PLL_LL or     three core cycles after every cause ends, 8
          PLL_LR unlock, detector clock absent and 256     more for the start sequence, then three sclk
          core cycles after it returns                     cycles
rx p      board_reset_n, CONTROL bit 16 + p, RXC absent    three rx cycles after
========= ================================================ ===============================================

The core reset reaches every flip-flop at least two registers after
core_reset, so that it never crosses the die in the cycle it is used. The link
receivers, the MACs, the store and the resend and credit unit each take one
registered copy from evb_top. The index, host registers, scheduler, merger,
segmenter and framer take core_reset itself and keep a two-register copy for
each of their sub-blocks (parameter RESET_COPIES), and the resend and credit
unit does the same inside for its engine, drain, intake and notice builder,
whose flip-flops therefore see the reset four registers late. No
reset net in the core then drives more than about 730 flip-flops. Data,
address and pipeline registers behind a valid have no reset, and every valid,
state, counter and pointer has one. The unit testbenches of the six units with
RESET_COPIES run both builds, and with the copies in they check every
sub-block's reset against their own two-edge copy of the input.

In the SRAM domain the store keeps one copy of the domain reset for its
crossing FIFOs and one for the SRAM side. From there the sequencer and each of
the 14 pin groups take a chain of three more copies, so that they leave reset
at the same edge and no hop of the reset is longer than about a third of the
die.

Every reset_sync, reset_copy, reset_pipe and sync_bit starts at its reset
value, as the device's configuration leaves it, so a domain is in reset from the first
instant even if its clock has not run yet. The link event counts leave reset
only after the link FIFO's core side has seen its flush.

A reset of one domain alone does the following.

*Core.* Everything in the core starts empty, including the index, and every
register returns to its reset value except RUN_EPOCH, which adds one as the
reset ends, so that control messages of the old run are dropped. Every
crossing FIFO with a core side is emptied on both sides. The MAC transmitters
see the core reset through a sync_bit, so a frame being sent is cut short (its
FCS is then wrong and the switch drops it), and the RX FIFOs are emptied. The
SRAM sequencer drops its staged write beat and any read, finishes the word
pair it has started and then finds its FIFOs empty, and no acknowledgement or
read data of the old run reaches the core. The store contents are left as they
are and no longer referenced. phy_reset_n follows the core reset, so the PHYs
restart too. A core reset is not a detector clock outage, so the merger starts in
its normal mode and the links stay aligned.

*Link side.* Every receiver of that side drops the fragment in progress and
rolls its FIFO back to the last complete fragment. The core side goes on
reading the complete fragments. When the reset ends, the receivers search the
eye and realign, and the merger resumes the side with the other one at a
common event number (see the design specification, section Detector clock
outage).

*SRAM.* A host SRAM reset takes the same path as a loss of lock on PLL_UR. We
hold the PLL in reset for 256 core cycles, and the hold also asserts the
domain's reset_sync directly, because the SRAM clock can stop or glitch before
the lock output falls. The core view (``sram_reset_at_core``) rises two core
cycles after the request. The domain is released three SRAM cycles after the
PLL has locked again, about 4.7 us after the request with the simulation
model of the PLL, which locks far faster than the silicon. The core side
stops accepting writes and read requests at once. It reports every packet
that it has passed to the SRAM side without an acknowledgement as lost
(write_lost) and fails every outstanding read by its tag, and only then
accepts transfers again. A packet whose beats were cut by the reset is taken
to its end after that, discarded and reported lost. The segmenter waits
meanwhile, because it hands each beat to the store and to its port together.

*tx port p.* The scheduler drains that port's direct queue and reports every
frame in it as dropped (sent_valid with sent_dropped), and the index counts
them as handed to the port. The MAC's TX and line FIFOs are emptied, and the
frame on the wire is cut short. The frames in the TX FIFO were reported as
sent when their last word entered it, and every frame is still in the store,
so destinations recover them with gap reports.

The core-domain view of a tx port reset comes from the clock and reset unit,
across the die from the scheduler. Each scheduler port therefore acts on it
through its own drain register, one core cycle after it rises, and only
direct_room takes it directly. The MAC's tx_ready is low by then, because the
MAC sees the reset asynchronously from the tx domain, so the late cycle loses
no word and the frame under way is dropped as before.

*rx port p.* The frame being received is rolled back out of the RX FIFO. The
messages already committed stay in it and are still read by the core. Nothing
else changes.

Refusing transfers during reset
-------------------------------

No port accepts a transfer while the logic behind it is in reset. An
async_fifo accepts nothing on either side while either side is in reset, and
it accepts its first write about three cycles of each clock after both resets
have ended. A transfer offered earlier simply waits, so an access in the first
cycle after a reset is never lost.

================================= ==========================================================
Port                              While the logic behind it is in reset
================================= ==========================================================
link FIFO, link side              drops symbols while its own side or the core is in reset,
                                  and starts at the next SOF
link FIFO, core side              presents nothing during a core reset. During a link reset
                                  it still presents complete fragments.
merger, segmenter, index          every valid and ready is low during a core reset
store write (store_ctrl)          write_ready is low during an SRAM reset and until every
                                  unacknowledged packet is reported lost and every read
                                  failed
store read                        read_ready is low under the same conditions
store read data, written acks     nothing is presented during an SRAM or core reset
segmenter to scheduler            direct_room of a port is 0 while that tx port is in reset
                                  or draining, and a frame already under way for it is
                                  discarded and reported dropped
scheduler to MAC TX               tx_ready is low while tx port p is in reset
MAC RX to core                    committed messages are still presented during an rx
                                  reset, and nothing during a core reset
QSPI                              ignored during a core reset, and until CS_N has been seen
                                  high after it
host register reads               wait for the first 16 core cycles after a core reset,
                                  while the table valid flags are cleared
MDIO                              MDC low and MDIO released during a core reset
================================= ==========================================================
