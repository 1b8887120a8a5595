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
ref           25 MHz       oscillator on the ULC GPLL0 input      PLL inputs only
core          75 MHz       PLL_UL CLKOP                           merger, segmenter, index, store core side,
                                                                  scheduler, MAC core side, host registers
tx            125 MHz      PLL_UL CLKOS                           six MAC transmitters, forwarded TXC
sram          133.33 MHz   PLL_UR CLKOP                           SRAM sequencer and I/O registers
rx0 to rx5    125 MHz      PHY RXC on a PCLK pin                  MAC receivers up to the RX FIFO
link_l,       75 MHz       PLL_LL, PLL_LR CLKOP through           link receivers of that side
link_r sclk                ECLKSYNCB and CLKDIVF (divide 2)
link_l,       150 MHz      PLL_LL, PLL_LR CLKOP through           IDDRX2F cells only
link_r eclk                ECLKSYNCB
============= ============ ====================================== ===============================================

The I/O timing budget (doc/io_budget.rst) shows that the SRAM read data can be
captured on the SRAM clock itself behind a fixed input delay, so
``sram_capture_clock`` carries no shift (SRAM_CAPTURE_SHIFT 0 in clock_reset)
and is not counted as a clock of its own. That makes eleven primary clocks of sixteen:
core, tx, sram, six rx and two sclk.

PLL settings
~~~~~~~~~~~~

Every PLL uses internal feedback from CLKOP. The output frequency is
f_in / CLKI_DIV x CLKFB_DIV, and the VCO runs at that times CLKOP_DIV. The ECP5
allows 3.125 to 400 MHz at the phase detector and 400 to 800 MHz at the VCO.

======== ======== ======== ========= ========= ========= =========== ========== ===================
PLL      Input    CLKI_DIV CLKFB_DIV CLKOP_DIV CLKOS_DIV PFD         VCO        Outputs
======== ======== ======== ========= ========= ========= =========== ========== ===================
PLL_UL   25 MHz   1        3         10        6         25 MHz      750 MHz    CLKOP 75, CLKOS 125
PLL_UR   25 MHz   3        16        4         unused    8.333 MHz   533.33 MHz CLKOP 133.33
PLL_LL   75 MHz   1        2         4         unused    75 MHz      600 MHz    CLKOP 150
PLL_LR   75 MHz   1        2         4         unused    75 MHz      600 MHz    CLKOP 150
======== ======== ======== ========= ========= ========= =========== ========== ===================

As a check on PLL_UL, 25 / 1 x 3 = 75 MHz, 75 x 10 = 750 MHz and 750 / 6 = 125
MHz. For PLL_UR, 25 / 3 x 16 = 133.33 MHz and 133.33 x 4 = 533.33 MHz. The
ecppll calculator does not find the PLL_UL pair (asked for 75 and 125 MHz it
settles on a 600 MHz VCO and gives 150 MHz on the second output), so these
dividers are set by hand. For 133.33 MHz it proposes CLKOP_DIV 5 and a 667
MHz VCO, which would also do. We keep 4, so that a coarse phase step is
exactly 45 degrees should a capture phase ever be needed.

The reference enters on the ULC GPLL0 input and reaches PLL_UR over the
primary clock network. The detector clock pair sits on the LLC GPLL0 input, so
PLL_LL gets it directly and PLL_LR over the primary network. If that route
fails in placement, PLL_LL drives both sides through the edge-clock bridge.

Each link PLL's 150 MHz output drives an ECLKSYNCB, whose edge clock feeds the
IDDRX2F cells of that side and a CLKDIVF (divide by 2) that makes the 75 MHz
sclk. The ECLKSYNCB is stopped while the side is in reset, and the CLKDIVF is
reset with it, so sclk always starts in a known phase with respect to eclk.
Since the link bit rate is four times the detector clock, the phase between
the clock and the data does not matter, because each receiver finds its own
with its DELAYF.

Clock monitors
~~~~~~~~~~~~~~

The detector clock and each RXC drive a divide-by-16 toggle flop of their own.
The core synchronizes each toggle and counts the core cycles since its last
edge. A clock is present while an edge has been seen within the last 32 core
cycles (427 ns, four toggle edges of a 75 MHz clock). The loss of
the detector clock starts an outage at once, without waiting for PLL_LL to
lose lock, and OUTAGE_CYCLES counts core cycles until the clock is present
again.

Crossings
---------

Every crossing is listed here. A Gray-coded pointer must reach its first
synchronizer flop with a skew between its bits below one period of the faster
of its two clocks, so that at most one bit is in flight when it is sampled. The
routed delays are taken from nextpnr's timing report of the whole design. That
check has not been written or run yet.

==== ==================== =============================== ============================== =============================
No.  From, to             Signals                         Mechanism                      Bound on routed delay
==== ==================== =============================== ============================== =============================
1    sclk, core           16 fragment FIFOs (1,024 x 72), link_fifo, Gray count of       Gray skew < 13.33 ns
                          committed count and read        committed fragments (below)
                          pointer
2    sclk, core           aligned, 16 levels              sync_bit                       < 13.33 ns
3    sclk, core           fragment, CRC, code, overflow   toggle, sync_bit, edge detect  < 13.33 ns, toggles at
                          and realign counts                                             least 15 symbols apart
4    sclk, core           delay_tap, 16 x 7 bits          two flops per bit, a value is  bit skew < 13.33 ns, the
                                                          taken when two samples agree   tap changes at most once
                                                                                         per 16 sclk cycles
5    core, sram           store writes, read requests     async_fifo                     Gray skew < 7.5 ns
6    sram, core           read data, written acks         async_fifo                     Gray skew < 7.5 ns
7    core, tx             six MAC TX FIFOs, and the count mac_frame_fifo (whole frames), Gray skew < 8 ns
                          of frames taken back            Gray-coded frame count
8    rx p, core           six MAC RX FIFOs                mac_frame_fifo, committed at   Gray skew < 8 ns
                                                          the end of a good frame
9    tx, rx p, core       frame counts                    toggle, sync_bit, edge detect  < 13.33 ns
9a   rx p, tx             ARP request (requester MAC and  toggle handshake, MAC and IP   held value stable
                          IP)                             held until taken               before the toggle lands
9b   core, tx and rx p    port address, control UDP port  static, false path             none, written before the
                                                                                         port carries traffic
10   any, core            domain resets (``*_at_core``),  sync_bit                       < 13.33 ns
                          four PLL locks
11   detector, rx p,      clock monitor toggles           sync_bit                       < 13.33 ns
     core
12   core, any            reset requests                  reset_sync in the target       none (asynchronous assert)
                                                          domain
13   pins, core           qspi_sck, qspi_cs_n, qspi_io,   sync_bit                       pin-to-flop delays of SCK,
                          mdio                                                           CS_N and IO differ by < 5 ns
14   board_reset_n, all   reset                           reset_sync per domain          none (asynchronous assert)
15   eclk, sclk           IDDRX2F outputs                 primitive, CLKDIVF aligned     checked by nextpnr
==== ==================== =============================== ============================== =============================

The only configuration used outside the core is the port address and the
control UDP port, which the MAC reads in its transmit and receive clocks (rows
9a and 9b). These are treated as static, so they must be written before the
port carries traffic. A write while frames flow can misfilter or misaddress a
frame for a few cycles. The link receivers take no configuration. The transmit
clock and the core come from one PLL, but we still cross them with FIFOs and do
not time paths between them.

In an async_fifo the memory is written at least two read-clock cycles before
the pointer that exposes it can be seen, so the memory's write-to-read path
needs no bound of its own when it is an EBR. A distributed-RAM FIFO must keep
that path below two read periods.

Link fragment FIFO
~~~~~~~~~~~~~~~~~~

The link FIFOs do not use async_fifo, because a link reset must not flush the
fragments that are already complete. A fragment is stored as a header word, its
descriptor, followed by its payload words. The write side keeps a write
pointer, which advances with every word, and a commit pointer, which moves up to
it when the fragment ends and its header word has been filled in. Only a
Gray-coded count of committed fragments crosses to the core, and the core reads
a header word only for a fragment that the count includes. A link reset aborts
the fragment in progress, moving the write pointer back to the commit pointer,
and never touches the committed count, so the core side sees a steady count
even while the link side has no clock. The core's read pointer crosses back in
Gray code for the free space.

A core reset, on the other hand, empties the link FIFOs. The link side sees the
core reset through a reset_sync, clears both pointers, and drops symbols until
the first SOF after it sees the core out of reset.

Resets
------

Each domain has a reset_sync (three stages) that asserts the reset
asynchronously and releases it on the domain's own clock. A host request is a
one-cycle pulse in the core, which clock_reset stretches to 16 core cycles (213
ns), at least 16 cycles of any target clock. The board reset asserts every domain's reset.

========= ================================================ ======================================
Domain    Asserted by                                      Released
========= ================================================ ======================================
core      board_reset_n, CONTROL bit 1, PLL_UL unlock       three core cycles after every cause ends
tx p      board_reset_n, CONTROL bit 8 + p, PLL_UL unlock   three tx cycles after
sram      board_reset_n, PLL_UR unlock                      three sram cycles after
link side board_reset_n, CONTROL bit 2 or 3, PLL_LL or      three sclk cycles after PLL lock and
          PLL_LR unlock, detector clock absent              the clock present
rx p      board_reset_n, CONTROL bit 16 + p, RXC absent     three rx cycles after
========= ================================================ ======================================

A reset of one domain alone does the following.

*Core.* Everything in the core starts empty, including the index, and every
register returns to its reset value except RUN_EPOCH, which adds one as the
reset ends, so that control messages of the old run are dropped. Every
crossing FIFO with a core side is emptied on both sides, so a frame being sent
by a MAC is cut short (its FCS is then wrong and the switch drops it), and a
frame being received is dropped.
The SRAM sequencer finishes the burst it has started and then finds its FIFOs
empty. The store contents are left as they are and no longer referenced.
phy_reset_n follows the core reset, so the PHYs restart too.

*Link side.* Every receiver of that side drops the fragment in progress and
rolls its FIFO back to the last complete fragment. The core side goes on
reading the complete fragments. When the reset ends, the receivers search the
eye and realign, and the merger resumes the side with the other one at a
common event number (see the design specification, section Detector clock
outage).

*SRAM.* The core fails every outstanding store read by its tag, the framer
drops its partial frame, and the reads are issued again after the reset. Writes
that the SRAM side has not acknowledged are reported lost and mark their
events store-lost. While the reset lasts, store_ctrl takes the segmenter's
writes and discards them, reporting each packet lost, so the direct path goes
on.

*tx port p.* The TX FIFO of that port is emptied, and the frame on the wire is
cut short. Those frames already count as sent and are still in the
store, so destinations recover them with gap reports.

*rx port p.* The frame being received is dropped and the RX FIFO is emptied.
Nothing else changes.

Refusing transfers during reset
-------------------------------

No port accepts a transfer while the logic behind it is in reset. An
async_fifo accepts nothing on either side while either side is in reset, and
it accepts its first write about two cycles of each clock after both resets
have ended. A transfer offered earlier simply waits, so an access in the first
cycle after a reset is never lost.

================================= ==========================================================
Port                              While the logic behind it is in reset
================================= ==========================================================
link FIFO, link side              drops symbols while its own side or the core is in reset,
                                  and starts at the next SOF
link FIFO, core side              presents nothing during a core reset. During a link reset
                                  it still presents complete fragments.
store write (store_ctrl)          during an SRAM reset the crossing FIFO refuses, and the
                                  core side accepts and discards, reporting write_lost
store read                        read_ready is low during an SRAM reset
store read data, written acks     nothing is presented during an SRAM or core reset
scheduler to MAC TX               tx_ready is low while tx port p is in reset
MAC RX to core                    rx_valid is low while rx port p is in reset
QSPI                              ignored during a core reset, and until CS_N has been seen
                                  high after it
MDIO                              MDC low and MDIO released during a core reset
================================= ==========================================================
