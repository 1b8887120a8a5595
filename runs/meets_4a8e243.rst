Requests that meet, 4a8e243
===========================

The interface specification's table of requests that meet gained 18 rows and
one rewritten row, each with the outcome that the RTL gives. We wrote nine
directed tests for them in the resend and credit unit testbench
(``tb/unit/resend_credit/meets.svh``), which runs them with the real packet
index and store-read framer. Seven pass. Two show a defect of the deferred
cursor and are kept as known misses.

Rows and tests
--------------

``tb/unit/resend_credit/run.sh`` at 4a8e243: 8,372 checks passed, 0 failed,
known misses in 2 tests.

=============================================== ============================ =======================
Row                                             Test                         Result
=============================================== ============================ =======================
Release of an event with a resend queued or in  meet_release_while_read      passed, 141 checks
flight (rewritten)
Two credit messages from two ports in one cycle meet_two_credits             passed, 263 checks
Credit message and a disable at the same time   meet_credit_disable (both    passed, 40 checks
                                                orders, on the check cycle)
Credit message for a disabled destination       meet_credit_disable, disable passed
Disable while frames are in flight              meet_credit_disable (direct  passed; issued resend
                                                frames), disable (skips,     reads and status
                                                forced mark)                 notices not tested
Disable or enable between the cursor's lookup   meet_disable_at_fetch,       known miss (defect)
and its result                                  meet_enable_at_probe
Overlapping ranges, the same range twice        meet_overlapping_ranges      passed, 392 checks
A second report while the first is in flight    meet_overlapping_ranges      passed
Reports from two ports in one cycle             meet_reports_two_ports       passed, 828 checks
Release while a failed read waits               meet_release_failed_read     passed, 100 checks
Release after a refusal                         meet_release_failed_read     passed
Gap report for a fetched packet not yet in its  gap_refusals (a packet not   passed; a fetch in
MAC                                             sent)                        flight not forced
Host write in the cycle of a handed frame, or   meet_write_with_frame        passed, 247 checks
the cycle after
Host write during a tx port reset               none                         not tested
CONTROL tx port reset with frames queued        tb/top resets,               see below
                                                tb/unit/port_scheduler
Release mark and tail advance                   tb/unit/packet_index         see below
Status notice and a release                     none                         not tested
Status notice and a credit message              none                         not tested
THROTTLE level written while asserted           none                         not tested
=============================================== ============================ =======================

The tx port reset row rests on the top-level resets test (a transmit reset of
port 2 in mid-traffic, passed at 4a8e243 with 1,161 checks) and the port
scheduler unit testbench (a service frame cut by a port reset is reported
dropped once, not run here). No test follows a dropped deferred frame into the
credit and index counts. The mark and advance row rests on the packet index
unit testbench, which checks every advance against a reference and replays the
model's index_advance_pair and index_mark_sweep scenarios (passed at 4a8e243,
57,348 checks, and the same with reset copies). The top-level tests nearest
the new rows passed at 4a8e243 as well: resend 1,203 checks, disable 573 and
credit 861, and egress 802 at 4514c6f, whose RTL is the same.

Each passing test was run once against a copy of the RTL with a planted fault
that gives its meet the wrong outcome (``run_meets_faults.sh`` at cb72435,
whose meets.svh differs from 4a8e243 only in the summary lines). Every one
failed:

======================== ============================================================== ==============
Test                     Planted fault                                                  Failed checks
======================== ============================================================== ==============
meet_overlapping_ranges  the issuer steps a range by two packets                        2
meet_reports_two_ports   the intake checks no room for a gap report                     4
meet_release_while_read  a recheck that finds the event released goes on                2
meet_release_failed_read a failed resend read is issued again after a release           2
meet_credit_disable      the intake ignores the enable                                  79
meet_two_credits         a lower credit limit replaces a higher one                     1
meet_write_with_frame    a handed frame does not mark its destination busy              6
======================== ============================================================== ==============

Defect: enable changes at the deferred cursor
---------------------------------------------

The cursor takes the lookup mode from the destination's enable when it issues
the lookup (FETCH if enabled, PROBE if not) and reads the enable again, from
its register ``cursor_enabled``, when the result comes back a few cycles
later. A table write that changes the enable in between splits the two:

* Disable after an accepted FETCH. Destination 48 on port 3 holds a deferred
  event of three packets and gets a credit of 3. The host disables it in the
  cycle that the cursor's FETCH of packet 0 is granted. The index accepts the
  fetch and raises the entry's read count, but the cursor, seeing the
  destination disabled, passes the packet with a skip and issues no read, so
  the count is never returned. After the forced release the index still holds
  the entry 3,000 cycles later.
* Enable after a PROBE. Destination 49 is disabled, and its six-packet event is
  deferred and force-released. The host enables it in the cycle that the
  cursor's PROBE of packet 0 is granted. The PROBE answers "released", which
  the cursor, now seeing the destination enabled, takes as an unknown entry:
  it steps on without a skip. Packet 0 is neither sent nor counted as sent,
  packets 1 to 5 are fetched and sent once credit comes, and after a release
  the index still holds the entry.

In both cases the entry never leaves and the tail stops there, so the index
and store fill behind it until the merger stalls, and only a core reset clears
it. The window is a few cycles in each cursor visit, and a host changes an
enable rarely, but nothing stops it. Taking the fetch-or-pass choice from the
lookup's own mode, registered with the lookup, would close it. The RTL is
unchanged here. The cursor was fixed later, see ``runs/meets_2881949.rst``.

Not run
-------

The other top-level tests, the full-rate runs and ``make unit`` as a whole were
not run for this change, which touches no RTL. Four rows have no test, as the
first table shows, and the two known misses stay until the cursor is fixed.
