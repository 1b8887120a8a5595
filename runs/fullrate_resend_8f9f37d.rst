Full-rate resend runs at 8f9f37d
================================

These runs answer two questions about DR-9 on the spread destination table:
why the resend rate stopped at 1.27 Gb/s at MTU 1500 where the bench asked for
1.5, and why 25 events were incomplete 2 ms after the trigger stopped at MTU
576 (runs/fullrate_3361a7a.rst). The bench now measures the resend path a
millisecond at a time (dacebac) and gives offered and delivered rates over a
steady window, from 1 ms after the traffic starts to the trigger's stop. Every
case below issues 1,000 events at 100 kHz on 16 links at their full line rate
(fragments of 150 and 690 bytes, one in four large, 3.84 Gb/s of link data,
3.82 Gb/s of event data), with credit room of 24 frames and releases. Resend
figures are payload unless marked wire (frame, preamble, FCS and gap) or store
(the stored packets read back).

Why 1.27 Gb/s at MTU 1500
-------------------------

The design delivered what the bench asked for. At 85f6b4e, with the
measurement added and the old drop model::

    RESULT steady fresh offered 3.822 Gb/s (wire 4.069), delivered 3.709 Gb/s (wire 3.948)
    RESULT steady resend asked 1.303 Gb/s (951 reports, 965 ranges, 1076 packets), delivered 1.295 Gb/s (wire 1.378, store reads 1.380)
    RESULT steady queued resend ranges mean 0.2, deferred frames mean 62.5, credit-stalled frames mean 0.0

Queued ranges never exceeded five, no destination was short of credit, and in
every millisecond the resent payload followed the asked payload within 6%. The
old model lost a share of the fresh frames equal to 1.5 Gb/s over the offered
fresh wire rate (0.369). That share asks for 1.5 Gb/s of wire, 1.41 of payload,
and only of the fresh frames that have arrived, which trail the offer. The draw
for seed 1 also lost 0.342 of the frames rather than 0.369. Together that
asked 1.30 Gb/s, and the resends still in flight at the stop brought the whole
traffic window to 1.27.

The bench now asks at a rate (cee63d9). A loss allowance accrues at
resend_mbps of payload while the trigger runs, and a fresh frame is lost when
the allowance covers it and a draw picks it, with the draw at half again the
share that the rate needs. The ask then holds in every millisecond. The DR-9
cases ask 1.52 Gb/s, so that the resends in flight at the window's end do not
take the delivered rate below the 1.5 that they check.

With that ask the random event sizes of seed 1 are a second limit. The spread
table puts 11 of the 64 destinations on ports 0 to 3, but port 1 drew more
large events than its share::

    RESULT steady port 1 offered fresh wire 0.775 Gb/s, sent fresh wire 0.704 and resend wire 0.286, 99.0% of the line

An even share is 11/64 x 4.069 = 0.699 Gb/s, and fresh plus resends at 0.775
Gb/s need 1.06 Gb/s on port 1, so its destinations fall behind whatever the
design does. The option sizes_even (f7a9fd1) makes each destination's events
large in turn, so that each port's share of the bytes is its share of the
destinations, which is the table that the specification budgets. That load
needs 0.974 Gb/s on ports 0 to 3 at 1.5 Gb/s of resend payload.

Why 25 events were incomplete at MTU 576
----------------------------------------

At MTU 576 an event is ten frames on average, and the deferred stream did not
keep the ports busy. At 85f6b4e, with the old ask (1.09 Gb/s of payload, 1.29
wire), the ports with a backlog idled for long stretches. In the sixth
millisecond::

    RESEND 6000 us | offered fresh 3.884 Gb/s | fresh 3.207 | ... deferred frames mean 615.7 peak 694
    IDLE 6000 us | 779 samples of an idle port with deferred frames, ... destination without a fetch 547
    FETCH 6000 us | deferred fetch held for the reads ahead 48.2%, cursor waiting to hand over a fetch 17.1% of core cycles
    LATENCY 6000 us | ... 1: idle with backlog 48.9% deferred mean 252.7 | ... 3: idle with backlog 14.4% deferred mean 184.2

Port 1 was idle half the time with 250 deferred frames behind it, and in most
of those samples one of its deferred destinations had no fetch out although
the port had room for one. The cursor's scan picked destinations that the
event table then turned back. In a millisecond it made 450 fetches against
1,093 picks turned back for a fetch already out and 4,097 for a port with its
two deferred frames on their way, and it spent 54% of its cycles picking. The
backlog then grew through the run. When the 2 ms drain ended, 421 deferred
frames were still queued on port 1 and 90 on port 3, which is where the 26
incomplete events at 85f6b4e were (destinations 1, 13, 25, 37, 49 and 61 on
port 1, 21 on port 3). Every one was still queued behind that backlog. None was
lost or stuck. The ask was also beyond port 1's line: seed 1's events offered
it 0.865 Gb/s of fresh wire at MTU 576 against an even share of 0.781, and
with its resends it needed 1.06 Gb/s.

be63959 makes the cursor's scan pass over a destination with its fetch out and
one whose table port has its two deferred frames on their way. A 64-bit flag
vector is set at a fetch and cleared when its record finishes, and the port
flags follow a cycle behind. The event table's port is still checked, so a
stale flag costs only a pick. The unit test cursor_skips_blocked holds eight
deferred destinations of one port behind a full port and allows the cursor at
most four turned-back picks. Without the scan's new term it counted 170. The
picks turned back fell to none in the full-rate runs::

    IDLE 6000 us | 212 samples of an idle port with deferred frames, ... destination without a fetch 29
    CURSOR 6000 us | 441 fetches, turned back 0 for a fetch out, 0 for a full port, 0 for a port change, picking 85.3% of core cycles

be63959 also counted the framer's fetch limit in beats (192, five of the short
reads at MTU 576) instead of two reads. That change alone gained little (3.363
against 3.331 Gb/s of fresh data, 28 events incomplete instead of 26), and with
the clustered table at 1.5 Gb/s of resends it let a resend leave 100.81 us
after its report (mtu576, 39.19 us at 85f6b4e, 45.58 us with the cursor change
alone). 8f9f37d takes it back, so the framer is as at 85f6b4e.

Results
-------

Steady window from 1 to 10 ms. Rates in Gb/s, fresh as event data (wire in
parentheses), resends as payload (wire, store reads). The worst latency is
from a gap report's last bit to the first resent byte, and incomplete counts
the events not complete after the 2 ms drain. Throttle was low throughout
every run below.

====================  =======  ======  =============  =============  =====  ====================  ========  ==========
Case                  RTL      sizes   fresh offered  fresh sent     asked  resends sent          worst us  incomplete
====================  =======  ======  =============  =============  =====  ====================  ========  ==========
dr9_mtu1500, old ask  85f6b4e  random  3.822 (4.069)  3.709 (3.948)  1.303  1.295 (1.378, 1.380)  64.0      0
dr9_mtu1500           8f9f37d  random  3.822 (4.069)  3.663 (3.899)  1.520  1.517 (1.616, 1.611)  71.0      0
dr9_mtu1500_even      85f6b4e  even    3.814 (4.061)  3.822 (4.069)  1.522  1.519 (1.618, 1.613)  57.9      0
dr9_mtu1500_even      8f9f37d  even    3.814 (4.061)  3.814 (4.060)  1.520  1.520 (1.619, 1.611)  72.8      0
dr9_mtu576, old ask   85f6b4e  random  3.822 (4.545)  3.331 (3.961)  1.089  1.087 (1.294, 1.278)  25.4      26
dr9_mtu576, old ask   be63959  random  3.822 (4.545)  3.509 (4.172)  1.145  1.143 (1.362, 1.344)  35.4      3
dr9_mtu576            8f9f37d  random  3.822 (4.545)  2.799 (3.330)  1.487  1.489 (1.775, 1.747)  42.7      63
dr9_mtu576_room       85f6b4e  even    3.814 (4.536)  3.597 (4.276)  0.910  0.910 (1.089, 1.074)  24.2      0
dr9_mtu576_room       8f9f37d  even    3.814 (4.536)  3.808 (4.529)  0.911  0.910 (1.091, 1.075)  28.8      0
====================  =======  ======  =============  =============  =====  ====================  ========  ==========

The rows at 85f6b4e were run on that tree with the bench of f7a9fd1 (the old
ask rows with the bench of dacebac), and the row at be63959, which also had the
withdrawn framer change, with the bench of dacebac. The row of dr9_mtu576_room
at 8f9f37d was run on 6e26733 with the framer of 85f6b4e, the same sources.
Every invariant check passed in every run.

dr9_mtu1500_even passes every check at 8f9f37d: full fresh load delivered,
1.52 Gb/s of resend payload (1.62 on the wire, 1.61 read from the store), no
throttle, every event complete 260 us after the stop, and the worst resend
72.8 us after its report. The design of 85f6b4e passes it as well, with 57.9
us, so at MTU 1500 the limit was the bench's ask alone. The ports::

    RESULT steady port 0 offered fresh wire 0.693 Gb/s, sent fresh wire 0.702 and resend wire 0.297, 99.9% of the line
    RESULT steady port 1 offered fresh wire 0.701 Gb/s, sent fresh wire 0.700 and resend wire 0.269, 96.9% of the line
    RESULT steady port 4 offered fresh wire 0.632 Gb/s, sent fresh wire 0.630 and resend wire 0.243, 87.3% of the line

dr9_mtu576_room asks 0.91 Gb/s of payload (1.09 wire), as much as the fullest
port leaves at MTU 576. It passes at 8f9f37d and fails at 85f6b4e, where 5.7%
of the fresh data trails the offer and the drain takes 1.9 ms.

Other cases at 8f9f37d, whose ask rose to 1.5 Gb/s of payload with the new
drop model (the DR-1 cases ask none):

================  =============  ==========  =======  ========  ==========  ======
Case              fresh offered  fresh sent  resends  worst us  incomplete  result
================  =============  ==========  =======  ========  ==========  ======
dr9_mtu576_drain  3.822          2.799       1.489    42.7      0           pass
mtu1500           3.822          3.304       1.499    66.8      42          FAIL
mtu576            3.822          2.239       1.309    45.6      308         FAIL
dr1_mtu1500       3.822          3.811       0        -         0           pass
dr1_mtu576        3.822          3.817       0        -         0           pass
dr10_outage       3.338          2.641       1.450    61.4      0           pass
dr11_dead_link    3.814          2.714       1.447    68.3      0           pass
dr11_silent_link  3.814          2.999       1.508    68.3      0           pass
================  =============  ==========  =======  ========  ==========  ======

The outage and dead-link cases send less fresh data by design, since the
merger waits out the outage and the dead link's timeouts, and they check
neither rate. dr9_mtu576_drain is dr9_mtu576 with a 10 ms drain. Every event
is complete 3.7 ms after the stop, so nothing is lost at MTU 576 when the
resends exceed the ports' room. mtu1500 and mtu576 are the clustered table, which the store
port limits (DR-20). They left 8 and 170 events incomplete at the lower ask of
runs/fullrate_2cb8a8e.rst and runs/fullrate_3361a7a.rst. mtu576 was run with
the sources of 8f9f37d on 6e26733, like dr9_mtu576_room.

What failed or was not run
--------------------------

dr9_mtu576 fails, and it cannot pass on six ports. At MTU 576 the offered
fresh load is 4.545 Gb/s on the wire, and 1.5 Gb/s of resend payload is 1.5 x
4.545/3.822 = 1.78 Gb/s of wire, 6.33 Gb/s in all against the six ports' 6.
On the spread table the fullest port carries 11/64 x 4.545 = 0.781 Gb/s of
fresh data and leaves room for 1.27 Gb/s of resend wire in all, or 1.07 Gb/s
of payload, and only with its line busy every cycle. That is the 1.09 Gb/s of
the specification's port budget, restated for the bench's events. The run
delivers 1.49 Gb/s of resends, since resends go first, but only 73.2% of the
fresh data, and 63 events are incomplete after 2 ms. The throttle did not rise,
because neither the store nor the index came near its level (store peak
406,004 words), so DR-9's "showing throttle" at MTU 576 is still not shown.

dr9_mtu1500 fails its fresh-rate check (95.8% of the offer against 99%)
because seed 1's sizes offer port 1 more than its line, as above. Its resend,
latency, throttle and completeness checks pass.

The worst resend at MTU 1500 on the even load rose from 57.9 us at 85f6b4e to
72.8 us at 8f9f37d, within the 100 us limit but closer to it. A trace of the
100.81 us resend with the withdrawn framer change shows a weakness that the
cursor change leaves in place. The report was not new, because its
destination (58, port 5) still had a range queued from its previous report,
so it waited behind that range and then for the round robin. That previous
range waited 45 us for one of port 5's two resend places, while destination
55's long range took three of the places that came free. No bound in the
design covers a report that is not new, or a range that loses freed places to
another destination's range this way.

Not run at 8f9f37d: mtu576_drain, the pauses, pause_throttle and the store wrap.
The checks added to the bench (resend_rate, fresh_rate, throttle_free and the
unmeasured window) were each seen failing on the smoke case, with +wrong and
with a window that starts after the trigger stops.
