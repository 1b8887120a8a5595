Static placer against HeAP on the whole device
==============================================

Both runs placed and routed the same netlist, synthesized by ``make synth``
from commit 2377949, with nextpnr-ecp5 0.11.1 (``--85k --package CABGA554
--speed 7 --seed 1 --router router2 --timing-allow-fail``). The first used
``--placer static``, as ``flow/pnr.sh`` did then, and the second ``--placer
heap``. The second was started by hand with the same options so that the two
could run side by side.

============================  ===================  ===================
Figure                        static               HeAP
============================  ===================  ===================
placement                     4.8 min (SA)         8.7 min + 7.7 min SA
router2                       stopped by hand      5.2 min
                              after 55 min
overused wires                6,742 at iteration   0
                              20, falling by
                              about 150 a pass
core_clk                      not routed           57.57 MHz (75)
sram capture clock            not routed           99.46 MHz (133.33)
tx_clk                        not routed           106.89 MHz (125)
rgmii_rxc, six clocks         not routed           84.77 to 169.12 MHz,
                                                   two of six failed
link_sclk, two clocks         not routed           90.71, 100.87 MHz (75)
============================  ===================  ===================

The static placer packed the design tightly and left congestion that router2
could not clear, while HeAP spread it and routed at once, so ``flow/pnr.sh``
now uses HeAP. The placement picture of the HeAP run is
``pnr_placers_heap.png`` (tiles coloured by unit: links orange, merger light
blue, segmenter green, index yellow, store blue, scheduler vermilion, MACs
pink, host registers grey, clocks black).

The HeAP run's core critical path began at the core reset register and spent
9.3 ns in routing before the first logic level, in a link FIFO::

    Info:   clk-to-q  0.46  0.46 Source clocks.core_reset_TRELLIS_FF_Q.Q
    Info:      logic  0.21  9.74 Source g_link[0].receiver.receiver.fifo.data_slice.reset_LUT4_Z.F
    Info:      setup  0.00 17.37 Source g_link[2].receiver.receiver.fifo.words_left_TRELLIS_FF_Q_5.DI

So every core unit now takes its own registered copy of the core reset
(commit 358a479). Commit 2377949 is also older than the register stages that
were added to the store path and the MAC receiver, so its clock figures are
not the design's current ones. nextpnr printed no hold figure in either run.
