Scheduler service and drain paths
=================================

Cause
-----

The routed runs of 536342c fail core_clk on two scheduler paths that cross the
die between a scheduler port, its MAC and the scheduler's central logic. On
seed 5 (runs/pnr_536342c.rst, 15.31 ns, 13.40 ns of it wire) port 5's
report_valid goes through the MAC's tx_ready into the port's load, then into
the central service take and on to claimed, which also takes the framer's
combinational port_claim. On seed 7 (14.87 ns, 13.16 ns of wire) port 4's drain
register goes through the central discard and beat_ready logic into the enables
of the 170-bit input buffer, and port 4's queue-full flag takes the same route.
The seed 7 timing report was not re-read for this record.

Fix
---

We now keep anything that depends on a port or a MAC out of the central
logic's decision in the same cycle.

* Service words go to a two-entry buffer at each port, whose ready is the
  buffer's own count. The centre offers the word ungated, and the centre's
  take waits only on that registered ready, so a port's load never reaches the
  service input.
* The centre keeps its own copies of each port's drain flag and queue-full
  flag. Both are computed from the same next-state terms as the port's own, so
  they are exact, not a cycle late. The drain copy is stored inverted
  (port_running) because yosys merged an identical register back into the
  port's, and the out-of-context path at 1cbd3ed still ran from
  ``g_port[3].port.draining`` into the service take.
* The framer's claim is registered (claim_arrived) before it reaches claimed.
  The registered claim also holds direct frames, so a port stops starting
  direct frames in the same cycle as before.

The unit testbench checks in every cycle that the central copies equal the
port's own flags, that no beat is written to a full queue, and that no direct
frame starts at a port between the arrival of a claim and the start of the
claimed frame. A new case sweeps a claim across the arrival of a direct beat at
an empty queue. Each check was seen to fail on a planted fault. The planted
faults were claim_arrived removed from hold_direct (3 failed checks), the drain
copy delayed by a cycle (the copy check and the existing port-reset check
failed) and the full copy as a plain register of the port's flag (the copy
check and the overflow check failed, and a frame was corrupted). A fourth
fault left out the report of a last service word flushed from the port buffer
in a drain. The unit testbench caught it ("service reset 4: every frame
reported exactly once"), but the spec service testbench did not.

Where the paths now start and end
---------------------------------

============================  ==================================================================
Path                          Now
============================  ==================================================================
report_valid, tx_ready        end in the port's own registers: its output word, report, service
                              buffer count and read index, and queue head. The round trip from
                              the port to its MAC's accept logic and back is still in this path
service take, claimed         start at central registers and the port's buffer count (one wire)
port service buffer           starts at central registers (service entry, half, discard,
                              port_running), one wire into the port's entry enables
framer claim                  ends at claim_arrived, a scheduler register
input buffer enables          start at central registers only (port_running, full, discard)
port_running, full copies     start at the port's queue, output and buffer registers, one wire
                              into a central register
service_open                  unchanged. It still takes the port's service_idle and the MAC's
                              tx_ready, one wire each into a central register
============================  ==================================================================

Results
-------

``flow/ooc.sh port_scheduler`` with ``clk:100`` as ``flow/ooc_all.sh`` sets
it up (``RESET_COPIES`` 0), before on 72c85f1 and after on 3b9b3b4. LUT
equivalents are counted as ``tools/unit_utilization.py`` does (a CCU2C as two
LUTs and a DPR16X4 as four).

=================================  =====================  =====================
Figure                             72c85f1                3b9b3b4
=================================  =====================  =====================
fmax, seeds 1, 2, 3 (MHz)          119.4, 119.6, 115.8    136.5, 137.4, 121.7
LUT4, CCU2C, DPR16X4               2,153, 131, 42         2,992, 136, 42
LUT equivalents                    2,583                  3,432
TRELLIS_FF                         1,529                  2,633
=================================  =====================  =====================

Before, every seed's worst path ended at service_report_valid through the
service take, from the service count or from port 0's drain register. After,
the worst paths are the report channel's grant into the sent registers' enables
(seed 1, from ``g_port[4].port.report_valid``, 7.32 ns), the service take from
port 4's buffer count (seed 2, 7.28 ns) and port_running into the input
buffer's enables (seed 3, 8.22 ns with 6.51 ns of wire). Out of context these
are all central wires, and the placer in the complete design puts the ports
elsewhere.

The port buffers cost about 850 LUTs and 1,100 registers in all. A skid buffer
in each port (the first version) cost 3,071 LUT4, and the same two-entry array
mapped to distributed RAM 2,551 LUT4 plus 132 DPR16X4, so both were larger.

The unit, spec service and top-level tests named below pass on 3b9b3b4:
``tb/unit/port_scheduler/run.sh`` (95 checks in each reset variant, 40
four-state checks each, and the spec service testbench with its default seed
1), ``make lint``, and the top-level tests smoke, resend, egress, disable,
outage, release, credit, deferral and first_cycle. The four-state smoke run in
Icarus (``TB_JOBS=1 bash tb/top/run.sh --icarus smoke``) passes with 365
checks and 0 unknown samples, although the port buffer's entries have no reset.

The spec service testbench fails on other seeds, before the change as well as
after it. Over seeds 1 to 60, 23 seeds fail on 72c85f1 and 20 on 3b9b3b4, with
the same kinds of failure on both: a port starts a frame that the testbench
had expected to be dropped by a port reset, a sent report matches no frame,
a dropped frame gets no report, a port leaves frames behind, and a service
beat for a port in reset waits behind a slow port for more than 16 cycles.
One of them was traced on seed 10 of 3b9b3b4. A service frame for port 0 was
offered at cycle 48188 while the port was in reset, the reset ended at 48192,
and the frame reached the head of the 2-entry service input after the drain had
ended, so port 0 sent it at 48197. The testbench decides the drop when beat 0
is offered at the input, and the design when the beat reaches the head, so the
testbench expected a drop. Its later failures on that seed follow from this
one. The other seeds were not traced, so their cause is not known.

Not run
-------

No complete design was placed and routed, so the core_clk figure of the device
is not known after this change. The full-rate runs were not repeated, although
the service path keeps its rate of one word per cycle into each port.
