Design review
=============

The plan was broken with concrete cases before design work started, and it was
changed wherever a case failed. This page keeps the result: each fault with its
failing case, its severity, the fix or the reason for none, and the test or run
that covers it. A second pass over the changed plan added the cases S-1 to S-6,
writing the specification added DR-11 to DR-18, and the full-rate runs added
DR-19 to DR-21.

"Not run" means that the test does not exist or has not been run against the
design. The top-level tests named here are in tb/top and the full-rate runs in
tb/fullrate. The results are those of the top-level run of the CI check at 76ac96b (every
test passes) and of the full-rate runs of runs/fullrate_73f0823.rst,
runs/fullrate_15c54e7.rst, runs/fullrate_b84a27b.rst and
runs/fullrate_2cb8a8e.rst.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run, state
   * - DR-1
     - The segmenter worked in event order and stalled on a full port queue.
       With destinations 0 to 10 on port 0, events 0 to 10 arrive within 110 us
       but need 473 us of port 0 (11 x 5,376 bytes at 1 Gb/s), so fresh traffic
       falls to about 1 Gb/s.
     - high
     - Every frame goes to the store, and to its port's direct queue only if
       the queue has room, the destination has credit and no deferred frames.
       Otherwise it is deferred and fetched later, in order.
     - Full-rate dr1_mtu1500 and dr1_mtu576, clustered table, bimodal event
       sizes, no resends (runs/fullrate_15c54e7.rst): passed, every event
       delivered with no throttle, 3.72 Gb/s of fresh data, 68 and 71% of the
       frames deferred. With 1.2 Gb/s of resends beside it the clustered
       table is limited by the store port (DR-20). tb/top deferral (11
       destinations on one port, shortened): passed.
   * - DR-2
     - A destination without credit stopped the segmenter, so the 9 events
       that arrive after throttle had to fit in 4 KiB per link, which holds
       only fragments under 455 bytes.
     - high
     - The merger stalls only at the store and index levels, and the throttle
       margins (1 MiB, 64 entries) are in the store and index.
     - Full-rate 10 ms credit pauses of every destination
       (runs/fullrate_15c54e7.rst). pause_throttle, with THROTTLE_STORE at
       500,000 words: no link FIFO overflow, frames deferred and sent in
       order, throttle only from the store level, held until the cursors
       caught up, full rate back after it, every event delivered: passed.
       pause and pause_room8 at the reset level: no loss or overflow, but
       the throttle was not reached and 58 and 257 events were incomplete
       after a 10 ms drain: failed, and 63 and 256 when run again at
       3361a7a (runs/fullrate_3361a7a.rst). pause_throttle passed again on
       f69732b. tb/top credit (shortened): passed.
   * - DR-3
     - 16 fragments of 4,080 bytes fill a 512-word FIFO to 510 words, and link
       15 waits 3,577 cycles to be copied while 1,431 more bytes arrive.
     - high
     - Largest fragment 2,048 bytes, FIFO sized for it (design specification,
       section Link FIFO).
     - tb/top largest: passed, 948 checks, both events in the store within
       100 us of their last fragment.
   * - DR-4
     - With resends limited to a share of a port, a 16-range report from
       destination A put B's first resent frame 228 to 735 us after B's report.
     - high
     - Resend queues per destination. A port sends the first frame of the
       oldest new report before further resend frames, and resends may take the
       whole port.
     - tb/top dr4 (16-range report from A, then B 1 us later, load on the
       port): passed, B's first resent byte 38.2 us after its report.
       Full-rate runs at 73f0823: no report over 100 us, worst 69.2 us at MTU
       1500 and 79.0 us at 576 (runs/fullrate_73f0823.rst).
   * - DR-5
     - A per-event written flag refused a gap report for packet 0 of a
       9,000-byte event still being written 30 us later, or, set early, let a
       resend read an unwritten packet.
     - high
     - Each entry counts packets written. A range whose packets are written is
       served, and one that is not yet written is refused with 0x05 and asked
       again, so it is never read early.
     - tb/top resend: passed, 1,125 checks (refusals unknown, released and
       unwritten seen at the pins, resends bit-identical). gap_before_written
       replayed in tb/unit/resend_credit: passed.
   * - DR-6
     - A release mark near 2^32 released ESN 5 at once, an unused mark
       released everything after 2^31 events, stale marks and limits after a
       core reset released new events, and the merger took event 0 before
       0xFFFFFFFF.
     - high
     - Serial-number arithmetic everywhere, marks raised with the tail, and a
       run epoch in every frame and message, advanced at each core reset.
     - tb/top wrap, run and passed (207 checks, event numbers and ESN across
       2^32, 0xFFFFFFFF merged before 0). tb/top resets, run and passed (959
       checks, the run epoch advances on a core reset). tb/top epoch (core
       reset while destinations replay old marks and limits): passed, 453
       checks, no early release and no credit overrun. Marks across the ESN
       wrap pass the packet index unit testbench.
   * - DR-7
     - A link reset flushed a FIFO while a lane copied a fragment, and after
       the clock returned the links realigned at different times, so events
       lacked a link.
     - high
     - A link reset rolls back only the write side. The merger resumes every
       aligned link at the first common event number.
     - tb/top resets: passed. tb/top outage (detector clock stopped in
       mid-traffic, resends and releases during it, realignment, RESUME_EVENT
       and OUTAGE_CYCLES, no full reset): passed. Stopping the clock while a
       lane copies a fragment is not forced by construction.
   * - DR-8
     - An SRAM reset during a resend left three reads counted in flight and
       the framer waiting, so resends stopped and the tail froze.
     - high
     - Reads are tagged and failed on an SRAM reset, unacknowledged writes make
       their events store-lost, and refused ranges get a notice.
     - tb/top sram_reset (CONTROL bit 4 during writes and a resend read):
       passed, 999 checks, store-lost refusals and reissued reads seen. The
       framer's failed reads pass the store-read framer unit testbench.
   * - DR-9
     - The port budget used the average port. The fullest port of 64
       destinations carries 11, which leaves 1.52 Gb/s of resends in all at
       MTU 1500 and 1.09 Gb/s at MTU 576.
     - medium
     - Budget by the fullest port (design specification, section Ports).
     - Full-rate runs on the spread table at 8f9f37d
       (runs/fullrate_resend_8f9f37d.rst). dr9_mtu1500_even, with each
       port's share of the bytes its share of the destinations: full fresh
       load delivered, 1.52 Gb/s of resend payload, no throttle, every event
       complete, worst resend 72.8 us, passed. dr9_mtu1500 with random
       sizes: the same but 95.8% of the fresh data in the window, since port
       1 is offered more than its line, failed on that check.
       dr9_mtu576_room at 0.91 Gb/s of resends: passed. dr9_mtu576 at 1.5
       Gb/s needs 6.33 Gb/s on six 1 Gb/s ports: 63 events incomplete after
       2 ms, failed, and all complete after 3.7 ms (dr9_mtu576_drain). No
       run at 576 reached the throttle. Clustered table with resends:
       DR-20.
   * - DR-10
     - At 100 kHz a link has 300 symbols per event, all taken by fragment data
       at 240 Mb/s, so framing and commas did not fit.
     - medium
     - The 240 Mb/s includes framing, recorded as a contradiction. A K28.5 is
       required between fragments and a burst after the clock returns.
     - Full-rate dr10_outage (runs/fullrate_b84a27b.rst): 285-byte
       fragments on every link, line rate with one K28.5 between fragments,
       the detector clock stopped for 200 us while the lanes were copying.
       Resends and releases went on, the links realigned and the merger
       resumed at an event boundary, and every fragment after the resume was
       built: passed. tb/top outage at a lower load: passed.
   * - DR-11
     - Link 3 stops while the others carry 285-byte fragments at 100 kHz, line
       rate. Each timeout restarts when the next event reaches the heads, so
       three timeouts (DEAD_LINK 3) take 300 us. By 290 us a live link has
       received 29 fragments of 37 words and the merger has taken two, which
       needs 1,036 of 1,024 words, and every live link drops a fragment.
     - high
     - Closed. DEAD_LINK resets to 2, so a live link holds at most 6,768 of
       8,192 bytes (design specification, section Link FIFO).
     - Full-rate dr11_dead_link, link 3 sending only commas at line rate
       (runs/fullrate_b84a27b.rst): two timeouts, no overflow (live FIFO peak
       756 of 1,023 words), 120 events built without link 3, one resend over
       100 us (DR-21) at b84a27b, every check passed at 2cb8a8e
       (runs/fullrate_2cb8a8e.rst). With DEAD_LINK 3 the same case loses 30
       fragments, as this row predicts.
   * - DR-12
     - A mode-0 slave that changes on the falling edge, oversampled at 75 MHz,
       changes up to 98 ns after the rising edge, after the host samples at 80
       ns (12.5 MHz).
     - medium
     - We launch after the detected rising edge, between 26 and 58 ns after
       it. This is stated as an exception in the interface specification.
     - tb/unit/host_regs, run and passed. It reads over QSPI at 12.5 MHz with
       the host sampling at the rising edge, through zero-delay pins. The pin timing is in
       the I/O timing budget only.
   * - DR-13
     - DELAY_TAP n at 0x0030 + n overlapped PORT 4 (0x0030 to 0x0032) and
       PORT 5 (0x0034 to 0x0036), so writing a port address aliased a tap.
     - medium
     - Closed. DELAY_TAP moved to 0x0040 + n.
     - tb/unit/host_regs, run and passed. It reads back every register kind,
       the DELAY_TAP block included.
   * - DR-14
     - SRAM read data captured on the third SRAM clock edge misses hold by
       0.14 ns at the assumed fast corner.
     - high
     - A fixed DELAYG on every sram_dq input, taken in the IREG on the SRAM
       clock (CAPTURE_SHIFTED 0), rather than a shifted capture clock. From
       cdeb730 it is 53 steps, the centre of the window of 9 to 77 steps that
       the I/O timing budget derives from assumed SRAM, board, skew and delay
       step figures: 0.80 ns of setup at the slow corner and 0.79 ns of hold
       at the fast one (40 steps gave 1.23 and 0.56 ns).
     - tb/unit/sram_pins tb_sram_capture checks setup and hold at the 72
       capture registers at both corners: passes at 9, 53 and 77 steps, fails
       at 8 (hold) and 78 (setup) (runs/sram_pins_fixes.rst). nextpnr packed
       a DELAYG on bank 0 (run, passed).
   * - DR-15
     - 1,024 x 72 link FIFOs (+32 EBRs) and 512 x 128 direct queues (+16)
       raise the EBR count from 140 to about 188 of 208, 90%.
     - medium
     - None: both sizes come from failing cases (S-1, S-2).
     - Whole design in the release run of 2c40d70, RTL of 5733af1
       (runs/release_2c40d70.rst): synthesis gives 196 DP16KD of 208
       (94.2%), above the 188 of this case, every seed placed at that fill,
       and seeds 5, 1, 6 and 7 meet every clock with no hold violation
       (core_clk 76.14 to 81.51 MHz). Passed.
   * - DR-16
     - The MAC captures RXD and RX_CTL without an input delay. With about 3 ns
       of clock insertion (assumed) and 1.2 ns of PHY hold, hold fails by about
       2 ns. The first fix, a DELAYG of 39 steps, still misses hold by 0.19 ns
       at the slow corner and 0.01 ns at the fast corner.
     - high
     - A DELAYG of 66 steps (RX_DELAY_STEPS, USER_DEFINED mode) on every RGMII
       receive input. The I/O timing budget's receive window is 45 to 80 steps
       over both corners, and 66 is where its worst setup and hold slacks are
       equal (0.46 ns, slow setup and fast hold). Closed on assumed figures
       only: if the clock insertion is nearer the 2.2 ns that nextpnr's step
       count for the vendor's SCLK_ZEROHOLD mode suggests, 66 steps miss setup,
       so the insertion must be measured on a board.
     - tb/unit/gige_mac and every top-level test, run at bfa3717
       (runs/rgmii_receive_bfa3717.rst). Both PHY models add the budget's RXC
       insertion, and a check at the IDDRX1F inputs holds setup and hold to the
       budget's figures. Passed at 66 steps (slack 0.957 ns setup, 0.195 ns
       hold at the slow-corner figures with 25 ps steps), and in the unit testbench
       at both corners, emulated by 86 and 46 steps. At 39 steps the unit
       testbench and top-level smoke (tb/top/run_rx_window.sh) fail on the hold
       check alone (-0.48 ns) with every frame intact, and at 110 steps the unit
       testbench fails on setup. Not run at gate level. nextpnr packed such a
       DELAYG on a bank 6 pin (run, passed).
   * - DR-17
     - An SRAM reset during writes reports the lost packets on store_ctrl's
       write_lost, but the top level leaves it unconnected and the index has no
       input for it. The lost packets are never written, so their entries
       never leave and the tail stops.
     - high
     - Closed in the wiring. The index has a write-lost input, and the top
       level connects store_ctrl's write_lost to it.
     - Lost writes mark the entry store-lost in the packet index unit
       testbench (passed). tb/top sram_reset: passed.
   * - DR-18
     - The store layout starts an event at 0 only if its own region would
       cross the end of the store, and the reference model does so. The index
       as written starts at 0 whenever the largest region (4,766 words) would
       not fit. With the head 1,152 words below the end, a 668-word event is
       at 2,096,000 in the model and at 0 in the design.
     - medium
     - Closed. The layout rule is now the largest region, which wastes at most
       4,764 words per lap. The specification, the reference model and the
       index agree.
     - Store ring wrap checked against a reference in the packet index unit
       testbench (passed). Full-rate store_wrap (runs/fullrate_15c54e7.rst):
       one wrap in 34 ms, every allocation as the bench's reference, no word
       of an unreleased event reallocated, resends identical, but two events
       still incomplete after a 5 ms drain (DR-20 backlog): failed on that
       check alone. At 3361a7a, with the framer's fetch limit, every event
       was complete after the drain: passed (runs/fullrate_3361a7a.rst).
   * - DR-19
     - Found by the full-rate case dr11_silent_link. Link 3 stops sending
       symbols at line rate. It loses its alignment, which put the whole
       merger into realignment, and no fragment was taken for up to the 1 ms
       realign timeout while each live FIFO filled in 273 us. 1,155 fragments
       and 77 events were lost, and trigger_out_of_step stayed high afterwards
       while STATUS bit 6 was low.
     - high
     - Only a link side reset starts a realignment. A single link that loses
       its alignment leaves the wait set after DEAD_LINK timeouts and rejoins
       as a dead link does (design specification, section Detector clock
       outage). trigger_out_of_step is STATUS bit 6, and also high after a
       reset until every enabled link has aligned once.
     - Full-rate dr11_silent_link: no fragment or event lost, no
       realignment, pin and STATUS bit 6 low (runs/fullrate_b84a27b.rst);
       every check passed at 2cb8a8e (runs/fullrate_2cb8a8e.rst).
   * - DR-20
     - Found by the full-rate runs. With 11 consecutive destinations on each
       port, 74 to 82% of the fresh frames are deferred, because a port's
       11 events arrive within 110 us and its direct queue holds one and a
       half. Writes, deferred reads and 1.5 Gb/s of resends need about 9.0
       Gb/s of the store port against 8.53 raw.
     - medium
     - None in this architecture. The direct queues cannot grow (196 of 208
       block RAMs in use). The limit is stated in the design specification
       (section Ports), and the throttle follows the backlog.
     - Full-rate mtu1500 and mtu576 (clustered, resends): 3.48 and 2.91
       Gb/s, runs/fullrate_73f0823.rst; mtu576 2.83 Gb/s and 170 events
       incomplete at 3361a7a (runs/fullrate_3361a7a.rst). Spread table dr9_mtu1500: full load
       with 1.26 Gb/s of resends, passed (runs/fullrate_15c54e7.rst).
   * - DR-21
     - Found by the full-rate case dr11_dead_link. While link 3 times out
       twice (200 us), about 20 events back up, and they leave back to back
       once it has left the wait set. A gap report from destination 50 on
       port 4, sent in that burst, waited 122.5 us for its first resent byte.
     - medium
     - Closed. The store read took 24 to 30 us behind deferred fetches while
       writes held two thirds of the store port, against 3 us in the budget.
       A deferred fetch now waits while two store reads are out (design
       specification, section Store-read framer).
     - Full-rate dr11_dead_link and dr11_silent_link: 122.5 us before the
       fix (runs/fullrate_b84a27b.rst), 59.5 and 59.2 us after, every check
       passed (runs/fullrate_2cb8a8e.rst).

Second pass over the changed plan
---------------------------------

We recomputed the arithmetic of each case. Every case holds. S-2's fix is
right for one timeout but incomplete for consecutive ones (DR-11). S-1, S-4,
The release protocol scenarios named in the rows are replayed in the resend
and credit unit testbench, with the top-level tests giving the same shapes at
the pins.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - ID
     - Case and arithmetic
     - Outcome
     - Test, state
   * - S-1
     - Deferred traffic cannot drain through the store port. Once every
       destination is deferred, fresh frames need 4.28 Gb/s of reads (668
       words per event at 100 kHz) but only 8.27 - 4.28 = 3.99 Gb/s is left
       beside the writes, so the backlog never shrinks and the throttle cycles.
     - Throttle held until every deferred cursor has caught up, so the reads
       get the whole 8.27 Gb/s, and 512-beat direct queues, which hold a whole
       5,024-byte event (330 beats).
     - Throttle hold: tb/unit/resend_credit throttle_hold, passed. Full-rate
       pause_throttle (runs/fullrate_15c54e7.rst): throttle from 8.92 to 17.39
       ms, held after the pause until every cursor had caught up, then full
       rate: passed. At the reset throttle level the 10 ms pauses never
       reached it and the backlog stayed (pause, pause_room8: failed).
       direct_before_last_deferred replayed in the unit testbench: passed.
   * - S-2
     - A 20 us timeout is shorter than the 68.8 us that a legal 2,048-byte
       fragment needs on the wire (2,062 symbols at 30 Msymbols/s).
     - Timeout 100 us from the first complete fragment of the event, 1,024 x
       72 link FIFOs (2,056 + 768 + 3,000 = 5,824 of 8,192 bytes with the
       header word), fragments not newer than the last event built discarded.
       Incomplete for consecutive timeouts, see DR-11.
     - Fixed. tb/unit/event_merger, run and passed. A 2,048-byte fragment
       arrives 69 us after 100-byte fragments on the other links, and one
       complete event is built.
   * - S-3
     - A destination that loses every packet of an event sees its sequence
       number jump but cannot name the event, since its ESNs are not
       consecutive.
     - The event-builder header carries the previous ESN. A run of lost events
       is recovered one at a time, because resends carry their own previous
       ESN.
     - tb/top destination models find a missing event from the previous ESN
       and report it (resend, dr4). Passed in resend.
   * - S-4
     - A deferred frame fetched ahead of the destination's older direct frames
       overtakes up to five of them (a 512-beat queue holds five 94-beat
       frames, 61 us of port time).
     - Direct before deferred for a destination, and back to the direct path
       only after the last deferred frame has entered the MAC.
     - deferred_overtakes_direct and direct_before_last_deferred replayed in
       tb/unit/resend_credit: passed. Per-destination order is an invariant of
       every tb/top and full-rate run: held.
   * - S-5
     - If every credited frame is lost, the destination neither reports a gap
       nor grants credit. Its oldest unreleased event then holds the tail, so
       the store fills at the full 66.8 M words/s and reaches the throttle
       level (1,957,888 words) 29 ms later, which stops the board.
     - A status notice after 1 ms without progress, repeated every 1 ms,
       needing no credit.
     - The three scenarios replayed in tb/unit/resend_credit: passed. tb/top
       status (every credited frame of a destination lost): passed, the
       notice names the oldest event after about 985 us and the lost frames
       are resent after the destination's report.
   * - S-6
     - A store-lost event is never fully written or sent, so the tail never
       passes it, and at 668 words per event the store reaches the throttle
       level 29 ms later.
     - Store-lost entries leave once no write is pending and they are
       released, without their written and sent counts. Their unreadable
       packets are refused (0x03). The index now has the ports for it
       (DR-17).
     - store_lost_event_leaves replayed in tb/unit/resend_credit: passed.
       tb/top sram_reset: passed.

Review of the field upgrade
---------------------------

The field upgrade (weighted destination tables and whole-event resend
requests) was reviewed once before its design work, in one pass over the
requirements, the plan and the as-built specification. The pass reported four
faults with a failing case. Three were taken as found. The fourth was taken
for its LUT figure only, since its block RAM figure came from the stale count
of 194 in the specification, where the release 1.0 netlist holds 196.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run, state
   * - U-1
     - Weights laid end to end give each destination of a spread table with
       every weight 16 sixteen consecutive events, 160 us of arrivals that
       need 917 us of its port. About 11 of 16 are deferred, and the store
       port would need 8.8 Gb/s with 1.5 Gb/s of resends.
     - high
     - A position map spreads every entry through the pattern, built
       earliest deadline first, with the derived bound of fewer than
       W w(i)/T + 2 positions of an entry in any W consecutive ones (design
       specification, sections Weighted destination tables and Ports).
     - tb/unit/event_merger tb_assign_map: the builder's map against the
       interleave, the lag after every prefix and the window bound on 617
       tables (every weight 16, every weight 1, 600 random): passed.
       Full-rate u1_weight16 against u1_weight1 at MTU 1500 with 1.5 Gb/s
       of resends (runs/fullrate_upgrade_7bd67fc.rst): the same event order,
       34.4 and 35.6% deferred, store port 7.04 and 7.09 Gb/s, no throttle:
       passed. u2_weighted, unequal weights: passed.
   * - U-2
     - A switch asked 30 cycles before a decision, or a first-release load
       after a core reset that left old weights in bank 0, assigned events
       from a partly built bank (event 1000 to destination 7 where the first
       release gives 2).
     - medium
     - A switch waits until the standby map is complete and takes the first
       decision after it. An unweighted bank needs no map. A core reset makes
       bank 0 active with every weight 1.
     - tb/unit/event_merger tb_weighted_tables: a switch at every offset 0 to
       100 cycles before a decision, 303 trials, every event checked against
       one bank, event 1000 to destination 2: passed. tb/unit/host_regs
       host_tables_tb and tb/top weighted_reset (core reset after a weighted
       load, then a first-release load): passed.
   * - U-3
     - A destination that lost event E (23 frames at MTU 1500) sends a
       whole-event request for E and a gap report for E + 1. The report was
       not new, since its queue was busy, and its first byte left about 285 us
       after it arrived.
     - medium
     - The first range of every accepted message joins the FIFO of new
       messages, and its first frame goes ahead of its destination's range
       under way.
     - tb/top u3_mtu1500 and u3_mtu576 at full fresh load: request 24.0 and
       13.9 us, report 46.8 and 26.6 us: passed. Full-rate u3_whole, whole
       events as the resend load: a report waited 116.1 us behind a busy
       port's new message, 79.1 us worst from 7bd67fc, but 98.4% of the
       fresh data was delivered against 99%: failed (README known issues).
   * - U-4
     - 13,579 x 1.1 = 14,936.9, so a limit of 14,937 LUTs is growth of
       10.007%.
     - low
     - Limits rounded down: 14,936, 3,249 and 4,000 LUTs, 14, 24 and 26
       EBRs.
     - `tools/unit_utilization.py` on the netlist of c1c3157 (CI's synthesis
       of a clean clone): resend and credit 13,633 LUTs and 13 EBRs, index
       2,927 and 22, scheduler 3,549 and 24, 197 of 208 EBRs in all: within
       every limit. The merger, which has no limit, grew from 4,397 LUTs and
       24 EBRs to 5,921 and 25.

Faults in link state and resets
-------------------------------

Three faults in release 2.0's RTL of e06840f were reported with a failing case
after its design work, each in the link state or in a reset that is asserted
without the clock.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run, state
   * - L-1
     - A detector clock outage with every link aligned: LINK_ALIGNED read
       0xffff while both link sides were in reset. A full reset during the
       outage then let trigger_out_of_step fall while no link could take
       data.
     - high
     - A link counts as aligned in the core only while its side is out of
       reset, from a flag that the side reset clears without sclk, so the
       power-up guard holds the pin until every enabled link has aligned.
     - tb/top outage_aligned, outage_core_reset and detector_late (under
       random start values, seeds 1 to 3): fail on e06840f, pass at 47e5192.
   * - L-2
     - A full reset during a clock outage, at 8 of the 16 phases of the
       monitor's divider: the detector clock showed present for 33 core
       cycles, and COUNTER 117 counted an outage. The RXC monitors did the
       same.
     - medium
     - The monitors compare toggle samples only from the third cycle after
       the reset.
     - tb/top outage_core_reset (16 phases) and rxc_core_reset (16 phases on
       one and on three ports): fail on e06840f, pass at 47e5192.
   * - L-3
     - An rx port reset asserted inside the setup window of the RXC edge at
       which a message commits could tear the RX FIFO's commit pointer, which
       outlives the reset, and the link parser's abort did the same to the
       link FIFO's pointers. No zero-delay simulation shows it.
     - high
     - The link logic and the rx and tx MACs take clocked copies of their
       resets, the TX FIFO takes the scheduler's core view of the tx reset,
       and the crossing FIFOs hand ready and valid to their users as
       registers (doc/clocks_resets.rst, Resets asserted between edges).
     - `make resetdata` on the synthesized netlist, with the lists of
       ef32b3f: 69 groups neither allowed nor listed on e06840f, the RX and
       link FIFO pointers among them, and none at ef32b3f. The 25 groups of
       the store, index and framer behind the store's view of the SRAM
       reset, listed as known open until then, are gone at bd87ebc, where
       that view is sampled on the core clock; tb/unit/store_ctrl checks the
       store's refusal from the third core edge of the SRAM reset.
