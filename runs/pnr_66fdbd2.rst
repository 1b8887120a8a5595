Full device at 66fdbd2
======================

``EXPLORE=1 make synth pnr SEED=1`` on a clean worktree of commit 66fdbd2,
with the same tools and options as runs/pnr_358a479.rst (HeAP, router2,
``--timing-allow-fail`` for the reports). This commit reads the host status
through a register, gives each group of nine SRAM data pins its own output
enable, and gives every MAC and link receiver local copies of its resets. The
run took 31 minutes: HeAP 7.1 minutes, annealing 7.6 minutes and router2 7.3
minutes. Seed 2 was started on the same netlist and had not finished when this
record was written.

================  ========  ========  ===========  ==========
Clock (MHz)       358a479   66fdbd2   Target       Result
================  ========  ========  ===========  ==========
core_clk          59.22     68.95     75           failed
sram              119.22    103.42    133.33       failed
tx_clk            102.59    107.08    125          failed
rgmii_rxc[0]      124.67    121.65    125          failed
rgmii_rxc[1]      144.63    131.30    125          met
rgmii_rxc[2]      128.55    124.86    125          failed
rgmii_rxc[3]      126.84    110.88    125          failed
rgmii_rxc[4]      97.10     95.11     125          failed
rgmii_rxc[5]      92.11     91.94     125          failed
link_sclk[0]      89.45     88.39     75.01        met
link_sclk[1]      72.11     96.48     75.01        met
================  ========  ========  ===========  ==========

nextpnr printed no hold figure. Utilization: 43,389 TRELLIS_COMB (51.9%),
33,441 TRELLIS_FF, 164 DP16KD, 217 TRELLIS_IO, 4 EHXPLLL. The placement picture
is ``pnr_66fdbd2.png``, coloured as in runs/pnr_placers.rst.

The core clock gained 10 MHz and both link clocks now meet 75 MHz. The worst
paths moved:

core_clk, 14.5 ns. The host register read now spends its time in the counter
read, whose index runs from (94,45) to the counter block RAM at (58,85) and
back::

    Info:    routing  4.74  5.20 Net host.counter_read_index[2] (94,45) -> (58,85)
    Info:      setup  0.00 14.50 Source host.read_data_TRELLIS_FF_Q_6.DI

sram, 9.7 ns. The sram reset reaches the write FIFO's read enable and the
address clock enables far away::

    Info:    routing  4.66  5.12 Net sram_reset (106,12) -> (87,3)
    Info:    routing  4.34  9.67 Net store.write_fifo.read_ready_LUT4_D_Z (87,3) -> (120,14)

rgmii_rxc[3] and [5]. The local rx reset copy sits near clock_reset, but the
MAC's receive logic is placed far from it and from its pins (8.2 ns from
(37,38) to (21,4) for port 3). The copy helps only where the MAC is placed
beside its bank, which is the placement fix still open.

Next fixes, in order: keep each MAC's RGMII-side logic and its reset copy near
its bank (region constraints); a local copy of the sram reset in the store
and a register on the counter read index; then the tx transmitter's ARP
merge path (9.3 ns inside port 5's transmitter).
