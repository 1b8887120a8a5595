Release protocol models
=======================

The release protocol keeps every frame in the store until its destination
releases it, resends what a gap report asks for, paces fresh frames by credit
and fetches deferred frames from the store in order. Its RTL is split over
``packet_index``, ``resend_credit``, ``port_scheduler`` and ``store_ctrl``, so
we checked the protocol as a whole with two Murphi models.
``model/protocol.m`` is the protocol as messages between the core and the
destinations. ``model/index_pipeline.m`` is the pipeline that reads and writes
the index, cycle by cycle. Both are checked with rumur, and the rules below
are the ones the RTL must follow.

Running
-------

``make model`` (or ``make -C model``) translates each configuration of ``model/configs.txt`` with
rumur, compiles the checker with ``gcc -O2 -mcx16`` and runs it on two threads
with a limit of five minutes. It fails on any error, counterexample, missing
state count or time-out. ``make -C model mutants`` runs the planted bugs of
``model/mutants.txt`` and fails unless each one ends in the error listed for
it. Neither target is part of CI.

Protocol model
--------------

The core side holds the index, the direct queue of one port, the deferred
cursors, one resend queue per destination, the store read path and the
framer. The segmenter allocates an entry per event and builds its frames in
order. Each frame is written to the store and goes direct or is deferred. The
sram side acknowledges writes in order, and an sram reset at any time fails
the read in flight and marks every event with a pending write store-lost.
Destinations receive frames, refusal notices and status notices, and send gap
reports, single releases, release marks and credit limits. The network loses
any message and delays it for as long as it likes. A message sent into a full
network is lost. The model can also reorder and duplicate messages when it
holds more than one each way, but no configuration that finishes in time
does.

A destination may do anything a correct destination could, but no more. It
reports gaps only for events it knows of (from a frame of the event, the
previous ESN in a later frame header, or a status notice) and only for
packets it lacks. It releases an event only when it holds or has been refused
every packet, and it sends a mark only over such events. It grants credit as
the packets it has accounted for plus two frames of room.

Checks of the protocol model:

==============================  ================================================================
Check                           How
==============================  ================================================================
ownership                       a store read must find its entry still in the index, and the
                                tail may free an entry only when its destination holds or has
                                been refused every packet
data                            a store read must return a packet whose write was acknowledged
order                           a fresh frame enters the MAC only when no older fresh frame of
                                its destination is unsent, queued, in a store read or framed
credit                          frames sent to a destination never exceed the last limit it
                                granted
deadlock                        rumur's check for a state whose only successor is itself
progress                        from every state a state with an empty index is reachable
                                (rumur ``liveness``)
unexpected message              a frame reaching another destination, a read count or credit
                                count below zero, or any value out of its range, is an error
==============================  ================================================================

The full protocol at three entries did not finish in five minutes on two
cores (over 20 million states with the queue still growing), so the model
runs in five configurations of two entries, each with part of the features.
All use two packets per event, a direct queue of one frame and one message in
flight each way. The credit room is two frames, or three in
``protocol_notice``.

======================  ============  ===================================================  ===========  ======
Configuration           Destinations  Features                                             States       Time
======================  ============  ===================================================  ===========  ======
``protocol_store``      2             sram resets, gap reports, single releases, no        8,119,839    116 s
                                      credit limit
``protocol_credit``     1             credits, release marks, single releases, gap         1,039,689    12 s
                                      ranges of two packets
``protocol_progress``   1             credits, sram resets, status notices, gap ranges     1,477,328    53 s
                                      of two packets, progress
``protocol_epoch``      1             one core reset with the network left as it was,      1,660,246    19 s
                                      credits, marks
``protocol_notice``     1             as ``protocol_progress`` with one-packet gap         2,984,248    108 s
                                      reports and a room of three frames
======================  ============  ===================================================  ===========  ======

Two abstractions keep the model finite. ESNs are counted from the index tail,
and every ESN the tail has passed reads as freed. A message about a freed
event has no effect when it arrives, so it is dropped when the tail passes.
Credit counts are counted from the packets the destination has accounted for,
and a credit limit already used is dropped the same way. Wrap of the 32-bit
counters is therefore not in this model. The pipeline model checks it.

Pipeline model
--------------

``model/index_pipeline.m`` is the pipeline of ``packet_index`` as built,
one rule firing per core cycle. The rule that fires is what ISSUE grants in
that cycle. The operation then passes three more stages:

=========  ======================================================================================
Stage      Work
=========  ======================================================================================
READ       the slot (ESN mod 4096) is presented to the index RAM
RAM        the RAM word is registered. It misses the entries written at the end of this cycle
           and the one before. The checks that need no entry are made here against the tail,
           the live count, the mark and the newest ESN sent, which gives the lookup window, the
           mark compare and, for an advance, the tail tag and the mark of the tail entry's
           destination
DECIDE     the entry comes from the write of the operation just ahead if it holds the same
           slot, else from the write of the one before that, else from the RAM. The operation
           is decided, the tail, live count, mark and newest-sent ESN are written, and the
           entry is written back at the end of the cycle
=========  ======================================================================================

Every operation but a release mark writes its entry back, changed or not, so
which bypass DECIDE uses follows from the slots alone. There is no stall.
The operations are allocation, write acknowledged, write lost, frame sent,
lookup (range, fetch, recheck or probe), read done, single release, release
mark (plain or forced) and tail advance. A cursor skip is counted as a frame
sent and a failed read as a read done, as in the RTL.

A tail advance is tried at most every third cycle and never in the cycle
after a release mark is issued. The advance takes its slot from the tail as
DECIDE writes it in the same cycle, and its RAM cycle must see the tail and
the mark written by the operations ahead. Two sweeps run through ports that
DECIDE leaves free. Each reads one destination's mark (or newest-sent ESN) in
one cycle and raises it to the tail minus one in the next. The mark sweep
holds off while a lookup, mark or advance is in RAM or a mark is in DECIDE.
The newest-sent sweep holds off while a mark is in RAM or a sent pulse is in
DECIDE. A write to the destination just read makes the read stale, so the
sweep reads it again. The advance itself raises no mark.

The written, sent and lost pulses wait in queues in the RTL. When a sent
pulse and a written (or lost) pulse of one slot arrive in one cycle, the
model issues the sent pulse and keeps the other queued, and until it issues
only an allocation or a pulse of higher priority may go first. Any other
request may come in any cycle.

Entries have no valid bit. An ESN is live inside the window from the tail
over the live count, and a freed entry keeps its contents in the RAM. The
model forgets those contents once the slot is outside the window and no
operation in flight holds it, because nothing reads them after that.

A shadow table applies each operation at issue, in issue order, with ESNs
one bit wider than the pipeline's. Each lookup must give the shadow's verdict
and count change, each tail advance the shadow's decision, and each release
mark at or after the tail the shadow's decision. Whenever the pipeline is
empty, the tail, the live count and every live entry must equal the
shadow's, the effective release included. The shadow raises every mark and
newest-sent ESN as the tail passes, so a pipeline register that the sweep
has not reached yet must still decide the same.

Configurations
~~~~~~~~~~~~~~

All run with two entries, one packet per event and at most one read in
flight per entry. The full operation set did not finish in five minutes
(over 22 million states with the queue still growing), so it is split into
five configurations.

=====================  ============  ====  ==================================================  =========  =====
Configuration          Destinations  ESN   Operations                                          States     Time
=====================  ============  ====  ==================================================  =========  =====
``pipeline_lookup``    1             3 b   ranges (queue full or not), fetches, read done,     1,635,826  87 s
                                           singles, messages one ESN behind the tail
``pipeline_checks``    1             3 b   rechecks, probes, write lost, read done, singles,   1,697,580  87 s
                                           messages one ESN behind the tail
``pipeline_pulses``    1             3 b   sent with written or lost in one cycle, ranges,     1,574,296  62 s
                                           fetches, singles
``pipeline_marks``     2             4 b   plain release marks and the newest-sent bound       4,475,656  110 s
``pipeline_forced``    1             3 b   forced release marks                                51,470     1 s
=====================  ============  ====  ==================================================  =========  =====

Allocation, write acknowledged, frame sent and tail advance are in every
configuration, and release marks run without lookups or single releases.
The times are on two threads, with the mutant runs beside them on the same
machine (``pipeline_forced`` ran alone).

Forced marks with two destinations and 4-bit ESNs did not finish in five
minutes, so ``pipeline_forced`` has one destination. A forced mark skips
only the newest-sent bound, which ``pipeline_marks`` checks with two.

``pipeline_marks`` needs 4-bit ESNs. At 3 bits the tail can pass four
events while the sweep, held off by advances and marks, reaches one of the
two destinations only every six cycles or so, and the other destination's
mark then aliases. At the real size the sweep passes all 64 destinations in a
few hundred cycles against 2^31 ESNs of range, so we took this as an effect
of the small ring.

The mark sweep has no guaranteed progress. With a lookup in RAM in every
third cycle and an advance in every other third, it never gets its read and
write cycles in a row. The model therefore lets at most one lookup or mark
through between two steps of the mark sweep (``BLOCKING``). At the real size
a mark falls half the range behind only if that pattern holds for about 2^31
events, hours at full rate, and no source of lookups comes near that rate.

Rules of the design
-------------------

The models follow these rules, and the specification takes them over.

Frames and credit:

1. A fresh frame goes to its port's direct queue only if the queue has room
   for the whole frame, the destination's credit limit is serially above its
   sent count, and the destination is on the direct path. Otherwise it is
   deferred, and its destination leaves the direct path.
2. Credit is charged when a frame is committed to a port: on entry to the
   direct queue, or when the deferred cursor issues its store read.
3. A credit limit that is not serially above the current one is ignored, so
   the limit only rises.
4. A port sends the direct frames of a destination before its deferred
   frames. Between destinations, and for resends, the order is free.
5. A destination returns to the direct path once it has no built frame left
   unsent and no deferred frame in a store read or in the framer. This may be
   in the middle of an event. The models needed no event boundary for it.
6. The deferred cursor passes every unsent packet of a store-lost event
   without a read, charging credit and the sent count as if it were sent.
   A deferred fetch whose read fails in an sram reset counts as sent and
   lost, and the destination recovers it with a gap report.

Gap reports and reads:

7. A gap range is checked in this order: tag and destination must match and
   the entry must not be released (else refused as released); its last packet
   must be below the sent count (else refused as unwritten, and the
   destination asks again); the entry must not be store-lost (else refused as
   store-lost); its last packet must be below the written count (else refused
   as unwritten). A range that passes but finds its destination's resend
   queue full is dropped, and the destination repeats its report.
8. An entry's read count rises when a gap range is accepted onto a resend
   queue and when a deferred fetch is issued. It falls when the last read of
   the range, or the fetch, returns from the store or fails. A read that fails
   in an sram reset ends its whole range.
9. The read count must not saturate: it needs room for the resend queue depth
   plus one deferred fetch.

Releases and the tail:

10. The tail passes an entry when it is released (its bit set, or its ESN at
    or below its destination's mark), no read is in flight, no write is
    pending, every packet has been sent or skipped, and every packet is
    written or the entry is store-lost.
11. A release mark is taken only if it is serially above the current mark and
    not above the newest ESN sent to that destination.
12. A sweep raises one destination's mark to the tail minus one, reading it
    in one cycle and writing it in the next, and holds off while a lookup,
    mark or advance is in RAM or a mark is in DECIDE. A second sweep does the
    same for the newest ESN sent per destination and holds off while a mark
    is in RAM or a sent pulse is in DECIDE. Either sweep reads again when the
    value it read was written in between. The tail advance raises no mark.
13. A tail advance is tried at most every third cycle and never in the cycle
    after a release mark is issued. It frees its entry only if the entry's
    tag matches the tail in the RAM stage.

Notices and resets:

14. A destination with a sent, unreleased event, and nothing on its way to
    it for 1 ms, gets a status notice without credit. The notice names its
    oldest sent, unreleased event. Refusal and status notices need not carry
    the previous ESN.
15. Every control message of another run epoch is dropped before any table is
    read.

Destinations (for the testbench's destination models and the DAQ side):

16. A destination counts each packet once towards its credit limit, when it
    receives it or when a refusal makes it give the packet up, and grants
    that count plus its room.
17. It repeats gap reports, releases and credit limits until they take
    effect, and treats a refusal as unwritten as a request to ask again.

What the models found
---------------------

Each rule of the plan as first written was checked by planting it back into
the model, and so was each rule we had to add. Three rules of the plan fail
(deferred frames first, return to direct once the cursor has caught up, and a
tail that waits for every packet written), and without a status notice the
protocol can stop. The pipeline mutants are those of the design as built.

=======================================  =====================  ======  ====================================
Case (configuration, mutant)             Fault                  Rule    Scenario
=======================================  =====================  ======  ====================================
deferred frames served before direct     order                  4       ``deferred_overtakes_direct``
ones (store 2, credit 2)
return to direct once the cursor has     order                  5       ``direct_before_last_deferred``
caught up (store 3)
tail waits for every packet written      ring blocked           10      ``store_lost_event_leaves``
(progress 5)
no status notice (progress 6)            credit used up by      14      ``credit_exhaustion_status``
                                         lost frames, stuck
status notice names the newest sent      older event never      14      ``status_names_oldest``
event (notice 7)                         known, stuck
refused packets not counted              credit leaks, stuck    16      ``refusal_counts_for_credit``
(progress 11)
read count raised at read issue          read of a freed        8       ``read_count_at_acceptance``
(store 4)                                region
tail ignores reads in flight (store 1)   read of a freed        10      ``tail_waits_for_reads``
                                         region
range served before written (store 10)   read of an unwritten   7       ``gap_before_written``
                                         packet
epoch not checked (epoch 8)              credit exceeded        15      ``old_epoch_messages``
deferred fetch without credit            credit exceeded        2       ``deferred_fetch_credit``
(credit 9)
no bypass of the write just ahead        lost update            P       ``index_bypass_write``
(lookup 2)
no bypass of the write two ahead         lost update            P       ``index_bypass_last_written``
(lookup 3)
tail advance in consecutive cycles       wrong tail decision    13      ``index_advance_pair``
(lookup 5)
tail advance two cycles after the last   wrong tail decision    13      none yet
(lookup 8)
tail advance in the cycle after a mark   wrong tail decision    13      none yet
issue (marks 6)
tail ignores reads in flight (lookup 1)  wrong tail decision    10      ``index_advance_pair``
lookup window keeps the entry freed in   wrong verdict          P       none yet
the cycle ahead (lookup 9)
no mark sweep (lookup 4)                 mark aliasing          12      ``index_mark_sweep``
sweep skips the newest-sent step         mark taken above the   11, 12  none yet
(marks 7)                                newest sent
=======================================  =====================  ======  ====================================

P marks the bypasses of the pipeline table above. The mark sweep's mutant is
run in ``pipeline_lookup`` only, because at 4-bit ESNs the aliasing lies too
deep to reach in five minutes. With the rules as listed,
every configuration finishes without an error. The notice case needs three
frames of credit room, because the cursor must pass three store-lost packets
before the destination has accounted for any.

The scenarios are replayed as directed tests at the lowest level that holds
every unit they involve:

=================================  ===================  ================================================
Scenario                           Level                Why
=================================  ===================  ================================================
``index_bypass_write``             index unit           entry bypass only
``index_bypass_last_written``      index unit           entry bypass only
``index_advance_pair``             index unit           tail cadence and read count. The index issues
                                                        its own advances, so ``cycle advance`` lines
                                                        become idle cycles
``index_mark_sweep``               index unit           needs the tail and marks loaded near the wrap
``gap_before_written``             index unit           verdict of a range against the written count
``read_count_at_acceptance``       index unit           read count raised by the accepted range
``tail_waits_for_reads``           index unit           read count and tail, with the failed read as a
                                                        read-fail pulse
``store_lost_event_leaves``        index unit           lost pulses, store-lost verdict and the tail
``deferred_fetch_credit``          resend_credit unit   the cursor's fetch waits for credit
``direct_before_last_deferred``    resend_credit unit   return to the direct path waits for the
                                                        deferred sent class
``old_epoch_messages``             resend_credit unit   control intake drops the old epoch
``credit_exhaustion_status``       resend_credit unit   status timer, probe walk and credit. The resend
                                                        itself is covered at top level
``status_names_oldest``            top level            needs store-lost events from an sram reset and
                                                        the cursor's skips
``deferred_overtakes_direct``      top level            order in the port scheduler between the direct
                                                        queue and the service stream
``refusal_counts_for_credit``      top level            a rule of the destination model, with an sram
                                                        reset
=================================  ===================  ================================================

How the RTL maps to the models
------------------------------

The pipeline model follows ``packet_index`` stage by stage. It folds these
parts of the RTL, none of which changes a decision:

* The RTL checks an entry in the RAM stage against all three versions DECIDE
  may take and selects one in DECIDE. The model picks the version at the end
  of the RAM cycle and checks that one, with the same registers.
* The model's tag is the whole 3-bit (or 4-bit) ESN, which stands for the
  RTL's ESN[18:12] on a slot. Higher ESN bits are left to the window, as in
  the RTL.
* A close writes only the last-packet length, and the store head and tail,
  INDEX_USED, STORE_USED and allocation readiness are not modeled. An
  advance may be tried on an empty index, which the RTL skips.
* ISSUE's fixed order is modeled only for the queued pulses. Any other
  request, the advance included, may come in any cycle, which covers every
  order ISSUE can give.
* The RTL keeps a second copy of each entry's destination in its own block
  RAM, read at the tail slot in ISSUE so that the tail entry's destination
  comes from a register. Only an allocation writes a destination, and the
  copy bypasses the three allocations its read can miss, so it always equals
  the entry's field, which is what the model reads.
* The 64 cycles of mark loading after reset, and a FIRST_ESN reload, are
  not modeled. The model starts with every mark and newest-sent ESN at the
  tail minus one.

The oldest sent, unreleased ESN per destination that rule 14 names is found
by ``resend_credit`` with probe lookups, which the pipeline model checks only
as single lookups.

What the models leave out
-------------------------

* Three or more events in the index at once, and more than one message in
  flight each way, so reordering and duplication in the network. The full
  model at three entries and two messages each way did not finish in five
  minutes.
* Credits and sram resets together with two destinations, and a core reset
  with two destinations or with sram resets.
* Wrap of ESNs, marks and credit limits in the protocol model. The pipeline
  model covers ESNs, marks and newest-sent ESNs with 3-bit and 4-bit
  counters, not credit limits. It has one packet per event, so range bounds
  (first above last, last beyond the packet count) are not checked, and one
  read in flight per entry. Lookups and single releases run with one
  destination and name only the owner of a live event, so a refusal on the
  destination tag is not exercised. Marks run without lookups, and no
  configuration has more than one lookup or mark between two steps of the
  mark sweep.
* Gap reports of more than one range. Ranges of two packets are reported in
  ``protocol_credit`` and ``protocol_progress`` only.
* Refusals of released or unknown ranges, which a correct destination
  ignores, so the model does not send them.
* Uncorrectable ECC errors, port rebinding, tx port resets, destination
  disable, and timing (the 1 ms timer is taken as expired whenever nothing is
  on its way to the destination, and the 100 us resend latency is not
  checked).
* The data path itself. A stored frame is taken to be bit-identical to the
  fresh one, so "data" means that every read returns an acknowledged write of
  the right event and packet.

Whole-event requests
--------------------

A whole-event request (message type 0x04) names ESNs, and each one is looked
up as the gap range from packet 0 to the last packet sent so far. Both models
have the new message before its RTL.

In ``model/protocol.m`` a destination may ask for any of its own events that
it does not hold in full, seen or not, because it can tell its events from the
assign table. The core drops the request at intake unless the destination's
resend queue has room, and otherwise refuses or queues each ESN in this
order:

==========================================  ===========================================
Condition, in this order                    Outcome in the model
==========================================  ===========================================
not live, or another destination's          dropped (a correct destination ignores the
                                            notice)
released                                    dropped, as for the notice above
no packet sent                              refusal unwritten, packets 0 to 0xFFFF
store-lost                                  refusal store lost, packets 0 to sent - 1
packet sent - 1 not written                 refusal unwritten, packets 0 to 0xFFFF
otherwise                                   range 0 to sent - 1 queued, read count
                                            raised
==========================================  ===========================================

A queued whole event is then a gap range. The resend queue of a destination
holds up to two ranges (``RANGES``), so a gap report for the same event can be
queued behind it, and the first packet of a range behind the head may go out
ahead of the head range, as the first frame of a new message does. Before each
read a range is looked up again (``RECHECK``). It ends there without a notice
if its event has been released, and with a store-lost refusal of the packets
it has left if the event lost store writes. A read that fails in an sram
reset ends its range, as before.

The new checks are:

======================================  ===============================================================
Check                                   How
======================================  ===============================================================
resends only of packets sent            a resend read must name a packet below the entry's sent count,
                                        so a whole event never takes in a packet that will still come
                                        as a fresh or deferred frame
resends as asked                        each range issues every one of its packets once, in order, with
                                        the first packet of a new range counted where it was served
no give-up without a store loss         a destination gives up packets only of a store-lost event, so a
                                        refusal as unwritten leaves it to receive every packet
======================================  ===============================================================

The ownership, data, order, credit and progress checks of the protocol model
are unchanged, and in ``protocol_rescue`` the progress check also shows that
an event refused as unwritten still reaches its destination in full. The
fresh path is not touched by the request, since the sent count is the only
pointer of the fresh and deferred frames.

The index pipeline model has the new lookup mode WHOLE. It reads the sent and
settled counts of the entry version that DECIDE takes (RAM word or either
bypass), decides in the order above and raises the read count when it
accepts. The shadow decides each whole-event lookup at issue, and the pipeline
must give the same verdict and the same last packet (sent - 1).

Decisions
~~~~~~~~~

Writing the models needed these rules, which the specification takes over:

18. The whole-event item checks that a packet has been sent before anything
    uses sent - 1. Without it, an event with no packet sent would be queued
    as packets 0 to 0xFFFF and read before it is written.
19. The range ends at sent - 1 of the entry version that DECIDE uses, and the
    WHOLE checks (sent above 0, sent - 1 below settled) are made on all three
    versions like the range checks, because a sent or written pulse just
    ahead changes both.
20. An accepted whole event raises the read count in the same DECIDE write,
    and the count falls when the last read of the range returns or fails, or
    when the recheck ends the range.
21. A store-lost whole event is refused with packets 0 to sent - 1, not 0 to
    0xFFFF. The destination counts the packets of a store-lost refusal towards
    its credit, and a packet not yet sent would be counted before the core
    charges it when the cursor passes it or sends it. The later packets are
    recovered as today, by gap reports and their refusals. Refusals as
    released, unknown and unwritten keep 0 to 0xFFFF.
22. A whole-event message that finds no room for every item in the resend
    queue is dropped at intake, before any lookup, so it gets no notice.
23. The recheck before each read ends a released range without a notice and
    a store-lost range with a refusal of the packets it has left (next to
    last), and in both cases the range's read count is returned. The design
    differs where a read has failed in the SRAM reset itself. Its retry's
    recheck gives up only on a released or unknown event, because a packet
    written before the reset reads back whole, and the framer refuses one that
    does not. The model ends a range at a failed read and never retries, so it
    does not reach this case. The scenario whole_sram_reset_queued replays it
    at the pins.
24. The first packet of a new message is taken off its range when its read is
    issued, so the range, once it is the head, starts with the packet after it.
25. A gap report and a whole-event request for the same event are two ranges
    with a read count each, so a packet named by both is read twice. The read
    count therefore needs the room of rule 9 with every range of the
    destination's queue on one event.

The release check of the lookup is not needed for safety. With it left out
(or left out of the recheck instead), ``protocol_whole`` and ``protocol_lost``
still finish without an error, because the read count keeps the entry and the
range is dropped at its recheck. The outcome 0x01 that the interface states is
checked in the pipeline model instead, against the shadow.

Configurations and results
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole model with two ranges, sram resets and gap ranges of two packets
passed 29 million states in five minutes with the queue still growing, so the
new message runs in four protocol configurations and one pipeline
configuration. Each protocol one has one destination, two entries, two packets
per event, a direct queue of one frame and one message each way. The existing
configurations run with ``WHOLE=0 RANGES=1 RECHECK=0`` and keep their state
counts.

=====================  ======================================================  ===========  ===========  ======
Configuration          Features                                                States       Rules        Time
=====================  ======================================================  ===========  ===========  ======
``protocol_whole``     whole requests, two ranges, gap ranges of two packets,  11,751,701   78,152,869   110 s
                       single releases, no credit limit, no sram reset
``protocol_lost``      whole requests, sram resets, one range, one-packet      9,099,068    66,173,890   87 s
                       gap reports, no credit limit
``protocol_charge``    as ``protocol_lost`` with credits and status notices    13,586,270   100,035,202  139 s
``protocol_rescue``    whole requests, credits, status notices, gap ranges of  2,678,929    18,256,011   80 s
                       two packets, one range, progress, no sram reset
``pipeline_whole``     whole lookups (queue full or not), read done, singles,  4,362,280    39,723,726   132 s
                       two packets per event, one destination, 3-bit ESNs
=====================  ======================================================  ===========  ===========  ======

The times are on two threads. The planted bugs of the new message:

==========================================================  =====  ============================================
Planted bug (configuration, mutant)                         Rule   Error found
==========================================================  =====  ============================================
range ends at the sent count (whole 12)                     19     last packet out of range
range accepted without a read count (whole 13)              20     read count below zero
no check for no packet sent (whole 15)                      18     resend of a packet not yet sent
no written check (whole 18)                                 order  read of an unwritten packet
unwritten refusal given up as if store-lost (whole 19)      order  packets given up of an event not store-lost
first packet of a new range left on its range (whole 20)    24     resend beyond the range asked
store-lost event refused as 0 to 0xFFFF (charge 17)         21     destination accounts a frame never sent
pipeline: range ends at the sent count (10)                 19     whole-event range differs from the shadow
pipeline: no read count (11)                                20     pipeline matches the shadow
pipeline: no release check (12)                             order  lookup verdict differs from the shadow
pipeline: WHOLE checks on the RAM word only (13)            19     lookup verdict differs from the shadow
==========================================================  =====  ============================================

A rule of "order" is the order of checks in the first table of this section.

Mutant charge 17 is the contract as first written, and rule 21 came from it.
In its trace, event 0 has both packets deferred for want of credit and
neither write acknowledged when the sram side resets, so it is store-lost.
The destination grants two frames, the cursor passes packet 0, and the
destination asks for event 0 as a whole. The refusal names packets 0 to
0xFFFF, so the destination counts packet 1 as well, before the cursor has
passed it.

What the whole-event models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* More than one ESN per message, so the FIFO of new messages never fills and
  only one range per message is ever new, and more than one destination with
  whole requests, so the order of new messages between destinations, refusals
  as unknown, destination disable, port moves and table switches.
* Two ranges in a destination's queue together with sram resets or credits.
  Only ``protocol_whole`` queues a whole event and a gap report for the same
  event at once.
* More than one store read in flight, and the retry of a failed read, which
  the model replaces by the end of its range.
* In the pipeline, whole lookups with store losses, with gap ranges or
  fetches beside them, with two count pulses in one cycle, or with more than
  one read in flight on an entry.
