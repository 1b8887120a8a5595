# Top-level testbench

The testbench drives the pins of `evb_top` and checks what comes out against the reference model
in `tb/model/evb_model_pkg.sv`. Sixteen link sources send 8b/10b fragments at four bits per detector
clock cycle, each with its own phase and, in the drift test, a slow wander. Six RGMII PHY models run
their own receive clocks with ppm offsets, collect every transmitted frame and hand it to the
destination models, which compare each byte with the model and verify the FCS, both checksums and
the per-destination order. A pair of 2M x 36 NoBL SRAM models keeps every word written, so that at
the end of a test each frame is checked in the store with its descriptor and SECDED bits. A QSPI host
loads the configuration and reads counters and status, and the trigger issues events only while
throttle is low.

The model predicts events from the fragments each link sends: merge order, the links present,
timed out and bad, the ESN, the destination from the active bank of the assign table (through its
position map when the bank is weighted), the frames with their headers
and sequence numbers, and the stored image of each frame at its address in the store ring.

## Destination models

Every enabled destination answers through the PHY of its port, as a node of the builder would.
It keeps what it received and tells a fresh frame from a resend. A fresh frame must be the next one
of the destination in event order, and a resend must be a copy of a frame that was already on the
wire (or lost by a port reset), bit-identical to the model and to the first copy.

A destination finds its gaps from a packet index that jumps within an event, from the rest of an
event it left early, and from the previous ESN field, which names a whole event that never arrived.
Such an event is asked for its packet 0 first, since its packet count is not known, and the resent
packet then gives the count and the ESN before it. Every 10 us a destination sends what it has
found as a gap report of up to 16 ranges, then a release (a cumulative mark over the leading events
that are complete, and single ESNs for complete events past it) and, if the test gives it a room, a
credit limit of the frames sent to it so far plus that room. A range that gets neither a frame nor
a refusal is asked again after 300 us, and one refused as unwritten after 20 us. Any other refusal
makes it give up on the packets, as if received.

A test can make a destination throw away chosen frames or every frame on first arrival, send each
of its messages twice, send an older limit or mark after a newer one, stay silent, or send a
message with the previous run epoch. Refusal and status notices are checked byte by byte (the
Ethernet, IPv4 and UDP headers with both checksums, our data UDP port as the source, the table
UDP port and the run epoch) and recorded for the test.

A destination can also send a whole-event request (type 0x04) of up to 16 ESNs, or a malformed one
with 0 or 17, which the tests of the field upgrade use instead of their gap reports. Its resent
frames go through the same check as any resend, so each is compared with the model and with the
CRC of the copy first sent, and the test then counts the copies of every packet of the event. A
refused ESN must come back as a refusal item with first packet 0, last packet 0xFFFF (the last
packet sent for a store-lost event) and the expected reason, and the destination gives up the
packets it has not received, as for a refused gap range.

## Invariants

These hold on every run, whatever the test:

| Invariant | How it is checked |
|---|---|
| A packet stays in the store until released | A write into the region of an older event that its destination has not released, or that the index tail has not passed, is an error. The SRAM model reports every write. |
| A resend is bit-identical | Every resent frame against the model and against the CRC of the first copy. |
| Credits are never exceeded | Fresh frames of a destination in this run never exceed the highest limit it sent in this run's epoch. |
| Per-destination event order | Fresh frames of a destination arrive in model order, across deferral and port moves. |
| Throttle before the high-water mark | From the fourth core cycle with STORE_USED or INDEX_USED at its throttle level, or DEFERRED_EVENTS at THROTTLE_DEFERRED, `trigger_throttle` must be high. |

Three design assumptions are checked inside the design on every run as well. The egress drain
holds a fetch's route write for a cycle when a fresh frame is handed with it, so no fresh frame
may be handed in the cycle after; the credit engine's sent FIFO of 16 entries must never
hold more than the 13 derived in credit_engine.sv; and the store's acknowledgements readable
at the core must never outnumber the slots in its pending list, outside an SRAM-side reset and
its recovery, since an acknowledgement ahead of its slot would pop an older packet's slot. The tests of this bench reach a depth of one,
so the second check has little load here. The resend and credit unit's own sent FIFO bench
(`tb/unit/resend_credit/tb_sent_fifo.sv`) drives the FIFO through the real port scheduler at its
fastest and reaches 3. Why 13 is out of reach is worked out in `runs/sent_fifo_73ae700.rst`.

## Unknown outputs

`output_check.sv` samples every output pin of `evb_top` in the clock domain that drives it, from
the eighth cycle after that domain's reset is released until it is asserted again, and fails the
test on any X or Z. The transmit pins of a port follow its MAC's own transmit reset, which a core
reset also asserts. The reset copies put the output registers of the design at most four cycles
behind their domain reset (the SRAM pins), so eight cycles leave a margin. Pins that change on both clock edges (the RGMII transmit
pins and the forwarded SRAM clocks) are sampled 1 ns after each edge, the core outputs in the
middle of the cycle.

| Domain | Always known | Known only while enabled |
|---|---|---|
| core | `trigger_throttle`, `trigger_out_of_step`, `mdc`, `phy_reset_n`, `host_interrupt_n`, `led`, `test_point`, the MDIO and QSPI output enables | `mdio` and each `qspi_io` bit while the design drives it |
| tx, per port | `rgmii_txc`, `rgmii_tx_ctl` | `rgmii_txd` while TX_EN is high |
| sram | `sram_a`, `sram_ce_n`, `sram_we_n`, `sram_adv_ld`, `sram_oe_n`, `sram_cen_n`, `sram_clk`, `sram_bw_n`, the output enables of the 72 data pins | each `sram_dq` bit while the design drives it |

There is no output in a link domain, since both trigger pairs are driven from the core. The
enables are read inside the design (`mdio_oe`, `qspi_oe` and each data pin's tristate register).
At the end of the test the check prints its sample counts, and a domain without a sample fails,
so a reset that never settles cannot pass unseen. In Verilator the check runs too, but a
two-state model has no X or Z to find, so only the Icarus run shows anything.

`tb/top/run_unknown_output.sh` shows the check failing. It runs smoke in Icarus with
`+unknown_output=NAME`, which forces one pin to X for 200 ns once every domain is sampled and ends
the test there. Each of `trigger_throttle`, `rgmii_tx_ctl` (port 2) and `sram_ce_n` must fail on
that pin and nothing else, and the same run with `none` must pass. Icarus connects the port
straight to the testbench net, so the forced value is also seen inside the design (`led[1]`
follows a forced `trigger_throttle`).

## Running

`tb/top/run.sh [TEST...]` builds with Verilator into `$TB_BUILD` (default `build/tb/`) and runs the
tests `TB_JOBS` at a time (4 by default). Each test prints `N passed, N failed` as its last line and
exits non-zero on a failure, on a time-out or when nothing was checked. `--icarus` builds the same
sources with Icarus for a four-state run (smoke takes about 5 minutes there, against under
a minute in Verilator, see Icarus below), `--plusarg +ARG` adds a plusarg to every test, and `--selftest` runs the testbench against a stand-in
`evb_top` (`tb/top/selftest/`) that answers from the model, then once with corrupted answers, which
must fail. The stand-in has no resend and credit unit, so only the older tests make sense against
it. `--rand-init [--seed N]...` builds a Verilator model whose registers and memories start at
random values (`--x-initial unique`) in its own folder and runs each test once per seed
(`make randinit` runs smoke on seeds 1 to 3, about six minutes). Before the fixes of the random-start
model it failed on stray ARP replies, a one-byte frame and extra link fragment counts. The per-test
plusargs (time-outs) are in `tests/cases/top/`.

| Test | What it does |
|---|---|
| model | known answers for CRC-32, checksums, 8b/10b and SECDED (`tb/model/model_check.sv`) |
| smoke | ten short events over eight destinations and six ports, a partial register write, ARP |
| drift | link phase drift, PHY clocks at up to 100 ppm, uneven event spacing, ARP on every port |
| errors | CRC and code errors, a late fragment past a 10 us fragment timeout, a link that skips an event |
| largest | two events of 16 x 2,048 bytes back to back at line rate, both in the store within 100 us |
| wrap | event numbers and ESN across 2^32, event 0 at one link head while 0xFFFFFFFF is at the others |
| resets | receive reset of a port in mid-frame, transmit reset in mid-traffic, full reset, left link reset |
| mtu576 | MTU 576 with an event of exactly three chunks, then a change of MTU between events |
| resend | dropped packets, event tails and a whole event recovered by gap reports, refusals unknown, released and unwritten |
| release | marks and singles, the index held at its throttle level, INDEX_USED and STORE_USED back to 0 |
| credit | a destination on a limit of two frames plus two, another without credit for 150 us while the rest go on |
| deferral | eleven destinations on port 0, every event in the store at once, sent in order as the port catches up |
| status | every credited frame of a destination lost, a status notice naming the oldest event after 1 ms |
| sram_reset | CONTROL bit 4 during writes (store-lost refusals) and during resend reads (reads issued again) |
| outage | detector clock stopped for 60 us while resends and releases go on, realignment and resume |
| dr4 | a 16-range report from A, then a one-packet report from B on the same port: B within 100 us |
| epoch | core reset, then the old run's mark and limit replayed with the old epoch |
| disable | a destination disabled while it holds events, its messages dropped, a write of port 6 refused |
| egress | a destination moved from port 1 to port 4 while port 1 still holds its frames |
| first_cycle | every domain reset alone with an access in its first cycle afterwards (below) |
| backlog | events with deferred frames at THROTTLE_DEFERRED raise the throttle, held until every cursor has caught up |
| weighted | bank 1 of period 32 over more than two patterns and bank 0 of period 9, switches between events in mid-traffic, every table write outcome |
| weighted_reset | a core reset after weighted loads of both banks, then a release 1.0 load (U-2), and a switch asked in the first core cycle after a core reset |
| whole | whole-event requests for a sent, a thrown-away and a partly sent event, refusals as released, unknown and unwritten, dropped messages |
| whole_sram | a request looked up during an SRAM-side reset, one in the first core cycle after it, and a store-lost event refused |
| u3_mtu1500, u3_mtu576 | the largest events at full fresh load: a whole-event request for E, then a gap report for E + 1, each answered within 100 us (U-3) |
| outage_aligned | detector clock stopped for about 25 us with every link aligned and no traffic, LINK_ALIGNED polled against the link side resets until the links realign |
| outage_core_reset | a full reset 3 to 8 us into each of 16 detector clock outages, one per count of the clock monitor's divider, with trigger_out_of_step, test_point[0], COUNTER 117 and OUTAGE_CYCLES watched |
| rxc_core_reset | the RXC of port 2, then of ports 0, 3 and 5, stopped at each of 16 divider counts before a full reset, the rx clock present bits watched |
| detector_late | power-up with no detector clock, both link sides in reset and nothing aligned, then the first alignment (run it under `--rand-init`) |

## Field upgrade tests

The 20 tests above are those of release 1.0, unchanged apart from the VERSION value that smoke
reads, so they show that a host and destinations written for release 1.0 see no change. The
model assigns from bank 0 exactly as before unless a test loads the banks through their own
registers. It builds the position map earliest deadline first and checks itself once against
the example of the specification (weights 3, 1 and 1 give 0, 0, 1, 0, 2).

Every table write is followed by reads of REFUSED_WRITE and of the entry or length, against the
outcome that the model expects: a weight that changes is refused in the active bank and, while a
switch is pending, in the standby bank, a length is refused in the weighted active bank and in the
pending standby bank, destinations are always taken, and weights of 0 and 20 read back as 1 and 16.
TABLE_CONTROL, SWITCH_ESN and TABLE_SWITCHES are checked after each step.

The model takes a switch at an event that the test names, so a test asks for a switch only
between two events that are far enough apart: 20 us after the earlier one is issued, which is
after its decision, and 60 us before the later one. TABLE_CONTROL must then read pending with the
map complete before the later event is issued. The merger's unit test covers a switch that meets
a decision cycle by cycle. The switch in the first core cycle after a core reset is a TABLE_CONTROL
write that starts with CS_N falling in that cycle, as in first_cycle. Bank 1 needs no map then,
so the switch waits for the first decision, and every event of the next run goes to bank 1.

whole_sram times its requests from two design signals, the whole-event item leaving the control
intake (`credit.item`) and the store's read handshake. The first request is sent when the sram
reset starts, must be looked up inside it, and its store read must be waiting when the reset ends.
For the first cycle after the reset, the test sends requests timed from the length of the first
reset and the intake's delay of the first request, correcting the timing after a miss, up to four
times, since the crossing from the receive clock moves the delay by a cycle. Every request is
answered once whichever cycle it met. The largest event is written across the first reset, so it
is store-lost. Its deferred packets are passed over unsent and count as sent, and a request for it
must be refused with 0x03 for packets 0 to 22.

The U-3 tests send 11 events of 16 x 2,048 bytes back to back on a table of one destination per
port. Destination 0 throws away its first event E and packet 3 of its next one. Once it has packet
4 it sends the whole-event request for E and, 1 us later, the gap report. The latency is measured
at the PHY pins from the end of each message to the first preamble bit of its first resent frame,
while fresh events are still arriving.

| Test | Message | First resent byte after the message |
|---|---|---|
| u3_mtu1500 | whole-event request, 23 packets | 24.0 us |
| u3_mtu1500 | gap report behind it | 46.8 us |
| u3_mtu576 | whole-event request, 65 packets | 13.9 us |
| u3_mtu576 | gap report behind it | 26.6 us |

The six tests take about 3 to 6 minutes each in Verilator (whole_sram 164 s, whole 193 s, weighted
213 s, weighted_reset 253 s, u3_mtu1500 254 s, u3_mtu576 263 s), against 41 to 266 s for those
of release 1.0. In CI of ef32b3f the whole list of 30 tests and 14 scenarios, build included, took 1,832 s
eight at a time, beside full-device runs.

## Link state across outages and core resets

The last four tests of the table check what the host and the trigger see of the links and the clock
monitors when a clock stops, with and without a core reset on top. The bench stops the detector
clock low after a chosen rising edge and restarts it on its normal grid. Each RXC passes through a
gate in tb_top that is closed and opened only while the PHY's own clock is low, so the design never
sees a short pulse. Both clocks have their rising edges counted from power-up, and since the clock
monitor's divide-by-16 counts the same edges, stopping after edges 0 to 15 modulo 16 leaves the
divider at each of its 16 counts once. The tests read the divider (`clocks.detector_monitor.divider`,
`clocks.g_rx[p].rx_monitor.divider`) to show that every count was reached.

LINK_ALIGNED is read right after STATUS, in pairs. If STATUS shows a side in reset, that side's
eight bits must read 0. Once a side has left reset, its links can align no earlier than one whole
eye search later, 128 taps of 16 + 32 sclk cycles or 81.9 us at the bench's settings (464 us with
the shipped 256 cycles a tap). So any LINK_ALIGNED read that ends less than that after the start of
the last STATUS read showing the side in reset must read 0 for the side as well. The polls run back
to back, a pair every 3.3 us.

Three signals are watched on every core cycle. trigger_out_of_step must stay high from the full
reset write until the links are aligned again. It may fall only after the start of the last
LINK_ALIGNED read that missed a link, and no earlier than the shortest eye search after the clock
returned. test_point[0] must stay low from the write until the first edge of the returning
detector clock. The rx clock present bits of STATUS (`rx_clock_present`, no pin shows them) must
stay low for every stopped port from the write until its RXC returns. A false present lasts the 32
core cycles of the monitor's time-out, too short for a register poll to find reliably.
COUNTER 117 and OUTAGE_CYCLES must read 0 after a full reset in an outage, both before and after
the clock returns, and the present bits must come back within 2 us of the return (1 us for an RXC).

outage_core_reset resets the core in 16 outages and waits for the links to realign after the
first and the last, so the out-of-step watch of the second spans 15 outages. detector_late holds
the detector clock off from time 0 (the bench checks `+test` before the first edge) and polls for
20 us before starting it. Its point is a random start, so it is run with `--rand-init`, where a
stale eye state can otherwise read as aligned.

| Test | What it measured | Time in Verilator |
|---|---|---|
| outage_aligned | sides out of reset 3.65 us after the clock returned, every link aligned 91.7 us after it | 66 s |
| outage_core_reset | trigger_out_of_step fell 87.4 us after the return, links seen aligned at 90.1 us, test_point[0] high 40 to 140 ns after the return | 162 s |
| rxc_core_reset | 32 full resets, counts 0 to 15 reached on ports 0, 2, 3 and 5, no present bit seen while stopped | 159 s |
| detector_late | LINK_ALIGNED 0000 in 7 reads without the clock, every link aligned 88.4 us after it started (seeds 1 to 3) | 36 s |

On e06840f, before the aligned flag was masked during a side reset and before the monitors
ignored their own reset, every one of them fails (detector_late under `--rand-init`). LINK_ALIGNED read ffff while STATUS showed
both sides in reset, since the eye's lock flag was reset synchronously and froze with sclk.
trigger_out_of_step fell during the outage after the full reset, taking the stale flags as
aligned. At the 8 divider counts with the toggle high, the monitor took the synchronizer's reset
value against its first sample as an edge, so test_point[0] and the rx clock present bits rose for
33 core cycles, and COUNTER 117 read 1 with OUTAGE_CYCLES counting. Under `--rand-init`
detector_late read 0600, 6210 and 5030 on seeds 1 to 3, and an outage was counted before the clock
had ever run on two of them.

## Icarus

`make icarus` runs first_cycle, sram_reset, resets and epoch in Icarus with the four-state check,
three at a time. The tests take 11 to 21 minutes each there (epoch, sram_reset, resets,
first_cycle), so the target needs about 25 minutes. Smoke runs there under `make fourstate`, and the other 14
tests have not been run in Icarus. Icarus 13 behaves differently from Verilator in three places
that the bench has to allow for:

- Processes forked with `join_none` from a loop all see one copy of a variable declared in the
  loop body, and a forked task reads its arguments only when its process first runs. So
  `start_agents` hands each destination agent its number through `agent_next` and waits until the
  agent has taken it. Every test checks at its end that each enabled destination had exactly one
  agent.
- `$realtime` inside a package function or class method returns simulation ticks (fs here)
  instead of ns, and Icarus prints "vpip_scope_from_handle called with object handle type=600".
  The model therefore gets the time as an argument from the modules (`check_frame`,
  `check_notice`, `release_taken`), and its other `$realtime` calls only print.
- A bus that nothing drives reads z in Icarus and 0 in Verilator. The resets test accepts either
  for the first read after a full reset, but only if that read started before the host registers
  left reset, when the QSPI slave ignores it.

## Gate-level run

`make gatesim` runs the smoke test on the synthesized netlist. flow/gatesim.ys reads the netlist
of `make synth` (`build/synth/evb_top.json`) and writes it as Verilog with evb_top's own ports, and
`tb/top/run.sh --gate-level` builds the testbench with that file in place of rtl/ and the define
`EVB_GATE_LEVEL`. The cell models are read where Yosys installed them (`yosys-config --datdir`):
LUT4, CCU2C, TRELLIS_FF and TRELLIS_DPR16X4 from `ecp5/common_sim.vh` and `ecp5/ccu2c_sim.vh`, and
the five tristate buffers that synthesis leaves for MDIO and QSPI from `simcells.v`. The PLLs, clock
dividers, delays, DDR registers, BB and the block RAM come from sim/ecp5/, whose DP16KD model also
covers the modes that Yosys's own block RAM mapping chooses (asynchronous reset, read before write).

Two things differ from the RTL build. Yosys's TRELLIS_IO model compares T with z, which Verilator
cannot build, so flow/gatesim.ys writes the 72 SRAM data buffers back as BB cells, the cell that
synthesis mapped them from. The netlist also keeps the shipped eye search of 256 cycles a tap
instead of the bench's 32, so the links align a few hundred microseconds later and the run sets
`+align_us=700` (`GATE_ALIGN_US`).

Registers start as the device leaves them after configuration. Each TRELLIS_FF starts at its set
or reset value, distributed RAM at its INITVAL, and block RAM at zero, which is the only INITVAL
that the netlist uses (the DP16KD model stops on any other).

The probes of the checks are taken from the names that Yosys keeps in the flattened netlist
(`core_clk`, `core_reset`, `\host.bus_reset`, `sram_reset_at_core`, `tx_reset_at_core`,
`\g_port[p].mac_rx_reset`, `link_reset`, `store_used`, `index_used`, `tail_esn` and the throttle
levels in `config_value`). A name that synthesis drops breaks the build, not a check. The store
write handshake (`store_valid`, `store_ready`) and the MAC handshakes (`tx_valid`, `tx_ready`)
lose their names, so `EVB_GATE_LEVEL` ties them low and turns off exactly these checks:

| Check | Tests | At gate level |
|---|---|---|
| no store write taken while the sram side is in reset | every test, at its end | NOT RUN line in the log |
| no MAC word taken while its port is in tx reset | every test, at its end | NOT RUN line in the log |
| a store write waiting when an sram reset ends, and the cycles to the first write | sram_reset, first_cycle | cannot pass, not run |
| the cycles to the first MAC word after a tx reset | first_cycle | cannot pass, not run |

Only smoke is run at gate level, and it uses neither of the last two. Every frame is still
compared with the model, and the store image, counters, invariants and throttle check are kept.
The build takes about 47 minutes on two cores, most of it in the C++ compiler, and smoke
then runs in under 5 minutes (654 us simulated).

`tools/gatesim_bad_lut.sh` then builds a copy of the netlist in which the LUT that drives bit 0 of
port 0's transmit byte has its INIT complemented, and passes only if smoke reports failed checks
on it.

## First cycle after a reset

The first_cycle test watches each reset inside the design and starts the access on the edge that
releases it, so the first cycle is hit by construction rather than by sweeping.

| Reset | Watched signal | Access |
|---|---|---|
| core and QSPI host | `unit_reset` copy of host_regs | CS_N falls in the first core cycle: a read of ID, then after another reset a write of MTU |
| rx port p | `g_port[p].mac_rx_reset` | the PHY starts an ARP request on the first RXC edge, which must be answered |
| tx port p | `tx_reset_at_core[p]` | traffic is queued, and we log the cycles to the first frame the MAC takes |
| sram | `sram_reset_at_core` | a fresh write must be waiting when the store accepts again, and we log the cycles |
| link side | `link_reset[side]` | a fragment starts on every link of the side at once, and must not reach an event |

For the tx and sram domains the design decides when it offers the next transfer, so the test
checks that one is waiting and logs how many cycles pass, instead of placing it itself. Events
written across the sram reset can be store-lost, and since no destination asks for them, their
store image is left out of the final store check. The fragments sent into a link reset are not
counted as received.

## Board assumptions

The PHYs run in RGMII-ID mode, so each delays its clock by 2 ns against the data in both
directions. The design's RXC reaches its IDDRX1F cells without delay in simulation, so each PHY
model adds 2.10 ns of clock insertion to the RXC it drives (the I/O timing budget's 3.0 ns less the
data's input buffer). `rgmii_receive_window.sv` checks setup and hold at the five IDDRX1F inputs of
each port against the budget's slow-corner figures, and the PHY model fails the test after any frame
that violated them or crossed no data edge. The check is not run at gate level, where the nets are
not named, nor against the stand-in, and both print a NOT RUN line. `tb/top/run_rx_window.sh`
shows it failing: it runs smoke on a copy of the tracked files with RX_DELAY_STEPS at 39, and passes
only if smoke fails on the window check and on nothing else. The low SRAM carries `sram_dq[31:0]` and check bits `[67:64]` on `sram_clk[0]`, the high
one `[63:32]` and `[71:68]` on `sram_clk[1]`, and `sram_bw_n[i]` enables data byte i with check bit i.
The SRAM samples address and control at edge n and write data at edge n + 2, and drives read data
3.0 ns after edge n + 1, held 1.3 ns past edge n + 2 (`+sram_read_late` moves it a cycle later).
Setup (1.5 ns) and hold (0.5 ns) violations at the SRAM pins fail the test. The FPGA's I/O cell
models have no delay, so the SRAM model adds the delays of the I/O timing budget: 3.15 ns on the
forwarded clock, 3.40 ns on address, control and write data, and 1.35 ns on read data back to the
DELAYG. Read data then reaches the input registers 19.75 ns after our edge 0 and changes at 25.55 ns,
around the capture at our third edge (22.5 ns). With no delays it would be gone 1.45 ns before it.

## Limits

Tests poll LINK_ALIGNED for the links after reset, with `+align_us` (120 us by default) as the
bound. The eye search is shortened to 32 cycles a tap. The testbench reads a few design signals by
hierarchical name (the reset copies, `store_valid`, `tx_valid`, the store and index levels, the
index tail, the clock monitors' dividers and `rx_clock_present`), so a renamed signal breaks the build rather than a check. The runs are short: the
full-rate cases of the design review (DR-1 at 100 kHz, DR-2 for 10 ms, DR-9) are shortened to a few
hundred microseconds, and a core reset is taken while resends and releases are in flight but no
fresh event is being built, because the model cannot predict which events a core reset cuts.

The release 1.0 protocol scenarios in `tests/cases/protocol/` are covered by tests of their
shapes: status (credit exhaustion), credit (deferred fetch against credit), resend (a gap before the
packet is sent), epoch (old epoch messages) and sram_reset (store-lost events leaving the index,
reads failed by the reset). The whole-event scenarios (`whole_*.txt`), and the release 1.0 ones
without a queue fill, a core reset or a read of a freed region, are replayed step by step by the
test `scenario_NAME`, which is not in the default list. Holding store acknowledgements or read
data has no counterpart at the pins, so the replay forces `ack_pop` of the store and
`read_data_ready` of the framer low. The stand-in and the netlist have neither, Icarus cannot force
a continuously assigned variable, and a scenario with a hold step fails in those builds.
