Sent FIFO depth behind the port scheduler at 73ae700
====================================================

The credit engine keeps sent reports in a FIFO of 16 entries, and
``credit_engine.sv`` derives that it never holds more than 13. Every top-level
test and the full-rate case reach a depth of one, so we wrote a unit bench that
tries to fill it: ``tb/unit/resend_credit/tb_sent_fifo.sv``. It connects the
real port scheduler to the real credit engine and models the segmenter, the
framer and the MACs by the rules of the specification. Each trial fills the six
direct queues with frames of five beats (80 bytes), one decision every fifth
cycle, until each holds 60 beats. It then resets the ports, which drain their
queues at one beat in four cycles. From then on the segmenter still decides a
frame every fifth cycle (deferred, since direct_room is 0), and the framer sends
five-beat deferred frames back to back into the draining ports, which drop them.

The reset comes in nine patterns: all six ports in one cycle, port p reset
1 to 6 times p cycles after port 0, and each port in the cycle its MAC takes the
last word of a frame or the word before it. Each pattern is run at 60 reset
times, two rounds of the fill pattern, which makes 540 trials. After every trial
the handed count of each of the 64 destinations is read back and compared with
the direct and deferred reports on the sent channel. We ran::

    TB_BUILD_JOBS=2 bash tb/unit/resend_credit/run.sh

Result
------

The FIFO holds at most 3. Every report reaches the handed count, and the run
ends with::

    sent FIFO deepest 3 (delay 2, stagger 0)
    sent_fifo: 39422 passed, 0 failed

The bench can also send direct frames into ports in reset (``+ignore_room``),
which the segmenter never does. That gives the input of the scheduler the
dropped-frame stream that the derivation counts, and the depth is still 3.

=========================================== ======== ====================
Reset pattern                               Deepest  With ``+ignore_room``
=========================================== ======== ====================
all six ports in one cycle                  3        3
port p after 1 x p cycles                   3        3
port p after 2 x p to 4 x p cycles          2        3
port p after 5 x p or 6 x p cycles          2        2
each port at the last word into its MAC     2        2
each port at the word before the last       2        3
=========================================== ======== ====================

The sweep takes 1.4 s. A copy of the bench with a counter added (not
committed) saw about 92 direct and deferred reports and 40 fresh decisions in
the 200 cycles after the resets, and about 128 reports with ``+ignore_room``.

Why 13 is out of reach
----------------------

Each cycle the engine takes a fresh frame or, failing that, the oldest sent
report. So the FIFO grows by one only in a cycle that brings a report and takes
a fresh frame, and shrinks by one in a cycle that brings neither. Fresh
decisions are at least five cycles apart, so a climb from 1 to 13 needs 12
growing cycles spread over at least 56 cycles, and a report in every one of
those 56 cycles.

The derivation allows that. In n cycles it counts 0.3n + 6 frames from the
queues, 0.2n + 1 service frames, 0.2n + 1 dropped fresh frames and 10 held
reports, which is 57 for n = 56. The dropped fresh frames are the term the
design cannot supply. The segmenter puts a frame in a direct queue only when
the queue has room for all of it, and direct_room is 0 from the cycle after a
port's reset starts until its drain ends (specification, Port resets). So only
the frame under way when the reset starts, and one decided in that cycle, are
dropped. A tx port reset starts from a CONTROL write, which starts all the
ports it names in one cycle, or from a board reset or lost PLL lock, which
starts all six at once. Host writes are microseconds apart, so at most one
reset start falls in 56 cycles, and the term is 2 rather than 0.2n + 1. That
leaves at most 0.5n + 19 = 47 reports for n = 56, nine short of 56.

With the term corrected, the same count keeps the depth at 9 or fewer. Growth
is at most the fresh decisions, 0.2n + 1, and at most the reports less the
cycles served, (0.5n + 19) - (n - 0.2n - 1) = 20 - 0.3n. The two meet at n =
38, at 8.6. The bench stays at 3 because the burst terms cannot line up with
the rates. Each source holds one report, so reports pile up only when several
sources finish together, and the six drains do that once in 20 cycles. Between
those bursts the supply is at most 0.5 a cycle against the 0.8 that the engine
serves.

So the bound of 13 holds with a wide margin, and no legal input we know of
comes near it. The FIFO does not overflow, and a depth of 4 or more in any
bench would be worth a look.

The check seen failing
----------------------

``run.sh`` runs the sweep once more with the bound set to 2, one below the
depth reached, and requires it to fail on the depth check::

    FAIL @960075: sent FIFO held 3, above the bound of 2
    sent_fifo: 39421 passed, 1 failed

The existing overflow check of the unit bench (a sent pulse every cycle,
``sent_flood``) still fires as before.

Not checked
-----------

The segmenter, framer and MACs are the bench's own models. The framer model
sends a frame every six cycles, faster than the real one, and the segmenter
model decides every fifth cycle, which the merger does not sustain at the top
level. Resends and notices were not mixed in. They take report cycles on the
sent channel but never enter the FIFO, so they can only lower the depth. The
depth of 3 is the deepest that this sweep found, not a proven maximum, and the
bound of 9 above rests on the derivation's own rates. The top-level tests and
the full-rate run were not rerun for this record.
