Full-rate runs of the field upgrade
===================================

Four cases were added to tb/fullrate for the field upgrade (tests/cases/fullrate
u1_weight16, u1_weight1, u2_weighted and u3_whole). Each issues 1,000 events at
100 kHz on 16 links at their full line rate, as the release 1.0 cases do. The
bench models the position map earliest deadline first and checks every
event's destination against that model, every destination's events against
its share and the window bound, and the store port's load. The runs were made
on the working trees that became 74eb7c2 (u1, u2) and 7bd67fc (u3 after the
new-message fix). The release 1.0 cases dr9_mtu1500_even and dr1_mtu1500 were
run again on the first of them and still pass (3.822 Gb/s of fresh data with
1.519 Gb/s of resends and a worst resend of 65.21 us, and 3.811 Gb/s with 68.6%
deferred).

Spread table at weight 16 (U-1)
-------------------------------

The review's case gives each of 64 destinations one entry. Laid end to end,
weight 16 would send 16 consecutive events to one destination. The earliest
deadline map of equal weights is the round robin of the entries, so the same
table at weight 16 and at weight 1 must send every event to the same
destination. Both runs ask 1.5 Gb/s of resends at MTU 1500.

============================================ ============ =============
Figure                                       weight 1     weight 16
============================================ ============ =============
fresh offered / delivered (Gb/s)             3.814/3.817  3.814/3.825
deferred fraction                            35.6%        34.4%
store port (Gb/s)                            7.094        7.042
writes / deferred reads / resend reads       4.04/1.45/   4.04/1.40/
(Gb/s)                                       1.61         1.61
throttle time                                0            0
resend payload carried (Gb/s)                1.521        1.519
worst first resent byte (us)                 68.59        67.74
events off the release 1.0 order             0            0
============================================ ============ =============

The small differences come from the start. The host asks the switch and
waits for the map before it enables the run, so the weight-16 traffic starts
246 us later. TABLE_CONTROL bit 2 fell 247.6 us after the switch for T = 1,024,
against (T + 1) x (ceil(L / 4) + 2) + 2 = 18,452 cycles (246 us) in the
specification.

Unequal weights
---------------

Entry i goes to destination i on port i mod 6, T = 576, with weights from 1 to
16 chosen so that every port holds 96 of the 576 (0.167, below 11/64). The run
asks 0.77 Gb/s of resends at MTU 1500.

Every event was delivered with no throttle, 3.800 Gb/s of 3.760 offered, 30.4%
of the fresh frames deferred, ports at 78.2 to 82.6% of their line, worst
resend 45.24 us. Every destination was within 0.89 events of its share (the
bound is 2 per entry), and the ports got 166 to 168 events for 166.7.

The deferred cursor gives a port's destinations their turns round robin, not
by weight. Heavy destinations hold more deferred frames, but not more per
event, and their last packets come no later:

============ ============ ====== ======================= ==================
Weights      Destinations Events Deferred frames per     Time to last
                                 1,000 events            packet, mean/worst
============ ============ ====== ======================= ==================
1 to 4       17           67     14.5                    128.9/632.2 us
5 to 11      22           310    15.6                    127.7/525.8 us
12 to 16     25           623    14.5                    124.1/694.3 us
============ ============ ====== ======================= ==================

So the turns were left unweighted.

Whole-event requests (U-3)
--------------------------

Destinations ask for lost events whole (type 0x04), and now and then send a
gap report for the next event right after. Whole events made up 94% of the
1.55 Gb/s asked at MTU 1500.

On the first run one gap report waited 116.14 us. Destination 41's request for
ESN 0x12E9 ended at 8182.61 us and its report for 0x1329 at 8183.28 us. Packets
0 to 5 of 0x12E9 went out first, and the report's first frame left at 8299.43
us. The FIFO of new messages was served only from its head, and the head was a
message for another port that already had its two resends out, so every
message behind it waited while the round robin kept serving port 5. From
7bd67fc a look pointer passes over such a message and the round robin stays
off a port whose new message waits.

=================================================== ============ ============
Figure                                              before       7bd67fc
=================================================== ============ ============
worst first byte, gap report after a request        116.14 us    79.12 us
worst first byte, whole-event requests              76.82 us     79.06 us
resend delivered (Gb/s)                             1.522        1.542
fresh delivered, share of offered (99% needed)      98.0%        98.4%
=================================================== ============ ============

The case still fails on fresh delivery. The fullest ports need about 99% of
their line for their fresh share and the whole-event resends beside it, and
ran at 94 to 98%. Port 3 sent 0.660 Gb/s of fresh data against 0.701 offered,
and the run ends with that backlog waiting. The two runs are not of the same
inputs, since they drew 356 and 346 requests.

Not run: the 17 release 1.0 cases other than the two named above, and the
U-3 case at MTU 576.
