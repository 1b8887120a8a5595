Full-rate runs at 73f0823
=========================

The first full-rate runs (runs/fullrate_first.rst) delivered about half of the
offered data with the clustered table. Probes in the framer and scheduler found
the cause. The store-read framer released checked frames in request order onto
one service stream for all six ports, so a frame for a port whose MAC was busy
held every other port's frames. In a millisecond of the clustered load the stream
was blocked for 41,820 of 75,000 cycles, and a service frame's first beat waited
348 cycles on average at the scheduler, up to 1,224 (16 us). The scheduler also
reported a port ready for one cycle at the end of each frame, before the MAC
counted it, and a service frame always went ahead of the direct queue, which kept
that queue's destinations from being fetched. Inside a port the deferred cursor
always gave a free fetch to the lowest ready destination.

c59eef3 lets a checked frame leave the framer when its port is open (16 slots of
64 rows), opens a port only once its last frame has gone, takes deferred and
direct frames in turn at each port, and lets a port's destinations take turns at
the cursor. 73f0823 adds the egress-port wait, which does not change these runs.

Both cases were run with ``make fullrate``'s script on a clean clone of 73f0823::

    FULLRATE_BUILD=<dir> tb/fullrate/run.sh mtu1500 mtu576

Each issues 1,000 events at 100 kHz on 16 links (fragments of 150 and 690 bytes,
one in four large, 4.06 Gb/s on the wire), with the clustered table, credit room
of 24 frames, releases, and destinations that drop 37% of what they receive and
ask for it again. A run took about 20 minutes, side by side.

Results
-------

=========================================  ===============  ===============  =============
Figure                                     MTU 1500         MTU 576          first runs
=========================================  ===============  ===============  =============
fresh event data delivered                 3.477 Gb/s       2.907 Gb/s       1.933, 1.762
per port                                   0.537 to 0.612   0.451 to 0.502
resend data                                1.224 Gb/s       0.941 Gb/s       0.648, 0.562
resend latency worst, mean                 69.2, 27.6 us    79.0, 21.1 us    194, 198 us
gap reports over 100 us                    0 of 1,163       0 of 2,543       12, 46
store peak                                 283,264 words    444,842 words    627,444
index peak                                 444 entries      631 entries      993
trigger_throttle                           low throughout   low throughout
events not complete after a 1 ms drain     14               161              452, 507
=========================================  ===============  ===============  =============

Every invariant check passed in both runs: no stored descriptor differs, no
store word of an unreleased event is reallocated, every resend is identical to
the first copy, no fresh frame goes beyond its credit, every destination gets
its fresh frames in order, and throttle is never low at a throttle level. No
message was dropped and no link error occurred.

::

    RESULT total fresh 3.477 Gb/s (wire 3.702) resend 1.224 Gb/s (wire 1.303)
    RESULT resend latency worst 69.19 us, mean 27.56 us over 1163 reports, over 100 us 0
    RESULT at the end 14 events not complete at their destination, 49 frames never on the wire
    CHECK events not complete at their destination             14 FAIL

What is still missed
--------------------

DR-1 asks for 3.84 Gb/s with the clustered table, and the runs reach 3.48 Gb/s at
MTU 1500 and 2.91 at MTU 576; both fail their completeness check. In the MTU 1500
run 74% of the fresh frames were deferred (2,546 fetched) and 1,212 frames were
resent, about 63 M words/s of writes and 68 M words/s of reads against roughly
129 M words/s usable. The specification's store port budget leaves 2.49 Gb/s for
deferred fetches, and this load needs about 3.0 Gb/s, so the store port is the
limit now, not the scheduling. A 4 ms run without resends, on the tree of c59eef3,
delivered every event.
Meeting DR-1 with 1.5 Gb/s of resends needs fewer frames deferred (more direct
room, or direct frames first), which changes the architecture and needs review.

Not run at this commit: the two pause cases (S-1).
