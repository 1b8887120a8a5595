Complete design on the device, 8423e85
======================================

8423e85 has the RTL of f69732b: the complete design with a register slice after
each MAC's RX FIFO, the control intake's port grant taken from a registered
copy of the message flags, and the smaller resend and credit unit. ``make
synth`` gave 48,073 LUT4, 4,486 CCU2C, 745 16x4 distributed RAMs, 46,157
flip-flops and 196 DP16KD. After packing nextpnr counts 64,966 TRELLIS_COMB
(77.7%), 45,907 TRELLIS_FF (54.9%) and 196 DP16KD (94.2%). Per unit
(``tools/unit_utilization.py``, a 16x4 RAM counted as four LUTs):

=======================================  =====  ========  ======  ===  =====
Unit                                     n      LUTs      table   EBR  table
=======================================  =====  ========  ======  ===  =====
link receiver                            16     13,980    14,400  64   32
event merger                             1      4,493     4,500   24   24
checksum and segmenter (fresh, resend)   2      6,527     5,600   12   8
store controller                         1      1,873     4,000   11   12
packet index                             1      2,878     3,500   22   20
resend and credit                        1      13,635    4,500   13   10
gigabit MAC                              6      10,918    13,200  24   24
port scheduler                           1      2,675     2,500   24   8
host registers                           1      2,458     2,500   2    2
clocks, resets and top level                    588
total                                           60,025    54,700  196  140
=======================================  =====  ========  ======  ===  =====

Runs
----

Every run used ``flow/pnr.sh`` of 8423e85 with ``EXPLORE=1``, router1 and the
floorplan of flow/floorplan.txt, side by side on a 15-core machine that also
ran simulations (nine runs at a time at first). HeAP took about 6 minutes and
its annealing 5 to 6 more, and router1 then took 56 to 110 minutes on the runs that finished, against
four hours for 15c54e7 on the machine of that run.

===================  ===========================================================
Run                  Outcome
===================  ===========================================================
HeAP, seed 1         stopped while routing, 54,244 arcs left after 5,512 s
HeAP, seed 2         no legal placement: a flip-flop of port 4's transmitter
                     (``next_limit``) found no site in 10,000 attempts
HeAP, seed 3         routed in 4,902 s; core_clk and the SRAM clock fail
HeAP, seed 4         stopped while routing, 18,896 arcs left after 9,955 s
HeAP, seed 5         stopped while routing, 69,246 arcs left after 6,848 s
HeAP, seed 6         routed in 6,601 s; core_clk and the SRAM clock fail
static, seed 2, 3,   stayed in "Strict legalising 73273 cells" for 20 to 30
6 and 8              minutes and were stopped
static, seed 5       stopped while routing, 19,171 arcs left after 10,181 s
static, seed 7       routed in 3,357 s; core_clk and the SRAM clock fail
===================  ===========================================================

Once three runs had routed, the others were stopped to free their cores for the
next netlist. HeAP seed 4 and static seed 5 had spent their last half hour
near 19,000 arcs.

Routed results
--------------

``tools/pnr_summary.py`` on each complete log, in MHz. The "before" column is
the last routed run, static seed 2 on the netlist of 15c54e7
(runs/pnr_15c54e7.rst).

=================  ======  =======  =======  =========  =======  ======
Clock              before  HeAP 3   HeAP 6   static 7   target   result
=================  ======  =======  =======  =========  =======  ======
core_clk           63.90   73.42    70.15    71.99      75.00    failed
sram               175.38  111.41   123.02   119.30     133.33   failed
tx_clk             166.86  159.16   151.19   154.23     125.00   met
rgmii_rxc[0]       153.42  156.10   157.26   151.81     125.00   met
rgmii_rxc[1]       129.99  145.58   164.10   164.42     125.00   met
rgmii_rxc[2]       151.45  156.99   160.15   154.51     125.00   met
rgmii_rxc[3]       149.08  141.76   139.86   162.79     125.00   met
rgmii_rxc[4]       159.21  153.82   160.80   136.71     125.00   met
rgmii_rxc[5]       138.45  142.61   149.77   156.30     125.00   met
link_sclk[0]       76.73   102.95   95.46    78.70      75.01    met
link_sclk[1]       96.17   91.89    89.64    90.74      75.01    met
=================  ======  =======  =======  =========  =======  ======

Hold: no violation on any clock in the three complete final reports. The core
clock went from 63.90 to 73.42 MHz on the best seed. Its former worst path, from
port 4's RX FIFO block RAM to the intake's grant, is gone with the register
slice and the registered grant.
The SRAM clock, met before, now fails on every seed. The placement picture
(``pnr_8423e85.png``, HeAP seed 3; links orange, merger light blue, segmenter
green, index yellow, store blue, scheduler vermilion, MACs pink, host grey,
resend and credit unit purple, framer brown, regions outlined) shows the
store's SRAM side along the whole top edge, as its pins are.

Worst paths
-----------

On HeAP seeds 3 and 6 the core clock's worst path starts at the store's view
of the SRAM side being down (or at its reset copy) and runs through the
store's write ready into the segmenter, where it decides the output stage's
move and then the buffer's read address::

    Info:   clk-to-q  0.46  0.46 Source store.sram_down_TRELLIS_FF_Q.Q
    Info:    routing  3.29  5.89 Net store.encoded_move_LUT4_B_C[2] (112,15) -> (65,28)
    Info:      logic  0.21  7.80 Source segmenter.buffer.g_tile[0].tile.read_enable_LUT4_Z.F
    Info:    routing  2.64 13.43 Net segmenter.buffer_read_row[3] (62,47) -> (62,82)
    Info:      setup  0.19 13.62 Source segmenter.buffer.g_tile[2].tile.ram.ADB8
    Info: 2.11 ns logic, 11.52 ns routing

On static seed 7 it runs from the framer's verdict queue through the UDP
checksum compare to ``judged_sent``, 4.0 ns of wire away on the other side of
the die. The SRAM clock fails on reset fan-out and a flush path: on seed 3 the
sequencer's reset copy also drives, as an enable, the write data register of
every data pin along the top edge and sits at the left end (7.3 ns to the
sequencer on the right), on seed 6 the store's SRAM-side copy reaches the
first copy of a left-hand pin group in 7.3 ns, and on seed 7 a crossing FIFO's
combined flush goes through its write ready into the memory's write port.

Below those, the nets whose arrival is above 12.3 ns (of 13.33) are spread
over the host's read path, the index's issue vector, the scheduler's input
buffer, the credit engine and port 5's TX FIFO, a few of each, so after the
two long core paths the clock is about at its target.

Fixes
-----

69667f0 and 0b6c57c take each of these paths apart: a register slice between
segmenter and store, the crossing FIFOs' write ready from registers alone, the
framer's outcome registered before the record vectors, no reset on the
sequencer's data and address registers, and three reset copies instead of two
for the sequencer and each pin group. b094623 brings in the resend and credit
unit's second area pass (12,561 LUTs in the whole design against 13,635).
Those netlists are in runs/pnr_0b6c57c.rst.

Not done: the earlier netlist of 9c0af05 was placed on the previous machine,
but no run there finished routing before it was stopped (the best had 13,097
arcs left after about four hours), and its logs were not kept.
