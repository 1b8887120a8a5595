Units out of context
====================

Store pending list and write FIFO pop
-------------------------------------

Two of the worst routed paths of the complete design at 536342c were in the
store (runs/pnr_536342c.rst). On seed 1 core_clk failed at 14.78 ns (11.68 ns
of wire) from pending_tail through the pending list's full compare
(``pending_tail - pending_head == 512``, a carry chain) into beat_ready and
beat_taken, then through the discard logic to the write address and enable of
the pending list's DP16KD. On seeds 1, 5 and 7 the SRAM clock failed from
store.phy.plan through phy_write_take to the enable of the write FIFO's 165-bit
output register and its read pointer, with 5.9 to 6.6 ns of wire, because the
register's bits feed pin groups along the top edge and the address pins on the
right.

The full flag is now a register, set from the next count of listed slots, and
the count includes the slot in the push register, so the flag is exact. The
slot is written into the DP16KD a cycle after its last beat is taken, so the
RAM's address, data and enable come straight from pending_tail, push_slot and
push_valid. An acknowledgement follows its beat through the write buffer, the
write FIFO and the SRAM pipeline, so it cannot reach the list before its slot.
The unit testbench checks on every core cycle that the acknowledgements seen at
the core never outnumber the listed slots, and that the full flag equals the
count of 512. The shortest time from a slot's entry to its acknowledgement was
20 core cycles. A new phase stops the SRAM clock while 600 one-beat packets
come in, so the list fills to 512 and write_ready falls, and every packet is
acknowledged once the clock runs again. Both checks failed on mutated copies
of store_ctrl (the push delayed by 40 cycles, the full flag set a slot early).

For the pop, async_fifo takes READ_COPIES copies of read_ready. The first one
drives the FIFO's own logic and each further one enables one slice of
read_data, together with a slice-local empty flag. The sequencer registers ten
copies of ``plan == WRITE``, one for the FIFO's control, one for each data group
of nine pins and one for the address, and each group takes its second_word
enable and command word select from its own copies. The FIFO's word is laid out
by pin group (18 bits a group, the address and last flag in the last slice).
Synthesis first merged plan[0] and the control copy into one group's copy and
read_valid into one slice's flag (2a0b714). plan now has its own kept register
and the slices keep an inverted flag, and the store's netlist out of context has
plan[0], ten copies and nine flags (9463757). memory_q keeps its name and width,
which row 5 of the crossing table in doc/clocks_resets.rst matches, so no
pattern was changed.

Each figure below is ``flow/ooc.sh`` as ``flow/ooc_all.sh`` runs the store
(``IO_CELLS`` 0, ``tribuf -formal``, clk at 100 MHz, sram_clk at 177 MHz) on
seeds 1 to 5, before on 72c85f1, with the pending list and the copies on
9463757, and on 34c3acb, the branch head, with the further changes below.

======================  ================================  ================================  ================================
Figure                  before, 72c85f1                   9463757                           34c3acb
======================  ================================  ================================  ================================
clk fmax in MHz         111.9, 105.1, 119.6, 113.5,       135.6, 139.5, 147.4, 133.9,       136.1, 146.1, 129.3, 149.9,
                        113.5                             137.2                             134.5
sram_clk fmax in MHz    220.7, 211.9, 199.0, 202.6,       **159.8, failed**, 202.0,         201.9, 232.5, 211.4, 207.5,
                        204.0                             220.6, 227.0, 189.2               202.1
worst clk path          pending_head or pending_tail      pending_tail or sram_down into    sram_down through beat_taken
                        through the full compare into     the acknowledgement FIFO's        into pending_count, the
                        the DP16KD's address or the       fetch or pending_count, or        acknowledgement pop, the read
                        write slice, 8.36 to 9.52 ns      tag_tail, 6.78 to 7.47 ns         tag list or the read data
                                                                                            FIFO's EBR, 6.67 to 7.73 ns
worst sram_clk path     plan to ack_room (seeds 1, 2),    the read data FIFO's Gray         plan into ack_room or the
                        the read data FIFO's Gray         conversion (seeds 1 to 3), into   credit count, the write FIFO's
                        conversion (seeds 3 to 5), 4.53   the copies of the pop (seeds 4,   synchronized write pointer
                        to 5.02 ns                        5), 4.41 to 6.26 ns               into its empty flags, 4.30 to
                                                                                            4.95 ns
LUT cells, FF           2,193, 3,188                      2,257, 3,263                      2,283, 3,274
======================  ================================  ================================  ================================

With the pending list and the copies alone (9463757) the SRAM clock failed on
seed 1 at 159.8 MHz, on the read data FIFO's write side: the synchronized Gray
read pointer through six LUTs into read_pointer_at_write (1.71 ns of logic,
4.55 ns of wire). That chain was already the worst SRAM path on seeds 3 to 5
before. Keeping the XORs of groups of four bits as nets (41d2d33) did not
shorten it, because ABC shares the higher bits' prefix XORs and chains them, so
that change was taken back (d02a451). async_fifo's STAGED_READ_POINTER, set
for the read data FIFO only, now registers the group XORs first and makes each
bit from them a cycle later (4e00f49). The write side sees the read pointer a
cycle later, which only makes the FIFO look fuller, and a read credit still
comes back several SRAM cycles after the pointer. The decode was checked
against the Gray code for every value of pointers of 1 to 12 bits. With it
seed 1 reached 198.8 MHz, but seed 2 failed at 163.8 MHz on the path into the
copies: read_last_beat through four LUTs of the plan logic into next_plan, then
1.73 ns of wire to a copy. The read side's terms of plan_write are now one
register, read_claims, set from the next state of the registers it reads
(8459350), and the unit testbench compares it with the expression it stands
for in every SRAM cycle. Every seed then met both targets (sram_clk 197.4 to
208.3 MHz). A mutant that took read_candidate's last-beat term from the current
registers passed that comparison, because a second read word always claims the
next cycle anyway, so the term was removed (34c3acb). The comparison fails in
4,293 cycles on a copy without the read_second term.

Where the two paths now start and end, in the complete design: the pending
list's write port starts at the pending_tail, push_slot and push_valid
registers and ends at the DP16KD with no logic between, and the full term of
beat_ready starts at the pending_full register. The pop path starts at plan,
read_claims and the write FIFO's read_valid, goes through plan_write, and ends
at the D inputs of the ten copies. Each copy then drives one LUT and the
enables of its own 18 to 21 bits of read_data, or nine bits of second_word, or
the address pins' select. The full-die wire of these two halves was not
measured, because no routed run of the complete design was made.

The unit testbenches of the store (both capture settings) and of the common
blocks, ``make lint`` and the top-level tests smoke, resend, release,
sram_reset, first_cycle, outage and resets passed at 8459350 and again at
34c3acb, with the same counts (365, 1,204, 959, 1,072, 2,610, 765 and 1,162
checks).

Not run: place and route of the complete design, so neither the core_clk and
SRAM figures on seeds 1, 5 and 7 nor ``make crossings`` were checked, and the
unit netlist is the only check that the copies survive synthesis. ``make
fullrate`` was not run.

Link parser reset, notice builder and host table write
------------------------------------------------------

On seed 5 of 536342c link_sclk[1] reached 75.28 MHz against 75.01 MHz
(runs/pnr_536342c.rst). The path ran from link 11's FIFO flush register
(``fifo.read_reset_at_write``) to the LSR of ``parser.limit``, 2.06 ns of logic
and 11.22 ns of wire, and on other seeds it took about 10.5 ns into the enable
of ``parser.oversize``. The flush register sits with the FIFO and its
crossings, and the parser used it through ``reset || !enable`` on almost every
register it has. In link_logic's own synthesis (seed 1 netlist) the flush
reached 200 registers through LUTs, 146 of them in the parser and its output
registers.

The parser now takes ``link_reset || write_flush`` through its own reset_copy.
It is asserted at once and released two sclk edges after the FIFO's write side,
and the parser holds the FIFO's abort for those two cycles. Only the state, the
write and commit requests, the lane counter and the symbol classes keep a
reset, because every SOF sets up the rest again. The flush now reaches 56
registers (the FIFO's write side, the event count crossings and the copy
itself), and the copy reaches 67, of which 43 are FIFO write-side registers
that the parser's abort already reached. We also took the byte value, byte
class and SOF delay off the reset (7f5bb0d). Out of context the worst sclk path
of every seed was then the decoder's value into the eye's enables, at 121.3 to
130.0 MHz (127.0 mean, against 136.7 without that step), so it was reverted.

The second path was verdict_head into notice_send_port in the resend and
credit unit, one of its worst paths out of context at a682a69 (8.77 to 9.50 ns
with the notice builder's own), through the notice owner's choice of
destination and the 64-entry port table. The send now waits one
cycle in ``send_slot_pending`` while the port is read from the registered
destination, so a notice leaves one core cycle later. The notice builder
itself had two paths near the top: item_position through the item ring and the
word selector into the checksum terms, and body_bytes through its length
adders into the end compare. The lengths are now registered at the send, the
ring item is read a cycle ahead, the word and its term flags are registered
before the sums, and a flag set after the last body word zeroes the padding in
place of a compare with word_end. After the port change and the first two of
these steps (c775c06 for seeds 1 and 2, the same unit RTL at 7f5bb0d for seeds
3 to 5) the resend and credit unit gave 101.8, 104.9, 103.1, 109.9 and
96.3 MHz, and its worst path on seed 3 was still word_index into
udp_term_held (9.70 ns). The last two steps were made for that path.

In the host registers, destination_write and assign_write went through the
valid flag RAM into the enables of ``zero_index`` and ``zero_mask``. The fill
now starts a cycle after the write from a registered ``zero_start``, and the
entry sequencer waits for it. The host_regs unit testbench did not see the
sequencer reading before the fill, because the table starts at zero. It now
writes word 3 alone over an entry with old words after a core reset, and that
check fails (1 of 143) with the sequencer's wait taken out.

Each figure is ``flow/ooc.sh`` as ``flow/ooc_all.sh`` runs it, with seeds 1 to
5, fmax in MHz. Before is 72c85f1. After is b244b5d for the notice builder and
the resend and credit unit, and the same RTL of the other two units at c775c06
(link_logic) and 7f5bb0d (host_regs).

===================  ======  =====  =====  =====  =====  =====  =====
Unit, clock          Run     1      2      3      4      5      mean
===================  ======  =====  =====  =====  =====  =====  =====
link_logic sclk      before  129.1  128.0  125.9  141.5  137.9  132.5
link_logic sclk      after   141.2  134.0  137.8  132.7  137.9  136.7
link_logic core_clk  before  148.2  150.3  153.3  153.6  147.6  150.6
link_logic core_clk  after   151.0  150.5  151.2  148.8  147.6  149.8
notice_builder       before  120.4  123.5  124.1  113.6  114.7  119.3
notice_builder       after   136.0  137.5  132.2  138.0  137.3  136.2
resend_credit        before  106.2  106.6  107.9  102.6  98.1   104.3
resend_credit        after   111.4  112.7  113.8  110.0  108.9  111.4
host_regs            before  113.5  106.1  113.6  121.0  124.7  115.8
host_regs            after   131.0  129.6  124.1  137.4  130.2  130.5
===================  ======  =====  =====  =====  =====  =====  =====

Out of context the link parser was never the worst sclk path, before or
after. The worst paths are in the gearbox and the eye search on every seed,
so these runs cannot show the gain on the routed path. The notice builder's
worst path is now word_index through the word selector into word_held on every
seed (7.25 to 7.56 ns). Inside the resend and credit unit it is the worst path
only on seed 3 (8.79 ns, into the frame's assembly register). On the other
seeds the worst paths are record_port into fetch_out (seeds 2 and 4),
route_memory into cursor_state (seed 1) and the credit engine's change into
flag_deferred (seed 5), so there the notice paths are at most 8.87 to
9.18 ns. Seed 5 of the resend and credit unit failed before (98.1 MHz, on the
drain's scan_port into armed) and meets after.
The host registers' worst path is no longer the write side on seeds 1 and 4
(a write address into the port registers' enables and the table EBR output),
and on seeds 2, 3 and 5 it ends at table_read_valid or zero_start, a single
register each. LUT cells and FF went from 952 and 755 to 957 and 757 in
link_logic, from 1,850 and 1,077 to 1,853 and 1,174 in the notice builder,
from 14,927 and 6,749 to 14,988 and 6,842 in the resend and credit unit, and
from 2,639 and 2,187 to 2,650 and 2,198 in the host registers.

``make lint``, the unit testbenches of the link receiver, the notice builder,
the host registers and the resend and credit unit, and the top-level tests
smoke, resets, status, sram_reset, outage, first_cycle and resend passed at
b244b5d. The link receiver's testbench also passed on seeds 2 and 3 at
fb03e9d, and it fails (core reset: traffic after the reset not delivered)
when the parser's copy is fed from the link reset alone. The planted faults
(``tools/mutants.py run``) are all still caught at b244b5d. ``make synth`` of
the whole design gives 56,964 LUT4 with carries (68.1%), 46,409 FF and 196
DP16KD at b244b5d, against 56,900, 46,273 and 196 at 72c85f1. No routed run of the
complete design was made, so whether link_sclk[1] now closes on seed 5 is not
known, and the crossing check was not run. The full-rate runs were not made.

Port-side paths
---------------

Routed runs of the complete design at 0b6c57c failed on two port-side paths.
On HeAP seeds 6 and 1 the core-domain view of port 4's tx reset, a register in
the clock and reset unit, took 3.2 to 3.6 ns of wire to the scheduler and then
went through the port's in_reset into the service choice (13.09 ns, to the
port claims) or into the enables of the input buffer (14.01 ns, failed). On
static seed 5 rgmii_rxc[4] reached 116.09 of 125 MHz on a chain of eight LUTs
from the receiver's line register to its control port check (udp_fail[8],
``byte_pair != control_udp_port``). Yosys had named the nets of that chain
after line_above_limit, which is not on it::

  Source g_port[4].mac.receiver.line_byte_TRELLIS_FF_Q_6.Q
  Net g_port[4].mac.receiver.byte_pair[7] (121,44) -> (90,44)
  ...
  Sink ..._TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.DI   (udp_fail[8])
  2.12 ns logic, 6.49 ns routing

Each scheduler port now acts on its tx port reset through its drain register,
a cycle after port_reset, and only direct_room still takes port_reset
directly. The receiver compares the preamble, SFD and both control port bytes
as they enter the line register, as it already did for the length bytes.

The units were timed with ``flow/ooc.sh`` as ``flow/ooc_all.sh`` sets them
up, the scheduler with ``RESET_COPIES`` 1 as evb_top builds it, before on
4481f1c and after on b85f026. LUT levels were counted on the synthesized
netlists, from the tx reset net (the scheduler's port_reset input out of
context) to every register it reaches, and for the deepest LUT chain into a
receiver register. The whole design was synthesized with ``make synth`` at
b85f026 and compared with the netlist of 0b6c57c.

=====================================  =====================  =====================
Figure                                 before                 after
=====================================  =====================  =====================
port_scheduler fmax, seeds 1 to 5      131.0, 134.5, 129.1,   122.2, 131.2, 114.7,
(target 100 MHz)                       126.2, 124.1           114.4, 123.9
port_scheduler LUT cells, FF           2,760, 1,543           2,759, 1,543
gige_mac rx fmax, seeds 1 and 2        201.1, 202.5           211.0, 223.9
(target 166 MHz)
gige_mac core and tx fmax, seed 1      137.6, 197.1           138.0, 200.6
gige_mac LUT cells, FF                 1,918, 1,637           1,927, 1,641
tx reset to registers, out of context  1,379 cells, up to 8   72 cells, 1 LUT
                                       LUTs
tx reset to registers, whole design    1,595 cells, up to 8   114 cells, 72 of them
                                       LUTs                   in the scheduler at 1
                                                              LUT, 42 in the egress
                                                              drain at 2 to 4
deepest chain into a receiver          6 to 8 LUTs            5 LUTs
register, whole design, six ports
=====================================  =====================  =====================

Every run meets its target. The scheduler is slower out of context after the
change (mean 121.3 against 129.0 MHz), although the reset no longer reaches
its logic. Its worst path is the same as before, from the service entry's read
index through a port's use_service and load to the service take and the
reports and claims, eight LUTs on both netlists. The difference is Yosys's
mapping of the input buffer's enables, which came out one LUT deeper (six) on
the new netlist, so that 500 registers are six LUTs deep against 194 before.
The MAC receiver's chain depth out of context was five LUTs both before and
after, so its gain shows only in the whole design.

No routed run of the complete design was made with these changes, so whether
core_clk and rgmii_rxc[4] now close on HeAP seeds 1 and 6 and static seed 5
is not known. The unit testbenches of both units, ``make lint`` and the
top-level tests smoke, resets, first_cycle, egress, resend, deferral, dr4 and
credit passed at b85f026. The full-rate runs were not made.

Host table write and register reads
-----------------------------------

Two core_clk paths of the routed design at 0b6c57c started in the host
registers. On static seed 5 (14.59 ns, failing) the table bus ran from
host.assign_kind across the die (4.59 ns of wire) into the egress drain's
table_update, then another 3.50 ns of wire and six LUT levels through the
bound-port RAM into the route-differs flags. On HeAP seed 5 (13.10 ns, met by
0.2 ns) read_address drove the read decode and selection straight into
read_data, after 4.81 ns of wire.

We fixed both at the source. The egress drain registers the table write next
to its readers (1e26166), so moving shows a write in the second cycle after it,
as direct_allowed already did. It also registers the route compare and writes
the flag a cycle later, with moving taking busy a cycle late to match
(a682a69), so the bound-port read and the 64-way flag decoder are in different
cycles. The host registers decode read_address into a one-hot live select, a
table address and the region flags a cycle ahead (61895fc), and take the table
EBR's word into a register before read_data (4b22174). Live reads keep their
latency. Table reads take two cycles more and counter reads one, so the worst
bus latency is 8 core cycles (11 from the SCK edge, which doc/interface.rst now
states), well inside the 24 core cycles before the first register is
launched.

Each figure is ``flow/ooc.sh`` as ``flow/ooc_all.sh`` runs it (clock target
100 MHz, ``RESET_COPIES`` 0), on seeds 1 to 5, fmax in MHz.

==============  ==========================  =====  =====  =====  =====  =====  =====
Unit            Commit                      1      2      3      4      5      mean
==============  ==========================  =====  =====  =====  =====  =====  =====
host_regs       4481f1c, before             108.9  119.3  116.1  116.3  111.3  114.4
host_regs       4e3ec12, read decode        116.3  113.4  117.3  120.4  113.0  116.1
host_regs       4b22174, table word held    115.5  123.9  116.9  119.4  117.1  118.6
resend_credit   4481f1c, before             108.6  103.7  102.5  105.0  104.9  105.0
resend_credit   4e3ec12, table write held   109.6  109.6  110.8  108.4  110.0  109.7
resend_credit   a682a69, compare held       109.7  109.8  105.2  107.2  114.0  109.2
==============  ==========================  =====  =====  =====  =====  =====  =====

Before, the resend and credit unit's worst path was the drain's route write
(fresh_handed or the cursor's served_destination) through the bound-port RAM
into differs on all five seeds, at 9.21 to 9.76 ns. With the table write held
it stays there on seeds 2, 3 and 5 (9.03 to 9.12 ns). With the compare held
the drain is no longer the worst path on any seed; the notice builder
(word_index or item_position into udp_term_held) and verdict_head into
notice_send_port are, at 8.77 to 9.50 ns. The host registers' worst path was
the table EBR output into read_data on seeds 2 to 4 (8.38 to 8.61 ns, of which
4.85 ns is the EBR's clock to output). It is now on every seed the write side,
destination_write or assign_write through the valid flags into the zero fill
(zero_index, zero_mask), at 8.07 to 8.66 ns. LUT cells went from 2,642 to
2,615 and FF from 2,113 to 2,172 in the host registers, and from 14,231 to
14,244 and 6,411 to 6,493 in the resend and credit unit.

Out of context the table bus and the other unit inputs are not timed, so
these runs cannot show the gain on the two routed paths. No routed run of the
complete design was made at these commits.

Resend and credit unit, second area pass
----------------------------------------

The resend and credit unit was synthesized and placed alone with
``flow/ooc.sh resend_credit`` (all of rtl/, clock 100 MHz, seed 1) on 8423e85
and after each step. LUTs are counted as ``tools/unit_utilization.py`` counts
them, LUT4 plus two per CCU2C and four per TRELLIS_DPR16X4, from the unit's own
synthesis. FF and fmax are nextpnr's.

=============================================  ======  =====  ===  =========
Step                                           LUTs    FF     EBR  fmax, MHz
=============================================  ======  =====  ===  =========
8423e85, before                                13,992  7,058  13   97.7
748fa10, egress drain routes in RAM            13,270  6,806  13   106.8
c153f61, intake room read from a RAM copy      13,010  6,420  13   106.4
9a1bb55, fetch route held, fresh_first early   13,023  6,411  13   108.6
=============================================  ======  =====  ===  =========

On seed 2 the unit reached 102.3 MHz before and 103.7 MHz after. In the whole
design (``make synth`` at 9a1bb55, ``tools/unit_utilization.py``) the unit is
12,561 LUTs and the design 58,981, against 13,635 and 60,025 at f69732b,
which has the same RTL as 8423e85. The top-level tests (``tb/top/run.sh``, 20
tests), the unit testbenches of the unit and the intake and three random runs
of the unit testbench (``RANDOM_EVENTS=300``, seeds 1 to 3) pass at 9a1bb55.
No full-device placement was run, so the effect on the fill and the routing of
the device is not known yet.

The starting point missed the 100 MHz target on seed 1, on a path from the
fresh report through the first-frame compare into the read address of the
newest-ESN RAM and on to release_esn (10.24 ns). The same RTL was recorded at
102.7 MHz when it was merged (f69732b). We did not find out why the two runs
differ. The path is now 9.2 ns, from the drain's route write address through
the bound-port RAM to the differs flags.

Synthesized alone, the sub-blocks were at 8423e85: credit engine 1,513 LUTs,
notice builder 1,683, control intake 1,440 (1,173 after c153f61) and egress
drain 1,503 (1,248 after 9a1bb55). The rest, about 7,850, is resend_credit.sv
itself. To find where that goes, copies of the unit at c153f61 were
synthesized with one feature removed. Without the destinations' turns at the
cursor (served and round_open) the unit is 824 LUTs smaller, without the three
searches of the framer records (issue_outstanding, cursor_in_flight,
complete_others) 392 smaller, and without the same_port flags 237 smaller. The
three queue flag vectors (queued, draining, new_pending) with their decoders
take about 540 LUTs. None of these was changed, since each needs either a
different turn rule or a new structure for its readers, and the unit is still
about 2.9 times the requirement's estimate.

After the reset trim and the credit engine's pipeline
-----------------------------------------------------

These figures come from ``flow/ooc.sh`` run unit by unit on the trees that
were merged into main at 54b55a0 and 09db0ae, before the merge, with the
units built as evb_top builds them (``RESET_COPIES`` 1). They are not a
``make ooc`` run of main.

=================  ======================  ======================  ===========
Unit               before, MHz             after, MHz              target
=================  ======================  ======================  ===========
resend_credit      92.9, 98.4 (seeds 1,    113.5, 109.6 (seeds 1,  100
                   2; 15c54e7)             2; c75290d)
event_merger       113.5 (113.1 to 113.8)  123.0 (117.3 to 126.4)  100
port_scheduler     128.6 (123.1 to 133.4)  131.5 (129.1 to 134.5)  100
store_ctrl core    113.6 (110.4 to 118.1)  116.4 (111.9 to 122.4)  100
store_ctrl sram    199.4 (192.3 to 205.4)  193.9 (182.7 to 210.1)  177
packet_index       104.5 (103.3 to 105.8)  105.6 (103.0 to 112.1)  100
resend_framer      111.4 (108.2 to 113.8)  110.3 (104.6 to 114.1)  100
fresh_segmenter    124.7 (119.6 to 127.9)  122.2 (119.0 to 125.3)  100
host_regs          116.7 (115.3 to 118.8)  112.1 (106.9 to 117.6)  100
=================  ======================  ======================  ===========

Other units are given as a mean with the range over seeds 1 to 3 (merger,
scheduler, store) or 1 to 5 (the rest), before on 15c54e7 and after on
50f4b7a. Every unit meets its target on every seed run. The resend and credit
unit's worst path at 15c54e7 was not the credit engine's read-modify-write but
the drain scan (seed 1) and the retry head (seed 2). The engine now reads its
counts a cycle after choosing the operation, writes them back the cycle after
and forwards them to the next operation on the same destination, and the
drain scan, retry head and turn marks are registered. Its worst paths are now
enabled to turn_vector to round_open (seed 1) and a fetch_packets compare into
the record request RAM (seed 2). The unit grew to 17,622 LUT cells and 6,736
FF in the out-of-context run.

Run at 8d0bf65
--------------

``make ooc`` (``flow/ooc_all.sh``) was run again on commit 8d0bf65, with the
block RAMs tiled as DP16KD cells with their output register (synthesis reads the
design with ``BLOCK_RAM_DP16KD``) and the resend and credit unit, with its
control intake and notice builder, timed as one unit. Settings are as below,
seed 1.

=================  ===========================  =========  ======  ====  =========  =======
Unit               fmax (target)                LUT cells  FF      EBR   LUTs       EBR
                                                                         estimated  estimated
=================  ===========================  =========  ======  ====  =========  =======
link_logic         sclk 136.4 (100),            948        755     4     900        2
                   core 153.0 (100)
event_merger       119.2 (100)                  4,883      1,942   24    4,500      24
fresh_segmenter    127.9 (100)                  2,778      2,141   4     2,800      4
store_ctrl         core 110.4 (100),            2,213      3,206   11    4,000      12
                   sram 205.4 (177)
packet_index       105.3 (100)                  3,468      1,655   22    3,500      20
resend_framer      137.0 (100)                  2,298      2,151   4     2,800      4
resend_credit      **99.6 (100), failed**       14,022     5,785   11    4,500      10
port_scheduler     118.1 (100)                  2,771      1,511   24    2,500      8
host_regs          115.9 (100)                  2,634      2,113   2     2,500      2
gige_mac           core 137.5 (100),            1,846      1,495   4     2,200      4
                   tx 207.5 (166), rx 203.1
                   (166)
=================  ===========================  =========  ======  ====  =========  =======

Every unit but the resend and credit unit meets its target. That unit misses by
0.4 MHz. Its worst paths are in the credit engine (the read-modify-write of its
counts in distributed RAM), after the intake and notice builder were pipelined.
Its LUT cells are three times the requirement's estimate, which includes 527
distributed-RAM cells for the per-destination counts and 64-way selections of
per-destination flags. The index's two extra EBRs are its copy of the entry
destinations, read at the tail slot. With 16 link receivers and six MACs the
units come to 61,311 LUT cells, which is more than the synthesized design
(53,518 LUT4 and carries at 251a143), because nextpnr's cell count includes
carry and RAM cells.

Run at ab3e034
--------------

``make ooc`` (``flow/ooc_all.sh``) was run on commit ab3e034. Each unit was
synthesized alone with ``synth_ecp5 -nowidelut`` and placed and routed with
nextpnr-ecp5 0.11.1 ``--out-of-context --placer static --seed 1`` against
targets a third above its clocks. The store controller was timed with its I/O
cells replaced by plain registers (``IO_CELLS=0``), and the MAC with fabric
stand-ins for its DDR cells and delays, because nextpnr places I/O logic only
on a constrained pin. clock_reset was not timed alone, since its PLLs and edge
clocks need their pins too; its placement is covered by runs/io_check.rst.

=================  ===========================  =========  ======  ====  =========  =======
Unit               fmax (target)                LUT cells  FF      EBR   LUTs       EBR
                                                                         estimated  estimated
=================  ===========================  =========  ======  ====  =========  =======
link_logic         sclk 136.4 (100),            948        755     4     900        2
                   core 153.0 (100)
event_merger       118.3 (100)                  4,877      1,935   24    4,500      24
fresh_segmenter    125.7 (100)                  2,752      2,335   4     2,800      4
store_ctrl         core 111.5 (100),            2,203      3,143   11    4,000      12
                   sram 201.5 (177)
packet_index       100.9 (100)                  3,401      1,692   19    3,500      20
resend_framer      137.0 (100)                  2,298      2,151   4     2,800      4
port_scheduler     137.3 (100)                  1,619      1,335   24    2,500      8
host_regs          116.3 (100)                  2,489      2,135   2     2,500      2
gige_mac           core 132.8 (100),            1,857      1,426   4     2,200      4
                   tx 186.0 (166), rx 203.8
                   (166)
=================  ===========================  =========  ======  ====  =========  =======

LUT cells are nextpnr's TRELLIS_COMB count, which includes carry and
distributed-RAM cells. The link receiver's EBR count is 4 because its FIFO is
1,024 x 72, and the scheduler's 24 because its direct queues are 512 x 128 per
port; both sizes come from the second review of the plan. The merger and the
link receiver are above the requirement's estimates. The estimates are kept as
they are, and so is the design.

With 16 link receivers and six MACs the units come to 45,949 LUT cells. The
resend and credit unit (estimated at 4,500) is not written yet.

Every unit meets its target on this seed. The packet index has the least
margin: on seed 2 it reached 98.9 MHz, on a path from its entry RAM output
(5.05 ns clock to output) through the tail entry's destination to the mark
RAM. That seed was run by hand during its design, not by ``make ooc``.
