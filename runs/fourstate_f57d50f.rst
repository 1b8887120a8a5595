Four-state smoke run (Icarus) at f57d50f
========================================

The top-level testbench now checks every control output of ``evb_top`` for X
and Z in its own clock domain, from the eighth cycle after that domain's reset
is released (``tb/top/output_check.sv``, described in ``tb/top/README.md``).
We ran the smoke test with it in Icarus 13.0 on one core beside placement
runs::

    TB_JOBS=1 bash tb/top/run.sh --icarus smoke

Result
------

At f57d50f the run passes with no unknown sample. The log ends with::

    four-state check from 8 cycles after each reset: 20041 core, 400836 tx and 71277 sram samples, 331552 enabled data bits, 0 unknown
    test smoke at 269.4 us
    321 passed, 0 failed

=========================== ===================== ======================
Figure                      219587a (check only)  f57d50f (with the fix)
=========================== ===================== ======================
Result                      320 passed, 1 failed  321 passed, 0 failed
Core samples                20,041                20,041
Transmit samples (6 ports)  400,836               400,836
SRAM samples                71,277                71,277
Enabled data bits           331,552               331,552
Unknown samples             68,353 (all sram_a)   0
Wall time                   386 s                 309 s
=========================== ===================== ======================

A sample covers every output of its domain at one point in time. The first
run takes longer because a failing test reads the counters and status back
before it ends. The same smoke test without the check took 264 s in Icarus at
8423e85, so the check adds about 45 s.

Cause and fix
-------------

The first run found ``sram_a`` unknown in 68,353 of 71,277 samples, from
2.08 us to the end::

    2083500000 FAIL four-state: sram_a is ...000xxxxxxxxxxxxxxxxxxxxx
    four-state check: sram_a unknown in 68353 samples from 2.083 to 269.368 us

The SRAM sequencer sends ``read_address`` to the address registers in every
cycle that issues no write, and ``read_address`` had no reset. It gets its
first value from the first read request, and smoke sends no resend and defers
no frame, so the address pins stayed unknown in every idle cycle of the run.
The SRAM ignores the address in a deselect cycle and the device loads every
flip-flop at configuration, so the board would not have seen a fault, but the
release criterion asks for known outputs in simulation. ``read_address`` is
now cleared with the rest of the sequencer (f57d50f). The store controller
unit test (540,434 checks with both capture clocks) and the smoke test in
Verilator pass with it.

The check seen failing
----------------------

``tb/top/run_unknown_output.sh`` runs smoke in Icarus with
``+unknown_output=NAME``, which forces one pin to X for 200 ns once every
domain is sampled and then ends the test. At f57d50f (407 s for the four
runs)::

    none: passes as it must (... 639 core, 12798 tx and 2293 sram samples, 432 enabled data bits, 0 unknown)
    trigger_throttle: caught (... 30 unknown)
    rgmii_tx_ctl: caught (... 50 unknown)
    sram_ce_n: caught (... 54 unknown)

Each forced run fails on its own pin and on nothing outside the check. The 30
unknown samples of the throttle run are 15 of ``trigger_throttle`` and 15 of
``led``, because Icarus joins the port to the testbench net and the design's
``led[1]`` follows the forced value.

Reset tests in Icarus
---------------------

We also ran the four tests with domain resets in mid-traffic at f57d50f, two
at a time (2,778 s)::

    TB_JOBS=2 bash tb/top/run.sh --icarus first_cycle sram_reset resets epoch

The check found no unknown output in any of them, but every one of the four
tests failed on checks outside it, which all pass in Verilator.

=========== ========================================= ===========================================
Test        Four-state samples (core, tx, sram)       Other failures in Icarus
=========== ========================================= ===========================================
first_cycle 110,907, 2,217,744, 393,276, 0 unknown    7 frames neither delivered nor recovered,
                                                      then stopped by run.sh's 1,800 s limit
sram_reset  78,631, 1,572,630, 277,039, 0 unknown     6 frames not recovered, no store-lost
                                                      event, INDEX_USED 12 and STORE_USED 8016
                                                      at the end, one SRAM setup violation per
                                                      chip
resets      62,313, 1,246,231, 221,675, 0 unknown     first read after the full reset gives
                                                      zzzzzzzz, QSPI read data unknown
epoch       54,072, 1,081,500, 192,374, 0 unknown     INDEX_USED 6 and STORE_USED 1488, then 4
                                                      and 992, once every event is released
=========== ========================================= ===========================================

The first_cycle counts come from the check's summary, which was printed
before the wall-clock limit ended the run. These failures are not traced. A
register without reset that Verilator starts at zero and Icarus leaves
unknown would explain them, as would an ordering difference between the two
simulators, so they stand as open findings inside the design or the
testbench, not at the pins. A second sram_reset run with extra probes (not
committed) saw no unknown on the store's core-side handshakes
(``store_ready``, ``written_valid``, ``write_lost``, the read request and
data valid flags) or on the sequencer's plan, acknowledgement and credit
flags up to 799 us, past both SRAM resets. In both sram_reset runs Icarus
printed "ERROR: vpip_scope_from_handle called with object handle type=600"
once between the two resets and went on.

What was not checked
--------------------

* Only smoke passes in Icarus. The four reset tests above showed no unknown
  output, but they fail on other checks. The other 14 tests were not run in
  Icarus. All 19 Verilator tests run the check too (1,298 s for the model check and the 19 tests, all pass, every
  domain sampled), but a two-state model cannot show an X or Z. The check
  costs little there (smoke 47.6 s without it at 8423e85, 49.2 s with it).
* Outputs are not checked while their domain is in reset or in the first
  eight cycles after it.
* The behavioural I/O cells (``ODDRX1F``, ``OFS1P3BX``, ``OFS1P3DX``) start
  at known values, so an output register shows an unknown only once it has
  taken an unknown input.
* ``rgmii_txd``, ``mdio``, ``qspi_io`` and ``sram_dq`` are checked only while
  their enable is on. The enables are read inside the design.
