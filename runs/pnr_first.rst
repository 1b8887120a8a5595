First full-device placement and routing
=======================================

This was the first placement and routing of the whole design at full size. It
ran on the working tree of 11:09 on 2026-12-21, while the units were still
being written, so it belongs to no commit and cannot be repeated exactly. It
was run by hand with the commands of ``flow/pnr.sh`` (yosys ``synth_ecp5
-nowidelut``, then nextpnr-ecp5 0.11.1 ``--85k --package CABGA554 --speed 7
--placer static --seed 1`` with ``--timing-allow-fail`` so that the reports
were written). We kept it because it decided three things for the next run:
the router, the boundary registers of the store path and the MAC receive
path. No placement picture was written for it.

Results
-------

The run took 42 minutes. Placement took 4.4 minutes and router1 33 minutes,
with about 50,000 overused wires still left after 20 minutes of routing.

=============================  ==========  ========  ======
Clock                          Achieved    Target    Result
=============================  ==========  ========  ======
core_clk                       55.59 MHz   75 MHz    failed
sram (capture) clock           77.21 MHz   133.33    failed
tx_clk                         129.05 MHz  125       met
rgmii_rxc[0] to [5]            102.35 to   125       four of six failed
                               132.86 MHz
link_sclk[0], [1]              82.69,      75.01     met
                               81.59 MHz
=============================  ==========  ========  ======

nextpnr printed no hold figure. Utilization after packing was 41,151
TRELLIS_COMB, 29,228 TRELLIS_FF, 147 DP16KD, 217 TRELLIS_IO and 4 EHXPLLL.

Causes and fixes
----------------

The core clock's critical path ran 18 ns from an output of the segmenter's
staging buffer, a block RAM without its output register (4.85 ns clock to
output), through the segmenter's frame output into the store controller's
SECDED encoder, six XOR levels, and into the write port of the crossing FIFO::

    Info:   clk-to-q  4.85  4.85 Source segmenter.buffer.0.2.DOA2
    Info:    routing  1.75  8.96 Net frame_data[74] (46,21) -> (68,21)
    Info:    routing  3.46 17.79 Net store.encoded_first[71] (89,24) -> (55,46)
    Info:      setup  0.20 17.99 Source store.write_fifo.memory.0.4.DIA0

Out of context each unit met 100 MHz, because the path crosses a unit
boundary. The fix is a registered boundary at the store controller's input, a
pipelined encoder and a register behind the block RAM output.

The sram clock failed inside the crossing FIFO, where the Gray-to-binary
conversion and the level comparison drive the write enable and the read fetch
without a register. The fix registers both decisions.

The rx clocks failed in the MAC receiver, on an 8-level carry path from the
IPv4 length register. Out of context the MAC reached 168 MHz. In the device
the six MACs sit beside their pins and the routes are longer, so the receive
path is being cut into shorter stages.

Router1 spent most of the run resolving congestion, so the next run uses
router2.

Not checked
-----------

Hold, which nextpnr did not report. The paths between clocks are listed by
nextpnr but not checked against the crossing bounds.
