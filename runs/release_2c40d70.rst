Release run at 2c40d70
======================

``bash .ci/release`` was run on a clean clone of 2c40d70 with an empty build
folder. Its RTL is that of 5733af1, and the commits in between change only
documents, run records and one full-rate case's length. The run installs the
Debian packages, builds the netlist and then runs the items of ``make release``
in four chains side by side. It took 3 hours 49 minutes (13,718 s), and the
four seeds were the long pole. Ten items passed and one failed. The full-rate
item fails on the two DR-9 cases that stand in the known issues, and the
out-of-context item passed only because ``flow/ooc.sh`` did not fail a missed
target at the time (see below).

Results
-------

==========  ========  =======  ======================================================================
Item        Time      Status   Result
==========  ========  =======  ======================================================================
test        781 s     pass     the nine CI stages: lint, pins, flowcheck, 16 units, 20 top-level
                               tests and the model check, randinit, synth, pack and 8 of 8 planted
                               faults
model       657 s     pass     both Murphi models, every configuration with no error
ooc         205 s     pass     every unit met its target but the store's SRAM clock, 175.5 against
                               177 MHz, which ooc.sh printed as FAILED and did not count (fixed in
                               e1ab9f5, so this item now fails)
seeds       13406 s   pass     seeds 5, 1, 6 and 7 meet every clock with no hold violation (below)
crossings   6 s       pass     seed 5: 3,517 crossing paths, each claimed by one item and within its
                               bound
bitstream   3 s       pass     ecppack of seed 5, after the summary showed every clock met and no
                               hold violation (not committed)
fullrate    3281 s    FAIL     15 of 17 cases pass; dr9_mtu1500 and dr9_mtu576 fail (below)
coverage    1678 s    pass     97.6% of the RTL's lines (5,362 of 5,492), 95.1% by the top-level
                               tests alone, 82.6% of toggle points
fourstate   619 s     pass     Icarus smoke with no unknown output, and each of three forced pins
                               caught
icarus      1211 s    pass     first_cycle, sram_reset, resets and epoch pass in Icarus
gatesim     6010 s    pass     smoke on the netlist (364 checks), and the copy with an inverted LUT
                               fails (9 failures)
==========  ========  =======  ======================================================================

Synthesis: 48,790 LUT4 and 4,519 CCU2C (57,828 LUT4 with carries, 69.1%),
769 16x4 distributed RAMs, 47,610 flip-flops and 196 of 208 DP16KD. By unit
(``tools/unit_utilization.py``) the design is 60,904 LUTs against the
requirement's 54,700, with the resend and credit unit at 13,579 against 4,500
and the port scheduler at 3,637 against 2,500.

Placement and routing
---------------------

``make seeds`` ran seeds 5, 1, 6 and 7 side by side (HeAP, router1, the
floorplan of flow/floorplan.txt, no allow-fail option), beside the three
lower-priority chains of checks. Every seed meets every clock, and nextpnr's
complete final report shows no hold violation on any of them. Per clock, in
MHz:

================  =========  =========  =========  =========  ======
Clock             Seed 5     Seed 1     Seed 6     Seed 7     Target
================  =========  =========  =========  =========  ======
core_clk          76.14      75.57      81.51      78.85      75.00
SRAM (capture)    167.53     178.35     177.12     161.16     133.33
tx_clk            147.36     159.49     144.01     153.40     125.00
rgmii_rxc, worst  143.80     146.91     149.66     140.77     125.00
link_sclk[0]      103.77     99.49      101.27     102.64     75.01
link_sclk[1]      96.60      96.81      95.56      98.35      75.01
detector_clock    246.67     375.52     304.23     363.24     75.00
HeAP (s)          591        399        409        594
Annealing (s)     394        373        387        281
Routing (s)       7,818      8,673      5,785      12,479
================  =========  =========  =========  =========  ======

Utilization after packing, every seed: 65,917 TRELLIS_COMB (78.8%), 47,360
TRELLIS_FF (56.6%), 196 DP16KD (94.2%), 217 I/O, 4 PLL. The placement of seed 5
is runs/pnr_5733af1.png.

``tools/setup_paths.py --clock core_clk`` on each seed finds no failing
endpoint and agrees with nextpnr's worst path to the picosecond. The worst
core_clk slack is 0.199 ns on seed 5, 0.100 on seed 1, 1.065 on seed 6 and
0.650 on seed 7, so seeds 5 and 1 meet with little room. The worst core_clk
paths are mostly wire::

    seed 5  host.decoded_counter_index -> host.read_data        13.13 ns, 11.43 of it wire
    seed 1  store.pending (block RAM) -> index.read_stage       13.23 ns, 6.94 of it wire
    seed 6  credit.drain.scan_port -> credit.drain.armed        12.27 ns, 9.94 of it wire
    seed 7  index.ram_pairs -> index.entries (block RAM)        12.68 ns, 10.36 of it wire

The store's pending-list pop of 275cd87 (runs/pnr_5733af1.rst) is gone from
every report. On the SRAM clock the worst paths are the write FIFO's read
decision and the phy's read stage (5.61 to 6.20 ns). link_sclk ends at the
8b10b decoder into the aligned flag's synchronizer or at the parser's data
byte into the packed word's LSR (9.64 to 10.47 ns).

Hold, from ``tools/hold_slack.py`` with the routed delays of each seed: the
worst slack is 0.371 ns on seeds 5, 1 and 6 (core_clk, a TX FIFO's read
pointer into its block RAM address on seed 5) and 0.470 ns on seed 7. The
tool exits with 2 on every seed, as on every complete run, for the 124 I/O
logic pins that have no hold time in the timing database.

Crossings: the routed check on seed 5 claimed all 3,517 crossing paths. Its
figures are in the crossing table of doc/clocks_resets.rst.

Units out of context
--------------------

================  ================================  ======
Unit              fmax (MHz)                        Target
================  ================================  ======
event_merger      117.7                             100
fresh_segmenter   112.2                             100
gige_mac          core 138.7, rx 210.3, tx 201.0    100, 166, 166
host_regs         131.0                             100
link_logic        core 151.0, sclk 141.2            100
packet_index      106.3                             100
port_scheduler    144.7                             100
resend_credit     111.4                             100
resend_framer     111.5                             100
store_ctrl        core 137.8, SRAM 175.5 (missed)   100, 177
================  ================================  ======

The store's SRAM clock missed its target by 0.8% out of context, on the write
FIFO's fetch decision into its read_valid_next register (four LUTs, 1.29 ns
of logic and 4.41 ns of wire). At 275cd87 it reached 201.9 MHz. ``flow/ooc.sh``
printed the clock as FAILED but still exited with 0, so the item passed. It
now exits with 1 on a missed target (e1ab9f5). Run on the store alone it
fails, and on host_regs it still passes. On the full device the SRAM clock
meets on every seed, 161.16 MHz at worst.

Full-rate cases
---------------

The columns are those of runs/release_275cd87.rst. Rates are in Gb/s over the
steady window.

================  ======  =======  =============  ==========  ============  ===========  ========  ==========  ===========  ======
Case              Events  Skipped  Fresh offered  Fresh sent  Resend asked  Resend sent  Worst us  Incomplete  Throttle us  Result
================  ======  =======  =============  ==========  ============  ===========  ========  ==========  ===========  ======
dr10_outage       138     42       2.336          2.477       1.381         1.420        61.37     0           526.0        pass
dr11_dead_link    78      72       1.526          1.995       1.190         1.209        68.35     0           714.9        pass
dr11_silent_link  146     104      1.831          2.206       1.218         1.228        68.35     0           1203.4       pass
dr1_mtu1500       1000    0        3.822          3.811       0.000         0.000        0.00      0           0.0          pass
dr1_mtu576        1000    0        3.822          3.816       0.000         0.000        0.00      0           0.0          pass
dr9_mtu1500       907     93       3.422          3.465       1.468         1.467        63.56     0           1239.9       FAIL
dr9_mtu1500_even  1000    0        3.814          3.831       1.519         1.519        61.75     0           0.0          pass
dr9_mtu576        773     227      2.866          2.693       1.385         1.381        33.13     0           2267.6       FAIL
dr9_mtu576_drain  773     227      2.866          2.693       1.385         1.381        33.13     0           2267.6       pass
dr9_mtu576_room   1000    0        3.814          3.808       0.911         0.910        26.70     0           0.0          pass
mtu1500           720     280      2.612          2.654       1.321         1.319        69.34     0           2801.0       pass
mtu576            520     480      1.844          1.854       1.090         1.090        45.58     0           4805.8       pass
mtu576_drain      520     480      1.844          1.854       1.090         1.090        45.58     0           4805.8       pass
pause             1020    1180     1.664          1.689       0.830         0.828        67.69     0           12154.1      pass
pause_room8       921     1279     1.487          1.516       0.744         0.741        66.43     0           12786.8      pass
pause_throttle    1296    904      2.169          2.072       1.005         1.006        78.34     0           9041.7       pass
store_wrap        4140    1860     2.614          2.607       1.301         1.300        74.60     0           19227.2      pass
================  ======  =======  =============  ==========  ============  ===========  ========  ==========  ===========  ======

Every invariant check passed in every case, and no event was left incomplete.
The figures equal those of the release run of 275cd87 case for case, apart
from store_wrap, which now runs 60 ms and wraps the store. dr9_mtu1500 (random
sizes) delivered 1.467 Gb/s of resends against 1.5 and raised the throttle for
1.24 ms, because ports 1 and 3 ran at 97.9% and 96.5% of their line.
dr9_mtu576 cannot pass on six ports, because 1.5 Gb/s of resend payload at MTU
576 needs 6.33 Gb/s of wire (runs/fullrate_resend_8f9f37d.rst).

Not run here
------------

The Murphi models' planted bugs (``make -C model mutants``) are not part of
the release target and were not run. The hold figures and the setup endpoint
lists were made from copies of the routed seeds, outside the release target.
The bitstream was not loaded into a device.
