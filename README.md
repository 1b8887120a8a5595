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
| pins, flowcheck | `tools/check_pins.py` on the pin file, then 19 bad pin files that it must refuse; then the run summary's hold and completeness checks on a hold hazard and on cut logs (`tools/test_pnr_summary.sh`) |
| unit | every unit testbench, `tb/unit/*/run.sh` (17 units) |
| top | the top-level testbench against the reference model, 19 tests and the model check (`tb/top/run.sh`), eight at a time; the Icarus four-state run is `tb/top/run.sh --icarus smoke`, outside CI |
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
| `make pnr SEED=n` | placement and routing of the whole device for one seed, with the floorplan (`EXPLORE=1` lets a run that misses timing write its reports, `FLOORPLAN=none` places without it) |
| `make seeds` | four seeds side by side |
| `make fullrate` | the full-rate runs in Verilator (`tb/fullrate`), 16 links at line rate for 10 ms at MTU 1500 and 576 and with a credit pause, about an hour |
| `make bitstream` | ecppack of the routed seed |
| `make release` | every result above from a clean checkout |

## Status

| item | state | source |
|---|---|---|
| specification, interface, clocks and resets, I/O budget, floorplan, review table | written for the design as built | doc/ |
| pin plan and pin file | every port pinned and checked; nextpnr accepts every I/O cell, PLL input route and edge clock | runs/io_check.rst, `make pins` at 72d48f8 |
| protocol models | both models complete every configuration, the index pipeline model as built; every planted protocol and pipeline bug found | runs/model.rst, `make model` at 8c99435 |
| RTL | every unit of the requirements, connected at the top level: link receivers, merger, segmenter with deferral, packet index, store controller and SRAM sequencer, store-read framer, resend and credit unit with control intake and notice builder, port scheduler with the service path, six MACs, host registers, clocks and resets | rtl/ |
| unit testbenches | 16 of 16 pass, among them independent tests of the resend and credit unit and of the segmenter's, scheduler's and index's new behaviour | `make unit`, CI check at 76ac96b |
| top-level testbench | 19 tests and the model check pass: smoke, drift, errors, largest, wrap, resets, mtu576, resend, release, credit, deferral, status, sram_reset, outage, dr4, epoch, disable, egress, first_cycle (15,006 checks), with the five invariants asserted on every run | `make top`, CI check at 76ac96b |
| planted faults | 8 of 8 active faults caught, 1 equivalent listed | `make mutants`, CI check at 76ac96b |
| whole-design synthesis and packing | 53,518 LUT4 with carries (64%), 43,100 FF, 190 DP16KD (91%), 4 PLL | `make synth` at 251a143, runs/pnr_251a143.rst |
| CI | `bash .ci/run` on a clean clone passed in 1,115 s (18 min 35 s), 8 of 8 stages, beside a placement run | clone of 76ac96b |
| units out of context | every unit meets a third above its clocks on seed 1 except the resend and credit unit, 99.6 of 100 MHz | `make ooc` at 8d0bf65, runs/ooc_units.rst |
| full-rate runs | every invariant held; 3.48 Gb/s delivered at MTU 1500 and 2.91 at 576 with the clustered table and 1.2 and 0.9 Gb/s of resends (DR-1 not met); worst resend latency 69 and 79 us | `make fullrate` cases mtu1500 and mtu576 at 73f0823, runs/fullrate_73f0823.rst |
| full-device timing | the complete design did not route (router2 congestion); the last routed figures are of the smaller netlist of 2987758 with the floorplan | runs/pnr_251a143.rst, runs/pnr_floorplan.rst |

Full-device placement and routing with the floorplan, the last routed run (nextpnr-ecp5 0.11.1,
seed 1, HeAP, router2, on the netlist of 2987758, before the resend and credit unit was connected;
runs/pnr_floorplan.rst, run (e)):

| clock | achieved | target | |
|---|---|---|---|
| core_clk | 62.05 MHz | 75 MHz | failed |
| sram | 85.20 MHz | 133.33 MHz | failed |
| tx_clk | 119.88 MHz | 125 MHz | failed |
| rgmii_rxc[0..5] | 144.01, 125.14, 135.08, 123.24, 128.75, 167.79 MHz | 125 MHz | five met, rxc[3] failed |
| link_sclk[0], [1] | 95.67, 100.42 MHz | 75 MHz | met |

Hold: none on any clock in that complete log (tools/pnr_summary.py). Utilization after placement:
43,264 TRELLIS_COMB (51.7%), 33,855 TRELLIS_FF, 164 DP16KD.

## Known issues

1. Full-device timing is not met. The complete design at 251a143 did not route: router2's overuse
   fell to about 14,000 wires and then rose on seeds 1 and 2, and its congestion map puts the unit
   reset copies first (the index's and the resend and credit unit's, each driving thousands of
   resets). Without the floorplan HeAP could not legalise a link FIFO flip-flop. The last routed
   run (smaller netlist, table above) misses core, sram, tx and one rx clock. Seeds 3 and 4 are not
   run (runs/pnr_251a143.rst, runs/pnr_floorplan.rst).
2. The floorplan keeps only the MACs' RGMII sides in regions. SRAM, link and core-unit regions made
   the runs worse or did not finish (doc/floorplan.rst).
3. DR-1 is not met at full rate: with 11 destinations per port at 100 kHz and about 1.2 Gb/s of
   resends the design delivers 3.48 Gb/s at MTU 1500 and 2.91 at 576 (3.84 asked), and 14 and 161
   events are incomplete 1 ms after the trigger stops. 74% of the fresh frames are deferred, so the
   store port carries about 131 M words/s of writes and reads and is the limit; fewer deferrals
   (more direct room, or direct frames first) need an architecture change and review
   (runs/fullrate_73f0823.rst).
4. 1.5 Gb/s of resends beside full fresh load (DR-9) is not reached, for the same reason.
5. The full-rate 10 ms credit pause (S-1) was run only before the framer's per-port release
   (runs/fullrate_first.rst): it never reached the throttle, so the throttle hold and the recovery
   to full rate are not shown at the top level.
6. The resend and credit unit closes at 99.6 MHz out of context against 100 (runs/ooc_units.rst),
   limited by the credit engine's read-modify-write of its counts.
7. Unit estimates exceeded (the requirement's figures are estimates, not cut to): the resend and
   credit unit uses 14,022 nextpnr cells and 11 EBRs against 4,500 LUTs and 10, the merger 4,883
   against 4,500, the scheduler 2,771 against 2,500, the index 22 EBRs against 20, and a link
   receiver 948 against 900.
8. The egress-port wait counts from the moment the destination's direct queue empties, so a
   destination already on the deferred path when its port changes can still have its last deferred
   frame in the old MAC when the first frame leaves on the new port; and a frame-sent pulse still
   crossing from the tx clock during a tx reset can end a later wait one frame early.
9. The RGMII receive inputs have a 39-step DELAYG, but by the I/O budget's own figures hold needs
   at least 52 steps and 82 centres the window (DR-16).
10. sim/ecp5/DELAYG.v treats every delay mode as USER_DEFINED, so a named mode simulates with no
    delay.
11. The DELAYF direction convention of the eye search (DIRECTION 0 adds delay) is taken from memory
    of the vendor documentation and is unconfirmed.
12. The 25 MHz reference reaches PLL_UR over general routing; the added jitter is not quantified.
13. The host SRAM reset holds PLL_UR in reset for 256 core cycles, an assumed figure (the PLL's
    minimum reset pulse is not taken from a data sheet).
14. With random initial values (Verilator `+verilator+rand+reset+2`) the smoke test fails: ports send
    stray frames right after the board reset and some links count extra fragments, so some link and
    MAC state depends on zero start values. The Icarus four-state runs of smoke, errors, mtu576 and
    wrap pass (no unknown control output after reset), because Icarus takes the else branch of an
    if on an unknown value.
15. The top-level tests are shortened versions of the review's cases (a few hundred microseconds);
    the protocol scenarios are replayed step by step only in the resend and credit unit
    testbench, and at the top level as shapes. DR-10 (line-rate links with an outage) and DR-11
    (a dead link at line rate) are not run.
16. The status notice walk holds the deferred cursor while it runs, and its chain links carry 4 ESN
    check bits, so a broken link after 65,536 events jumps the walk to the newest event.
17. The credit engine's 16-deep sent FIFO relies on sent pulses arriving at less than one per
    cycle and has no overflow assertion.
18. The protocol models cover two index entries; three entries, reordering and duplication in the
    network, credits with SRAM resets at two destinations and credit counter wrap are not covered.
    The pipeline model's mark sweep has no guaranteed progress (a lookup every third cycle can hold
    it off), and mutant marks 7 runs close to the five-minute limit.
19. The merger's fragment timeout can run up to 36 cycles past its setting.
20. The MAC does not check the UDP checksum on receive, drops IP options and VLAN tags, holds one
    ARP request at a time and sends a 13-byte inter-frame gap.
21. QSPI pin timing at 12.5 MHz is budgeted, not simulated.
22. The testbench's `+sram_read_late` option makes the design capture the wrong word; no test uses
    it.
23. Release items not yet run: four seeds, coverage, the gate-level smoke test.
24. Planted fault 3 (rx clock monitor divider stepping by two) is equivalent at every legal input
    and stays listed.
25. nextpnr-ecp5 0.11.1 times a clock derived through LUTs as arriving early (tests/cases/hold),
    so a clock made in logic would get optimistic hold figures.
