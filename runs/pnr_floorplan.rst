Full-device run with the first floorplan
========================================

``EXPLORE=1 bash flow/pnr.sh 1 DIR`` (HeAP, router2, seed 1, ``--timing-allow-fail``) on HEAD at
2987758, which has the netlist of 66fdbd2 (43,389 TRELLIS_COMB), with the block RAM tiling, the
flow changes and the pipelined ARP merge, synthesized in a separate folder. No unit
instantiates block_ram at that commit, so the tiling did not change the netlist. The maps were
run side by side on a machine loaded with other runs. Run (a) had the MAC regions and the SRAM
region and took 33 minutes. Run (e) has the kept map, the MAC regions alone, and took 24 minutes
(HeAP 9.3, annealing 6.8, router2 6.9).

================  ========  ========  ========  ========  ================
Clock (MHz)       66fdbd2   (a)       (e) kept  Target    Result (e)
================  ========  ========  ========  ========  ================
core_clk          68.95     57.29     62.05     75        failed
sram              103.42    64.45     85.20     133.33    failed
tx_clk            107.08    125.22    119.88    125       failed
rgmii_rxc[0]      121.65    137.57    144.01    125       met
rgmii_rxc[1]      131.30    123.55    125.14    125       met
rgmii_rxc[2]      124.86    148.35    135.08    125       met
rgmii_rxc[3]      110.88    133.78    123.24    125       failed
rgmii_rxc[4]      95.11     136.52    128.75    125       met
rgmii_rxc[5]      91.94     142.21    167.79    125       met
link_sclk[0]      88.39     97.95     95.67     75.01     met
link_sclk[1]      96.48     92.72     100.42    75.01     met
================  ========  ========  ========  ========  ================

The summary reports hold ``none`` for every clock in both complete logs. Utilization of (e):
43,264 TRELLIS_COMB, 33,855 TRELLIS_FF, 164 DP16KD.

Keeping the RGMII sides at their banks works for the 125 MHz clocks. 66fdbd2 met only
rgmii_rxc[1] of the seven, (a) meets six and (e) five. The misses left are paths inside one
region, mostly routing. In (e), port 0's transmitter spends 7.1 of 8.3 ns in routing within
mac0_tx, and port 3's receiver 6.8 of 8.1 ns within mac3_rx. The left edge is the crowded one,
with four MACs and eight links.

The core and SRAM clocks lost on both runs. Their worst paths are the two that 66fdbd2's record
already named as the next fixes, and neither is in a region::

    Info:   clk-to-q  0.46  0.46 Source clocks.sram_back.d_TRELLIS_FF_Q.Q
    Info:    routing 11.18 11.64 Net sram_reset (108,26) -> (0,14)
    Info:      setup  0.10 11.74 Source sram_bw_n[6]$tr_io$IOL.LSR

    Info:    routing  5.27  5.73 Net host.counter_read_index[2] (96,40) -> (35,80)
    Info:    routing  5.26 11.19 Net host.read_is_counter_..._D[0] (35,80) -> (90,44)
    Info:      setup  0.00 16.11 Source host.read_data_TRELLIS_FF_Q_10.DI

The SRAM reset leaves one register in clock_reset and reaches the I/O registers on three sides,
including sram_bw_n[7:4] on bank 7 at the far left, next to the mac2_tx and mac3_tx boxes. No
placement of one register meets 7.5 ns to both edges of the die, so the store needs a
registered copy of that reset per bank group. The host's counter read needs its register on
the counter index. In (a) the SRAM region also drew the store's core side to the top right,
away from the segmenter, and the core path became the store's ready feeding the segmenter's
buffer read enable (17.5 ns), which is why the SRAM region was not kept.

Not run or not finished: the links and core-unit maps (stopped, see Regions), seeds other
than 1, and a run without the floorplan on the same machine (started, then stopped to free a
core), so the comparison is against the 66fdbd2 record.

.. image:: pnr_floorplan.png

Placement of run (e), with the region outlines.
