Full-rate runs at 271fbe5
=========================

Before 271fbe5 the throttle followed only the store and index levels. With the
clustered table and resends, and after the 10 ms credit pauses, the deferred
backlog kept growing while the store stayed far below its level, so the
throttle never rose and events were still incomplete at the end of the drain
(S-1, DR-20). The mtu1500 case run on the tree of 271fbe5 with the new level
written out of reach (``+throttle_deferred=8191``) shows it. The events with
deferred frames left to fetch rise from 27 at 1 ms to 81 at 10 ms, and 13
events are incomplete 1 ms after the trigger stops::

    PROGRESS 1000 us ... | store 47612 peak 47612 | index 75 peak 75 | deferred 27 peak 28, frames 82 | ...
    PROGRESS 10000 us ... | store 234160 peak 270528 | index 367 peak 427 | deferred 81 peak 82, frames 265 | ...
    RESULT at the end 13 events not complete at their destination, 44 frames never on the wire

271fbe5 counts those events in the credit engine (DEFERRED_EVENTS) and asserts
the throttle from THROTTLE_DEFERRED, 48 events at reset, which sets the hold as
the store and index levels do. The trigger then stops once the backlog reaches
48 events and stays stopped until every cursor has caught up. The design
specification, section Deferred backlog level, derives the value.

Each case was run with the binary that ``tb/fullrate/run.sh`` builds from the
tree of 271fbe5, with the case's plusargs and no others, up to four side by
side. The bench of 271fbe5 adds the peak of DEFERRED_EVENTS, the deferred
frames at each progress line, and the check that trigger_throttle is high
from the fifth cycle at the deferred level. Every case issues events at 100
kHz, 3.81 Gb/s of event data, with fragments of 150 and 690 bytes (one in four
large), to 64 destinations with credit room of 24 frames. The cases with
resends drop 37% of the fresh frames at the destination and ask for them
again.

Results
-------

==============  =========  ====  ==========  =========  ==========  ===========  ==========  ======
Case            table      MTU   events      fresh      throttle    deferred     incomplete  result
                                 issued      data,      high, ms    events peak  after the
                                 of slots    Gb/s       (holds)     (frames)     drain
==============  =========  ====  ==========  =========  ==========  ===========  ==========  ======
mtu1500         clustered  1500  840/1000    3.066      1.59 (2)    51 (141)     0, 0.7 ms   pass
mtu576          clustered  576   649/1000    2.397      3.85 (5)    56 (360)     0, 0.37 ms  pass
pause           clustered  1500  1135/2200   1.906      10.64 (3)   51 (136)     0, 0.59 ms  pass
pause_room8     clustered  1500  1083/2200   1.814      11.17 (3)   50 (175)     0, 0.54 ms  pass
dr9_mtu576      spread     576   848/1000    3.136      2.20 (2)    52 (515)     0, 0.74 ms  pass
dr1_mtu1500     clustered  1500  1000/1000   3.722      0           25 (63)      0, 0.39 ms  pass
dr1_mtu576      clustered  576   1000/1000   3.715      0           39 (255)     0, 0.44 ms  pass
dr9_mtu1500     spread     1500  1000/1000   3.648      0           37 (124)     0, 0.87 ms  pass
store_wrap      clustered  1500  3575/4400   3.069      8.23 (11)   52 (152)     0, 0.66 ms  pass
pause_throttle  clustered  1500  1135/2200   1.904      10.65 (3)   52 (133)     0, 0.64 ms  pass
mtu576_drain    clustered  576   649/1000    2.397      3.85 (5)    56 (360)     0, 0.37 ms  pass
dr10_outage     clustered  1500  180/200     2.618      0           39 (88)      0, 0.46 ms  pass
dr11_dead_link  clustered  1500  104/150     2.201      0.46 (1)    48 (122)     0, 0.43 ms  pass
dr11_silent     clustered  1500  204/250     2.581      0.46 (1)    48 (122)     0, 0.57 ms  pass
smoke           clustered  1500  20/20       0.899      0           15 (26)      0, 0.40 ms  pass
==============  =========  ====  ==========  =========  ==========  ===========  ==========  ======

Fresh data is the event data delivered over the case's traffic window (10 ms,
22 ms for the pauses, 44 ms for store_wrap and less for the outage and dead
link cases). dr11_silent is dr11_silent_link. dr10_outage's 20 missing events
fall in the detector clock outage, not in a throttle. The frames column is the highest count of deferred
frames seen at the 100 us progress lines, not at every cycle. "Incomplete"
gives the events not complete at the end and the time the drain took. Every
invariant check passed in every case, including the new one.

Before 271fbe5:

==============  ==========  ===========  ============================  ==========================
Case            fresh data  throttle     incomplete after the drain    record
==============  ==========  ===========  ============================  ==========================
mtu1500         3.483       never        8 after 1 ms                  runs/fullrate_2cb8a8e.rst
mtu576          2.830       never        170 after 1 ms                runs/fullrate_3361a7a.rst
pause           2.256       never        63 after 10 ms                runs/fullrate_3361a7a.rst
pause_room8     1.872       never        256 after 10 ms               runs/fullrate_3361a7a.rst
dr9_mtu576      3.321       never        25 after 2 ms                 runs/fullrate_3361a7a.rst
dr1_mtu1500     3.722       never        0                             runs/fullrate_2cb8a8e.rst
dr1_mtu576      3.715       never        0                             runs/fullrate_2cb8a8e.rst
dr9_mtu1500     3.642       never        0                             runs/fullrate_2cb8a8e.rst
store_wrap      3.466       never        0 after 5 ms, one wrap        runs/fullrate_3361a7a.rst
dr10_outage     2.634       never        0                             runs/fullrate_2cb8a8e.rst
dr11_dead_link  2.849       never        0                             runs/fullrate_2cb8a8e.rst
dr11_silent     3.130       never        0                             runs/fullrate_2cb8a8e.rst
==============  ==========  ===========  ============================  ==========================

Credit pauses
-------------

In pause and pause_room8 every destination stops credit and releases from 2
to 12 ms. The backlog reached 48 events 0.84 and 1.08 ms into the pause,
and the throttle was then held through the pause and fell 50 us (pause) and
0.98 ms (pause_room8) after it, once credit had come back and the cursors had
caught up. The trigger then ran at 100 kHz until the clustered table's
backlog reached the level again::

    RESULT throttle rose at 2837.2 us
    RESULT throttle fell at 12049.9 us
    RESULT throttle rose at 16028.9 us
    RESULT throttle fell at 16780.3 us

Between 12.1 and 16.0 ms pause delivered 3.37 Gb/s of fresh data, the mean of
its progress lines, and pause_room8 3.36 Gb/s between 13.0 and 16.8 ms. That
is the rate of the clustered table with resends between its holds (mtu1500,
3.40 Gb/s from 3.6 to 7.8 ms), so full rate came back. The store never held
more than 130,444 words, where it reached 0.96 M words without the level.

Clustered table with resends
----------------------------

mtu1500 and mtu576 now hold the trigger whenever the backlog reaches the
level, two times in 10 ms at MTU 1500 and five times at 576, for 0.6 to 0.9 ms
each. That is the store port's and the ports' limit (DR-20, design
specification, section Ports), now paid in trigger time instead of events
left behind. The fresh data delivered falls from 3.48 to 3.07 Gb/s at MTU 1500
and from 2.83 to 2.40 Gb/s at 576. Those earlier figures were not sustained,
since the backlog behind them was still growing when the trigger stopped.
Each hold also runs until the last cursor has caught up, so ports idle near
its end, and part of the drop is that and not the limit itself. It was not
measured apart.

The spread table at MTU 576 with resends (dr9_mtu576) also reached the level
twice, and every event was now complete 0.74 ms after the trigger stopped,
where 25 were still incomplete after 2 ms before.

Loads without a throttle
------------------------

The clustered table without resends (DR-1) and the spread table at MTU 1500
with 1.27 Gb/s of resends (dr9_mtu1500) stayed below the level and delivered
what they did before. Their peaks, 25, 39 and 37 events, set the lower bound of
the level. In dr9_mtu1500 the backlog still rose through the run (a peak of 8
events by 1 ms, 34 by 9.2 ms and 37 at the end), about 3 events a millisecond,
so a run of more than about 13 ms would reach the level and hold the trigger
there too. This was not run.

Top-level test
--------------

The top-level test backlog (tb/top) crosses the level by arrivals and by a
register write, checks STATUS bits 17 and 18, the hold after the level is
written higher again, and the release once the cursors have caught up. It
passes on 271fbe5 (437 checks). With the compare in evb_top changed from >= to
> in a copy of the tree, it fails five checks, among them the invariant
monitor::

    FAIL throttle low with 4 deferred events at the level 4
    FAIL 3 deferred events at the level 3: trigger_throttle 0, STATUS throttle 0, deferred level 0, hold 0
    432 passed, 5 failed

Store wrap and the store level
------------------------------

With the deferred level the clustered table with resends issues fewer events,
and store_wrap's 34 ms no longer wrapped the store (2,809 allocations at 271fbe5,
with every check passed). The bench now takes ``+min_wraps``, which fails a run
with fewer wraps (seen on smoke with ``+min_wraps=1``: 0 wraps, 1 failure), and
store_wrap runs 44 ms and asks for one. It wrapped once in 3,575 allocations,
no word of an unreleased event was reallocated, and every event was complete
0.66 ms after the trigger stopped.

pause_throttle lowered THROTTLE_STORE to 500,000 words to show the hold from
the store level, but the deferred level now comes first (the table's row, run
with its old plusargs). It now also writes THROTTLE_DEFERRED to 8,191, out of
reach. Run that way the store level raised the throttle at 8.98 ms, the hold
kept it until 17.35 ms, when every cursor had caught up, and every event was
complete 1.04 ms after the trigger stopped, as at 15c54e7 (8.92 to 17.39 ms)::

    RESULT store peak 505604 words at 9069.8 us, index peak 799 entries at 9065.7 us, cycles at a stall level 0
    RESULT throttle rose at 8980.0 us
    RESULT throttle fell at 17351.0 us

Both were run with the bench and case files of the commit that adds this
record, on the RTL of 271fbe5.

Dead link
---------

In dr11_dead_link and dr11_silent_link the 20 or so events that back up while
link 3 times out leave back to back once it has left the wait set, and the
backlog reached the level (48 events at 841.9 us). The trigger was held for
0.46 ms and 46 event slots were skipped, where the throttle never rose before.
The worst resend took 75.7 us against 59.5 us at 2cb8a8e, within the 100 us
limit. This was not traced.

Not run
-------

The MTU 576 cases at other event mixes, the spread table at MTU 1500 for
longer than 10 ms, and a credit pause of a single destination were not run. The
share of the throughput drop that comes from the hold's tail, with ports idle
while the last cursors catch up, was not measured.
