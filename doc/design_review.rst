Design review
=============

The plan was broken with concrete cases before design work started, and it was
changed wherever a case failed. This page keeps the result: each fault with its
failing case, its severity, the fix or the reason for none, and the test or run
that covers it. A second pass over the changed plan added the cases S-1 to S-6,
and writing the specification added DR-11 to DR-18.

"Not run yet" means that the test does not exist or has not been run against
the design. The top-level tests named here are in tb/top (smoke, drift, errors,
largest, wrap, resets, mtu576). Resends, releases, credits, deferral and the
notices are not built yet, so every test of them is planned.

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
     - Full-rate run at 100 kHz, clustered table, bimodal event sizes. Not run
       yet.
   * - DR-2
     - A destination without credit stopped the segmenter, so the 9 events
       that arrive after throttle had to fit in 4 KiB per link, which holds
       only fragments under 455 bytes.
     - high
     - The merger stalls only at the store and index levels, and the throttle
       margins (1 MiB, 64 entries) are in the store and index.
     - A destination without credit for 10 ms at full load. Planned, credits
       not built.
   * - DR-3
     - 16 fragments of 4,080 bytes fill a 512-word FIFO to 510 words, and link
       15 waits 3,577 cycles to be copied while 1,431 more bytes arrive.
     - high
     - Largest fragment 2,048 bytes, FIFO sized for it (design specification,
       section Link FIFO).
     - tb/top largest. Not run yet.
   * - DR-4
     - With resends limited to a share of a port, a 16-range report from
       destination A put B's first resent frame 228 to 735 us after B's report.
     - high
     - Resend queues per destination. A port sends the first frame of the
       oldest new report before further resend frames, and resends may take the
       whole port.
     - A 16-range report from A, then a one-packet report from B on the same
       port at full load: B within 100 us. Planned.
   * - DR-5
     - A per-event written flag refused a gap report for packet 0 of a
       9,000-byte event still being written 30 us later, or, set early, let a
       resend read an unwritten packet.
     - high
     - Each entry counts packets written. A range whose packets are written is
       served, and one that is not yet written is refused with 0x05 and asked
       again, so it is never read early.
     - Gap report for packet 0 while later packets are written. Planned.
   * - DR-6
     - A release mark near 2^32 released ESN 5 at once, an unused mark
       released everything after 2^31 events, stale marks and limits after a
       core reset released new events, and the merger took event 0 before
       0xFFFFFFFF.
     - high
     - Serial-number arithmetic everywhere, marks raised with the tail, and a
       run epoch in every frame and message, advanced at each core reset.
     - tb/top wrap and resets (epoch). Not run yet. Release and credit parts
       planned.
   * - DR-7
     - A link reset flushed a FIFO while a lane copied a fragment, and after
       the clock returned the links realigned at different times, so events
       lacked a link.
     - high
     - A link reset rolls back only the write side. The merger resumes every
       aligned link at the first common event number.
     - tb/top resets (left link reset between events). Clock outage in
       mid-copy planned. Not run yet.
   * - DR-8
     - An SRAM reset during a resend left three reads counted in flight and
       the framer waiting, so resends stopped and the tail froze.
     - high
     - Reads are tagged and failed on an SRAM reset, unacknowledged writes make
       their events store-lost, and refused ranges get a notice.
     - SRAM reset alone during reads and writes. Planned.
   * - DR-9
     - The port budget used the average port. The fullest port of 64
       destinations carries 11, which leaves 1.52 Gb/s of resends in all at
       MTU 1500 and 1.09 Gb/s at MTU 576.
     - medium
     - Budget by the fullest port (design specification, section Ports).
     - Full-rate runs at MTU 1500 and 576 with 1.5 Gb/s of resends. Not run
       yet.
   * - DR-10
     - At 100 kHz a link has 300 symbols per event, all taken by fragment data
       at 240 Mb/s, so framing and commas did not fit.
     - medium
     - The 240 Mb/s includes framing, recorded as a contradiction. A K28.5 is
       required between fragments and a burst after the clock returns.
     - Link at its highest legal occupancy with a clock outage. Not run yet.
   * - DR-11
     - Link 3 stops while the others carry 285-byte fragments at 100 kHz, line
       rate. Each timeout restarts when the next event reaches the heads, so
       three timeouts (DEAD_LINK 3) take 300 us. By 290 us a live link has
       received 29 fragments of 37 words and the merger has taken two, which
       needs 1,036 of 1,024 words, and every live link drops a fragment.
     - high
     - Open. Either measure each timeout from the commit of the event's first
       fragment at any link (needs a commit time in the descriptor, a package
       change), or reset DEAD_LINK to 2 (at most 6,768 of 8,192 bytes).
     - Dead link at line rate. Planned.
   * - DR-12
     - A mode-0 slave that changes on the falling edge, oversampled at 75 MHz,
       changes up to 98 ns after the rising edge, after the host samples at 80
       ns (12.5 MHz).
     - medium
     - We launch after the detected rising edge, between 26 and 58 ns after
       it. This is stated as an exception in the interface specification.
     - QSPI reads at 12.5 MHz with the host sampling at the rising edge. Not
       run yet.
   * - DR-13
     - DELAY_TAP n at 0x0030 + n overlapped PORT 4 (0x0030 to 0x0032) and
       PORT 5 (0x0034 to 0x0036), so writing a port address aliased a tap.
     - medium
     - DELAY_TAP moved to 0x0040 + n.
     - Read back every register after writing all of them. Not run yet.
   * - DR-14
     - SRAM read data captured on the third SRAM clock edge misses hold by
       0.14 ns at the assumed fast corner.
     - high
     - A fixed DELAYG of 40 steps on every sram_dq input, rather than a
       shifted capture clock (setup 1.23 ns, hold 0.56 ns).
     - I/O timing budget only. nextpnr packed a DELAYG on bank 0 (run, passed).
   * - DR-15
     - 1,024 x 72 link FIFOs (+32 EBRs) and 512 x 128 direct queues (+16)
       raise the EBR count from 140 to about 188 of 208, 90%.
     - medium
     - None: both sizes come from failing cases (S-1, S-2). Placement at that
       fill has to be shown.
     - Whole-design synthesis and placement. Not run yet.
   * - DR-16
     - The MAC captures RXD and RX_CTL without an input delay. With about 3 ns
       of clock insertion (assumed) and 1.2 ns of PHY hold, hold fails by about
       2 ns.
     - high
     - Open. A DELAYG in SCLK_CENTERED mode on each receive input.
     - I/O timing budget only. nextpnr packed such a DELAYG on a bank 6 pin
       (run, passed).
   * - DR-17
     - An SRAM reset during writes reports the lost packets on store_ctrl's
       write_lost, but the top level leaves it unconnected and the index has no
       input for it. The lost packets are never written, so their entries
       never leave and the tail stops.
     - high
     - Open. The index needs a write-lost input (a port change), as S-6
       requires.
     - SRAM reset alone during writes. Planned.
   * - DR-18
     - The store layout starts an event at 0 only if its own region would
       cross the end of the store, and the reference model does so. The index
       as written starts at 0 whenever the largest region (4,766 words) would
       not fit. With the head 1,152 words below the end, a 668-word event is
       at 2,096,000 in the model and at 0 in the design.
     - medium
     - Open. Either the index decides the wrap from the event's own region
       (it needs the size before it offers a base), or the layout rule changes
       to the largest region, which wastes at most 4,766 words per lap.
     - Store image checked against the model across a wrap. Not run yet.

Second pass over the changed plan
---------------------------------

We recomputed the arithmetic of each case. Every case holds. S-2's fix is
right for one timeout but incomplete for consecutive ones (DR-11).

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
     - Long resend burst at full load, then recovery to the direct path.
       Planned.
   * - S-2
     - A 20 us timeout is shorter than the 68.8 us that a legal 2,048-byte
       fragment needs on the wire (2,062 symbols at 30 Msymbols/s).
     - Timeout 100 us from the first complete fragment of the event, 1,024 x
       72 link FIFOs (2,056 + 768 + 3,000 = 5,824 of 8,192 bytes with the
       header word), fragments not newer than the last event built discarded.
       Incomplete for consecutive timeouts, see DR-11.
     - One link sending a 2,048-byte fragment while the others are short. Not
       run yet.
   * - S-3
     - A destination that loses every packet of an event sees its sequence
       number jump but cannot name the event, since its ESNs are not
       consecutive.
     - The event-builder header carries the previous ESN. A run of lost events
       is recovered one at a time, because resends carry their own previous
       ESN.
     - Drop every packet of one event to one destination. Planned.
   * - S-4
     - A deferred frame fetched ahead of the destination's older direct frames
       overtakes up to five of them (a 512-beat queue holds five 94-beat
       frames, 61 us of port time).
     - Direct before deferred for a destination, and back to the direct path
       only after the last deferred frame has entered the MAC.
     - Port queue full mid-event, per-destination order checked. Planned.
   * - S-5
     - If every credited frame is lost, the destination neither reports a gap
       nor grants credit. Its oldest unreleased event then holds the tail, so
       the store fills at the full 66.8 M words/s and reaches the throttle
       level (1,957,888 words) 29 ms later, which stops the board.
     - A status notice after 1 ms without progress, repeated every 1 ms,
       needing no credit.
     - Lose every frame of one credit grant. Planned.
   * - S-6
     - A store-lost event is never fully written or sent, so the tail never
       passes it, and at 668 words per event the store reaches the throttle
       level 29 ms later.
     - Store-lost entries leave once no write is pending and they are
       released, without their written and sent counts. Their unreadable
       packets are refused (0x03). Not buildable with the present ports
       (DR-17).
     - SRAM reset during writes, then releases. Planned.
