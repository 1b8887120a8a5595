Complete design on the device, 0b6c57c
======================================

0b6c57c has the fixes of runs/pnr_8423e85.rst for the paths that failed there:
a register slice between segmenter and store, the crossing FIFOs' write ready
from registers alone, the framer's outcome registered before its record
vectors, no reset on the SRAM sequencer's data registers, three reset copies
for the sequencer and each SRAM pin group, and the resend and credit unit's
second area pass. ``make synth`` gave 47,142 LUT4, 4,484 CCU2C, 769 16x4
distributed RAMs, 45,868 flip-flops and 196 DP16KD, 56,110 LUT4 with carries
(67.1%) against 57,045 at 8423e85. After packing nextpnr counts 64,175
TRELLIS_COMB (76.7%), 45,618 TRELLIS_FF and 196 DP16KD (94.2%).

Runs
----

Every run used ``flow/pnr.sh`` with ``EXPLORE=1``, router1 and the floorplan
of flow/floorplan.txt, eight side by side with simulations and a CI check on
the same 15-core machine. HeAP took 6 to 8 minutes and its annealing 6 to 8
more, and the static placer's annealing about 8 minutes.

===================  ===========================================================
Run                  Outcome
===================  ===========================================================
HeAP, seed 3         no legal placement: a flip-flop of link 10's parser found
                     no site in 10,000 attempts
HeAP, seed 5         routed in 3,240 s; every clock met but the SRAM clock
HeAP, seed 6         routed in 6,862 s; every clock met but the SRAM clock
static, seed 5       routed in 4,823 s; core_clk and rgmii_rxc[4] fail
HeAP, seed 1         routed in 8,590 s; core_clk (71.37) and the SRAM clock
                     (125.98) fail, every other clock met, no hold violation
HeAP, seeds 4, 7     still routing when this record was written (33,885,
and static seed 7    1,353 and 19,431 arcs left after 8,180 to 8,550 s)
===================  ===========================================================

Routed results
--------------

``tools/pnr_summary.py`` on each complete log, in MHz. The "before" column is
HeAP seed 3 on 8423e85, the best run of that netlist.

=================  ======  =======  =======  =========  =======  =====================
Clock              before  HeAP 5   HeAP 6   static 5   target   result
=================  ======  =======  =======  =========  =======  =====================
core_clk           73.42   76.33    76.41    68.53      75.00    met on HeAP 5 and 6
sram               111.41  126.89   118.89   161.00     133.33   met on static 5 only
tx_clk             159.16  152.65   157.70   165.95     125.00   met
rgmii_rxc[0]       156.10  148.65   141.12   135.67     125.00   met
rgmii_rxc[1]       145.58  157.68   151.26   152.74     125.00   met
rgmii_rxc[2]       156.99  155.06   142.71   139.49     125.00   met
rgmii_rxc[3]       141.76  169.26   176.83   138.95     125.00   met
rgmii_rxc[4]       153.82  143.93   132.12   116.09     125.00   failed on static 5
rgmii_rxc[5]       142.61  155.57   156.03   144.74     125.00   met
link_sclk[0]       102.95  101.36   97.49    86.95      75.01    met
link_sclk[1]       91.89   89.97    89.99    95.47      75.01    met
=================  ======  =======  =======  =========  =======  =====================

Hold: no violation on any clock in the three complete final reports. On HeAP
seeds 5 and 6 the core clock is met for the first time, at 76.33 and 76.41 MHz,
with the RGMII, link and transmit clocks; the SRAM clock misses by 6.44 and
14.44 MHz. No run meets every clock. The placement picture
(``pnr_0b6c57c.png``, HeAP seed 5; colours as in runs/pnr_8423e85.rst) is of
that run. ``make pnr`` now uses seed 5, as seed 3 does not legalise on this
netlist.

Worst paths
-----------

The SRAM clock still fails on the reset of the pin groups. Three copies did
not shorten the first hop: the placer put every copy of a left-hand group's
chain beside its pins, so the store's SRAM-side copy, next to the sequencer on
the right, reaches the first of them across the top of the die::

    Info:   clk-to-q  0.46  0.46 Source store.phy.g_pin_reset[0].first.reset_in_TRELLIS_FF_Q.Q
    Info:    routing  7.07  7.53 Net store.phy_sram_reset (122,30) -> (4,2)
    Info:      setup  0.36  7.88 Source store.phy.g_pin_reset[1].first.stage_TRELLIS_FF_Q.LSR

HeAP seed 6 fails on the same hop, 7.59 ns from (115,40) to (4,2).

One source cannot reach pins at both ends of the top edge in 7.5 ns wherever
it sits, so the left-hand groups need a reset source of their own on the left
(a synchronizer of the domain reset there, or a region for their first copy).

On HeAP seed 5 the core clock's worst path (13.10 ns, met) runs from the host's
registered read address through the read selection to read_data, with 4.8 ns
of wire at its start, and on seed 6 (13.09 ns, met) from port 4's tx reset
through the scheduler's service choice to the framer's port claim. On static seed 5 it runs from the host's assign
table write across the die into the egress drain's route-differs flags, which
the second area pass introduced (14.59 ns), and port 4's receive clock fails on
the receiver's frame length compare (line_above_limit), eight LUTs deep.

HeAP seed 1, routed last, fails core_clk from port 4's tx reset in the
scheduler to its input buffer's enable (14.01 ns), the same start as seed 6's
worst path, and the SRAM clock on the pin-group reset hop again.

Not run: seeds 2 and 8 and the other static seeds. No run of this netlist was
repeated, and the machine was loaded, so the run times are not comparable
with runs/pnr_8423e85.rst beyond their order.
