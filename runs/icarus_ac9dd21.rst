Domain-reset tests in Icarus at ac9dd21
=======================================

The four top-level tests with domain resets (first_cycle, sram_reset, resets
and epoch) passed in Verilator but failed in Icarus 13.0 at 4481f1c, on checks
outside the four-state output check (runs/fourstate_f57d50f.rst). We traced
every failure to the testbench. Icarus and Verilator differ in three places
that the bench relied on, and none of the differences is in the RTL. With the
bench fixed, ``make icarus`` runs the four tests in Icarus. At ac9dd21 we ran
it two at a time beside other jobs on the shared machine::

    make icarus TB_JOBS=2

Results
-------

=========== =============================== =============================== ========================
Test        Icarus at 4481f1c               Icarus at ac9dd21               Verilator at c0c50ea
=========== =============================== =============================== ========================
first_cycle 2,330 passed, 2 failed          2,417 passed, 0 failed          2,417 passed, 0 failed
            (1,579 us simulated, 33 min)    (972 us, 20.5 min)              (972 us, 172 s)
sram_reset  1,042 passed, 4 failed          1,011 passed, 0 failed          1,011 passed, 0 failed
            (1,148 us)                      (595 us, 12.3 min)              (595 us, 100 s)
resets      996 passed, 2 failed            1,023 passed, 0 failed          1,023 passed, 0 failed
            (931 us)                        (833 us, 17.9 min)              (833 us, 148 s)
epoch       510 passed, 2 failed            465 passed, 0 failed            465 passed, 0 failed
            (821 us)                        (525 us, 11.0 min)              (525 us, 89 s)
=========== =============================== =============================== ========================

``make icarus`` took 31.5 minutes at two jobs (60.6 CPU minutes). The
Verilator column was run at c0c50ea, whose sources are those of ac9dd21
(ac9dd21 adds only the make target and the README). A failing test runs
longer, because it waits out each of its limits, so the "before" runs simulate
more time and make more checks. The four-state check found no unknown output
in any run, before or after::

    first_cycle: 72672 core, 1453044 tx and 257329 sram samples, 3568464 enabled data bits, 0 unknown
    sram_reset:  44482 core, 889650 tx and 155620 sram samples, 1827632 enabled data bits, 0 unknown
    resets:      62313 core, 1246231 tx and 221675 sram samples, 1629044 enabled data bits, 0 unknown
    epoch:       39168 core, 783420 tx and 139382 sram samples, 570232 enabled data bits, 0 unknown

The first_cycle run at 4481f1c was given two hours (``TB_TIME_LIMIT=7200``).
With every agent idle it spent its full waits for recovery, which is why it
ran past run.sh's 1,800 s limit in the f57d50f record. Fixed, it needs 20.5
minutes, so no shorter Icarus variant was added.

Cause 1: every destination agent served destination 63
------------------------------------------------------

epoch stopped with ``INDEX_USED 6 and STORE_USED 1488 once every event is
released``, sram_reset with 6 frames not recovered and ``INDEX_USED 12 and
STORE_USED 8016``, and first_cycle with 7 frames lost to its tx resets and not
recovered. The counters read at the end showed why. COUNT_RELEASE was 0, and
port 0 had received only the four messages that the test sends itself. No
destination agent had sent a gap report, a release or a credit.

``start_agents`` forks one agent per enabled destination from a loop, with
the destination in a variable declared in the loop body. In Icarus 13 every
process forked from that loop sees one copy of the variable, and a forked
task reads its arguments only when its process first runs, after the loop has
ended. A small case shows it::

    for (int d = 0; d < 8; d++) begin
      automatic int destination = d;
      if (enable[d]) fork agent(destination); join_none
    end

With destinations 1 and 3 enabled, Icarus prints ``agent 7`` twice and
Verilator prints ``agent 1`` and ``agent 3``. Declaring the variable inside the
fork instead gives ``agent 0`` and ``agent 8`` in Icarus, and a helper task
that forks from its own argument gives the last value again. So every agent
of the bench served destination 63, which no test enables, and did nothing.

To be sure that this was the whole story, we made the Verilator bench do the
same (each agent started for destination 63) at 4481f1c. It then failed
exactly as Icarus did, with the same lines at the same times: sram_reset 1,042
passed and 4 failed (6 frames at 530.916 us, INDEX_USED 12 and STORE_USED 8016
at 956.4 us, one setup violation per SRAM), epoch 510 passed and 2 failed with
the same INDEX_USED and STORE_USED figures, and first_cycle the same 7 frames
at 647.6 us (that run had the agent check below as well, which failed too).
resets passed there (998 passed), so its failure had another
cause.

The fix (3295152) hands each agent its number through a shared variable and
waits until the agent has copied it before the loop goes on. Every test now
checks at its end that each enabled destination had exactly one agent. We
saw that check fail in Icarus with the old loop put back, on smoke::

    269372000000 FAIL 9 destinations without exactly one agent of their own
    323 passed, 1 failed

These are the eight enabled destinations without an agent and destination 63
with eight. With this fix alone, sram_reset (1,011 passed) and first_cycle
(2,417 passed) pass in Icarus, and so does epoch (465 passed).

Cause 2: ``$realtime`` inside the model package
-----------------------------------------------

The sram_reset log of 4481f1c has the line ``ERROR: vpip_scope_from_handle
called with object handle type=600``, and with the agents working it came
many times in each run. It comes from ``$realtime`` in a package function or class
method. There Icarus 13 returns the time in simulation ticks rather than in
the time unit, so a value taken at 5 ns under ``timescale 1ns/1ps`` reads 5000.
The bench's precision is 1 fs, so the times that the model stored were 10^6
too large. The retry time of a range refused as unwritten was then never
reached, and the status notice times were wrong. ``check_frame``,
``check_notice`` and ``release_taken`` now take the time as an argument from
their callers in the modules (1c7ed86). The package's other ``$realtime``
calls only print, and the logs of ac9dd21 have no vpip error. The four tests
pass in Icarus without this fix, so it is not one of their causes. Its effect
on the status test is given below.

Cause 3: the first QSPI read after a full reset floats
------------------------------------------------------

resets failed with ``first read after full reset gives zzzzzzzz`` and then
``QSPI read data known``. The test writes the full-reset bit and reads ID at
once. That read starts while the host registers are still in reset, so the
QSPI slave never arms for it and nothing drives ``qspi_io``, which has no
pull on the board. Verilator resolves the undriven bus to 0, which the check
accepted as a legal answer, and Icarus to z. The run at ac9dd21 prints::

    499088000000 first read after the full reset gives zzzzzzzz, started -132.0 ns after the host registers left reset

Verilator gives ``00000000`` at the same point, 132 ns before the release.
The check (c0c50ea) now accepts 0 or z only for a read that began before the
host registers left reset, and does not count that read as unknown data. Any
read that starts later must return ID.

The SRAM setup violation of sram_reset
--------------------------------------

The sram_reset run at 4481f1c also found one setup violation at each SRAM.
This is not a difference between the simulators. It comes back in Verilator
with idle agents, because the second SRAM reset then comes at another time.
The SRAM model (41e9a74) now prints the first violation of each chip::

    660996900000 SRAM chip 0 setup violation, 0.167 ns
    660996900000 SRAM chip 1 setup violation, 0.167 ns

At 660.9933 us the SRAM side reset presets ``sram_ce_n`` and clears
``sram_a`` through the pin groups' reset copies, which assert asynchronously.
That is 0.417 ns before an SRAM clock edge at the FPGA. With the board delays
of the model (3.40 ns on control, 3.15 ns on the forwarded clock), the chips see
``sram_ce_n`` rise 0.167 ns before their edge while ``sram_cen_n`` is still
low. The reset request leaves the core on a core-clock edge, and 9 core
periods equal 16 SRAM periods, so a reset starts at one of nine phases
against the SRAM clock. With the delays above, the change reaches the chips
0.167 ns or 0.5 ns before an edge in two of the nine phases. Both are inside
the 1.5 ns setup time. In silicon the window is 2 ns wide out of each 7.5 ns
cycle wherever the phases fall. The run does not show what the chips took at
that edge. A write command cut this way could leave a write pending in the
SRAM, which it would complete with undriven data once the clock is enabled
again. The normal runs of sram_reset and first_cycle happen to miss these
phases (0 violations in both simulators). We have not changed the RTL
(rtl/sram_phy.sv, rtl/clock_reset.sv). One fix would be to deselect the SRAM
and raise ``sram_cen_n`` on the SRAM clock for a few cycles before a host
SRAM reset holds PLL_UR, but that does not help on a loss of lock. This stays
an open item.

Status test and the time fix
----------------------------

The status test checks the time of a status notice against the last frame
sent, so it shows cause 2. We ran it in Icarus on the builds of 3295152 (agent
fix only) and ac9dd21::

    3295152: FAIL status notice 1110817880.8 us after the last frame
             241 passed, 1 failed
    ac9dd21: 242 passed, 0 failed

The notice came at 1,110.8 us in both runs. At 3295152 the model stored that
time in femtoseconds.

Other runs with the fixed bench
-------------------------------

At 3a7e8b4, whose testbench sources are those of ac9dd21, we ran:

=================================== ==============================================================
Run                                 Result
=================================== ==============================================================
``tb/top/run.sh`` (Verilator, all)  model check and 19 tests pass, 15,234 checks, 19 minutes
                                    with the build at two jobs
``tb/top/run.sh --selftest``        the 7 older tests pass against the stand-in, and the
                                    corrupted stand-in is caught (317 passed, 5 failed)
the two steps of ``make fourstate`` Icarus smoke 324 passed, 0 failed, and each of the three
                                    forced pins caught, the unforced run passing
=================================== ==============================================================

What was not checked
--------------------

* The other 14 top-level tests were not run in Icarus, except status above.
* No test sweeps the phase of an SRAM reset against the SRAM clock, so the
  setup violation above is seen only in the run with idle agents.
* The RTL was not changed, so ``make lint`` and the unit benches were not run
  for this work.
* Icarus prints 377 "constant selects in always_* processes are not fully
  supported" notes when it builds the design. Those processes then wake on
  every bit of the named vector. This costs time but does not change results.
  We did not check it further.
* The wall times come from a machine shared with place-and-route runs, with
  two tests at a time.
