Enable changes at the deferred cursor, 2881949
==============================================

The two known misses of the meets record at 4a8e243 came from the deferred
cursor choosing FETCH or PROBE from the destination's enable as it issued the
lookup, and then reading the enable again when the result came back. A disable
in between passed an accepted fetch with a skip, so the read count that the
fetch had taken stayed on the entry for ever. An enable in between took the
"released" answer of a PROBE as an unknown entry, so the packet was neither
sent nor passed. Either way the tail stopped at that event.

Looking at the visit as a whole, we found a third case of the same kind. The
scan checks credit, the direct queue and the port's move only for an enabled
destination, since a disabled one's frames are passed without credit. A
destination picked while disabled and enabled before the lookup was fetched
with none of these checked. With a limit of 0 it sent a frame beyond its
credit.

Fix
---

The cursor now keeps one mode register for the visit, ``cursor_fetching``. It
is loaded at the pick from the enable that the scan used for the candidate
(``candidate_enabled``, registered beside ``cursor_eligible``), and cleared
while the cursor waits for its lookup if the destination is disabled by then.
The lookup's mode is ``cursor_fetching && cursor_enabled``, and the register
holds that value from the grant to the result, which now branches on it. The
hold checks at ``CURSOR_INFO_DATA`` use the same register. A destination picked
enabled and disabled before its table read is therefore held back by them for a
visit where it was passed before, which only delays the pass. The change adds
two flip-flops, and the lookup mode takes one more flip-flop input.

Tests
-----

``meet_disable_at_fetch`` and ``meet_enable_at_probe`` no longer carry the
known-defect flag, and they now also check the frames that leave (the accepted
fetch is sent, and after an enable at the PROBE the other five packets are
sent). ``meet_enable_at_pick`` writes the enable as the scan reaches the
disabled destination, so that it lands between the candidate and the pick. It
checks that nothing is fetched against a limit of 0, that the three packets
after the passed one are sent once credit comes, and that the index empties.

Two rules of the testbench's reference were changed with them, in
``tb_resend_credit.sv``. A skip used to be licensed by the destination being
disabled at the time of the skip, and it now needs a PROBE of that packet seen
at the index, because the pass is decided at the lookup. A skip used to take the
oldest deferred frame of its slot, and it now skips frames that are in the
framer and not dropped, because a fetch made before a disable can still be in
the framer while the packets after it are passed. ``run_meets_faults.sh`` gained
three rows: the result reading the enable again (the old RTL) for the first two
tests, and a pick that ignores the enable for the third.

============================ ==================================== ============================
Test                         main's RTL (e2fb02c), new testbench  2881949
============================ ==================================== ============================
meet_disable_at_fetch        FAIL, 3 of 20 checks                 pass, 68 checks
meet_enable_at_probe         FAIL, 3,351 of 3,616 checks          pass, 278 checks
meet_enable_at_pick          FAIL, 3 of 222 checks                pass, 168 checks
============================ ==================================== ============================

Each test was run alone there. On main's RTL the failures are the ones
described above::

    FAIL meet_disable_at_fetch @3458: disable between a FETCH lookup and its result: the released event still holds the tail (index holds 1)
    FAIL meet_enable_at_probe @3401: fetch of ESN fffffffa packet 1 for destination 49 out of order
    FAIL meet_enable_at_pick @125: fetch for destination 50 without credit (limit 0, charged 0)
    FAIL meet_enable_at_pick @3251: 1 deferred frames sent with a limit of 0

``run_meets_faults.sh`` at 2881949 saw every one of its ten tests fail on its
fault, the new rows with 3, 299 and 3 failed checks.

Timing out of context
---------------------

``flow/ooc.sh resend_credit`` (all of rtl/, clock 100 MHz) on main at e2fb02c
and on 2881949:

=========  ======  ======  ======  =========  =====  ===
Commit     fmax, MHz               LUT cells  FF     EBR
---------  ----------------------  ---------  -----  ---
\          seed 1  seed 2  seed 3
=========  ======  ======  ======  =========  =====  ===
e2fb02c    108.8   106.5   109.2   14,279     6,619  13
2881949    113.3   111.8   109.5   14,323     6,621  13
=========  ======  ======  ======  =========  =====  ===

LUT cells are nextpnr's TRELLIS_COMB count.

The worst path of seed 1 at e2fb02c runs from the scan's port read
(``table_port_copy``) into ``cursor_eligible``. That path is unchanged, and the
new ``candidate_enabled`` is loaded beside it. At 2881949 the worst paths are
in the notice builder, the queue flags and ``same_port`` on the three seeds, and
none is in the cursor. A first version that also cleared the mode in every
cycle up to the lookup (809a89b) gave 110.6, 111.7 and 106.0 MHz, so the
differences between the rows are within the spread of the seeds.

Other runs at 2881949
---------------------

============================================== ===========================================
Run                                            Result
============================================== ===========================================
``make lint``                                  clean
``tb/unit/resend_credit/run.sh``               9,226 passed, 79 failed (meet_credit_disable,
                                               see below); four-state 508 passed; sent FIFO
                                               39,422 passed, both overflow checks fired
unit bench, ``+random=300``, seeds 1, 2, 3     58,023, 53,343 and 54,348 passed, 0 failed
``tb/unit/packet_index/run.sh``                57,348 passed, the same with reset copies;
                                               four-state 101 passed; spec modes 3,626
``tb/top/run.sh`` disable, credit, deferral,   573, 861, 846, 802, 958 and 364 passed,
egress, release, smoke                         0 failed
============================================== ===========================================

Failed or not run
-----------------

``meet_credit_disable`` fails with 79 checks, on main at e2fb02c as on
2881949 (9,008 passed, 79 failed there, besides the two known misses). It was
written against a unit that took the host's table write in the cycle it
arrived. 818f225, merged before it, registers the write once as it enters the
unit, so the disable that the test aims a cycle before the intake's check now
lands in the check cycle and the credit message is taken. The row for a
credit message against a disable is one cycle off in the same way. Neither was
changed here, and the row of ``run_meets_faults.sh`` for this test proves
nothing while the test fails without its fault.

The reference now accepts a pass after any PROBE of the packet, and a status
walk's PROBE of an event's packet 0 looks the same at the index, so a wrong
pass of packet 0 after a walk would not be caught. No test writes the enable
twice within one visit, nor disables a destination between its pick and its
table read. The other top-level tests, ``make unit`` as a whole, the full-rate
runs and a placement of the whole design were not run.
