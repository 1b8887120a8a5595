Full-rate runs at 3361a7a
=========================

These runs repeat, on the tree of 3361a7a, the cases that were last run before
the framer's fetch limit (2cb8a8e): the clustered and spread tables at MTU 576
with resends, the clustered run at 576 with a 10 ms drain, the 34 ms store
wrap and the two 10 ms credit pauses at the reset throttle level. 3361a7a also
has the RX FIFO register slices and the intake's registered valid flags
(9c0af05) and the reset copies that start set. Each case was run with
``tb/fullrate/run.sh``, three side by side, beside placement runs.

============  =========  ====  ==========  ==========  ==========  ===========
Case          table      MTU   fresh data  worst       incomplete  result
                               delivered   resend, us  at the end
============  =========  ====  ==========  ==========  ==========  ===========
mtu576        clustered  576   2.830       29.5        170         FAIL
                               (2.907)     (79.0)      (161)
dr9_mtu576    spread     576   3.321       29.2        25          FAIL
                               (3.328)     (40.4)      (24)
mtu576_drain  clustered  576   2.830       29.5        0           pass
                               (2.907)     (79.0)      (0)
store_wrap    clustered  1500  3.466       70.1        0           pass
                                                       (2)
pause         clustered  1500  2.256       62.6        63          FAIL
                                                       (58)
pause_room8   clustered  1500  1.872       55.8        256         FAIL
                                                       (257)
============  =========  ====  ==========  ==========  ==========  ===========

Fresh data is in Gb/s over the traffic window. Figures in parentheses are
from runs/fullrate_15c54e7.rst and runs/fullrate_73f0823.rst. Every invariant
check passed in every case.

The fetch limit shortens the worst resend at MTU 576 from 79.0 to 29.5 us on
the clustered table and from 40.4 to 29.2 us on the spread one. The fresh data
of the clustered table at 576 fell by 2.6%, from 2.907 to 2.830 Gb/s, with the
same store peak (444,842 words). We take it to be the fetch limit, which keeps
at most two reads ahead of a deferred fetch where the store pipeline could hold
more of the short frames of MTU 576, but this was not traced. At MTU 1500 the
limit cost nothing (runs/fullrate_2cb8a8e.rst).
The store port still limits the clustered table with resends (DR-20), so mtu576
leaves 170 events incomplete 1 ms after the trigger stops, and completes them
all within the 10 ms drain of mtu576_drain. The spread table at 576 leaves 25
incomplete after 2 ms, as before. The store wrap now passes: the head passed
the end of the ring once (3,400 allocations, store peak 738,320 words), every
resend was identical to its first copy, and every event was complete after the
5 ms drain, where two were still on their way at 15c54e7.

The two 10 ms credit pauses at the reset throttle level fail as before (S-1):
the throttle level is not reached within the run, the store holds 0.93 and
0.96 M words at the end of the traffic, and 63 and 256 events are incomplete
after the 10 ms drain.

Three cases were also run on f69732b, the tree with the smaller resend and
credit unit, whose notices leave at one beat in eight cycles and whose credit
messages take four cycles:

==============  ==========  =======  ==========  ==========  ======
Case            fresh data  resends  worst       incomplete  result
                                     resend, us  at the end
==============  ==========  =======  ==========  ==========  ======
dr9_mtu1500     3.645       1.271    57.2        0           pass
dr11_dead_link  2.849       0.863    59.5        0           pass
pause_throttle  2.201       0.763    66.3        0           pass
==============  ==========  =======  ==========  ==========  ======

They match the earlier runs (3.642 and 1.27 Gb/s with 65.1 us at 2cb8a8e,
2.849 Gb/s with 59.5 us, and in pause_throttle the throttle was high for
8.79 ms against 8.47 ms at 15c54e7, with every event complete). Not run on
f69732b: the other eleven cases.
