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
sampled. A single synchronized level must reach its first flop within one such
period too, so that its latency is known to within a cycle. The routed design
is checked against this table by ``make crossings`` (see Routed check below).

==== ==================== =============================== ============================== =============================
No.  From, to             Signals                         Mechanism                      Bound on routed delay
==== ==================== =============================== ============================== =============================
1    sclk, core           16 fragment FIFOs (1,024 x 72)  link_fifo: Gray count of       Gray skew and flush level
                                                          committed fragments one way,   < 13.33 ns
                                                          Gray read pointer back, the
                                                          link side's flush level
                                                          sampled by a sync_bit
2    sclk, core           aligned, 16 levels              sync_bit                       < 13.33 ns
3    sclk, core           fragment, CRC error, code       link_event_sync, a Gray count  Gray skew < 13.33 ns
                          error, overflow and realign     (1 bit, 3 bits for code
                          events                          errors), one pulse per step
4    sclk, core           delay_tap, 16 x 7 bits          two flops per bit, a value is  bit skew < 13.33 ns, the
                                                          taken when two samples agree   tap changes at most once
                                                                                         per 16 sclk cycles
5    core, sram           store write beats (16 x 165),   async_fifo                     Gray skew and flush level
                          read requests (16 x 32),                                       < 7.5 ns. The 16-entry
                          returned credits (16)                                          FIFOs in distributed RAM:
                                                                                         memory to read < 15 ns
6    sram, core           read data (512 x 149), write    async_fifo                     Gray skew and flush level
                          acknowledgements (16)                                          < 7.5 ns
7    core, tx             six line FIFOs of 16 x 68 in    async_fifo                     Gray skew and flush level
                          distributed RAM, behind the                                    < 8 ns, memory to read
                          TX FIFOs                                                       < 16 ns
8    tx, core             frames taken from each TX FIFO  3-bit Gray count, two flops    Gray skew < 8 ns
9    rx p, core           six RX FIFOs (512 x 69)         mac_frame_fifo, committed at   Gray skew and flush level
                                                          the end of a good frame        < 8 ns
10   tx, rx p, core       MAC frame, error, drop and ARP  mac_pulse_sync (toggle, three  < 13.33 ns, pulses at least
                          counts                          flops, edge detect)            four core cycles apart
11   rx p, tx             ARP request (requester MAC and  toggle handshake, MAC and IP   toggles < 8 ns, MAC and IP
                          IP)                             held until taken               < 16 ns
12   core, tx and rx p    port address, control UDP port  static, false path             none, written before the
                                                                                         port carries traffic
13   any, core            tx, sram and link resets        sync_bit                       < 13.33 ns
                          (``*_at_core``), four PLL locks
14   core, tx and sram    core reset, as seen by the MAC  sync_bit sampling the reset,   < 8 ns, < 7.5 ns
                          transmitter and the SRAM        and the line and store FIFOs'
                          sequencer                       own synchronizers
15   detector, rx p,      clock monitor toggles           sync_bit                       < 13.33 ns
     core
16   core, any            host reset requests, link side  request_stretch in the core,   none (asynchronous assert)
                          start sequence, PLL_UR RST      reset_sync in the target
                                                          domain
17   pins, core           qspi_sck, qspi_cs_n, qspi_io,   two flops each                 pin-to-flop delays of SCK,
                          mdio                                                           CS_N and IO differ by < 5 ns
18   board_reset_n, PLL   reset, loss of lock             reset_sync per domain          none (asynchronous assert)
     locks, all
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

Routed check
~~~~~~~~~~~~

``make crossings`` runs tools/crossing_check.py on the routed run of the
committed seed (build/pnr/seed_N). It reads nextpnr's routed netlist
(placed.json) and its timing report with detailed net timings, and traces
every flip-flop, RAM and I/O register input back through LUTs to the cells
that launch it. A launch from another clock, a pin or a PLL lock output makes
a crossing path, and each one must be claimed by an item of the table below.
An item claims the paths whose launching and capturing cells match its two
patterns, where ``*`` stands for any text. Reset and clock control inputs (LSR,
the RAMs' RST and the controls of the PLL, CLKDIVF and ECLKSYNCB) are claimed
only by reset items, data inputs only by the other kinds, and the first item
that matches takes the path. Every item's count must come out exactly, so that a
crossing that synthesis drops, merges or duplicates is noticed.

Synthesis names a register after the net on its output, so a synchronizer's
second flop often carries the name of the logic it feeds, and identical
synchronizers are merged. The flush synchronizers of the three store FIFOs
that the core writes are merged into the one named after the credit FIFO, for
example, and the MAC's tx reset copy is named core_reset_sync.reset after the
synchronizer input that it drives. The items therefore name the launching
register and the instance of a synchronizer rather than its flops.

The figures are nextpnr's arrival times at the capturing pin. They run from
the launching cell's clock pin through its clock-to-output delay, the LUTs and
the routing, and leave out the clock tree. nextpnr names only one launch clock
for each net, so at a pin reached from several clocks the check takes the
widest span of all its arrivals, which can only make a figure worse.

========= ======================================================== =================
Kind      Figure                                                   Count
========= ======================================================== =================
skew      for each capture register, the latest arrival of any bit capture registers
          less the earliest, every bit register to register
pins      the same over every pin of the item                      capture pins
delay     the latest arrival                                       capture pins
memory    the RAM's write clock to output delay plus the read      capture pins
          side's latest arrival at the read register
reset     the latest arrival, where a bound is given               capture pins
static    none, a false path                                       launch registers
primitive none, the cell's edge clock must feed its own sclk       cells
          divider
========= ======================================================== =================

nextpnr does not time a distributed RAM from its write clock to its output.
Every path from the RAM output to a read register also starts at the read
address, so the read side's own arrival at the register bounds the part after
the RAM. The check adds the RAM's write clock to output delay from the speed
grade's timing database (0.823 ns for SDPRAME at speed 7), so the memory
figure is an upper bound.

The check fails on a figure at or above its bound, a count that differs, a
crossing path that no item claims, a Gray bit that passes through a LUT, a
missing arrival where a bound is given, a pair of clocks that nextpnr reports
a path between and the trace does not find, a capture clock that differs from
nextpnr's, and a missing or unreadable input. tools/test_crossing_check.sh
shows it failing on a tightened bound, a removed item and broken inputs on a
small made-up design (``make flowcheck``), and reads this table.

The figures below are from seed 5 of 386170f (runs/pnr_386170f.rst). The
check passed there with 3,381 crossing paths, each claimed by one item. Its
worst figures against their bounds are a memory to read delay of 6.35 ns
against 15 ns (row 5), 4.86 ns for the core reset at the line FIFOs' transmit
side and 4.02 ns into the MAC transmitters' sampled core reset against 8 ns
(row 14), and 3.97 ns into the RX FIFOs' flush synchronizers against 8 ns (row
9). Seeds 1 and 8 of 386170f passed as well, with the same paths. Release 1.0
passed with 3,517 paths on seed 5 of its release run
(runs/release_2c40d70.rst). Since then the SRAM pin groups take the sram reset
through clocked copies, which removed 42 reset pins from the reach of each of
the board reset, the PLL locks and the SRAM reset stretch (rows 16 and 18).
The link FIFO's flush synchronizer, the MAC transmitter's and the store's
views of the core reset and the store's view of the sram reset now sample
their source rather than being reset by it, so rows 1, 13 and 14 time them as
delays.

=== ========= ============================================================== ============================================================ ===== ========== ============
No. Kind      Launch cells                                                   Capture cells                                                Count Bound (ns) 386170f (ns)
=== ========= ============================================================== ============================================================ ===== ========== ============
1   skew      g_link[*].receiver.receiver.fifo.committed_gray*               g_link[*].receiver.receiver.fifo.committed_meta*             16    13.33      1.26
1   skew      g_link[*].receiver.receiver.fifo.read_*                        g_link[*].receiver.receiver.fifo.read_gray_meta*             16    13.33      2.51
1   reset     g_link[*].receiver.core_reset*                                 g_link[*].receiver.receiver.fifo.read_reset_at_write.*       32    -          -
1   delay     g_link[*].receiver.receiver.fifo.read_reset_at_write.q*        g_link[*].receiver.receiver.fifo.write_flush_sync.chain*     16    13.33      3.56
2   delay     g_link[*].receiver.receiver.*                                  g_link[*].receiver.receiver.aligned_sync.chain*              16    13.33      3.39
3   skew      g_link[*].receiver.receiver.g_count[*].count_sync.source_gray* g_link[*].receiver.receiver.g_count[*].count_sync.gray_meta* 80    13.33      1.12
4   skew      g_link[*].receiver.receiver.eye.tap*                           g_tap[*].tap_meta*                                           16    13.33      0.82
5   skew      store.write_fifo.*                                             store.write_fifo.*_gray_meta*                                2     7.5        0.34
5   skew      store.request_fifo.*                                           store.request_fifo.*_gray_meta*                              2     7.5        0.39
5   skew      store.credit_fifo.*                                            store.credit_fifo.*_gray_meta*                               2     7.5        0.55
5   memory    store.write_fifo.memory*                                       store.write_fifo.memory_q*                                   165   15         6.35
5   memory    store.request_fifo.memory*                                     store.request_fifo.memory_q*                                 32    15         3.56
5   delay     store.*                                                        store.credit_fifo.read_flush_sync.chain*                     1     7.5        2.21
6   skew      store.data_fifo.*                                              store.data_fifo.*_gray_meta*                                 2     7.5        0.70
6   skew      store.ack_fifo.*                                               store.ack_fifo.*_gray_meta*                                  2     7.5        0.74
6   delay     *                                                              store.*_fifo.read_flush_sync.chain*                          1     7.5        2.78
6   reset     store.ack_fifo.write_reset*                                    store.*                                                      2     -          -
7   skew      g_port[*].mac.line_fifo.*                                      g_port[*].mac.line_fifo.*_gray_meta*                         12    8          0.65
7   memory    g_port[*].mac.line_fifo.memory*                                g_port[*].mac.line_fifo.memory_q*                            408   16         4.16
7   delay     g_port[*].mac.*                                                g_port[*].mac.line_fifo.read_flush_sync.chain*               6     8          2.91
7   reset     g_port[*].mac.core_reset_sync.reset*                           g_port[*].mac.line_fifo.read_reset_*                         12    -          -
8   skew      g_port[*].mac.frames_taken_gray*                               g_port[*].mac.frames_taken_meta*                             6     8          0.64
9   skew      g_port[*].mac.rx_fifo.*                                        g_port[*].mac.rx_fifo.*_gray_meta*                           12    8          1.74
9   delay     g_port[*].mac.*                                                g_port[*].mac.rx_fifo.read_flush_sync.chain*                 6     8          3.97
9   reset     g_port[*].mac.core_reset*                                      g_port[*].mac.rx_fifo.*                                      12    -          -
10  delay     g_port[*].mac.*_pulse.toggle*                                  g_port[*].mac.*_pulse.chain*                                 30    13.33      2.16
11  delay     g_port[*].mac.arp_request_toggle*                              g_port[*].mac.arp_request_at_tx*                             6     8          2.22
11  delay     g_port[*].mac.arp_taken_toggle*                                g_port[*].mac.arp_taken_at_rx*                               6     8          1.86
11  delay     g_port[*].mac.receiver.arp_*                                   g_port[*].mac.*                                              480   16         2.31
12  static    host.port_*                                                    g_port[*].mac.*                                              480   -          -
12  static    host.control_udp_port*                                         g_port[*].mac.*                                              16    -          -
13  delay     clocks.*                                                       clocks.*_back.chain*                                         9     13.33      3.55
13  delay     clocks.pll_*                                                   clocks.g_lock_status[*].lock_sync.chain*                     4     -          -
13  delay     clocks.sram_back.*                                             store.sram_reset_sync.chain*                                 1     13.33      1.84
14  delay     g_port[*].mac.core_reset*                                      g_port[*].mac.core_reset_sync.chain*                         6     8          4.02
14  reset     g_port[*].mac.core_reset*                                      g_port[*].mac.line_fifo.write_reset_sync*                    12    8          4.86
14  delay     g_unit_reset[*].copy.*                                         store.core_reset_sync.chain*                                 1     7.5        2.51
14  reset     g_unit_reset[*].copy.*                                         store.*                                                      2     7.5        2.11
15  delay     clocks.*                                                       clocks.*_monitor.watch_sync.chain*                           7     13.33      1.66
16  reset     clocks.g_*                                                     clocks.*                                                     46    -          -
16  reset     clocks.sram_stretch.*                                          *                                                            4     -          -
17  pins      qspi_*                                                         host.qspi.*                                                  6     5          0.54
17  delay     mdio*                                                          host.mdio.*                                                  1     -          0.95
18  reset     board_reset_n*                                                 *                                                            81    -          -
18  reset     clocks.pll_*                                                   *                                                            36    -          -
19  primitive *                                                              link_in[*]$tr_io$IOL                                         16    -          -
=== ========= ============================================================== ============================================================ ===== ========== ============

The check found 3,391 crossing paths in its first run (0b6c57c), each in one of
the listed crossings, so no row had to be added. Rows 5, 6 and 18 were widened to name
paths that the table had left out. The store's FIFOs are now grouped by the
clock that writes them, with both of their pointers, and the PLL lock outputs
assert the domain resets directly (row 18). The store's own view of the SRAM
reset counts under row 13. The following points were found on the way.

* The acknowledgement and credit FIFOs of the store carry a constant 1, so
  synthesis keeps no memory for them and only their pointers cross.
* The flush level that each async_fifo and mac_frame_fifo passes to its write
  side is the OR of the read side's reset and the write reset seen there, so
  it reaches its synchronizer through a LUT (14 synchronizers, shown as
  through logic). A glitch of that LUT can only keep the write side from
  accepting for a cycle.
* nextpnr gives no arrival for a PLL LOCK output, so the four lock_sync paths
  of row 13 are listed without a routed bound.
* The full reset stretch in clock_reset (full_count and full_hold) takes the
  board reset directly rather than through a reset_sync. Its release is
  harmless, because both registers hold their reset value until a host
  request, which cannot come while the core is in reset.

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
is not restarted, so the links stay aligned. The parser takes the flush and the
link reset through its own reset_pipe, two sclk registers placed beside it, so
it leaves reset two sclk cycles after the FIFO's write side. It holds the FIFO's
abort meanwhile, so nothing is written in those cycles. The abort moves the
write pointer back and decides whether a commit moves the commit pointer, the
committed count and the header word, all of which outlive the reset, so it must
change only at an sclk edge (see Resets asserted between edges below).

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

In the SRAM domain the domain reset (sram_reset) is asserted asynchronously.
The core side of the store samples it through a two-register synchronizer
(sram_down), and the SRAM side takes it through
two copies in the store, one beside the crossing FIFOs and one for the
sequencer. Each copy is two plain registers (reset_pipe), so it also asserts on
an SRAM clock edge, and the sequencer, the FIFOs' SRAM sides and everything else
that feeds the pins leave their state just after an edge. The command that the
sequencer puts on the I/O registers at the next edge is then its idle one:
chip enable high, write enable high, the address at zero and the data drivers
off. The 14 pin groups (eight data groups of nine pins, three address groups,
the control group and two byte-write groups) lie along three sides of the die,
so each takes the sequencer's reset through two registers of its own beside its
pins. A group's reset arrives two edges after the sequencer's, when its I/O
registers already hold their reset values, so their asynchronous set or clear
never moves a pin. sram_oe_n goes high at the same edge from a register of its
own. In short, every SRAM pin changes only at the clock to output of its I/O
register.

Counting SRAM clock edges from the one after the cause rises, the first copy
register takes the reset at edge 1 and the second at edge 2, chip enable, write
enable and address are at their reset values from edge 3, and the data drivers
and sram_oe_n from edge 4. If the first register goes metastable at edge 1, each
of these comes one edge later. On release the groups and the sequencer leave
reset together, seven edges after the cause ends (three in the domain's
reset_sync, two in the store's copy and two in the sequencer's or the group's),
and the first command reaches the pins two edges later. The store unit
testbench and the top-level testbench count every command issued while a pin
group is in reset, and fail on any.

The first release asserted each group's reset asynchronously from
sram_reset_cause, the OR of board reset, PLL_UR unlock and the host's hold. A
reset that started just before an SRAM clock edge then changed the pins inside
the SRAM's setup time. tb/unit/sram_pins runs the store from clock_reset and its
PLL models and starts a host SRAM reset at each of the nine phases that a core
clock edge can have against the SRAM clock (nine core periods are sixteen SRAM
periods, so the phases are 0.83 ns apart), and a loss of PLL_UR lock with the
clock still running at 18 phases. It checks setup and hold of every pin at the
SRAM behind the top-level SRAM model's board delays (3.15 ns on the clock, 3.40
ns on the rest, 1.5 ns setup and 0.5 ns hold), and that every pin is in its
reset state by edge 4. With the first release's RTL it fails at 2 of the 9 host
reset phases (setup slack -0.50 and -1.33 ns) and at 5 of the 18 loss of lock
phases (down to -1.38 ns of setup and -0.20 ns of hold). Now every phase has 2.00
ns of setup and 3.50 ns of hold, as in normal traffic (runs/sram_pins_fixes.rst).
sram_reset_cause still leaves clock_reset and enters the store, but nothing uses
it there.

Resets asserted between edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset that is asserted asynchronously can change inside the setup window of a
clock edge. That is harmless for a register that it clears, because the register
is then held at its reset value for many cycles. It is a fault where the reset,
or a flip-flop that it clears without the clock, steers a register or RAM word
that keeps its value through the reset. Each bit can then take its old or its
new value at that edge, and the torn value outlives the reset. The rx FIFO's
rollback was such a case: it chose the write pointer and enabled the commit
pointer, which keep the committed messages. So every domain's logic takes its
reset through a copy asserted on its own clock, and a reset seen from another
domain reaches that domain's logic only at one of its edges, except the store's
view of the SRAM reset, which is not mended yet. Where a clock can
stop while the reset must act, the reset still clears the registers it steers
without the clock, as their own asynchronous reset.

====================== ======================== ====================================== ======================================
Reset                  Into                     Mechanism                              Reason
====================== ======================== ====================================== ======================================
core_reset             core units               reset_pipe per unit (unit_reset)       the core clock runs while the core is
                                                                                       in reset
link side reset        gearbox, decoder, eye,   reset_pipe on sclk (logic and parser   the parser's abort steers the link
                       parser                   copies)                                FIFO's write and commit pointers, its
                                                                                       committed count and the header word
link side reset        IDDRX2F, aligned flag    reset_copy, asserted at once           sclk stops in a side reset. The flag
                                                                                       only feeds a synchronizer
core reset             link FIFO write side     sync_bit set at once (write_flush),    sclk can be stopped. The flush clears
                                                the asynchronous reset of every        every write-side pointer, and the
                                                write-side pointer                     parser takes it through its reset_pipe
link FIFO write flush  link FIFO core side      sync_bit sampling it                   the core clock always runs
rx port reset          MAC receiver, RX FIFO    reset_pipe on RXC                      the rollback steers the write and
                       rollback, ARP toggle                                            commit pointers
core reset             RX FIFO write side       sync_bit set at once, the              RXC stops while phy_reset_n holds the
                                                asynchronous reset of the write        PHY. write_ready drops at the next RXC
                                                pointers                               edge
tx port reset          MAC transmitter          reset_pipe on the tx clock             the tx clock runs with the core
tx port reset          TX FIFO, scheduler,      tx_reset_at_core from clock_reset,     one core register for both, so the
                       drain                    a core register                        MAC and the scheduler act on the same
                                                                                       edge
core reset             MAC transmitter          sync_bit sampling it                   the tx clock runs with the core
either side's reset    async_fifo               sync_bit set at once, the              both sides empty together even if one
                                                asynchronous reset of the pointers.    clock stops. write_ready and
                                                write_ready and read_valid drop at     read_valid reach the user's logic
                                                the next edge of their own clock
sram reset             store, core side         sync_bit sampling it (sram_down)       sram_down steers the pending list,
                                                                                       which outlives the SRAM reset
core reset             store, SRAM side         sync_bit sampling it (abort)           abort steers the sequencer's staged
                                                                                       beat and read counts
sram reset             store, SRAM side         reset_pipe (two copies)                every SRAM pin changes only on the
                                                                                       SRAM clock
core reset             clock monitors           compare only three cycles after the    the reset clears the synchronizer,
                                                reset                                  not the stopped toggle
====================== ======================== ====================================== ======================================

A clocked copy acts only on clock edges. When sclk stops before the link logic's
copy has asserted, the logic keeps its state, and the copy takes hold on the
second edge after sclk starts again, since the side reset is held for three
edges after the restart. In those two edges the parser sees only symbols that it
had received before the stop. A transfer offered to an async_fifo at the first
edge after the other side's reset began is lost with the rest of the contents.

``make resetdata`` runs tools/reset_data_check.py on the synthesized netlist. It
traces every asynchronously asserted reset, and every flip-flop that such a
reset sets or clears, forward through the logic to the registers and RAM write
ports of each clock, evaluates each reached register with the reset asserted
and every other input unknown, and fails on one that the reset reaches but does
not clear and that holds state. tools/reset_data_allowed.tsv lists the few that
are harmless, each with its reason, and a row that matches nothing fails the
check too. tools/test_reset_data_check.sh shows it failing on made-up designs
with a FIFO pointer and a RAM write port steered by a reset that asserts at once.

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
its normal mode and the links stay aligned. When a link side is in reset as the
core reset ends, its links count as not aligned until their eye searches end, so
trigger_out_of_step stays high until then. The clock monitors compare samples
of their toggles only from the third cycle after the core reset, so a clock that
stopped before the reset is not taken as present.

*Link side.* Every receiver of that side drops the fragment in progress and
rolls its FIFO back to the last complete fragment. Complete fragments stay in
the FIFO and take part in the resume search, so an event complete on every
link is built, and fragments older than the resume event are discarded. When
the reset ends, the receivers search the eye and realign, and the merger
resumes the side with the other one at a common event number (see the design
specification, section Detector clock outage). Each link counts as not aligned
in the core from the moment its side enters reset until its eye search has
ended again.

*SRAM.* A host SRAM reset takes the same path as a loss of lock on PLL_UR. We
hold the PLL in reset for 256 core cycles, and the hold also asserts the
domain's reset_sync directly, because the SRAM clock can stop or glitch before
the lock output falls. The core view (``sram_reset_at_core``) rises two core
cycles after the request. The domain is released three SRAM cycles after the
PLL has locked again, about 4.7 us after the request with the simulation
model of the PLL, which locks far faster than the silicon. The core side
sees the reset through its synchronizer and stops accepting writes and read
requests from the third core edge after the reset rises (the fourth if the
first register goes metastable). It reports every packet that it has passed
to the SRAM side without an acknowledgement as lost (write_lost) and fails
every outstanding read by its tag, and only then accepts transfers again. A
packet whose first beat had passed the register slice when the store saw the
reset is taken to its end after that, discarded and reported lost. A beat
still waiting in the slice is written after the reset, with the rest of its
packet. The segmenter waits
meanwhile, because it hands each beat to the store and to its port together.

At the pins, a loss of PLL_UR lock (or the host's hold) asserts the domain reset
asynchronously, but the pins move only with the SRAM clock, and what the SRAM
sees depends on what that clock does.

* If the clock runs on, the sequencer goes on issuing whole commands for two or
  three more edges and then deselects the SRAM, as described under Resets.
* If the clock stops, which the PLL model does at once on RST, the pins stop
  with it and the SRAM, which sees no edge, does nothing. When the clock comes
  back, the sequencer runs for two edges from where it stopped before its reset
  takes hold. It can then issue a write of a beat that the core has already
  reported lost, to that beat's own address, before any new packet is taken.
* If the clock runs out of its specification (a short pulse or a period below
  the SRAM's 5 ns), the SRAM can take a command wrongly at any such edge, and
  no design clocked from that clock can prevent it. The lock output may also
  fall only after the clock has gone wrong.

An acknowledgement leaves the sequencer only after the last word's data has
been on the pins across the SRAM clock edge that writes it, and the data
drivers and the acknowledgements are cleared by the same register, so a packet
reported written always has every word in the SRAM, as long as the clock stayed
in its specification. A write cut by the reset leaves the SRAM writing an
undriven bus at that word's address, which belongs to a packet reported lost.
The store marks lost every packet handed to the SRAM side and not acknowledged,
including those cut in the write buffer, and fails every outstanding read. It
keeps the acknowledged packets as stored, so after a clock that ran out of its
specification they may read back wrong. SECDED then flags single and double
errors in a word but cannot detect a whole word written to the wrong address.

*tx port p.* The scheduler drains that port's direct queue and reports every
frame in it as dropped (sent_valid with sent_dropped), and the index counts
them as handed to the port. The MAC's TX and line FIFOs are emptied, and the
frame on the wire is cut short. The frames in the TX FIFO were reported as
sent when their last word entered it, and every frame is still in the store,
so destinations recover them with gap reports.

The core-domain view of a tx port reset (tx_reset_at_core) comes from the clock
and reset unit, across the die from the scheduler. Each scheduler port acts on
it through its own drain register, one core cycle after it rises, and only
direct_room takes it directly. The MAC's TX FIFO takes the same register as its
read side's reset, so its tx_ready falls at that same edge. A word that the MAC
accepts at that edge is flushed with the TX FIFO, and the scheduler has counted
it as handed to the port, as it has every frame already in that FIFO.

*rx port p.* The frame being received is rolled back out of the RX FIFO. The
messages already committed stay in it and are still read by the core. Nothing
else changes.

Refusing transfers during reset
-------------------------------

No port accepts a transfer while the logic behind it is in reset. An
async_fifo accepts nothing on either side while either side is in reset, from
the first edge of that side's own clock after the reset began, and it accepts
its first write about three cycles of each clock after both resets have ended.
A transfer at that first edge is lost with the rest of the contents. A transfer offered earlier simply waits, so an access in the first
cycle after a reset is never lost.

================================= ==========================================================
Port                              While the logic behind it is in reset
================================= ==========================================================
link FIFO, link side              drops symbols while its own side or the core is in reset,
                                  and starts at the next SOF
link FIFO, core side              presents nothing during a core reset. During a link reset
                                  it still presents complete fragments.
merger, segmenter, index          every valid and ready is low during a core reset
store write (store_ctrl)          write_ready is low from the third core edge of an SRAM
                                  reset until every unacknowledged packet is reported lost
                                  and every read failed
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
