Complete design on the device, 275cd87 and 5733af1
===================================================

275cd87 carries the fixes for the worst paths of runs/pnr_536342c.rst. The
scheduler's ports take service words into a two-entry buffer of their own
with a registered ready, the centre keeps exact copies of each port's drain
and full flags, and the framer's claim is registered before it reaches
claimed, so a far MAC's tx_ready no longer reaches the central service input
and the framer in one cycle. The store's pending list has a registered full
flag and is written from registers a cycle after the last beat, and the write
FIFO's 165-bit output register is split by SRAM pin group, each slice enabled
by its own copy of the pop. The link parser takes its own reset copy, the
notice port is read from a register and the host table's zero fill starts
from one. It also has the deferred cursor's skip flag of
runs/fullrate_resend_8f9f37d.rst.

The four seeds of 275cd87 are those of the release run
(runs/release_275cd87.rst). Seed 5 failed core_clk at 56.06 MHz and seed 1 at
67.56 MHz, both on one new path: the pending list's empty compare
(``pending_head == pending_tail``, five LUTs) in front of the
acknowledgement pop, which then went to the pending count across the die::

    clk-to-q  0.46  0.46 Source store.pending_head_TRELLIS_FF_Q_5.Q
     logic  0.21  5.27 Source store.ack_fifo.read_valid_next_..._LUT4_Z.F
   routing  4.29  9.56 Net ... (37,9) -> (110,20)
   routing  2.95 12.72 Net store.ack_pop (110,20) -> (62,12)
   routing  3.55 16.47 Net store.pending_pop (62,12) -> (118,25)
     setup  0.00 17.84 Source store.pending_count_TRELLIS_FF_Q_3.DI
   2.33 ns logic, 15.51 ns routing

5733af1 makes the empty flag a register that follows the listed slots, so
the pop is one LUT of four registers. The store unit test checks the flag
against the head and tail in every cycle; it failed with the flag set one
slot late. Every other clock met on both seeds, the SRAM clock now with room
(146.28 and 153.30 MHz, 133.10 on seed 5 of 536342c), and link_sclk[1] rose
to 100.30 MHz on seed 5 (75.28 on 536342c).

``make synth`` of 275cd87 gives 48,868 LUT4, 4,509 CCU2C, 769 16x4
distributed RAMs, 47,599 flip-flops and 196 DP16KD, 57,886 LUT4 with carries
(69.2%). After packing nextpnr counts 65,967 TRELLIS_COMB (78.9%), 47,349
TRELLIS_FF (56.6%) and 196 DP16KD (94.2%). 5733af1 adds a 10-bit count and a
flag.

Runs
----

Each set was placed and routed with ``make seeds`` from a clean clone of its
commit (seeds 5, 1, 6 and 7 side by side, HeAP, router1, the floorplan of
flow/floorplan.txt, no allow-fail option). The 5733af1 seeds started while
three of the 275cd87 seeds were still routing, beside the release run's
simulations and a CI check, so their run times are long.

=====================  =================================================================
Run                    Outcome
=====================  =================================================================
275cd87, seed 5        placed in 15 min (HeAP 558 s, annealing 335 s), routed in 3,344 s;
                       core_clk fails at 56.06 MHz, every other clock met
275cd87, seed 1        placed in 16 min (HeAP 618 s, annealing 365 s), routed in 9,655 s;
                       core_clk fails at 67.56 MHz, every other clock met
275cd87, seed 6        placed in 17 min, stopped while routing after 10,485 s with 6,717
                       arcs overused (between 6,700 and 8,100 for its last half hour)
275cd87, seed 7        placed in 19 min, stopped while routing after 8,586 s with 41,505
                       arcs still overused (41,466 a thousand iterations earlier), to give
                       the 5733af1 seeds the cores
5733af1, seed 5        placed in 18 min (HeAP 625 s, annealing 442 s); stopped at 07:30
                       UTC while routing, after 4,763 s with 44,179 arcs overused
5733af1, seed 1        placed in 14 min (HeAP 436 s, annealing 390 s); stopped while
                       routing after 5,004 s, 59,156 arcs overused
5733af1, seed 6        placed in 14 min (HeAP 451 s, annealing 418 s); stopped while
                       routing after 4,899 s, 37,796 arcs overused
5733af1, seed 7        placed in 16 min (HeAP 613 s, annealing 338 s); stopped while
                       routing after 4,872 s, 62,729 arcs overused
=====================  =================================================================

After placement nextpnr estimates core_clk at 57.71, 56.73, 59.61 and 57.44 MHz
for seeds 5, 1, 6 and 7 of 5733af1, against 43.49 and 48.10 MHz for seeds 5 and
1 of 275cd87, which then routed at 56.06 and 67.56. The same netlist was
placed and routed again in the release run of 2c40d70, with the same
placements, and all four seeds met every clock there (core_clk 76.14, 75.57,
81.51 and 78.85 MHz, runs/release_2c40d70.rst).

Per clock of the routed seeds, in MHz, F for a failed clock:

================  ===============  ===============  ======
Clock             275cd87 seed 5   275cd87 seed 1   Target
================  ===============  ===============  ======
core_clk          56.06 F          67.56 F          75.00
SRAM (capture)    146.28           153.30           133.33
tx_clk            151.65           159.97           125.00
rgmii_rxc, worst  151.15           141.64           125.00
link_sclk[0]      98.29            92.74            75.01
link_sclk[1]      100.30           93.34            75.01
detector_clock    329.06           323.94           75.00
================  ===============  ===============  ======

Utilization after packing, both seeds: 65,967 TRELLIS_COMB (78.9%), 47,349
TRELLIS_FF (56.6%), 196 DP16KD (94.2%), 217 I/O, 4 PLL. The placement of seed
5 is runs/pnr_275cd87.png.

Hold: neither routed seed of 275cd87 has a hold violation in nextpnr's complete
final report. ``tools/hold_slack.py`` on seed 5 gives a worst hold slack of
0.236 ns (link_sclk[0], a parser word into the link FIFO's block RAM) and
0.371 ns on core_clk, and exits with 2 for the 124 I/O logic pins that have no
hold time in the timing database. The routed crossing check passes on seeds 5
and 1 with 3,517 paths once its store flush item is renamed (10e43e6); as
committed at 275cd87 it failed on that item, as the release run shows.

Worst paths
-----------

Both failing core_clk paths of 275cd87 are the pending list's pop
(store.pending_head into pending_count, 15.51 ns of wire on seed 5 and 12.68
on seed 1), fixed in 5733af1. The paths fixed in 275cd87 are gone from the
reports: neither seed shows the scheduler's service loop, the input buffer's
enable or the write FIFO's pop. The SRAM clock's worst path is now the
write decision into a copy of the pop (store.write_fifo.read_valid_next or
store.ack_room into store.phy.write_take_copy, 6.84 and 6.52 ns, 5.96 and
5.65 ns of it wire). link_sclk[0] and [1] end at the 8b10b decoder into the
aligned flag's synchronizer or the eye timer (9.97 to 10.78 ns) and, on seed 1,
the parser's state into its packed word's LSR (10.71 ns). tx_clk is the ARP
sender into out_byte (6.25 to 6.59 ns), and each rgmii_rxc the RX FIFO's read
pointer synchronizer into its flush synchronizer (5.96 to 7.06 ns).

What failed or was not run
--------------------------

No seed of 275cd87 meets core_clk. The 5733af1 seeds of this record were
stopped before they finished routing. Routed in the release run of 2c40d70,
the same netlist meets every clock with no hold violation on all four seeds
(runs/release_2c40d70.rst). The bitstream of 275cd87 was not packed, because
``make bitstream`` refuses a seed that fails timing.
