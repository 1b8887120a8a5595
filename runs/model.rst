Release protocol model runs
===========================

The models of ``model/`` were run with rumur v2025.02.02 from the Debian
package, two threads, the generated checker compiled with ``gcc -O2 -mcx16``
(``--pack-state off --value-type int32_t``). ``make -C model`` and
``make -C model mutants`` were both run from the final state of the models.
The design is described in ``doc/protocol_model.rst``.

Runs with the whole-event request, models of 09e7e26
---------------------------------------------------

Both models got the whole-event request (message type 0x04), the recheck of
a queued range before each read and a resend queue of two ranges, and the
pipeline model got the lookup mode WHOLE. The existing configurations run
with the new features off (``WHOLE=0 RANGES=1 RECHECK=0``) and explored
exactly the states of the runs below. ``make model`` passed every
configuration, with ``make -C model mutants`` running beside it on the same
machine. The whole target took 19 minutes:

.. code-block:: text

   PASS protocol_store_m0: 8119839 states, 90 s, no error
   PASS protocol_credit_m0: 1039689 states, 8 s, no error
   PASS protocol_progress_m0: 1477328 states, 38 s, no error
   PASS protocol_epoch_m0: 1660246 states, 14 s, no error
   PASS protocol_notice_m0: 2984248 states, 77 s, no error
   PASS protocol_whole_m0: 11751701 states, 110 s, no error
   PASS protocol_lost_m0: 9099068 states, 87 s, no error
   PASS protocol_rescue_m0: 2678929 states, 80 s, no error
   PASS protocol_charge_m0: 13586270 states, 139 s, no error
   PASS pipeline_lookup_m0: 1635826 states, 46 s, no error
   PASS pipeline_checks_m0: 1697580 states, 47 s, no error
   PASS pipeline_pulses_m0: 1574296 states, 42 s, no error
   PASS pipeline_marks_m0: 4475656 states, 61 s, no error
   PASS pipeline_forced_m0: 51470 states, 0 s, no error
   PASS pipeline_whole_m0: 4362280 states, 133 s, no error

``make -C model mutants`` ended every planted bug, the 21 earlier ones and the
11 new ones, in its listed error, in 16 minutes:

.. code-block:: text

   PASS protocol_whole_m12: planted bug found (out-of-range value into last) after 417 states, 0 s
   PASS protocol_whole_m13: planted bug found (out-of-range value into index[slot].reads) after 364 states, 0 s
   PASS protocol_whole_m15: planted bug found (resend of a packet not yet sent) after 21 states, 0 s
   PASS protocol_charge_m17: planted bug found (destination accounts a frame never sent) after 521 states, 0 s
   PASS protocol_whole_m18: planted bug found (read of an unwritten packet) after 133 states, 0 s
   PASS protocol_whole_m19: planted bug found (packets given up of an event not store-lost) after 53 states, 0 s
   PASS protocol_whole_m20: planted bug found (resend beyond the range asked) after 58177 states, 0 s
   PASS pipeline_whole_m10: planted bug found (whole-event range differs from the shadow) after 103476 states, 1 s
   PASS pipeline_whole_m11: planted bug found (pipeline matches the shadow) after 136257 states, 1 s
   PASS pipeline_whole_m12: planted bug found (lookup verdict differs from the shadow) after 37887 states, 1 s
   PASS pipeline_whole_m13: planted bug found (lookup verdict differs from the shadow) after 157394 states, 2 s
   PASS pipeline_marks_m7: planted bug found (mark decision differs from the shadow) after 12899238 states, 194 s

Mutants whole 12 and whole 13 end in rumur's range check, the last packet
beyond the event and the read count below zero, before the resend or the
tail gets to the named checks. Both are real failures of the planted bug,
and ``mutants.txt`` lists them with the named checks.

Cause and fix
~~~~~~~~~~~~~

The first whole-event configuration had everything at once: two ranges, sram
resets, credits and gap ranges of two packets. It passed 29 million states in
five minutes with its queue still growing and was split into the four
protocol configurations of ``doc/protocol_model.rst``. Of those,
``protocol_lost`` with two ranges also ran out of time (30.9 million states at
298 s), so it keeps one range. ``pipeline_whole`` with gap ranges beside the
whole lookups took 248 s for 7,507,472 states on a loaded machine, too close
to the limit, and now has whole lookups only.

The first credit configuration with whole requests failed after 980 states
with "destination accounts a frame never sent". The refusal of a store-lost
event named packets 0 to 0xFFFF, as first written, and the destination
counted a packet that the cursor had not passed yet. The refusal now names
packets 0 to sent - 1 (rule 21 of ``doc/protocol_model.rst``), and the old
form is kept as mutant charge 17.

Leaving out the release check of the whole-event lookup, or of the recheck,
was tried as a planted bug in ``protocol_whole`` and ``protocol_lost``. Both
runs finished without an error (11,751,701 and 9,631,189 states for the
lookup, 11,867,749 and 9,676,254 for the recheck), because the read count
keeps the entry either way. Neither is in ``mutants.txt``. The pipeline's
mutant 12 checks the release outcome against the shadow instead.

Not run
~~~~~~~

No configuration has two ranges with sram resets or credits, two
destinations with whole requests, or more than one ESN in a message.

Runs at 8c99435, the pipeline model as built
--------------------------------------------

The pipeline model was brought to ``packet_index`` as built (four stages, the
tail advance at most every third cycle, the two-step sweeps, RECHECK and PROBE)
and split into five configurations. ``make model`` passed every configuration,
on a machine loaded with other runs:

.. code-block:: text

   PASS protocol_store_m0: 8119839 states, 120 s, no error
   PASS protocol_credit_m0: 1039689 states, 13 s, no error
   PASS protocol_progress_m0: 1477328 states, 48 s, no error
   PASS protocol_epoch_m0: 1660246 states, 20 s, no error
   PASS protocol_notice_m0: 2984248 states, 102 s, no error
   PASS pipeline_lookup_m0: 1635826 states, 62 s, no error
   PASS pipeline_checks_m0: 1697580 states, 58 s, no error
   PASS pipeline_pulses_m0: 1574296 states, 45 s, no error
   PASS pipeline_marks_m0: 4475656 states, 76 s, no error
   PASS pipeline_forced_m0: 51470 states, 0 s, no error

``make -C model mutants`` ended every planted bug in its listed error:

.. code-block:: text

   PASS protocol_store_m1: planted bug found (read of a freed region) after 32982 states, 0 s
   PASS protocol_store_m2: planted bug found (per-destination order) after 1343 states, 0 s
   PASS protocol_store_m3: planted bug found (per-destination order) after 829 states, 0 s
   PASS protocol_store_m4: planted bug found (read of a freed region) after 32978 states, 0 s
   PASS protocol_store_m10: planted bug found (read of an unwritten packet) after 2876 states, 0 s
   PASS protocol_credit_m2: planted bug found (per-destination order) after 878 states, 0 s
   PASS protocol_credit_m9: planted bug found (credits never exceeded) after 16 states, 0 s
   PASS protocol_progress_m5: planted bug found (liveness property "index drains" violated) after 1454468 states, 150 s
   PASS protocol_progress_m6: planted bug found (liveness property "index drains" violated) after 674716 states, 25 s
   PASS protocol_notice_m7: planted bug found (liveness property "index drains" violated) after 4000607 states, 126 s
   PASS protocol_progress_m11: planted bug found (liveness property "index drains" violated) after 1560704 states, 53 s
   PASS protocol_epoch_m8: planted bug found (credits never exceeded) after 260 states, 0 s
   PASS pipeline_lookup_m1: planted bug found (tail decision differs from the shadow) after 443181 states, 11 s
   PASS pipeline_lookup_m2: planted bug found (pipeline matches the shadow) after 7449 states, 0 s
   PASS pipeline_lookup_m3: planted bug found (pipeline matches the shadow) after 16485 states, 1 s
   PASS pipeline_lookup_m4: planted bug found (pipeline matches the shadow) after 1670925 states, 66 s
   PASS pipeline_lookup_m5: planted bug found (tail decision differs from the shadow) after 543684 states, 17 s
   PASS pipeline_lookup_m8: planted bug found (tail decision differs from the shadow) after 861650 states, 29 s
   PASS pipeline_lookup_m9: planted bug found (lookup verdict differs from the shadow) after 320829 states, 7 s
   PASS pipeline_marks_m6: planted bug found (tail decision differs from the shadow) after 139361 states, 1 s
   PASS pipeline_marks_m7: planted bug found (mark decision differs from the shadow) after 12806797 states, 276 s

Mutant marks 7 (the sweep skips the newest-sent step) needs about 12.8 million
states and ran for 276 s, close to the five-minute limit, so it can time out on
a slower or busier machine. The no-mark-sweep mutant of ``pipeline_marks`` was
dropped, because at 4-bit ESNs its aliasing is not reached in five minutes, and
``pipeline_lookup`` mutant 4 covers the missing sweep.

Earlier runs
------------

Runs of the first models
~~~~~~~~~~~~~~~~~~~~~~~~

``make -C model`` passed every configuration:

.. code-block:: text

   PASS protocol_store_m0: 8119839 states, 116 s, no error
   PASS protocol_credit_m0: 1039689 states, 12 s, no error
   PASS protocol_progress_m0: 1477328 states, 53 s, no error
   PASS protocol_epoch_m0: 1660246 states, 19 s, no error
   PASS pipeline_lookup_m0: 2318382 states, 76 s, no error
   PASS pipeline_marks_m0: 1693406 states, 38 s, no error
   PASS protocol_notice_m0: 2984248 states, 108 s, no error

The whole target takes about eight minutes, compilation of the generated
checkers included.

Planted bugs of the first models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row is one run of ``make -C model mutants``. The rule of the plan as
written fails where the row says so, and the design rule in its place passes
(the runs above).

=================  ===  =========================================================================  =====================================  =========  =====
Configuration      Bug  Planted bug                                                                Error found                            States     Time 
=================  ===  =========================================================================  =====================================  =========  =====
protocol_store     1    tail passes an entry with reads in flight                                  read of a freed region                 70,930     0 s
protocol_store     2    deferred frame leaves while direct frames of its destination are queued    per-destination order                  190        0 s
protocol_store     3    destination returns to the direct path once its cursor has caught up       per-destination order                  5,545      0 s
protocol_store     4    read count raised when the read is issued, not when the range is accepted  read of a freed region                 116,487    1 s
protocol_store     10   gap range served before its packets are written                            read of an unwritten packet            3,071      0 s
protocol_credit    2    deferred frame leaves while direct frames of its destination are queued    per-destination order                  571        0 s
protocol_credit    9    deferred fetch ignores the credit limit                                    credits never exceeded                 16         0 s
protocol_progress  5    tail waits for every packet written, so a store-lost event stays           index cannot drain                     1,454,468  139 s
protocol_progress  6    no status notice                                                           index cannot drain                     674,716    26 s
protocol_notice    7    status notice names the newest sent event                                  index cannot drain                     4,000,607  119 s
protocol_progress  11   destination does not count refused packets against its credit              index cannot drain                     1,560,704  51 s
protocol_epoch     8    messages of the previous run epoch accepted                                credits never exceeded                 64         0 s
pipeline_lookup    1    tail passes an entry with reads in flight                                  tail decision differs from the shadow  379,865    4 s
pipeline_lookup    2    no bypass from WRITE                                                       write settled twice                    197        0 s
pipeline_lookup    3    no bypass from the entry written last cycle                                write settled twice                    2,643      0 s
pipeline_lookup    5    tail advance tried in consecutive cycles                                   tail decision differs from the shadow  614,006    68 s
pipeline_marks     4    no mark sweep                                                              pipeline matches the shadow            985,047    16 s
=================  ===  =========================================================================  =====================================  =========  =====

Three rows first ended in an error other than the one listed for them, each a
real failure of the same bug: the old-epoch run exceeded a credit before any
release was applied, and the two missing bypasses tripped the "write settled
twice" check before the shadow comparison. With two threads the first error
found can differ from run to run, and in the final run the missing bypass of
the last write ended in the shadow comparison and was counted as not found.
``mutants.txt`` now lists every error that a row may end in, and that row was
run again alone (the line in the table). The check's own failure paths were
seen as well: a planted bug that was not found, a correct model that failed,
and a run that timed out all gave FAIL. The resend-read run first ended in an index out of
range, and the resend queue now asserts that its event is still in the index
before it reads.

Cause and fix
-------------

The full protocol model (two destinations, three entries, two messages in
flight each way, every feature) explored about 60,000 states a second and had
passed 20 million states with its queue still growing when it was stopped. We
first made the state smaller: ESNs counted from the tail, messages about freed
events dropped, no history kept for the order check, the index kept in ESN
order, and a sorted network in place of per-message counters (which also
tripled the speed). Two entries with one message each way and no credit
limits still had 13 million states, and its liveness proof, at about 3,000 states a second,
could not finish. So the model was split into configurations with a part of
the features each, and progress is checked only on the one-destination
configurations. ``doc/protocol_model.rst`` lists what this leaves out.

The pipeline model at first carried whole stage records and exact marks for
both pipeline and shadow, and passed 12 million states without finishing. RAM
data that a bypass replaces is now dropped, the WRITE stage keeps only what it
writes, ESNs are moved down by a multiple of the ring size, and the
newest-sent bound of release marks was left to the protocol model. Release
marks got their own configuration.

Three faults were in the models themselves. The pipeline model first took
the slot of a tail advance from the shadow, so two advances in consecutive
cycles could not go wrong, and the planted bug for it was not found
(2,359,497 states, no error). The shadow also took its slot from the stage,
which hid the bug a second time (2,356,201 states). Taking the slot from the
tail register as it was during the previous cycle then failed the correct
pipeline (964,175 states), because an advance two cycles behind another must
see the tail that the first one has just written. The slot now comes from the
tail register as written at the start of the READ cycle, the correct pipeline
passes and the planted bug is found. Separately, an unbounded read count in
the pipeline's environment overflowed at three lookups of one entry, which
gave rule 9.

The notice rule took one more step. Naming the destination's newest sent
event passed ``protocol_progress`` (1,599,269 states, no error), because with
two frames of credit room the cursor cannot pass the three store-lost packets
needed to hide an older event. With three frames (``protocol_notice``) the
model found the stuck state, and the notice now names the oldest sent,
unreleased event.

Not run
-------

No configuration with three index entries, two messages in flight each way,
or credits and sram resets with two destinations finished in five minutes,
and none of them is part of the targets. Nothing here checks the RTL, which
``tests/cases/protocol/`` leaves to the testbench.
