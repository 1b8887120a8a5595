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
| pins, flowcheck | `tools/check_pins.py` on the pin file, then 19 bad pin files that it must refuse; then the run summary's hold and completeness checks on a hold hazard and on cut logs (`tools/test_pnr_summary.sh`), the coverage check on short and broken coverage data (`tools/test_coverage_check.sh`), the routed crossing check on a small made-up routed design with tightened bounds, removed rows and unclaimed paths (`tools/test_crossing_check.sh`), the floorplan's control-set check and the placement stall stop (`tools/test_floorplan.sh`), and the reset-as-data check on made-up designs with a pointer and a RAM port behind a reset that asserts at once, and on broken inputs (`tools/test_reset_data_check.sh`) |
| unit | every unit testbench, `tb/unit/*/run.sh` (17 folders) |
| top | the top-level testbench against the reference model, 30 tests, 14 protocol scenarios replayed step by step (`scenario_NAME`, tests/cases/protocol) and the model check (`tb/top/run.sh`), eight at a time; the Icarus four-state run is `tb/top/run.sh --icarus smoke`, outside CI |
| randinit | the smoke test and detector_late (power-up without the detector clock) built with random initial values, on seeds 1, 2 and 3 (`tb/top/run.sh --rand-init`) |
| synth, pack, resetdata | Yosys `read_slang` and `synth_ecp5` of the whole design (run once more after a Yosys crash, known issue 45), then nextpnr-ecp5 `--pack-only` with the pin file, then `tools/reset_data_check.py` on the netlist: every register or RAM write port that an asynchronously asserted reset steers without clearing it, against the reasons of tools/reset_data_allowed.tsv and the known open hits of tools/reset_data_open.tsv |
| mutants | the planted faults of `tests/mutants.tsv`, each of which its check must catch |

`.ci/run` installs the Debian packages it needs and calls `make test`. It stops first, with a
message, if less than 15 GB is free under build/ or /tmp (`make test` writes about 6 GB;
`MIN_FREE_GB` sets the figure, and `.ci/release` asks 40 GB). The FPGA tools (yosys,
nextpnr-ecp5, ecppack, Verilator, Icarus) and the Trellis database come with the machine image.
`build/` holds every result and may be a link to a cache folder. A stage is redone when the
content of its inputs changes.

Runs outside CI:

| target | what it does |
|---|---|
| `make model` | both Murphi models with rumur (Debian package `rumur`), about 20 minutes |
| `make ooc` | every unit placed and routed alone against a target a third above its clock |
| `make pnr SEED=n` | placement and routing of the whole device for one seed (5 by default), HeAP and router1, with the floorplan, two to three and a half hours on this machine, longer on some seeds (`EXPLORE=1` lets a run that misses timing finish routing, `FLOORPLAN=none` places without it, `PLACER` and `ROUTER` choose others, `NETLIST` another netlist; a placement silent for `LEGALISE_LIMIT` seconds, 900 by default, is stopped as stalled) |
| `make seeds` | seeds 5, 1, 6 and 8 side by side, with no allow-fail option (seed 7 stops in HeAP's first legalisation on the netlist of 386170f) |
| hold figure | `ROUTE_DELAYS=RUN/route_delays.tsv nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json RUN/placed.json --lpf constraints/evb_top.lpf --run tools/route_delays.py`, then `python3 tools/hold_slack.py RUN`: the worst hold slack of each clock from the routed delays |
| setup paths | after the route delays of the hold figure, `python3 tools/setup_paths.py RUN --clock core_clk`: every failing setup endpoint of the clock, grouped by launch register and capture bus, with its path and the launch registers that start one, its worst path checked against nextpnr's (runs/setup_paths_275cd87.rst) |
| `make crossings` | `tools/crossing_check.py` on the routed design of the committed seed: every path between two clocks traced to a crossing of doc/clocks_resets.rst and held against its bound |
| `make fullrate` | the full-rate runs in Verilator (`tb/fullrate`), 16 links at line rate: the 21 cases of tests/cases/fullrate side by side (DR-1 and DR-9 at MTU 1500 and 576, the clustered table with resends, the credit pauses, a store wrap, the line-rate outage and dead links, and the field upgrade's U-1 pair, unequal weights and whole-event requests), about an hour, the 60 ms store wrap being the longest |
| `make coverage` | line coverage of rtl/ in Verilator (`--coverage-line`, with toggle counts beside it) by the 20 top-level tests and the 27 unit testbench runs in Verilator, merged with verilator_coverage and checked by `tools/coverage_check.py`, which fails below 90%, on missing or unreadable data and on an RTL file without coverage points (`tools/test_coverage_check.sh` shows each failure; `--added-since COMMIT` counts only the lines changed since a commit), about 30 to 45 minutes on two cores |
| `make fourstate` | the smoke test in Icarus, failing on any unknown control output from eight cycles after each domain's reset (`tb/top/run.sh --icarus smoke`, about 5 minutes), then `tb/top/run_unknown_output.sh`, which forces three pins unknown in turn and must see each caught (about 7 minutes) |
| `make icarus` | first_cycle, sram_reset, resets and epoch in Icarus, three at a time, about 30 minutes (runs/icarus_ac9dd21.rst) |
| `make gatesim` | the smoke test on the synthesized netlist in Verilator, with Yosys's ECP5 cell models, then on a copy with one LUT inverted, which must fail (`tb/top/README.md`), about 1 hour 45 minutes on two cores |
| `make bitstream` | ecppack of the routed seed, refused unless its summary shows every clock met and no hold violation |
| `make release` | every result above from a clean checkout (`bash .ci/release` installs its Debian packages, rumur among them, first): the four seeds, then the crossing check and the bitstream, beside three lower-priority chains (test, coverage, fourstate, icarus; model, ooc, fullrate; gatesim), each item's log and result in build/release, about three hours |

## Status

### Release 2.0 (field upgrade), in progress

Release 2.0 adds the field upgrade to release 1.0 on the same pins, clocks and floorplan (no line
of constraints/evb_top.lpf or flow/floorplan.txt differs from 2c40d70, and rtl/clock_reset.sv
differs only in the clock monitors' comparison):
weighted destination tables in two banks with an earliest-deadline position map, whole-event
resend requests (message type 0x04), the first frame of every new message ahead of its
destination's range under way (U-3), VERSION 0x00020000, and three store fixes (the SRAM clock
out of context, SRAM pins changed only on the SRAM clock through a reset, the read capture
centred). Since then, links count as aligned only while their side is out of reset, the clock
monitors ignore their own reset, and the link, rx and tx logic and the crossing FIFOs no longer
let a reset asserted without the clock tear state that outlives it, and the store samples the
SRAM reset on the core clock (known issue 44). Synthesis now maps comparisons with a constant to
LUTs, which left the router enough room to finish (386170f). Its release run has not been made.
On 386170f seeds 5 and 1 meet every clock with no hold violation and the routed crossing check
passes, seed 8 misses core_clk by 0.269 ns on one endpoint, and seed 6, routed in 5 hours 4 minutes
when run again with nothing else on the machine, meets core_clk but misses the SRAM capture clock
at 130.23 MHz (known issues 1, 2 and 38).
The figures below name the commit or run that gave them.

| item | state | source |
|---|---|---|
| specification and interface | the banks, map, switch and their outcomes, the whole-event request with its outcomes and meets, new messages, registers; the derived window bound of the map | doc/spec.rst, doc/interface.rst from 1ade981 |
| protocol models | whole-event requests in both models, colliding with a release, a gap report for the same event, a tail advance and an SRAM reset; 32 of 32 planted bugs found; every configuration under five minutes (`make model` 19 minutes in all) | runs/model.rst, models of 09e7e26 |
| counterexample scenarios | nine counterexamples of the whole-event models: seven replayed at the pins (scenario_whole_*), two in the index bench; seven release 1.0 scenarios are now replayed at the pins too; all pass, and each new expect failed on an edited copy | tests/cases/protocol, c1c3157 |
| unit testbenches | 17 of 17 folders pass, with the map builder against the interleave and the window bound on 617 tables, the switch at every offset 0 to 100 cycles before a decision (303 trials), every table outcome at the host registers, every whole-event outcome at the intake and the index, and the new-message order in the resend and credit unit; each new bench failed on planted faults (20 planted while they were written, and a tie given to the higher entry in the earliest-deadline builder, all caught) | `make unit` in CI of fd8244f, ef32b3f and 3e60a7c |
| top-level testbench | 30 tests, 14 protocol scenarios replayed at the pins and the model check: the 20 of release 1.0 unchanged but for the VERSION value, weighted, weighted_reset, whole, whole_sram, u3_mtu1500 and u3_mtu576 (U-3: request 24.0 and 13.9 us, the report after it 46.8 and 26.6 us), and outage_aligned, outage_core_reset, rxc_core_reset and detector_late | `make top` in CI of ef32b3f and of 3e60a7c; the U-3 figures from the coverage run of 7bd67fc |
| link state and resets | a link counts as aligned only while its side is out of reset and its eye search has ended, so trigger_out_of_step stays high after a full reset in an outage until every enabled link has aligned; the clock monitors take no edge from their own reset; the link logic and the rx and tx MACs take clocked copies of their resets, the TX FIFO the scheduler's core view of the tx reset, and the crossing FIFOs hand ready and valid to their users as registers. outage_aligned, outage_core_reset (16 divider phases), rxc_core_reset (16 phases, one and three ports) and detector_late (random start values, seeds 1 to 3) fail on e06840f and pass (doc/design_review.rst L-1 to L-3) | 47e5192; the four tests in `make top` and `make randinit` in CI of ef32b3f, and on a copy of e06840f's RTL |
| reset-as-data check | `make resetdata`: no register or RAM write steered without being cleared by an asynchronously asserted reset, but 14 allowed with reasons and none known open; 69 groups neither allowed nor listed on e06840f, the RX and link FIFO pointers among them, and 25 of the store, index and framer behind the store's view of the SRAM reset on ab0541f | bd87ebc, the netlists of its RTL, of ab0541f and of e06840f |
| full-rate runs | u1_weight16 and u1_weight1 pass (the all-16 map equals the weight-1 order: 34.4 and 35.6% deferred, store port 7.04 and 7.09 Gb/s, no throttle, 1.52 Gb/s of resends, worst resend 67.7 and 68.6 us); u2_weighted passes (every destination within 0.89 events of its share, no throttle); u3_whole fails (worst first byte 79.1 us, but 98.4% of the fresh data delivered against 99%, known issue 39) | tb/fullrate on the trees of 74eb7c2 and 7bd67fc |
| growth | resend and credit 13,633 LUTs and 13 EBRs (limit 14,936 and 14), index 2,927 and 22 (3,249 and 24), scheduler 3,549 and 24 (4,000 and 26), 197 of 208 EBRs (202); the merger, without a limit, 5,921 LUTs and 25 EBRs against 4,397 and 24 | `tools/unit_utilization.py` on the synthesis of CI's clone of c1c3157 |
| units out of context | every unit meets a third above its clocks: merger 107.6, segmenter 116.0, index 107.4, framer 104.6, resend and credit 105.9, scheduler 144.7, host 124.1 MHz (100), MAC 138.8, 187.4 and 184.5 (100, 166, 166), link logic 154.6 and 125.1 (100), store 146.1 and 206.7 (100, 177) | `make ooc` on a clean clone of 66529af (the RTL of bd87ebc, synthesized with `-cmp2softlogic`) |
| four-state run | Icarus smoke with every output checked for X and Z: 0 unknown, and each of three forced pins caught | `make fourstate` on a clean clone of 38c960f |
| store fixes | write FIFO fetch from two registers; no setup or hold miss at any of 9 host-reset and 18 lock-loss phases (2 and 5 failed on 5733af1); capture delay 53 steps, 0.80 ns setup and 0.79 ns hold, with a window check failing at 8 and 78 steps | runs/sram_pins_fixes.rst, cdeb730 |
| line coverage | 97.5% of the RTL's lines (5,650 of 5,794), 95.3% by the top-level tests alone; of the lines added or changed since release 1.0, 94.8% (361 of 381: assign_map.sv's 16 case items that return, which Verilator does not count as for dec8b10b.sv, and four lines of the new-message path, known issue 40) | `make coverage` on a clean clone of 7bd67fc; `tools/coverage_check.py --added-since b7dd68e` on its data |
| planted faults | 12 of 12 active faults caught, 4 of them drawn from the upgrade's new lines (`mutants.py draw --added-since`), 1 equivalent listed | `make mutants` in CI of fd8244f, ef32b3f and 3e60a7c |
| CI | `bash .ci/run` on a clean clone passed, 10 of 10 stages: at 386170f in 34 min 12 s beside five full-device runs and a gate-level run (top 2,048 s, unit 1,981 s, synthesis 941 s, resetdata 25 s), at bd87ebc in 34 min 54 s beside eight, at 3e60a7c in 29 min 51 s with nothing else running | clones of 386170f, bd87ebc and 3e60a7c; 66529af, which changes only documents, run records and the Makefile's seed list, passed in 32 min 15 s beside two full-device runs and `make ooc` |
| full-device timing | seeds 5 (committed) and 1 meet every clock with no hold violation (core_clk 81.25 and 79.48 MHz, worst setup slack 1.026 and 0.752 ns, worst hold slack 0.236 and 0.371 ns); seed 8 fails core_clk at 73.52 MHz on one endpoint (-0.269 ns, known issue 1); seed 6 meets core_clk at 80.90 MHz but fails the SRAM capture clock at 130.23 MHz against 133.33 (two endpoints, SRAM data bits 0 and 2 from their input registers into the store's data word across the die, -0.179 and -0.081 ns, known issue 2; core_clk worst setup slack 0.972 ns, worst hold slack 0.371 ns), routed in 18,255 s in its second run after its first was stopped with 19,833 arcs left (known issue 38); `make bitstream` packed seed 5 | `flow/pnr.sh` on seeds 5, 1, 6 and 8 of the netlist of 386170f (seed 6 run twice), the hold figure and setup paths on each routed seed, runs/pnr_386170f.rst |
| routed crossing check | passes on seeds 5, 1, 8 and 6 (3,381 paths, each claimed by one item); the table's items for the sampled reset views and the SRAM pin groups were brought up to date on seed 5 first; worst figures 6.81 ns of memory to read delay against 15 ns (row 5, seed 1) and 5.38 ns for the core reset at the line FIFOs against 8 ns (row 14, seed 8) | `tools/crossing_check.py` on the four routed seeds of 386170f, doc/clocks_resets.rst |
| gate-level smoke | smoke passes on the netlist of 386170f (364 checks, 0 failed); one inverted LUT fails it (9 failures) | `make gatesim` on the netlist of 386170f |

### Release 1.0

Release 1.0 is the release run of 2c40d70, whose RTL is that of 5733af1: `bash .ci/release` on a
clean clone, 3 hours 49 minutes, ten of eleven items passed (runs/release_2c40d70.rst). Every clock
is met with no hold violation on all four seeds, the routed crossing check passes and the
bitstream is packed. Open: two DR-9 full-rate cases (known issues 3 and 4) and the store's SRAM
clock out of context (known issue 36). The figures of this section are all of release 1.0's run; the
RTL changes again for release 2.0 from cdeb730.

| item | state | source |
|---|---|---|
| specification, interface, clocks and resets, I/O budget, floorplan, review table | written for the design as built; the review table names a test and its result for every row | doc/ |
| pin plan and pin file | every port pinned and checked; nextpnr accepts every I/O cell, PLL input route and edge clock | runs/io_check.rst, `make pins` at 72d48f8 |
| protocol models | both models complete every configuration, the index pipeline model as built; every planted protocol and pipeline bug found (8c99435, the models unchanged since) | runs/model.rst; `make model` in the release run of 2c40d70 |
| RTL | every unit of the requirements, connected at the top level: link receivers, merger, segmenter with deferral, packet index, store controller and SRAM sequencer, store-read framer, resend and credit unit with control intake and notice builder, port scheduler with the service path, six MACs, host registers, clocks and resets | rtl/ |
| unit testbenches | 16 of 16 pass; the six units with reset copies run with and without them, the framer's fetch limit has its own checks, the resend and credit unit adds the sent FIFO sweep and ten directed tests of requests that meet (each seen failing on a planted wrong outcome, `tb/unit/resend_credit/run_meets_faults.sh`, outside CI), the port scheduler checks its central drain and full copies and the registered claim every cycle, and its specification bench runs seeds 1 to 8 (seeds 1 to 200 pass at f838f0d, and six planted faults are caught), the store checks its pending list's full and empty flags every cycle, and the RGMII receive window is checked at both corners with the old delay failing | `make unit` in the release run of 2c40d70; the scheduler's specification bench at f838f0d |
| top-level testbench | 20 tests and the model check pass: smoke, drift, errors, largest, wrap, resets, mtu576, resend, release, credit, deferral, status, sram_reset, outage, dr4, epoch, disable, egress, first_cycle, backlog, with the five invariants, the deferred throttle level, the egress drain's route writes, SRAM commands to a pin group in reset, the RGMII receive window and the four-state output check on every run, and from c820741 store acknowledgements ahead of their pending slots; smoke also from random start values on three seeds | `make top`, `make randinit` in the release run of 2c40d70; the 20 tests again at c820741 |
| planted faults | 8 of 8 active faults caught, 1 equivalent listed | `make mutants` in the release run of 2c40d70 |
| whole-design synthesis | 48,790 LUT4 and 4,519 CCU2C (57,828 LUT4 with carries, 69.1%), 769 16x4 distributed RAMs, 47,610 FF, 196 DP16KD (94%), 4 PLL; 60,904 LUTs by unit against the requirement's 54,700 (`tools/unit_utilization.py`) | `make synth` in the release run of 2c40d70 |
| CI | `bash .ci/run` on a clean clone passed, 9 of 9 stages, in 603 s; in the release run of 2c40d70 `make test` passed in 781 s | clone of 4581658; the next commit changes only this row |
| units out of context | every unit meets a third above its clocks but the store's SRAM clock: merger 117.7, segmenter 112.2, index 106.3, framer 111.5, resend and credit 111.4, scheduler 144.7, host 131.0 MHz (100 asked), MAC 138.7, 210.3 and 201.0 (100, 166, 166), link logic 151.0 and 141.2 (100), store 137.8 and 175.5 (100, 177, missed) | `make ooc` in the release run of 2c40d70, where the miss was not counted; `flow/ooc.sh` fails it from e1ab9f5 |
| full-rate runs | 15 of 17 cases pass. DR-1 met: clustered table, no resends, 3.81 Gb/s of fresh data at MTU 1500 and 576, no throttle. DR-9 met at MTU 1500 with even event sizes: full load and 1.52 Gb/s of resends, worst resend 61.8 us, no throttle; at MTU 576 the fullest port's room of 0.91 Gb/s passes, and 1.5 Gb/s cannot fit on six ports. The pauses, the clustered table with resends, the 60 ms store wrap, the line-rate outage (DR-10) and dead links (DR-11) complete every event under the throttle. Fail: dr9_mtu1500 (random sizes, 1.47 Gb/s and 1.24 ms of throttle) and dr9_mtu576 (1.38 Gb/s) | `make fullrate` in the release run of 2c40d70; causes in runs/fullrate_resend_8f9f37d.rst |
| full-device timing | met. Seeds 5 (committed), 1, 6 and 7 meet every clock with no hold violation; core_clk 76.14, 75.57, 81.51 and 78.85 MHz; the routed crossing check passes on seed 5 (3,517 paths) and `make bitstream` packed it | `make seeds`, `make crossings` and `make bitstream` in the release run of 2c40d70 |
| line coverage | 97.6% of the RTL's lines (5,362 of 5,492) by the top-level and unit testbenches, 95.1% by the top-level tests alone; 90% needed | `make coverage` in the release run of 2c40d70 |
| four-state run | Icarus smoke with every output checked for X and Z from 8 cycles after its domain's reset: 0 unknown, and each of three forced pins caught; first_cycle, sram_reset, resets and epoch pass in Icarus as in Verilator | `make fourstate` and `make icarus` in the release run of 2c40d70; the Icarus-only failures traced in runs/icarus_ac9dd21.rst |
| gate-level smoke | smoke passes on the synthesized netlist (364 checks), seven checks not run there for want of signal names or four states (eight from c820741, which was not run at gate level); one inverted LUT fails it (9 failures) | `make gatesim` in the release run of 2c40d70 |

Full-device placement and routing of the complete design (nextpnr-ecp5 0.11.1, `make seeds` from a
clean clone, HeAP placer, router1, the floorplan of flow/floorplan.txt, no allow-fail option;
runs/release_2c40d70.rst), in MHz:

| clock | seed 5 (committed) | seed 1 | seed 6 | seed 7 | target |
|---|---|---|---|---|---|
| core_clk | 76.14 | 75.57 | 81.51 | 78.85 | 75.00 |
| sram (capture clock) | 167.53 | 178.35 | 177.12 | 161.16 | 133.33 |
| tx_clk | 147.36 | 159.49 | 144.01 | 153.40 | 125.00 |
| rgmii_rxc[0..5], worst | 143.80 | 146.91 | 149.66 | 140.77 | 125.00 |
| link_sclk[0], [1] | 103.77, 96.60 | 99.49, 96.81 | 101.27, 95.56 | 102.64, 98.35 | 75.01 |

Hold: no violation in any routed log; the worst hold slack is 0.371 ns on seeds 5, 1 and 6 and
0.470 ns on seed 7 (`tools/hold_slack.py`), with 124 I/O logic inputs left out for want of a hold
time in the timing database. `tools/setup_paths.py` finds no failing core_clk endpoint on any seed;
the worst slack is 0.199 ns on seed 5 and 0.100 ns on seed 1. Utilization after packing: 65,917
TRELLIS_COMB (78.8%), 47,360 TRELLIS_FF, 196 DP16KD (94.2%). Routing took 1 hour 36 minutes (seed 6)
to 3 hours 28 minutes (seed 7) beside the release run's other items.

## Known issues

1. core_clk meets with little room. On the release run of 2c40d70 the worst slack is 0.199 ns on
   seed 5 (the host's counter read selection into read_data, 11.43 ns of its 13.13 ns wire) and
   0.100 ns on seed 1 (the store's pending-list block RAM into the index's read stage). The
   worst paths of every seed are long wires between units spread across the die, so a later
   netlist can fail again. Four rounds of path fixes were needed (runs/pnr_0b6c57c.rst,
   runs/pnr_536342c.rst, runs/pnr_5733af1.rst, runs/release_2c40d70.rst). Router1 took 1 hour 36
   minutes to 3 hours 28 minutes a seed on this load, and seeds 6 and 7 of 275cd87 did not finish.
   On 386170f (release 2.0 RTL) seed 8 fails core_clk at 73.52 MHz on that same path from the
   pending-list block RAM to the index's read stage (-0.269 ns, 2.75 ns of its 7.10 ns of routing
   in the RAM output's hop across the die), and it is seed 5's worst path too (1.026 ns of slack);
   no fix is made yet (runs/pnr_386170f.rst). The slot leaves the pending list's RAM output
   unregistered as the store's written or lost slot and passes straight through an empty index
   queue, so a register on the slots that the store hands to the index would take the RAM output
   off this path at the cost of a cycle.
2. The floorplan keeps only the MACs' RGMII sides in regions. SRAM, link and core-unit regions made
   the runs worse or did not finish (doc/floorplan.rst). The flip-flops' 756 control sets need at
   least 6,136 of the 10,455 logic tiles, finished placements use 98% of them, and with 196 of 208
   block RAMs HeAP's first legalisation pass rips cells up at length (359,200 cells handled for
   71,804 on seed 3 of 0b6c57c). nextpnr's 10,000-attempt limit, the only finite one its overflow
   allows at this size, stopped that seed and seed 2 of 8423e85 on placeable flip-flops; both place
   without it (runs/legalise_0b6c57c.rst). Without the limit an unplaceable cell that
   flow/floorplan.py cannot foresee stops only after 900 s of silence, and static seed 2 of 8423e85
   did not finish its final legalisation in 90 minutes.
   At 275cd87 and 5733af1, with 78.8% to 78.9% of the COMB sites in use, all eight seeds placed
   without the limit, in 11 to 19 minutes (runs/pnr_5733af1.rst, runs/release_2c40d70.rst).
   On the netlist of 386170f (79.9%), seeds 2, 7 and 9 of 11 stopped in HeAP's first
   legalisation after 900 s of silence, as did two of two seeds of a variant netlist with small
   adders in LUTs (runs/pnr_386170f.rst). With no region for the SRAM side, seed 6 of 386170f
   placed two bits of the store's data word register at (121,28) and (115,38), across the die from
   the input registers of SRAM data bits 0 and 2 at (4,0) and (6,0), and missed the SRAM capture
   clock at 130.23 MHz against 133.33 on those two hops of 7.18 and 7.08 ns; seeds 5, 1 and 8
   reach 140.75 to 144.86 MHz there.
3. With 11 consecutive destinations on each port and resends, the store port and the ports are the
   limit (DR-20): writes, deferred reads and 1.5 Gb/s of resends need about 9.0 Gb/s against 8.53
   raw. The deferred-backlog level (THROTTLE_DEFERRED, 48 events at reset) holds the trigger, and
   every event is complete at the end. With the bench's resend ask at a set rate (cee63d9), mtu1500
   and mtu576 deliver 2.65 and 1.85 Gb/s of fresh data with 1.32 and 1.09 Gb/s of resends, the
   trigger held for 2.80 and 4.81 ms of the 10 ms (release runs of 275cd87 and 2c40d70, which agree). At 271fbe5, with the
   old and smaller ask, they delivered 3.07 and 2.40 Gb/s. How much of the loss is the hold's
   tail, with ports idle while the last cursors catch up, was not measured. The direct queues
   cannot grow, because 196 of 208 block RAMs are in use.
4. DR-9 is met at MTU 1500 only with even event sizes. dr9_mtu1500_even carries the full fresh
   load with 1.52 Gb/s of resends, no throttle and a worst resend of 61.8 us. With the random sizes
   of seed 1 (dr9_mtu1500) ports 1 and 3 run at 97.9% and 96.5% of their line, the deferred
   backlog reaches its level, the trigger is held for 1.24 ms and 1.47 Gb/s of resends are
   delivered, which fails the case. At MTU 576, 1.5 Gb/s of resend payload needs 6.33 Gb/s of wire
   on six 1 Gb/s ports, so dr9_mtu576 cannot pass (1.38 Gb/s, 2.27 ms of throttle, every event
   complete). dr9_mtu576_room, at the fullest port's room of 0.91 Gb/s, passes with no throttle.
   The 1.27 Gb/s of earlier runs was the bench's ask, and the 25 incomplete events at MTU 576 came
   from the deferred cursor's turned-back picks, which the cursor's skip flag removes
   (runs/fullrate_resend_8f9f37d.rst; release runs of 275cd87 and 2c40d70). A resend that waits behind its
   destination's previous range has no bound in the design; the worst seen was 100.81 us with a
   withdrawn framer change.
5. The 10 ms credit pauses (pause, pause_room8) complete every event at the reset levels and return
   to 3.2 to 3.5 Gb/s between holds after the pause. A credit pause of every destination stops the
   trigger about 1.5 ms into the pause, instead of the store absorbing it, and with the resend ask
   the throttle rises every 2 to 3 ms after it (12.2 and 12.8 ms of throttle in 22 ms). The
   dead-link cases (DR-11) throttle for 0.71 and 1.20 ms, with a worst resend of 68.4 us (release
   runs of 275cd87 and 2c40d70). The level of 48 is 9 events above the deepest backlog of DR-1 at MTU 576.
6. Unit estimates exceeded (the requirement's figures are estimates, not cut to; synthesis in the
   release run of 2c40d70, `tools/unit_utilization.py`, counting a 16x4 distributed RAM as four
   LUTs): the resend and credit unit 13,579 LUTs and 13 EBRs against 4,500 and 10, the two
   segmenters 6,437 against 5,600, the scheduler 3,637 against 2,500 and 24 EBRs against 8, the
   index 22 EBRs against 20, and the link receivers 64 EBRs against 32. The whole design is 60,904
   against 54,700 LUTs and 196 against 140 EBRs. The scheduler grew by about 850 LUTs with its
   per-port service buffers and central flag copies, which take its paths off the long wires. The
   resend and credit unit was 15,736 LUTs before its first rework (9c0af05). Its next candidates
   are the destinations' turns at the cursor (824 LUTs), the three searches of the framer records
   (392) and the queue flag vectors (about 540), see runs/ooc_units.rst.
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
    run was the release run of 2c40d70.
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
21. Release 1.0 (the release run of 2c40d70, runs/release_2c40d70.rst) has one failed item,
    fullrate, on dr9_mtu1500 and dr9_mtu576 (issues 3 and 4). Its out-of-context item passed only
    because `flow/ooc.sh` did not yet fail a missed target (issue 36). The bitstream was packed and
    not loaded into a device.
22. Planted fault 3 (rx clock monitor divider stepping by two) is equivalent at every legal input
    and stays listed. Planted faults 2 and 4 (link parser) are caught by the link receiver test
    not finishing within 600 s (it takes 74 s unmutated), not by a failing check.
23. nextpnr-ecp5 0.11.1 times a clock derived through LUTs as arriving early (tests/cases/hold),
    so a clock made in logic would get optimistic hold figures.
24. An SRAM-side reset asserts the pin groups' resets at once, without waiting for the SRAM clock,
    so sram_ce_n can rise just before an SRAM clock edge. In the SRAM model 2 of the 9 phases at
    which a reset can start violate setup there (seen in sram_reset, runs/icarus_ac9dd21.rst). A
    write cut this way might leave the SRAM completing it with undriven data. The same holds for a
    loss of PLL_UR lock. Fixed for release 2.0 at cdeb730: the pin groups follow an SRAM-clocked
    reset, and tb/unit/sram_pins sweeps 9 host-reset and 18 lock-loss phases with no setup or hold
    miss at the SRAM pins (2 and 5 phases failed on 5733af1, runs/sram_pins_fixes.rst). A core
    reset still reaches the SRAM side through asynchronously asserted paths (the abort and the
    FIFO flush), so the sequencer could put a wrong address on the pins during a core reset, after
    which the store's contents are no longer used. The SRAM models of tb/top and the store bench
    merge two pin changes less than 3.4 ns apart in Verilator, which is harmless while pins change
    once a cycle; the sweep keeps its own delay queues.
25. Line coverage leaves 42 reachable lines that no test reaches, among them a full resend queue, a
    range issued after its release or its destination's disable, the ends of the status walk,
    eye-search failures, malformed RGMII preambles and a transmit reset on a frame's last beat.
    dec8b10b.sv shows 56.4% because Verilator 5.046 does not count case items that return; the 61
    such lines are counted as missed (runs/coverage_c3fb809.rst). The release run of 2c40d70
    leaves 130 of 5,492 lines uncovered, 41 of them in dec8b10b.sv; the rest were not sorted into
    reachable and unreachable again.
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
    (doc/floorplan.rst). As built for release 2.0 the three units keep 13, 22 and 24 and the design
    holds 197, the merger's position maps taking one block (synthesis in CI of c1c3157).
30. The routed crossing check (`make crossings`) has no routed bound for the four PLL lock
    synchronizers, because nextpnr gives no arrival for a PLL's LOCK output. Fourteen flush-level
    synchronizers of the crossing FIFOs have a LUT in front (an OR of two same-side resets), where
    a glitch can at worst hold the write side for a cycle. The check's counts follow synthesis
    names, so a re-synthesis that merges or renames synchronizers needs the table edited: at
    275cd87 the store's merged core-side flush synchronizer took the write FIFO's name instead of
    the credit FIFO's, and the check failed until its item was renamed.
31. The SRAM read capture of release 1.0 (40 DELAYG steps on sram_clk) has 1.23 ns of setup at the
    slow corner and 0.56 ns of hold at the fast one by the I/O budget, not centred, and no
    testbench check could fail on a setup or hold fault at those registers (DR-14). Fixed for
    release 2.0 at cdeb730: 53 steps, 0.80 and 0.79 ns, with a check at the 72 capture registers
    that fails at 8 and 78 steps. Both corners are emulated from the budget's assumed figures.
32. The hold figure of `tools/hold_slack.py` leaves out 124 I/O logic inputs (the DELAYF controls
    and IDDRX2F LSR of the 16 link inputs, TXDATA0 and TXDATA1 on 30 ODDRX1F cells), for which
    the timing database gives no hold time, so the tool exits with 2 on every complete run; it is
    not yet called by flow/pnr.sh. Its walk skips paths between related clocks and between the
    two edges of one clock, and 1,490 pins reached from several launch clocks are not compared
    with nextpnr's own arrivals.
33. The port scheduler's specification testbench failed on 20 of seeds 1 to 60 until f838f0d. All
    20 were bench errors (a frame that met a port reset on its way in was taken as dropped, a
    stream held behind a slow port was blamed on a port in reset, and the end of a phase did not
    wait for frames still queued). The bench now accepts either outcome where doc/spec.rst leaves
    it free, and passes seeds 1 to 200. It cannot see when a frame's first beat leaves the
    scheduler's input, so its either-outcome window is a few cycles wider than the design's, and
    a frame that may go either way has no report deadline (a lost one is caught only by the
    drain time-out of 100,000 to 400,000 cycles). On seed 1 only one directed case sends a frame
    that met a reset.
34. The store lists a slot in its pending list a cycle after the packet's last beat. That an
    acknowledgement never comes before its slot is listed is asserted in the store unit
    testbench, where the shortest margin seen is 20 core cycles, and from c820741 in every
    top-level test, which takes 4 to 135 acknowledgements a test (it failed once with the list
    counted one slot short). By reading the RTL, an early acknowledgement would wait in the
    acknowledgement FIFO while the list is empty and would otherwise pop the oldest slot, which
    is its own, because both keep write order; this argument is not checked by a test. The
    gate-level run cannot check it, for want of the list's names.
35. Out of context the link parser is never the worst sclk path, so its own reset copy (727bab2)
    shows only in the routed runs: link_sclk[1] reaches 95.56 to 98.35 MHz on the four seeds of
    2c40d70 (75.28 on seed 5 of 536342c), with its worst path from the 8b10b decoder into the
    aligned flag's synchronizer or from the parser's data byte into its packed word's LSR. In the
    resend and credit unit the notice word selector is the notice builder's worst path (7.25 to
    7.56 ns out of context, 8.79 ns inside the unit on one seed).
36. Out of context the store's SRAM clock reached 175.5 MHz against its target of 177 (a third above
    133.33) in the release run of 2c40d70, on the write FIFO's fetch decision into its
    read_valid_next register (four LUTs, 4.41 ns of wire); at 275cd87 it reached 201.9 MHz. Until
    e1ab9f5 `flow/ooc.sh` printed a missed target as FAILED and exited with 0, so `make ooc` passed.
    On the full device the SRAM clock meets on every seed (161.16 MHz at worst). Fixed for
    release 2.0 at cdeb730: the fetch is decided from two registers, and the store reaches 195.8
    to 224.0 MHz on its SRAM clock on five placements (runs/sram_pins_fixes.rst).
37. `tools/setup_paths.py` exits with 2 on a run over every clock for the 124 I/O logic pins with no
    setup time in the database, so it is used per clock (`--clock core_clk`). It takes nextpnr's
    fixed 0.5 ns clock-to-output for I/O logic, does not compare 1,490 endpoints fed from several
    clocks, and its clock skew handling is exercised only by its made-up test design, because
    every clock pin's routed delay is 0 in these runs.

38. Release 2.0 is not made, and its seeds take up to five hours each to route. At bd87ebc router1
    did not finish on any of eight seeds: 94,000 to 141,000 of about 307,000 arcs were left after
    two hours, at 68,164 logic cells after packing (81%) against 65,917 at release 1.0
    (runs/pnr_bd87ebc.rst). Yosys had built 911 carry chains, and nextpnr gives each a feed-in and a
    feed-out CCU2C, so 3,644 cells held only chain ends. 386170f maps comparisons with a constant to
    LUTs (`-cmp2softlogic`), which leaves 766 chains and 66,808 cells (79.9%), and seeds 5, 1 and 8
    routed in 7,589 to 9,921 s (runs/pnr_386170f.rst). Seed 6, the fourth seed of `make seeds`, had
    19,833 arcs left when it was stopped after 17,281 s beside the other seeds, and seed 3 39,771
    after 17,125 s. Seed 6 ran again with nothing else on the machine, placed the same, reached each
    arc count up to 16% sooner and routed in 18,255 s, so routing takes two to over five hours a
    seed. Seed 8 misses core_clk (known issue 1) and seed 6 the SRAM capture clock (known issue 2).
    Seed 7 and seeds 2 and 9 stop in HeAP's first legalisation on this netlist (known issue 2), so
    `make seeds` runs seed 8 in place of 7. The resend and credit unit (13,562 LUTs against an
    estimate of 4,500) is still where router2 found the worst congestion at bd87ebc, and making it
    smaller remains the way to more room. Not run on the release 2.0 RTL: `make icarus`, and the 17
    release 1.0 full-rate cases other than dr9_mtu1500_even and dr1_mtu1500.
39. Full-rate u3_whole (whole-event requests as the 1.5 Gb/s resend load at MTU 1500) fails on
    fresh delivery, 98.4% of the offer against 99%. The fullest ports need about 99% of their
    line for their fresh share and the lumpier whole-event resends, and ran at 94 to 98%; the run
    ends with that backlog waiting. Its latency passes (79.1 us worst) from 7bd67fc, where a new
    message for a busy port had held back every later one (116.1 us,
    runs/fullrate_upgrade_7bd67fc.rst). The U-3 case at MTU 576 runs only at the top level.
40. The new-message path keeps the round robin off a port whose new message waits
    (new_port_waiting). No test fails without it; the unit bench passed with it removed, so that
    part rests on reading the RTL. Four of its lines (a FIFO message found gone, emptied, released
    or unknown) are reached by no test. The 100 us budget counts at most five other new messages
    of the same port, and a passed-over message waits for its own port's free place.
41. The map's window bound rests on two standard scheduling results (a set of unit jobs with
    integer windows is feasible on one resource when no stretch holds more whole windows than
    positions, and earliest deadline first then meets every window), written out in doc/spec.rst;
    the unit test checks the lag and window bounds on 617 tables, not on every table. The
    merger grew from 4,397 to 5,921 LUTs, most of it the builder's four lanes of 24-bit deadlines,
    and meets 105.2 MHz out of context against 100 (117.7 at release 1.0).
42. Top-level gaps of the upgrade: switches in mid-traffic are asked in 80 us gaps between events,
    so a switch meeting a decision cycle by cycle is tested only in the merger's unit bench; a
    message whose ranges are all refused, a whole-event request meeting a port move or a disable,
    and a bank of 64 entries of weight 16 are not tested at the top level (the last runs at full
    rate). The scenario replay forces the store's acknowledgement pop and the framer's read ready
    for its holds, so scenarios with holds cannot run on the stand-in, the netlist or Icarus, and
    four release 1.0 scenarios (deferred_overtakes_direct, old_epoch_messages,
    read_count_at_acceptance, tail_waits_for_reads) are not replayed. A `lose E.K` step after its
    `event` step comes too late.
43. The protocol model of whole-event requests covers one ESN per message, one destination, one
    read in flight and no read retry; two ranges with SRAM resets or credits, and store losses
    beside gap ranges in the pipeline model, are not covered (doc/protocol_model.rst). Its rule 23
    refuses a store-lost range at the recheck, while the design retries a read failed in the
    reset and gives up only on a released or unknown event; the scenario whole_sram_reset_queued
    checks the design's outcome.
44. The store's core side sees the SRAM reset through a two-register synchronizer from bd87ebc,
    so it takes requests at the first two core edges after the reset rises (three if the first
    register goes metastable). A packet whose first beat reaches the encoder in that window is
    cut and reported lost where a refusal at once would have held it, and a read taken then is
    failed and issued again. The store bench allows that window and no more; no top-level test
    places a packet's first beat in it.
45. Yosys 0.69 crashed with a segmentation fault in opt_clean, which it runs on several threads, in
    5 of about 15 whole-design syntheses with its default threads (twice in a row in one CI run of
    416e26a), and passed in 5 of 5 with YOSYS_MAX_THREADS=1, taking 9.5 to 10.4 minutes. The
    Makefile sets one thread for every Yosys run, and the synthesis rule still runs Yosys once
    more after a crash (an exit by signal), never after an ordinary error. The cause inside Yosys
    was not traced.
46. Weaknesses of the reset changes at 47e5192. The link logic's clocked reset takes hold on the
    second sclk edge after a stopped sclk restarts, so for two edges the parser works on symbols
    it received before the stop (only a fragment whose EOF it had already seen can then be
    committed); this is argued from the RTL, not tested. The core's aligned flag relies on the eye
    leaving its lock state three sclk edges before the side's reset ends, which outage_aligned
    and outage_core_reset observe but no assertion checks every cycle. A transfer offered to an
    async_fifo at the first edge after the other side's reset began is lost, and the async_fifo
    unit bench skips its data check for that one transfer. The TX FIFO's tx_ready now falls at the
    same edge as the scheduler's drain register rises, so a word taken at that edge is flushed
    and counted as handed to the port. tools/reset_data_check.py does not follow values more than
    four stateless stages (1,112 places on CI's netlist of ef32b3f), treats a register with no reset
    and no feedback as data behind a valid, and cannot see that two roots always rise together,
    which its allow rows argue instead. The outage tests do not require trigger_out_of_step to
    fall in the end (it did in every run), only outage_core_reset sweeps the phase at which the
    detector clock stops, and rxc_core_reset needs a design signal, so it cannot run on the
    stand-in or the netlist.
