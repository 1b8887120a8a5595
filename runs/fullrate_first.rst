Full-rate runs in Verilator
===========================

These are the first full-rate runs of the integrated design (``evb_top`` with
the resend and credit unit, the store-read framer and deferral). The testbench
is in ``tb/fullrate`` and the plusarg sets are in ``tests/cases/fullrate``. It
drives 16 links at line rate with 8b/10b fragments and 64 destinations on a
clustered assign table (destinations 0 to 10 on port 0, 11 to 21 on port 1 and
so on, with 9 on port 5). The destinations answer as builder nodes would, with
credit limits, releases of complete events and gap reports for frames that they
pretend to have lost.

The design holds every invariant in every run, but it misses two targets. It
delivers about half of the offered event data with the clustered table,
because the deferred path starves the higher-numbered destinations of each
port, and 0.4% to 3.4% of the gap reports get their first resent frame after
more than 100 us.

Design state
------------

The runs were built from commit 2987758 with the uncommitted working tree of
the integration. Two states of the RTL were run, named here by the SHA-256 of
``cat rtl/*.sv rtl/common/*.sv sim/ecp5/*.v``:

====== ====================== =====================================================
State  Digest (first 16)      Runs
====== ====================== =====================================================
A      ``8cb74197b2c145d6``   mtu1500, mtu576, pause and the diagnostic runs
B      ``f6b8268ded1b261e``   mtu1500 and mtu576 again, pause_room8
====== ====================== =====================================================

The two states differ only in ``rtl/resend_credit.sv``. In state B the deferred
cursor no longer waits for a destination's previous fetch to complete, and the
chain link of a new event is written a cycle later. The testbench of the state A
runs lacked the ``+spread_ports`` option and the per-destination lines of the
summary, and was otherwise the same.

Commands
--------

.. code-block:: sh

   FULLRATE_BUILD=<dir> tb/fullrate/run.sh mtu1500 mtu576 pause
   FULLRATE_BUILD=<dir> tb/fullrate/run.sh pause_room8

``run.sh`` builds once (single-threaded Verilator, about 90 s) and runs the
named cases side by side, with one log per case in the build directory and the
wall-clock time on every line. It exits non-zero if any case fails. One thread
is faster here than four (12 to 14 s of wall time per 100 us of light traffic,
against 22 s with ``--threads 4``). At full load a case needs about 10 s per
100 us, so 10 ms of traffic takes about 17 minutes and the 22 ms pause cases
take about an hour.

Testbench
---------

Each case polls LINK_ALIGNED (0x0018) until all 16 links are aligned, which
takes 290 us after the board reset with the shortened eye search, and then
starts the trigger. The trigger issues one event every 10 us while
trigger_throttle is low. An event has a 150-byte fragment on every link in
three events of four and a 690-byte fragment in the fourth, drawn at random but
never more than two events away from that share. The mean of 285 bytes plus 15
symbols of framing fills each link's 300 symbols per event. Events are 2,592 or
11,296 bytes, and the mean of 4,768 bytes gives 3.81 Gb/s of event data.

A destination acts every 50 us. It asks for its missing packets in one gap
report (at most 16 ranges, and never more than 32 ranges outstanding), releases
its complete events (a mark over the leading ones and singles past them), and
raises its credit limit to 24 frames beyond what it has received whenever fewer
than 12 are left. It drops a share of the fresh frames on first arrival, chosen
so that a full fresh load would ask for 1.5 Gb/s of resends on the wire. That
share is 0.369 at MTU 1500 and 0.331 at MTU 576. In the pause cases the
destinations send neither credit nor releases for 10 ms from 2 ms after the
start of traffic, and go on sending gap reports. The PHYs keep taking frames.

Every frame on rgmii_txd is checked (preamble, FCS, the Ethernet, IPv4 and UDP
headers with both checksums, the event-builder header, and every event byte
against the fragments sent). The first copy of each packet is kept as its CRC
and length. The invariants are checked as follows:

========================================= ========================================
Invariant                                 Check
========================================= ========================================
No store word of an unreleased packet     At each index allocation every word of
overwritten                               the new region must belong to an event
                                          that its destination has released and
                                          the index tail has passed. An SRAM write
                                          outside every allocated region also
                                          fails.
Resends bit-identical                     Every later copy against the first
                                          copy's CRC and length.
Credit never exceeded                     Fresh frames of a destination against
                                          the highest limit it has sent.
Per-destination order of fresh frames     Sequence number, ESN and packet index of
                                          every fresh frame.
Throttle before the stall level           trigger_throttle high from the fourth
                                          core cycle at a throttle level, and no
                                          cycle at a stall level.
========================================= ========================================

Resend latency runs from the last nibble of a gap report on rgmii_rxd to the
first nibble of the first resent frame of any of its ranges on rgmii_txd.

Store timing at the pins
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM model adds the board delays of the I/O timing budget, all of them
assumed figures. The clock arrives 3.305 ns late, address, control and write
data 3.551 ns late, and read data takes 1.54 ns back to our pins. Without these
delays every store read failed. The design takes read data at its third edge,
22.5 ns after the command, through a 1.0 ns DELAYG. With no board delay the
SRAM data is valid at that register only from 15.25 to 21.05 ns, so the capture
takes the bus after the data has gone (zeros in Verilator). In our first smoke
run every deferred frame and every resend was refused with reason 0x06 because
the descriptor beat read as all zeros, although the stored descriptors were
right. The SRAM model of tb/top has the same zero-delay timing, so its store
reads will fail the same way once tb/top exercises them.

Results
-------

The figures cover the traffic window, from the first event to the last, which
is 1,000 events in 10 ms or 2,200 events in 22 ms. Fresh means the event data of
first copies and resend the event data of later copies. The wire figures add
the 64-byte headers, preamble, FCS and gap.

=================================== ============ ============ ============ ============ ============
Figure                              mtu1500 A    mtu1500 B    mtu576 A     mtu576 B     pause A
=================================== ============ ============ ============ ============ ============
event data offered, Gb/s            3.81         3.81         3.81         3.81         3.81 less
                                                                                        the pause
fresh delivered, Gb/s               1.871        1.933        1.755        1.762        1.770
fresh per port 0 to 5, Gb/s         0.335 0.329  0.343 0.347  0.299 0.296  0.295 0.309  0.314 0.300
                                    0.315 0.301  0.327 0.315  0.304 0.294  0.293 0.298  0.296 0.296
                                    0.305 0.286  0.310 0.289  0.283 0.279  0.290 0.278  0.288 0.276
fresh on the wire, Gb/s             1.991        2.057        2.086        2.094        1.885
resend (on the wire), Gb/s          0.628        0.648        0.557        0.562        0.622
                                    (0.668)      (0.690)      (0.662)      (0.668)      (0.662)
frames built, handed to ports       3,506        3,506        10,267       10,267       7,706
(COUNTER 83, 118)                   2,826        2,889        7,213        7,249        8,736
fresh deferred, fetched (123, 124)  2,794        2,785        8,543        8,542        6,904
                                    1,241        1,293        3,620        3,644        5,123
STORE_USED peak, words              627,444      627,444      688,688      693,402      1,254,084
INDEX_USED peak, entries            993          993          981          990          1,987
gap reports (ranges)                616 (623)    620 (630)    1,370        1,342        1,959
                                                              (1,493)      (1,488)      (1,980)
resend latency worst, us            139.8        194.4        213.3        198.4        139.8
resend latency mean, us             48.1         46.3         43.3         44.1         32.4
reports over 100 us                 10 of 614    12 of 616    25 of 1,366  46 of 1,339  8 of 1,954
status notices (COUNTER 126)        226          208          190          187          731
trigger_throttle                    low          low          low          low          low
events not complete at the end      469          452          505          507          529
(drain after the trigger stopped)   (1 ms)       (1 ms)       (1 ms)       (1 ms)       (10 ms)
=================================== ============ ============ ============ ============ ============

Every invariant check passed in every run. No word of an unreleased event was
reallocated and no store write fell outside an allocated region, every resend
matched its first copy, no fresh frame went beyond its limit and fresh frames
kept their order at every destination. trigger_throttle was never late and no
cycle reached a stall level. Every event byte, header and checksum was right,
no message was dropped (COUNTER 116 = 0), every event was built, and the links
showed no CRC, code or overflow error. The runs fail on resend latency and on
the events still undelivered at the end.

In the pause run the credit of 24 frames lasted until about 8.5 ms, 6.5 ms into
the pause, because the slow deferred path used it up slowly. From then to the
end of the pause at 12 ms no fresh frame left, and the store rose to 748,480
words and the index to 1,188 entries. When the credit came back, a burst of
releases took the store down to 624,804 words within 100 us. After that the
store only grew, to 1,254,084 words at 22 ms, and it stayed there through the
whole 10 ms drain, because the index tail waited for an event whose frames had
not yet gone out. trigger_throttle stayed low throughout, since neither level
came near its throttle level (1,957,888 words, 4,031 entries). So the throttle
hold of S-1 and the return to the direct path after it were not exercised.

The pause_room8 run (state B, 8 frames of credit) stopped fresh traffic from
about 4.5 ms to 12 ms, 7.5 ms without credit. It reached 1,337,492 words and
2,116 entries at 22 ms, again without throttle, and again the store did not
fall during the drain. It was at 29.7 ms of its 32 ms when this record was
written.

Cause
-----

Four short diagnostic runs (state A, 2 ms of traffic, no resends) show that the
clustered table is what limits delivery:

=============================== ============= ============= ============
Diagnostic                      fresh         STORE_USED    INDEX_USED
                                delivered     peak          peak
=============================== ============= ============= ============
bimodal sizes, clustered table  2.723 Gb/s    115,532       179
uniform 285-byte fragments      2.617 Gb/s    121,476       191
credit of 1,000 frames          2.723 Gb/s    115,532       179
destination d on port d mod 6   3.583 Gb/s    13,196        28
=============================== ============= ============= ============

Neither the size mix nor the credit matters. With eleven consecutive events for
one port, 70% of the frames are deferred even without resends. A 5 ms run at
MTU 1500 (state A) that lists, for every destination, the first fresh frame it
still waits for shows where they go. The first destinations of each port are
served and the last ones are not:

.. code-block:: text

   RESULT destination 7 waits for ESN 00001007 packet 1, 8 of its events unseen or incomplete
   RESULT destination 8 waits for ESN 00001008 packet 0, 8 of its events unseen or incomplete
   RESULT destination 10 waits for ESN 0000100a packet 0, 8 of its events unseen or incomplete
   RESULT destination 21 waits for ESN 00001015 packet 1, 8 of its events unseen or incomplete
   RESULT destination 43 waits for ESN 0000102b packet 1, 8 of its events unseen or incomplete

Destinations 7, 8, 10, 18 to 21, 31, 32, 39 to 43, 52, 54, 62 and 63 still
waited for packets of their first event after 5 ms, and several of their
neighbours on the same port for their second, while destinations 0, 1
and 4 of port 0 had everything. It looks as if the deferred cursors of one port
are served in destination order rather than in turn, but we have not checked
that in the RTL. The oldest starved event then holds the
index tail, so INDEX_USED grows by one entry per event and STORE_USED by about
6,300 words per 100 us, and every starved destination gets a status notice each
millisecond. At that rate the store would reach its throttle level at about
30 ms, so DR-1 is not met at 100 kHz. State B did not change this (1.93
against 1.87 Gb/s). A run with 1.5 ms of traffic delivered everything within
1.5 ms of the trigger stopping, so the starved frames are delayed, not lost.

The resend latency misses the 100 us of the specification (section Resend
latency) for 0.4% to 3.4% of the reports. The smoke run already showed 138 us
with only two ports busy. We have not yet traced where that time goes.

Not checked or not reached
--------------------------

* The resend rate reached 0.56 to 0.65 Gb/s, not the 1.5 Gb/s asked, because
  the destinations drop a share of what they receive and only half of the fresh
  data arrived.
* The throttle never rose, so the throttle hold and the recovery of S-1 were not
  exercised, and "trigger_throttle low at 100 kHz" holds only for these
  10 ms. At this delivery rate the store reaches its throttle level at about
  30 ms.
* The pause with the PHYs refusing frames was not run, only the credit pause.
* Fresh frames are checked against the newest limit a destination has sent,
  which is slightly looser than the limit the design held at that moment.
* The per-destination waits were listed in the 5 ms diagnostic run only. The
  long runs were started before the summary printed them.
