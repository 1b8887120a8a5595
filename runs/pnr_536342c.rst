Complete design on the device, 4961a87 and 536342c
===================================================

These netlists carry the fixes for the worst paths of runs/pnr_0b6c57c.rst.
Each SRAM pin group now synchronizes the cause of the SRAM reset beside its
own pins, so the 7.1 to 7.6 ns reset hop across the top edge is gone. A tx
port reset reaches the scheduler's ports through their drain register, and
the receivers compare preamble, SFD and control port bytes as they enter the
line register. The resend and credit unit registers the host's table write as
it enters, the egress drain sets its route-differs flags a cycle after the
compare, and the host's read selection is decoded a cycle ahead. They also
add the deferred-backlog throttle and the 66-step RGMII receive delay.
536342c adds the deferred cursor's fix for the enable races, two flip-flops in
the resend and credit unit, and is the RTL of HEAD.

``make synth`` of 536342c gives 47,308 LUT4, 4,506 CCU2C, 769 16x4
distributed RAMs, 46,145 flip-flops and 196 DP16KD, 56,320 LUT4 with carries
(67.3%). After packing nextpnr counts 64,397 TRELLIS_COMB (77.0%), 45,895
TRELLIS_FF (54.9%) and 196 DP16KD (94.2%). By unit
(``tools/unit_utilization.py``, a 16x4 RAM counted as four LUTs):

=======================================  =====  ========  ======  ===  =====
Unit                                     n      LUTs      table   EBR  table
=======================================  =====  ========  ======  ===  =====
link receiver                            16     14,081    14,400  64   32
event merger                             1      4,402     4,500   24   24
checksum and segmenter (fresh, resend)   2      6,351     5,600   12   8
store controller                         1      2,014     4,000   11   12
packet index                             1      2,944     3,500   22   20
resend and credit                        1      12,848    4,500   13   10
gigabit MAC                              6      10,931    13,200  24   24
port scheduler                           1      2,805     2,500   24   8
host registers                           1      2,413     2,500   2    2
clocks, resets and top level                    607
total                                           59,396    54,700  196  140
=======================================  =====  ========  ======  ===  =====

Runs
----

Both netlists were placed and routed with ``make seeds`` from a clean clone of
their commit (seeds 5, 1, 6 and 7 side by side, HeAP, router1, the floorplan of
flow/floorplan.txt, no allow-fail option, no HeAP attempt limit). The two sets
ran at the same time on the 15-core machine, beside simulations and two CI
checks, so their run times are long and not comparable with earlier records.

=====================  =================================================================
Run                    Outcome
=====================  =================================================================
536342c, seed 5        placed in 13 min (HeAP 402 s, annealing 392 s), routed in 5,587 s;
                       core_clk and the SRAM clock fail
536342c, seed 1        placed in 12 min, routed in 4,523 s; core_clk fails
536342c, seed 7        routed after about 8,000 s; core_clk fails at 67.24 MHz, every
                       other clock met (SRAM 143.35), no hold violation
536342c, seed 6        still routing when this record was written (40,032 arcs left
                       after 7,837 s)
4961a87, seed 6        placed in 22 min, routed in 4,317 s; every clock met
4961a87, seed 1        placed in 21 min, routed in 5,618 s; core_clk fails
4961a87, seeds 5, 7    stopped while routing (78,138 and 22,768 arcs left after 7,418
                       and 7,457 s) to give the 536342c runs the cores
=====================  =================================================================

Every placement legalised, HeAP's no longer limited to 10,000 attempts
(runs/legalise_0b6c57c.rst).

Routed results
--------------

``tools/pnr_summary.py`` on each complete log, in MHz.

================  ========  ========  ========  ========  ======
Clock             536342c   536342c   4961a87   4961a87   target
                  seed 5    seed 1    seed 6    seed 1
================  ========  ========  ========  ========  ======
core_clk          65.31 F   67.68 F   75.67     73.68 F   75.00
sram              133.10 F  146.80    155.30    135.76    133.33
tx_clk            149.39    157.16    148.32    152.86    125.00
rgmii_rxc[0]      166.94    156.13    154.15    155.47    125.00
rgmii_rxc[1]      157.41    164.20    156.89    159.57    125.00
rgmii_rxc[2]      156.08    140.39    144.95    144.22    125.00
rgmii_rxc[3]      154.15    161.66    150.13    142.09    125.00
rgmii_rxc[4]      140.86    165.56    137.99    165.54    125.00
rgmii_rxc[5]      156.96    156.25    164.12    154.63    125.00
link_sclk[0]      98.76     94.63     100.98    99.51     75.01
link_sclk[1]      75.28     95.53     86.33     97.24     75.01
================  ========  ========  ========  ========  ======

F marks a failed clock. Seed 6 of 4961a87 is the first run of the complete
design that meets every clock, with no hold violation. On HEAD's netlist
(536342c) neither finished seed meets core_clk, and seed 5 misses the SRAM
clock by 0.23 MHz, so the release's timing item is not met. The SRAM clock's
old worst path, the pin-group reset across the top edge, is no longer the
worst path on any of the four. After packing 536342c has 64,397
TRELLIS_COMB (77.0%), 45,895 TRELLIS_FF (54.9%) and 196 DP16KD (94.2%), and
4961a87 64,367, 45,893 and 196. The placement picture (``pnr_536342c.png``,
seed 5 of 536342c; colours as in runs/pnr_8423e85.rst) shows the scheduler on
the top left, the MACs of ports 4 and 5 on the right and the framer split
between the two.

Hold: nextpnr reports no hold violation in any of the four complete logs.
``tools/hold_slack.py`` on seed 5 of 536342c gives a worst hold slack of
0.371 ns for core_clk (82,611 endpoints) and 0.470 ns or more on every other
clock, from the routed delay of every sink (``tools/route_delays.py``), the
timing database's minimum delays and its largest hold times. It exits with 2,
because the database has no hold time for 124 I/O logic inputs (the DELAYF
controls DIRECTION, LOADN and MOVE and the LSR of the 16 link inputs, and
TXDATA0 and TXDATA1 on 30 ODDRX1F cells), which are left out of the
figure. Seed 1 of 536342c and seed 6 of 4961a87 give 0.371 and 0.470 ns for
core_clk, with the same 124 pins left out.

Worst paths
-----------

From seed 5 of 536342c, and the core paths of the other failing runs.

========================  =======  ==================================================================
Clock                     Path ns  From, to
========================  =======  ==================================================================
core_clk                  15.31    scheduler port 5's report_valid, through port 5's MAC frame count
                                   and its load into the service choice and the framer's pick, to
                                   scheduler.claimed; 13.40 ns of it wire
sram                      7.51     store.phy.plan through phy_write_take to the write FIFO's move,
                                   the enable of its 144-bit read register along the top edge
tx_clk                    6.69     port 5's transmitter, frame_sent to out_byte
rgmii_rxc[0..5]           5.99 to  the RX FIFO's synchronized read pointer into the flush level's
                          7.10     carry compare (port 3: the receiver's reset into pointer_after)
link_sclk[0]              10.13    link 2's gearbox history to symbol
link_sclk[1]              13.28    link 11's FIFO reset copy to the parser's limit register, as LSR
========================  =======  ==================================================================

The core_clk path crosses the die three times: from the scheduler's port 5
logic (41,6) to port 5's MAC (102,36), back through port 5's load (84,15) to
the service entry (36,8) and across again to the framer (82,14). Seed 1 of
536342c fails on another path, the store's pending FIFO full compare through
the encoder's beat_taken and discard into the pending RAM's write address
(14.78 ns, 11.68 of wire), and both seeds of 4961a87 on the scheduler's
service count into claimed (13.57 and 13.22 ns). The SRAM clock's path is the
fan-out of the write FIFO's pop to its output register, which the placer
pulls toward the data pins. These are the next fixes: the MAC's frame count and
the port's load registered before the service choice, a registered full flag for
the store's pending FIFO, and a local copy of the pop for each part of the
write FIFO's output register.

Crossings
---------

``tools/crossing_check.py`` on seed 5 of 536342c passes: 3,517 crossing
paths, each claimed by one item of doc/clocks_resets.rst, every figure within
its bound. It also passes on seed 1 of 536342c and on seed 6 of 4961a87 once
the table's counts take the 14 pin-group synchronizers (three inputs each from
the board reset, the PLL lock and the host's SRAM hold) and row 6 names the
store's read-flush synchronizer by pattern, because synthesis merges the data
and acknowledgement FIFOs' copies and names the result after either. The
figures are in the table of doc/clocks_resets.rst.

Not run
-------

Seed 6 of 536342c had not finished when this record was written, seed 7's
path reports were not read, and
seeds 5 and 7 of 4961a87 were stopped. No static placer run was made. The
hold figure leaves out 124 I/O logic inputs, as above. ``make bitstream``
was not run, since no seed of HEAD's netlist meets timing. ``ecppack
--compress`` packed the routed result of seed 6 of 4961a87 into a bitstream of
1,824,830 bytes, which is not committed.
