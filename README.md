# umbagog-evb

Event-builder network interface of a detector readout board, in SystemVerilog, for an LFE5U-85F
(speed grade 7, CABGA554). It merges 16 LVDS front-end links into events, sends them as checksummed
UDP datagrams through six RGMII ports to up to 64 destinations and keeps every sent frame in a
16 MiB SRAM store. Resends from the store on gap reports, releases and credits are specified and
model-checked, and their RTL is partly written (see Status).

The design is described in doc/: the specification (spec.rst), the ports, formats and registers
(interface.rst), clocks and resets (clocks_resets.rst), the pin and bank plan (pins.rst), the I/O
timing budget (io_budget.rst), the protocol models (protocol_model.rst) and the design review
table (design_review.rst). Run records are in runs/.

## Building and testing

The test command is

    make test

It runs these stages side by side and prints each one's log and result:

| stage | what it does |
|---|---|
| lint | Verilator `--lint-only -Wall` of the whole design |
| pins | `tools/check_pins.py` on the pin file, then 19 bad pin files that it must refuse |
| unit | every unit testbench, `tb/unit/*/run.sh` |
| top | the top-level testbench against the reference model, seven tests (`tb/top/run.sh`) |
| synth, pack | Yosys `read_slang` and `synth_ecp5` of the whole design, then nextpnr-ecp5 `--pack-only` with the pin file |
| mutants | the planted faults of `tests/mutants.tsv`, each of which its check must catch |

`.ci/run` installs the Debian packages it needs and calls `make test`. The FPGA tools (yosys,
nextpnr-ecp5, ecppack, Verilator, Icarus) and the Trellis database come with the machine image.
`build/` holds every result and may be a link to a cache folder. A stage is redone when the
content of its inputs changes.

Runs outside CI:

| target | what it does |
|---|---|
| `make model` | both Murphi models with rumur (Debian package `rumur`), about 8 minutes |
| `make ooc` | every unit placed and routed alone against a target a third above its clock |
| `make pnr SEED=n` | placement and routing of the whole device for one seed (`EXPLORE=1` lets a run that misses timing write its reports) |
| `make seeds` | four seeds side by side |
| `make bitstream` | ecppack of the routed seed |
| `make release` | every result above from a clean checkout |

## Status

| item | state | source |
|---|---|---|
| specification, interface, clocks and resets, I/O budget, review table | written | doc/ |
| pin plan and pin file | every port pinned and checked; nextpnr accepts every I/O cell, PLL input route and edge clock | runs/io_check.rst, `make pins` at 72d48f8 |
| protocol models | both models complete every configuration; 17 planted protocol bugs found | runs/model.rst, `make model` at e0dce83 |
| fresh path RTL | link receivers, merger, segmenter, index allocation and counts, store controller and SRAM sequencer, port scheduler, six MACs, host registers, clocks and resets | rtl/ |
| resend path RTL | store-read framer and the index's release, lookup and tail logic written and unit-tested, not yet connected; the resend and credit unit is not written | rtl/resend_framer.sv, rtl/packet_index.sv |
| unit testbenches | 12 of 12 pass | `make unit`, CI check at 66fdbd2 |
| top-level testbench | 7 tests and the model check pass; largest has 27 known misses (DR-1) | `make top`, CI check at 66fdbd2 |
| planted faults | 7 of 7 active faults caught, 1 equivalent listed | `make mutants`, CI check at 66fdbd2 |
| whole-design synthesis and packing | 38,962 LUT4 with carries, 33,691 FF, 164 DP16KD, 4 PLL | `make synth` at 66fdbd2 |
| CI | `bash .ci/run` on a clean clone passed in 13 min 21 s, beside two placement runs | clone of 66fdbd2 |
| units out of context | all nine meet targets a third above their clocks on seed 1 | `make ooc` at ab3e034, runs/ooc_units.rst |
| full-device timing | not met, see below | runs/pnr_66fdbd2.rst |

Full-device placement and routing (nextpnr-ecp5 0.11.1, seed 1, HeAP, router2, commit 66fdbd2,
runs/pnr_66fdbd2.rst):

| clock | achieved | target |
|---|---|---|
| core_clk | 68.95 MHz | 75 MHz |
| sram | 103.42 MHz | 133.33 MHz |
| tx_clk | 107.08 MHz | 125 MHz |
| rgmii_rxc, six | 91.94 to 131.30 MHz, five below target | 125 MHz |
| link_sclk, two | 88.39 and 96.48 MHz | 75 MHz |

Utilization after placement: 43,389 TRELLIS_COMB (51.9%), 33,441 TRELLIS_FF, 164 DP16KD of 208,
217 I/O, 4 PLL. nextpnr-ecp5 prints no hold figure, so hold is unchecked.

## Known issues

1. Full-device timing is not met (table above); only the link clocks meet. The worst paths are
   long routes: MAC receive logic placed far from its pins, the sram reset fan-out in the store,
   and the host counter read (runs/pnr_66fdbd2.rst, and runs/pnr_358a479.rst before them). Only
   seed 1 has been routed.
2. Hold is not reported by nextpnr-ecp5 and is unchecked on every clock.
3. The resend and credit unit (gap reports, resend queues, credits, deferral, refusal and status
   notices) is not built. Control messages are counted and dropped. The store-read framer and the
   index's release and lookup ports exist but are tied off in evb_top.
4. Without deferral the segmenter waits for its port's direct queue (DR-1). The largest top-level
   test shows it as 27 known misses: both events are not in the store 100 us after their last
   fragment.
5. The RGMII receive inputs have a 39-step DELAYG, but by the I/O budget's own figures hold needs
   at least 52 steps and 82 centres the window (DR-16).
6. sim/ecp5/DELAYG.v treats every delay mode as USER_DEFINED, so a named mode simulates with no
   delay.
7. The DELAYF direction convention of the eye search (DIRECTION 0 adds delay) is taken from memory
   of the vendor documentation and is unconfirmed.
8. The 25 MHz reference reaches PLL_UR over general routing; the added jitter is not quantified.
9. Icarus 13 cannot parse fresh_segmenter, store_ctrl and resend_framer, so the top-level
   four-state run is not possible yet. Each unit has its own Icarus reset check.
10. Top-level tests not run: an SRAM-domain reset alone and a store access right after it (no pin
    or register can unlock PLL_UR alone), a detector clock outage, resends, credits and releases.
    The first cycle after a port or link reset is approached by sweeping, not hit by construction.
11. The merger reads ASSIGN_LENGTH during its 33-cycle division, so a change then can give a
    destination under neither value.
12. A destination bound to port 6 or 7 is not held back by the segmenter, and its frames vanish
    in the scheduler without a sent report. The segmenter ignores the destination enable bit.
13. The dropped-message counter ORs the six ports, so two messages ending in one cycle count once.
14. In store_ctrl the data and credit crossing FIFOs do not look at write_ready; they are kept
    from overflowing by the read credits, by reasoning only. write_lost reports one slot per cycle,
    so of two losses in one cycle one is dropped, and the index's lost queue (32) is shallower than
    the writes store_ctrl allows (512).
15. The index departs from the model's three-stage pipeline (four stages, tail advance every third
    cycle, the sweep every second cycle), which the model does not check; it reaches 100.9 MHz
    out of context on seed 1 and 98.9 MHz on seed 2. The per-destination oldest unreleased ESN for
    the status notice is not built.
16. The protocol models cover two index entries; three entries, reordering and duplication in the
    network, credits with SRAM resets at two destinations and credit counter wrap are not covered.
17. Yosys cannot infer the DP16KD output register, so every block RAM read costs about 5 ns of
    clock-to-output in the next stage.
18. Unit estimates exceeded (the requirement's figures are estimates, not cut to): the merger
    uses 4,877 LUTs against 4,500, and a link receiver 948 TRELLIS_COMB against 900.
19. The merger's fragment timeout can run up to 36 cycles past its setting.
20. The MAC does not check the UDP checksum on receive, drops IP options and VLAN tags, holds one
    ARP request at a time and sends a 13-byte inter-frame gap.
21. QSPI pin timing at 12.5 MHz is budgeted, not simulated.
22. Release items not yet run: four seeds, full-rate Verilator runs, coverage, the gate-level
    smoke test and the four-state top-level run.
23. Planted fault 3 (rx clock monitor divider stepping by two) is equivalent at every legal input
    and stays listed.
