Complete design on the device, 251a143
======================================

251a143 is the first commit with every unit in: the resend and credit unit with
its control intake and notice builder, the store-read framer, the scheduler's
service path, the index's lookup, release, read and skip ports, and every
block RAM read through its output register. ``make synth`` gave:

================  ========  ============  ==================
Resource          Used      Device        Requirement table
================  ========  ============  ==================
LUT4 and carry    53,518    83,640 (64%)  54,700
TRELLIS_FF        43,100    83,640 (52%)
DP16KD            190       208 (91%)     140
EHXPLLL           4         4
================  ========  ============  ==================

The netlist grew by about 14,500 LUT4 against 66fdbd2, mostly in the resend and
credit unit (14,022 nextpnr cells alone, runs/ooc_units.rst).

Runs
----

Each run used ``flow/pnr.sh`` of 251a143 (HeAP, router2, ``EXPLORE=1``, the
floorplan of flow/floorplan.txt) unless said otherwise, side by side on a
machine loaded with simulations.

=================================  ===============================================
Run                                Outcome
=================================  ===============================================
seed 1                             placed (HeAP 757 s); router2 stopped after 12
                                   iterations with 20,350 wires overused, rising
                                   since iteration 9 (19,456)
seed 2                             placed; router2 stopped after 18 iterations with
                                   18,278 overused, rising since iteration 11
                                   (14,230)
seed 1, ``FLOORPLAN=none``         failed in HeAP's legalisation: no legal place
                                   for a flip-flop of link 10's FIFO
seed 1, ``PLACER_DENSITY=0.7``     the same placement as seed 1 to the last
                                   digit of every iteration, so the option has no
                                   effect in HeAP here; stopped
seed 1, router2 with heatmaps      for the congestion maps below; stopped after 6
                                   iterations (22,539 overused)
seed 1, router1                    still routing when this record was written: 108,966
                                   arcs left in its queue after 388,000 iterations
                                   (57 minutes), falling by about 1,000 a minute
=================================  ===============================================

Router2 reached about 14,000 overused wires and then grew worse on both seeds,
so neither run would have finished. No clock has a routed figure, and hold was
not reached.

::

    Info:     iter=1 wires=1156640 overused=92695 overuse=113631 archfail=NA
    Info:     iter=11 wires=1283509 overused=19738 overuse=20100 archfail=NA
    Info:     iter=12 wires=1289166 overused=20350 overuse=20734 archfail=NA

Cause
-----

router2's congestion by net (``--router2-heatmap``, iteration 4) puts the core
unit resets first by a wide margin::

    unit_reset[24],236          the packet index's reset copy
    unit_reset[28],117          the resend and credit unit's
    credit.intake.destination[0],102
    host.visit_address[1],83
    unit_reset[27],66           the host registers'

Each unit takes one registered copy of the core reset (reset_pipe in evb_top),
and that copy drives every flip-flop of the unit with a reset, thousands of LSR
inputs on one net. The resend and credit unit and the index's new queues added
many of them. The next step is to take resets off data-path registers that do
not need them and to give each large unit a tree of reset copies, before any
further floorplan work; a run without the floorplan also needs its legalisation
failure understood.

No placement picture is kept: nextpnr writes the placed design only at the end of
a run, and none of these runs reached it.

Not run or not finished: every routed figure, hold, seeds 3 and 4, and a run of
the design after 251a143 (the later commits change the intake, the notice
builder, the credit engine and the framer).
