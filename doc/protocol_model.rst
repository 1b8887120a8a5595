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

Every operation on an index entry passes three stages, one per core cycle:

=========  ======================================================================================
Stage      Work
=========  ======================================================================================
READ       the slot (ESN mod 4096) is presented to the index RAM
DECIDE     the entry is taken from WRITE if WRITE holds the same slot, else from the entry
           written in the previous cycle if that is the same slot, else from the RAM. The
           operation is decided, and the tail and mark registers are written
WRITE      the entry is written back
=========  ======================================================================================

The index RAM is taken to return the old word when one port reads the address
that the other port writes in the same cycle, which is why the second bypass
is needed. There is no stall and no other bypass. The operations are
allocation, write settled (acknowledged or lost), frame sent, gap lookup, read
done, single release, release mark and tail advance, and any of them may come
in any cycle. A tail advance reads the slot of the tail register as written
at the start of its READ cycle, so an advance two cycles behind another reads
the next slot. A shadow table applies each
operation at once, in issue order, with 4-bit ESNs, while the pipeline uses
3-bit ESNs and slots of one bit. Whenever the pipeline is empty its table and
tail must equal the shadow's, the effective release of every entry included,
and each gap lookup and tail advance must decide as the shadow did.

The pipeline model runs with two entries, two destinations, one packet per
event, at most one read in flight per entry and messages up to one ESN behind
the tail. The full operation set did not finish in five minutes (over
10 million states), so it runs in two configurations.

====================  =====================================================  ===========  ======
Configuration         Operations                                             States       Time
====================  =====================================================  ===========  ======
``pipeline_lookup``   all but release marks                                  2,318,382    76 s
``pipeline_marks``    allocation, written, sent, release mark, tail advance  1,693,406    38 s
====================  =====================================================  ===========  ======

Rules of the design
-------------------

The models follow these rules, and the specification takes them over. The
RTL departs from rules 12 and 13 as `How the RTL maps to the models`_ shows.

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
12. The tail advance raises its own destination's mark to the ESN it frees. A
    sweep raises one destination's mark per cycle to the tail minus one,
    skipping a destination whose mark DECIDE writes in that cycle. The newest
    ESN sent per destination must be raised by the same sweep, or a
    destination idle for 2^31 events would have its marks refused (this one
    was argued, not modeled).
13. A tail advance is tried at most every other cycle, and frees its entry
    only if the entry's ESN equals the tail register in DECIDE.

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
protocol can stop. Every case is a scenario in ``tests/cases/protocol/``.

=================================================  ===================  ======  ==================================
Case (model, mutant)                               Fault                Rule    Scenario
=================================================  ===================  ======  ==================================
deferred frames served before direct ones          order                4       ``deferred_overtakes_direct``
(store 2, credit 2)
return to direct once the cursor has caught up     order                5       ``direct_before_last_deferred``
(store 3)
tail waits for every packet written (progress 5)   ring blocked         10      ``store_lost_event_leaves``
no status notice (progress 6)                      credit used up by    14      ``credit_exhaustion_status``
                                                   lost frames, stuck
status notice names the newest sent event          older event never    14      ``status_names_oldest``
(notice 7)                                         known, stuck
refused packets not counted (progress 11)          credit leaks, stuck  16      ``refusal_counts_for_credit``
read count raised at read issue (store 4)          read of a freed      8       ``read_count_at_acceptance``
                                                   region
tail ignores reads in flight (store 1)             read of a freed      10      ``tail_waits_for_reads``
                                                   region
range served before written (store 10)             read of an           7       ``gap_before_written``
                                                   unwritten packet
epoch not checked (epoch 8)                        credit exceeded      15      ``old_epoch_messages``
deferred fetch without credit (credit 9)           credit exceeded      2       ``deferred_fetch_credit``
no WRITE bypass (pipeline lookup 2)                lost update          P       ``index_bypass_write``
no bypass of the last write (pipeline lookup 3)    lost update          P       ``index_bypass_last_written``
tail advance in consecutive cycles (lookup 5)      wrong tail decision  13      ``index_advance_pair``
tail ignores reads in flight (lookup 1)            wrong tail decision  10      ``index_advance_pair``
no mark sweep (pipeline marks 4)                   mark aliasing        12      ``index_mark_sweep``
=================================================  ===================  ======  ==================================

P marks the bypasses of the pipeline table above. With the rules as listed
here, every configuration finishes without an error. The notice case needs
three frames of credit room, because the cursor must pass three store-lost
packets before the destination has accounted for any.

How the RTL maps to the models
------------------------------

``packet_index`` follows the pipeline model with the changes below. Each is
either invisible to the model's shadow or needed for timing, but the models
were not run again with them. They are checked only by the packet index unit
testbench, which compares every decision with an in-order reference and
replays the four ``index_*`` scenarios.

==================================  ==========================================  ==========================================
Pipeline model                      RTL                                         Why
==================================  ==========================================  ==========================================
three stages: READ, DECIDE, WRITE   four: ISSUE, READ, RAM, DECIDE, and the     the block RAM's output is registered. The
                                    entry is written at the end of DECIDE       bypasses are the same two, from the
                                                                                entries written one and two cycles before
                                                                                DECIDE
tail advance at most every other    at most every third cycle, and never in     the advance makes its checks in the RAM
cycle (rule 13)                     the cycle after a release mark is issued    stage, so it must see the tail and mark
                                                                                written by the operations ahead of it
sweep raises one mark per cycle,    the sweep raises one mark every two         the sweep reads and writes a mark through
and the tail advance raises its     cycles, and the advance raises no mark      ports that DECIDE does not use. A mark
own destination's mark (rule 12)                                                raised to an ESN behind the tail changes
                                                                                no live entry, so only the sweep's bound
                                                                                on aliasing matters
valid bit per entry, whole ESN      no valid bit. An ESN is live inside the     a free changes no entry, and the RAM is a
                                    window from the tail over the live          bit narrower
                                    entries, with ESN[18:12] and the
                                    destination as the check
one operation per cycle             written, sent and lost pulses are queued,   the model's own assumption, now enforced
                                    so pulses for one slot in one cycle are
                                    counted in successive cycles
``less``, below half the range      the sign of the difference                  one adder, and it differs from
                                                                                serial_less only at exactly 2^31 apart
marks start at the tail minus one   marks load for 64 cycles after a reset,     one mark write per cycle
                                    and allocation waits
==================================  ==========================================  ==========================================

The RTL also has operations that the model folds into others. A lost write
counts as WRITTEN and sets store-lost, a cursor skip counts as SENT, and a
failed read counts as READ_DONE. A close writes only the last-packet length.
The store tail and INDEX_USED move a cycle after a free, which the model does
not have, since it keeps no store words. A FIRST_ESN written while the index
holds entries does not reload the tail. The oldest sent, unreleased ESN per
destination, which the status notice of rule 14 names, is not built, and at
the top level the index's lookup, release, read and skip ports are tied off
until the resend and credit unit exists.

What the models leave out
-------------------------

* Three or more events in the index at once, and more than one message in
  flight each way, so reordering and duplication in the network. The full
  model at three entries and two messages each way did not finish in five
  minutes.
* Credits and sram resets together with two destinations, and a core reset
  with two destinations or with sram resets.
* Wrap of ESNs, marks and credit limits in the protocol model (the pipeline
  model covers ESNs and marks with 3-bit counters, not credit limits), and
  the newest-sent bound of rule 11 in the pipeline model. The pipeline model
  also has one packet per event and one read in flight per entry.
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
