Full device at 358a479
======================

``EXPLORE=1 make synth pnr SEED=1`` on a clean worktree of commit 358a479,
which has the register stages of the store path and the MAC receiver and a
registered copy of the core reset for every core unit. Synthesis was Yosys
0.69 (``synth_ecp5 -nowidelut``), placement and routing nextpnr-ecp5 0.11.1
with ``--placer heap --router router2 --seed 1``. ``EXPLORE=1`` adds
``--timing-allow-fail`` so that a run that misses timing still writes its
reports. The whole run took 33 minutes: HeAP 10.5 minutes, annealing 7.2
minutes and router2 5.5 minutes.

Results
-------

================  ===========  ========  ===========  ==========
Clock             2377949      358a479   Target       Result
================  ===========  ========  ===========  ==========
core_clk          57.57        59.22     75           failed
sram              99.46        119.22    133.33       failed
tx_clk            106.89       102.59    125          failed
rgmii_rxc[0]      150.47       124.67    125          failed
rgmii_rxc[1]      169.12       144.63    125          met
rgmii_rxc[2]      137.84       128.55    125          met
rgmii_rxc[3]      129.85       126.84    125          met
rgmii_rxc[4]      84.77        97.10     125          failed
rgmii_rxc[5]      96.12        92.11     125          failed
link_sclk[0]      90.71        89.45     75.01        met
link_sclk[1]      100.87       72.11     75.01        failed
================  ===========  ========  ===========  ==========

Figures are in MHz; the 2377949 column is the HeAP run of
runs/pnr_placers.rst. nextpnr printed no hold figure. Utilization: 42,965
TRELLIS_COMB (51.4%), 33,228 TRELLIS_FF, 164 DP16KD of 208, 217 TRELLIS_IO,
4 EHXPLLL, 12 DCCA. The placement picture is ``pnr_358a479.png``, coloured as
in runs/pnr_placers.rst.

The register stages moved the sram clock from 99 to 119 MHz, and the core
clock no longer starts at the reset. Every clock's worst path now has one or
two long routes in it, and none is a long chain of logic.

Worst paths and their fixes
---------------------------

core_clk, 16.9 ns. The host register read takes live status bits (throttle
and its causes) from across the die into its read multiplexer::

    Info:   clk-to-q  0.46  0.46 Source host.qspi.read_address_TRELLIS_FF_Q_2.Q
    Info:    routing  5.54  6.00 Net trigger_throttle_LUT4_A_Z_..._D[0] (117,44) -> (67,78)
    Info:    routing  3.89 10.11 Net trigger_throttle_LUT4_A_Z_..._D[0] (67,78) -> (104,48)
    Info:      setup  0.00 16.89 Source host.read_data_TRELLIS_FF_Q_6.DI

Fix: register the status word and the other read-only inputs at the host
register boundary.

sram, 8.4 ns. One register drives the output enables of all 72 data pins,
from (112,2) to (20,0)::

    Info:   clk-to-q  0.46  0.46 Source store.phy.write_stage_valid_TRELLIS_FF_DI.Q
    Info:    routing  5.48  8.29 Net store.phy.write_stage_valid_..._Z (79,2) -> (20,0)
    Info:      setup  0.10  8.39 Source store.phy.g_data[15].pin.g_cell.buffer$IOL.TSDATA0

Fix: one output-enable register per pin, in its I/O cell, as the data has.

tx_clk, 9.8 ns, and rgmii_rxc[0], 8.0 ns. The port resets come from
clock_reset in one register each and reach the MAC over 3.9 to 6.6 ns of
routing. Fix: a local copy of each tx and rx reset in its MAC, as the core
units now have.

rgmii_rxc[4] and [5], 10.9 ns. The receive logic of ports 4 and 5 is placed
on the left half, far from their pins on the right side (bank 3), because
most of a MAC is in the core clock and follows the core logic::

    Info:    routing  5.31  5.77 Net g_port[5].mac.receiver.byte_pair[7] (90,18) -> (29,17)

Fix: keep each MAC's receive and transmit logic beside its bank, by a region
constraint or by registering the RGMII side twice near the pins.

link_sclk[1], 13.9 ns. The right side's link reset fans out from (119,45) to
the eight receivers, and link 12's FIFO address crosses 36 columns to its
block RAM::

    Info:    routing  5.33  5.79 Net link_reset[1] (119,45) -> (100,81)
    Info:    routing  2.18 10.08 Net g_link[12].receiver.receiver.fifo.column1_address_..._B[2] (91,81) -> (55,81)

Fix: a local copy of the link reset in every receiver, and a register on the
FIFO address next to the block RAM.

Not checked
-----------

Hold, which nextpnr does not report. The delays of the clock crossings
against their bounds in doc/clocks_resets.rst. Seeds other than 1. A router1
run of the same netlist was started beside it and stopped when this one
finished.
