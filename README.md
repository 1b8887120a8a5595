# umbagog-evb

Event-builder network interface of a detector readout board, in SystemVerilog, for an LFE5U-85F
(speed grade 7, CABGA554). It merges 16 LVDS front-end links into events, sends them as checksummed
UDP datagrams through six RGMII ports to up to 64 destinations, keeps every sent frame in a
16 MiB SRAM store, resends from it on gap reports, frees it on releases and paces fresh frames by
credit, deferring to the store what a port cannot take at once.

The design is described in doc/: the specification (spec.rst), the ports, formats and registers
(interface.rst), clocks and resets (clocks_resets.rst), the pin and bank plan (pins.rst), the I/O
timing budget (io_budget.rst), the floorplan, block RAM use and run summary (floorplan.rst), the
protocol models (protocol_model.rst) and the design review table (design_review.rst). Run records
are in runs/.

## Building and testing

The test command is

    make test

It runs these stages side by side and prints each one's log and result:

| stage | what it does |
|---|---|
| lint | Verilator `--lint-only -Wall` of the whole design |
| pins, flowcheck | `tools/check_pins.py` on the pin file, then 19 bad pin files that it must refuse; then the run summary's hold and completeness checks on a hold hazard and on cut logs (`tools/test_pnr_summary.sh`), the coverage check on short and broken coverage data (`tools/test_coverage_check.sh`), the routed crossing check on a small made-up routed design with tightened bounds, removed rows and unclaimed paths (`tools/test_crossing_check.sh`), and the floorplan's control-set check and the placement stall stop (`tools/test_floorplan.sh`) |
| unit | every unit testbench, `tb/unit/*/run.sh` (16 units) |
| top | the top-level testbench against the reference model, 20 tests and the model check (`tb/top/run.sh`), eight at a time; the Icarus four-state run is `tb/top/run.sh --icarus smoke`, outside CI |
| randinit | the smoke test built with random initial values, on seeds 1, 2 and 3 (`tb/top/run.sh --rand-init`) |
| synth, pack | Yosys `read_slang` and `synth_ecp5` of the whole design, then nextpnr-ecp5 `--pack-only` with the pin file |
| mutants | the planted faults of `tests/mutants.tsv`, each of which its check must catch |

`.ci/run` installs the Debian packages it needs and calls `make test`. The FPGA tools (yosys,
nextpnr-ecp5, ecppack, Verilator, Icarus) and the Trellis database come with the machine image.
`build/` holds every result and may be a link to a cache folder. A stage is redone when the
content of its inputs changes.

Runs outside CI:

| target | what it does |
|---|---|
| `make model` | both Murphi models with rumur (Debian package `rumur`), about 10 minutes |
| `make ooc` | every unit placed and routed alone against a target a third above its clock |
| `make pnr SEED=n` | placement and routing of the whole device for one seed (5 by default), HeAP and router1, with the floorplan, one to three hours on this machine (`EXPLORE=1` lets a run that misses timing finish routing, `FLOORPLAN=none` places without it, `PLACER` and `ROUTER` choose others, `NETLIST` another netlist; a placement silent for `LEGALISE_LIMIT` seconds, 900 by default, is stopped as stalled) |
| `make seeds` | seeds 5, 1, 6 and 7 side by side, with no allow-fail option |
| hold figure | `ROUTE_DELAYS=RUN/route_delays.tsv nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json RUN/placed.json --lpf constraints/evb_top.lpf --run tools/route_delays.py`, then `python3 tools/hold_slack.py RUN`: the worst hold slack of each clock from the routed delays |
| `make crossings` | `tools/crossing_check.py` on the routed design of the committed seed: every path between two clocks traced to a crossing of doc/clocks_resets.rst and held against its bound |
| `make fullrate` | the full-rate runs in Verilator (`tb/fullrate`), 16 links at line rate: the 14 cases of tests/cases/fullrate side by side (DR-1 and DR-9 at MTU 1500 and 576, the credit pauses, a store wrap, the line-rate outage and dead links), about 1.5 hours |
| `make coverage` | line coverage of rtl/ in Verilator (`--coverage-line`, with toggle counts beside it) by the 19 top-level tests and the 14 unit testbenches that run in Verilator, merged with verilator_coverage and checked by `tools/coverage_check.py`, which fails below 90%, on missing or unreadable data and on an RTL file without coverage points (`tools/test_coverage_check.sh` shows each failure), about 30 to 45 minutes on two cores |
| `make fourstate` | the smoke test in Icarus, failing on any unknown control output from eight cycles after each domain's reset (`tb/top/run.sh --icarus smoke`, about 5 minutes), then `tb/top/run_unknown_output.sh`, which forces three pins unknown in turn and must see each caught (about 7 minutes) |
| `make icarus` | first_cycle, sram_reset, resets and epoch in Icarus, three at a time, about 30 minutes (runs/icarus_ac9dd21.rst) |
| `make gatesim` | the smoke test on the synthesized netlist in Verilator, with Yosys's ECP5 cell models, then on a copy with one LUT inverted, which must fail (`tb/top/README.md`), about 1 hour 45 minutes on two cores |
| `make bitstream` | ecppack of the routed seed, refused unless its summary shows every clock met and no hold violation |
| `make release` | every result above from a clean checkout (`bash .ci/release` installs its Debian packages, rumur among them, first): the four seeds, then the crossing check and the bitstream, beside three lower-priority chains (test, coverage, fourstate, icarus; model, ooc, fullrate; gatesim), each item's log and result in build/release, about three hours |

## Status

| item | state | source |
|---|---|---|
| specification, interface, clocks and resets, I/O budget, floorplan, review table | written for the design as built; the review table names a test and its result for every row | doc/ |
| pin plan and pin file | every port pinned and checked; nextpnr accepts every I/O cell, PLL input route and edge clock | runs/io_check.rst, `make pins` at 72d48f8 |
| protocol models | both models complete every configuration, the index pipeline model as built; every planted protocol and pipeline bug found | runs/model.rst, `make model` at 8c99435 |
| RTL | every unit of the requirements, connected at the top level: link receivers, merger, segmenter with deferral, packet index, store controller and SRAM sequencer, store-read framer, resend and credit unit with control intake and notice builder, port scheduler with the service path, six MACs, host registers, clocks and resets | rtl/ |
| unit testbenches | 16 of 16 pass; the six units with reset copies run with and without them, the framer's fetch limit has its own checks, the resend and credit unit adds the sent FIFO sweep and ten directed tests of requests that meet (each seen failing on a planted wrong outcome, `tb/unit/resend_credit/run_meets_faults.sh`, outside CI), and the RGMII receive window is checked at both corners with the old delay failing | `make unit`, CI check at a5d8343 |
| top-level testbench | 20 tests and the model check pass: smoke, drift, errors, largest, wrap, resets, mtu576, resend, release, credit, deferral, status, sram_reset, outage, dr4, epoch, disable, egress, first_cycle, backlog (16,756 checks), with the five invariants, the deferred throttle level, the egress drain's route writes, SRAM commands to a pin group in reset, the RGMII receive window and the four-state output check on every run; smoke also from random start values on three seeds | `make top`, `make randinit`, CI check at a5d8343 |
| planted faults | 8 of 8 active faults caught, 1 equivalent listed | `make mutants`, CI check at a5d8343 |
| whole-design synthesis | 47,308 LUT4 and 4,506 CCU2C (56,320 LUT4 with carries, 67.3%), 769 16x4 distributed RAMs, 46,145 FF, 196 DP16KD (94%), 4 PLL; 59,396 LUTs by unit against the requirement's 54,700 (`tools/unit_utilization.py`, runs/pnr_536342c.rst) | `make synth` of 536342c, the RTL of HEAD |
| CI | `bash .ci/run` on a clean clone passed, 9 of 9 stages, in 640 s (11 min) beside two routing runs; at a5d8343 in 851 s and at 4961a87 in 1,770 s on a busier machine | clone of 5aa63a9 |
| units out of context | every unit meets a third above its clocks; the resend and credit unit 113.5 and 109.6 MHz on seeds 1 and 2 (100 asked) | `flow/ooc.sh` at c75290d for the resend and credit unit, the other units at 50f4b7a, `make ooc` at 8d0bf65 (runs/ooc_units.rst) |
| full-rate runs | DR-1 met: clustered table, no resends, 3.72 Gb/s of fresh data at MTU 1500 and 576, every event delivered, no throttle. Spread table at MTU 1500: full load and 1.27 Gb/s of resends, every event delivered. The 10 ms credit pauses and the clustered table with resends complete every event under the deferred-backlog throttle and return to full rate. Line-rate outage (DR-10) and dead links (DR-11), silent or not, pass with every resend within 60 us. Store wrap at full rate passes. Clustered table with resends: store-port limited (DR-20) | runs/fullrate_271fbe5.rst (the deferred-backlog throttle: pauses, clustered table with resends, DR-9 at 576, every other case), runs/fullrate_2cb8a8e.rst (DR-1, DR-9 at 1500, DR-10, DR-11), runs/fullrate_3361a7a.rst (pauses, 576, store wrap, and three cases at f69732b), runs/fullrate_15c54e7.rst, runs/fullrate_73f0823.rst |
| full-device timing | 4961a87 seed 6 meets every clock with no hold violation, the first complete run to do so; HEAD's netlist (536342c) fails core_clk on seeds 5 and 1 (65.31, 67.68 MHz) and the SRAM clock on seed 5 (133.10 of 133.33); the routed crossing check passes | `make seeds` of 4961a87 and 536342c (runs/pnr_536342c.rst), `make crossings` on seed 5 of 536342c |
| line coverage | 97.5% of the RTL's lines (5,097 of 5,230) by the top-level and unit testbenches, 95.0% by the top-level tests alone; 90% needed | `make coverage` at c3fb809 (runs/coverage_c3fb809.rst) |
| four-state run | Icarus smoke with every output checked for X and Z from 8 cycles after its domain's reset: 0 unknown, and each of three forced pins caught; first_cycle, sram_reset, resets and epoch pass in Icarus as in Verilator, with no unknown output | `make fourstate` at ac9dd21, `make icarus` at ac9dd21 (runs/icarus_ac9dd21.rst); first run at f57d50f (runs/fourstate_f57d50f.rst) |
| gate-level smoke | smoke passes on the synthesized netlist (363 checks), three checks not run there for want of signal names; one inverted LUT fails it | `make gatesim` pieces at 2623e00 (runs/gatesim_2623e00.rst) |

Full-device placement and routing of the complete design (nextpnr-ecp5 0.11.1, `make seeds` from a
clean clone, HeAP placer, router1, the floorplan of flow/floorplan.txt, no allow-fail option;
runs/pnr_536342c.rst), in MHz, F for a failed clock:

| clock | 536342c seed 5 (committed) | 536342c seed 1 | 4961a87 seed 6 | 4961a87 seed 1 | target |
|---|---|---|---|---|---|
| core_clk | 65.31 F | 67.68 F | 75.67 | 73.68 F | 75.00 |
| sram (capture clock) | 133.10 F | 146.80 | 155.30 | 135.76 | 133.33 |
| tx_clk | 149.39 | 157.16 | 148.32 | 152.86 | 125.00 |
| rgmii_rxc[0..5], worst | 140.86 | 140.39 | 137.99 | 142.09 | 125.00 |
| link_sclk[0], [1] | 98.76, 75.28 | 94.63, 95.53 | 100.98, 86.33 | 99.51, 97.24 | 75.01 |

536342c is the RTL of HEAD. Hold: no violation in any of the four logs; the worst hold slack on
seed 5 of 536342c is 0.371 ns (core_clk, `tools/hold_slack.py`), with 124 I/O logic inputs left
out for want of a hold time in the timing database. Utilization after packing: 64,397
TRELLIS_COMB (77.0%), 45,895 TRELLIS_FF, 196 DP16KD (94.2%). Routing took 72 to 94 minutes.
Seed 7 of 536342c failed core_clk at 67.24 MHz with every other clock and hold met, seed 6 was
still routing when the record was written, and seeds 5 and 7 of 4961a87 were stopped. The routed crossing check passes on seed 5 of 536342c (3,517 paths).

## Known issues

1. Timing is not met on HEAD's netlist (536342c, runs/pnr_536342c.rst). Seed 5, the committed
   seed, fails core_clk at 65.31 MHz on the scheduler's service loop, from port 5's report_valid
   through port 5's MAC frame count and the port's load to the service choice and the framer's
   pick into scheduler.claimed, 13.40 ns of it wire across the die three times, and misses the SRAM clock
   (133.10 of 133.33) on the fan-out of the write FIFO's pop to its 144-bit output register
   along the top edge. Seed 1 fails core_clk at 67.68 MHz on the store's pending-full compare
   into the pending RAM's write address. The same netlist without the cursor fix (4961a87) meets
   every clock on seed 6 (core_clk 75.67) and fails core_clk on seed 1 (73.68, the service loop
   again). The fixes not yet made: register the MAC's frame count and the port's load before the
   service choice, register the store's pending-full flag, and give each part of the write
   FIFO's output register its own copy of the pop. Seed 7 of 536342c fails core_clk at 67.24 MHz;
   seed 6 was not finished.
2. The floorplan keeps only the MACs' RGMII sides in regions. SRAM, link and core-unit regions made
   the runs worse or did not finish (doc/floorplan.rst). The flip-flops' 756 control sets need at
   least 6,136 of the 10,455 logic tiles, finished placements use 98% of them, and with 196 of 208
   block RAMs HeAP's first legalisation pass rips cells up at length (359,200 cells handled for
   71,804 on seed 3 of 0b6c57c). nextpnr's 10,000-attempt limit, the only finite one its overflow
   allows at this size, stopped that seed and seed 2 of 8423e85 on placeable flip-flops; both place
   without it (runs/legalise_0b6c57c.rst). Without the limit an unplaceable cell that
   flow/floorplan.py cannot foresee stops only after 900 s of silence, and static seed 2 of 8423e85
   did not finish its final legalisation in 90 minutes.
3. With 11 consecutive destinations on each port and resends, the store port and the ports are the
   limit (DR-20): writes, deferred reads and 1.5 Gb/s of resends need about 9.0 Gb/s against 8.53
   raw. The deferred-backlog level (THROTTLE_DEFERRED, 48 events at reset) now holds the trigger,
   and mtu1500 and mtu576 deliver 3.07 and 2.40 of 3.81 Gb/s offered, with the trigger held for
   1.59 and 3.85 ms of the run, and every event is complete within 0.7 ms of the trigger stopping
   (runs/fullrate_271fbe5.rst). Before that level they delivered 3.48 and 2.83 Gb/s and left 8
   and 170 events incomplete. How much of the loss is the hold's tail, with ports idle while the
   last cursors catch up, was not measured. The direct queues cannot grow, because 196 of 208 block
   RAMs are in use.
4. The spread table at MTU 1500 carries full load with 1.27 Gb/s of resends where the bench asks
   1.5 (dr9_mtu1500), and its deferred backlog grows by about 3 events a millisecond, so a run
   longer than about 13 ms would reach the throttle level (not run). dr9_mtu576 now completes every
   event (it left 25 incomplete before the deferred level, 271fbe5). The cause of the resend rate
   is not yet traced.
5. The 10 ms credit pauses (pause, pause_room8) complete every event at the reset levels and return
   to full rate after the pause, 3.37 Gb/s between holds (271fbe5). A credit pause of every
   destination now stops the trigger about 1 ms into the pause, instead of the store absorbing
   it, and the dead-link cases (DR-11) throttle for 0.46 ms, skipping 46 event slots, with their
   worst resend latency up from 59.5 to 75.7 us (not traced). The level of 48 is 9 events above
   the deepest backlog of DR-1 at MTU 576.
6. Unit estimates exceeded (the requirement's figures are estimates, not cut to; synthesis in the
   CI check of 5ed7a45, `tools/unit_utilization.py`, counting a 16x4 distributed RAM as four LUTs):
   the resend and credit unit 12,787 LUTs and 13 EBRs against 4,500 and 10, the two segmenters
   6,472 against 5,600, the scheduler 2,690 against 2,500 and 24 EBRs against 8, the index 22 EBRs
   against 20, and the link receivers 64 EBRs against 32. The whole design is 59,247 against
   54,700 LUTs and 196 against 140 EBRs. The resend and credit unit was 15,736 LUTs before its first rework
   (9c0af05) and 13,635 before its second (f69732b, 60,025 for the whole design). Its next
   candidates are the destinations' turns at the cursor (824 LUTs), the three searches of the
   framer records (392) and the queue flag vectors (about 540), see runs/ooc_units.rst.
7. The credit engine's sent FIFO bound (13 of 16) is a written derivation in credit_engine.sv with
   no formal proof, and it cannot be reached. A unit bench of the real port scheduler and credit
   engine, swept over 540 port-reset trials with direct frames also forced into ports in reset,
   reaches a depth of 3 (runs/sent_fifo_73ae700.rst). The derivation counts 0.2n + 1 fresh frames
   dropped at a port in reset, but direct_room is 0 from the cycle after a reset starts, so at most
   two are dropped in 56 cycles and the depth stays at or below 9. The bound of 13 stays in the
   checks (unit, top level and full rate) as a safe limit; the depth of 3 is the deepest found,
   not a proven maximum.
8. The RGMII receive DELAYG is 66 steps, the centre of the window that doc/io_budget.rst derives
   from an assumed RXC insertion of 3.0 ns (DR-16; the benches delay RXC by that figure and check
   setup and hold at the IDDR inputs, which fail at the old 39 steps, runs/rgmii_receive_bfa3717.rst).
   nextpnr's delay presets (SCLK_ZEROHOLD at 59 steps) suggest an insertion near 2.2 ns, at which
   66 misses setup by 0.34 ns; 66 closes for insertions from 2.54 to 3.66 ns. The delay is fixed in
   the bitstream and the insertion has not been measured. nextpnr also adds 0.60 ns from the delay
   cell to the input register as a default figure that the budget leaves out.
9. sim/ecp5/DELAYG.v treats every delay mode as USER_DEFINED, so a named mode simulates with no
    delay.
10. The DELAYF direction convention of the eye search (DIRECTION 0 adds delay) is assumed: no
    document at hand states it, and the vendor's simulation model agrees. The eye search depends
    on it (reversed, the sweep would measure tap 0 over and over), and sim/ecp5/DELAYF.v makes the
    same assumption, so no simulation can catch it. The DELAYG model takes its input value when
    its delay ends, which is right only while the delay is shorter than the shortest input
    pulse, as it is for every value in use.
11. The 25 MHz reference reaches PLL_UR over general routing; the added jitter is not quantified.
12. The host SRAM reset holds PLL_UR in reset for 256 core cycles, an assumed figure (the PLL's
    minimum reset pulse is not taken from a data sheet).
13. The random-start check (`make randinit`) runs only the smoke test on three seeds. Its fixes
    cover power-up in a model where a reset that is high from time zero makes no edge; the device
    leaves every flip-flop with a reset at its reset value after configuration.
14. The top-level tests are shortened versions of the review's cases (a few hundred microseconds);
    the protocol scenarios are replayed step by step only in the resend and credit unit
    testbench, and at the top level as shapes. The full-rate cases run one seed each. Their last
    run was at 271fbe5 (runs/fullrate_271fbe5.rst), before the SRAM pin-group reset, the port and
    host path registers, the 66-step receive delay and the cursor fix, and none was repeated on
    HEAD.
15. The status notice walk holds the deferred cursor while it runs, and its chain links carry 4 ESN
    check bits, so a broken link after 65,536 events jumps the walk to the newest event.
16. The protocol models cover two index entries; three entries, reordering and duplication in the
    network, credits with SRAM resets at two destinations and credit counter wrap are not covered.
    The pipeline model's mark sweep has no guaranteed progress (a lookup every third cycle can hold
    it off), and mutant marks 7 runs close to the five-minute limit.
17. The merger's fragment timeout can run up to 36 cycles past its setting.
18. The MAC does not check the UDP checksum on receive, drops IP options and VLAN tags, holds one
    ARP request at a time and sends a 13-byte inter-frame gap.
19. QSPI pin timing at 12.5 MHz is budgeted, not simulated.
20. The testbench's `+sram_read_late` option makes the design capture the wrong word; no test uses
    it.
21. Release items not met: every clock on the committed seed and one of three others (above), and
    the bitstream, which waits for it. The gate-level smoke run (2623e00) and the coverage run
    (c3fb809) were made on older RTL and were not repeated on HEAD.
22. Planted fault 3 (rx clock monitor divider stepping by two) is equivalent at every legal input
    and stays listed. Planted faults 2 and 4 (link parser) are caught by the link receiver test
    not finishing within 600 s (it takes 74 s unmutated), not by a failing check.
23. nextpnr-ecp5 0.11.1 times a clock derived through LUTs as arriving early (tests/cases/hold),
    so a clock made in logic would get optimistic hold figures.
24. An SRAM-side reset asserts the pin groups' resets at once, without waiting for the SRAM clock,
    so sram_ce_n can rise just before an SRAM clock edge. In the SRAM model 2 of the 9 phases at
    which a reset can start violate setup there (seen in sram_reset, runs/icarus_ac9dd21.rst). A
    write cut this way might leave the SRAM completing it with undriven data; no test sweeps the
    phases. The same holds for a loss of PLL_UR lock, and no fix is in yet.
25. Line coverage leaves 42 reachable lines that no test reaches, among them a full resend queue, a
    range issued after its release or its destination's disable, the ends of the status walk,
    eye-search failures, malformed RGMII preambles and a transmit reset on a frame's last beat.
    dec8b10b.sv shows 56.4% because Verilator 5.046 does not count case items that return; the 61
    such lines are counted as missed (runs/coverage_c3fb809.rst).
26. The gate-level smoke run does not check store or MAC transfers during a domain reset, egress
    drain route collisions or unknown outputs, because the netlist keeps none of those signals or
    the build is two-state; sram_reset and first_cycle cannot run at gate level for the same
    reason, and only smoke was run. flow/gatesim.ys writes the 72 SRAM data buffers back as BB,
    since Verilator cannot build Yosys's model of the bidirectional cell.
27. The egress drain holds a fetch's route write for a cycle when a fresh frame is handed with it.
    That no fresh frame then follows in the next cycle is checked in every top-level test (it
    failed once with the probe made to fire on every fresh frame); the wider argument that
    every reader of a route leaves a just-fetched destination alone long enough is not checked.
28. The deferred cursor's enable races (a destination disabled as its fetch is granted, enabled as
    its probe is granted, or enabled between its pick and its lookup, which fetched without a
    credit check) are fixed at 536342c and tested in the resend and credit unit bench
    (runs/meets_2881949.rst). No test writes the enable twice within one visit, and the bench's
    reference cannot tell a cursor probe of packet 0 from a status walk's.
29. Field upgrade block RAM: the credit engine, index and scheduler hold 59 of the 196 DP16KD. A
    tenth more is 6 blocks (202 of 208) if spread evenly, but memories grow by whole blocks, up to
    212 if each of their 16 memories needs one more, and a tenth more scheduler queue depth needs 24
    (doc/floorplan.rst).
30. The routed crossing check (`make crossings`) has no routed bound for the four PLL lock
    synchronizers, because nextpnr gives no arrival for a PLL's LOCK output. Fourteen flush-level
    synchronizers of the crossing FIFOs have a LUT in front (an OR of two same-side resets), where
    a glitch can at worst hold the write side for a cycle. The check's counts follow synthesis
    names, so a re-synthesis that merges or renames synchronizers needs the table edited.
31. The SRAM read capture (40 DELAYG steps on sram_clk) has 1.23 ns of setup at the slow corner and
    0.56 ns of hold at the fast one by the I/O budget, not centred (about 53 steps would give 0.8
    ns each side), and no testbench check could fail on a setup or hold fault at those registers
    (DR-14).
32. The hold figure of `tools/hold_slack.py` leaves out 124 I/O logic inputs (the DELAYF controls
    and IDDRX2F LSR of the 16 link inputs, TXDATA0 and TXDATA1 on 30 ODDRX1F cells), for which
    the timing database gives no hold time, so the tool exits with 2 on every complete run; it is
    not yet called by flow/pnr.sh. Its walk skips paths between related clocks and between the
    two edges of one clock, and 1,490 pins reached from several launch clocks are not compared
    with nextpnr's own arrivals.
