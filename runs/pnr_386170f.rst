Full device at 386170f: carry chains cut, routing finishes
==========================================================

At bd87ebc router1 still had 94,000 to 141,000 of about 307,000 arcs left
after two hours on every seed (runs/pnr_bd87ebc.rst). The netlist packed into
68,164 logic cells (81%), against 65,917 at release 1.0, and the router was
working through a core with hardly any room left.

Where the extra cells came from
-------------------------------

nextpnr gives every carry chain a feed-in and a feed-out CCU2C of its own. At
bd87ebc Yosys built 911 chains from its 4,786 CCU2C, and nextpnr added exactly
1,822 CCU2C to them, so 3,644 logic cells held nothing but the ends of chains.
Most of those chains are short (214 of three CCU2C, 193 of four), and many
are comparisons with a constant, such as a count against its limit.
``synth_ecp5 -cmp2softlogic`` maps those comparisons to LUTs. 386170f adds it
to flow/synth.ys and flow/ooc.sh, and the RTL is that of bd87ebc.

Each option was synthesized from the same tree and packed with ``nextpnr-ecp5
--pack-only``:

=====================================  ======  ======  ======  ===========
Synthesis                              LUT4    CCU2C   chains  logic cells
                                                               packed
=====================================  ======  ======  ======  ===========
``-nowidelut`` (bd87ebc)               49,919  4,786   911     68,164
wide LUTs (5,910 PFUMX, 502 L6MUX21)   50,329  4,778   --      68,550
``-nowidelut -cmp2softlogic``          50,127  4,294   766     66,808
wide LUTs and ``-cmp2softlogic``       50,276  4,292   765     66,949
as 386170f, adders of up to 4 bits     50,154  4,293   --      66,829
in LUTs
as 386170f, adders of up to 6 bits     50,839  3,871   622     66,098
in LUTs
=====================================  ======  ======  ======  ===========

The wide LUTs save nothing at this size. Mapping the adders of up to 6 bits to
LUTs saves another 710 cells, but puts a ripple of LUTs where the carry chain
was, and both of its seeds stopped in HeAP's first legalisation (below), so it
was not taken further. ``make synth`` of a clean clone of 386170f gives the
same netlist, byte for byte, as the tree that these seeds ran on. The
reset-as-data check is unchanged on it (14 allowed, 0 open).

Runs
----

Eleven seeds of 386170f ran with ``flow/pnr.sh`` (HeAP, router1, the floorplan
of flow/floorplan.txt, no allow-fail option), first eight side by side and
then three more, beside a gate-level smoke run and a CI check. Seeds 2, 7 and
9 stopped in HeAP's first legalisation, where nextpnr wrote nothing for
900 s (known issue 2). Seeds 4, 10 and 11 were stopped by hand while routing,
to free cores for the CI check, and seeds 6 and 3 were still routing when
every run on the machine was stopped, after about four hours and 50 minutes of
routing. On other netlists, seeds 5 and 1 of the
small-adder netlist above and seed 5 of the one with wide LUTs and
``-cmp2softlogic`` stopped in HeAP's first legalisation too, and seeds 5 and 1
of bd87ebc's netlist with ``--placer static`` stopped in its strict
legalisation.

========  =========  ==========  ========  =========================================
Seed      HeAP (s)   Annealing   core_clk  Routing
                     (s)         estimate
========  =========  ==========  ========  =========================================
5         1,007      606         60.90     routed in 7,589 s, every clock met
1         1,232      626         62.80     routed in 9,921 s, every clock met
6         1,212      586         55.16     stopped with 19,833 left after 17,281 s
8         1,266      683         55.86     routed in 9,655 s, core_clk 73.52 MHz
3         1,232      696         58.86     stopped with 39,771 left after 17,125 s
4         1,582      603         60.65     stopped with 177,286 left after 3,130 s
10        1,346      595         56.05     stopped with 147,420 left after 1,780 s
11        1,259      665         62.23     stopped with 163,840 left after 1,800 s
========  =========  ==========  ========  =========================================

Arcs left against routing time, with seed 5 of bd87ebc for comparison::

   seed          1,800 s    3,600 s    5,400 s    7,000 s
   5 (bd87ebc)   158,458    128,564    105,256     97,204
   5             102,968     57,716     31,602     10,256
   1             142,271     93,199     58,286     37,693
   6             129,776     91,525     74,931     61,514
   8             116,796     74,858     47,397     27,468
   3             166,022    133,376    107,785     95,848

Seed 6 again
------------

Seed 6 ran a second time from the same netlist, options and floorplan, with
nothing else on the machine but, for 32 minutes of its last hour, a placement-
only run of the same seed (``--no-route``) that keeps the placement for a
later routing with ``--no-place``. Its log is that of the first run line for
line up to the router, times apart: the same HeAP wirelengths at every
iteration and the same core_clk estimate of 55.16 MHz. HeAP took 986 s and the
annealer 470 s. Router1 then logged the same arc counts at every thousandth
iteration, and reached each of them in up to 16% less time than beside the
other seeds (9 to 16% from the 500,000th iteration on)::

   routing time     1,800 s    3,600 s    7,000 s   11,000 s   15,000 s
   first run        129,776     91,525     61,514     38,380     28,997
   second run       124,951     86,699     53,836     34,780     20,788

Router1 routed it in 18,255 s (5 hours 4 minutes), with 4,580 arcs left at
17,513 s and the last 1,400 in under 8 minutes. Seed 6 meets core_clk at
80.90 MHz (worst slack 0.972 ns in ``tools/setup_paths.py``) but misses the
SRAM capture clock at 130.23 MHz against 133.33, on two endpoints: the input
registers of SRAM data bits 0 and 2 at their pins, (4,0) and (6,0), into
``store.phy.data_words`` at (121,28) and (115,38), with 7.18 and 7.08 ns of
routing and slacks of -0.179 and -0.081 ns. No region holds the store's
capture registers near its pins (known issue 2), and on seeds 5, 1 and 8 the
same clock reaches 144.74, 140.75 and 144.86 MHz. nextpnr's final report has
no hold violation, and ``tools/hold_slack.py`` gives a worst hold slack of
0.371 ns (core_clk, the TX FIFO's address register into its RAM). The
placements of seed 5 and of seed 6's second run, drawn by
``tools/placement_png.py``, are runs/pnr_386170f.png and
runs/pnr_386170f_seed6.png.

Results
-------

Seeds 5 and 1 meet every clock, seed 8 misses core_clk by one endpoint, and
seed 6 (second run) misses the SRAM capture clock on two endpoints. None of the
four has a hold violation in nextpnr's report, in MHz:

==========================  ======  ======  ======  ======  ======
Clock                       seed 5  seed 1  seed 8  seed 6  target
==========================  ======  ======  ======  ======  ======
core_clk                    81.25   79.48   73.52   80.90   75.00
sram (capture clock)        144.74  140.75  144.86  130.23  133.33
tx_clk                      129.15  151.88  149.66  136.93  125.00
rgmii_rxc[0..5], worst      147.69  147.47  146.95  142.27  125.00
link_sclk[0]                95.56   102.10  100.77  95.17   75.01
link_sclk[1]                89.97   95.69   87.94   92.10   75.01
==========================  ======  ======  ======  ======  ======

``tools/setup_paths.py`` agrees with nextpnr on every core_clk path. Seed 5
has a worst slack of 1.026 ns, from the store's pending-list block RAM
through the index's lost queue into its read stage, and seed 1 0.752 ns, from
the merger's judged event through a carry chain into the reset of a lane's
link register. Seed 8 fails on one
endpoint by 0.269 ns, on the same path as seed 5's worst. The block RAM sits
at (82,22), its output crosses 2.75 ns of routing to the store's LUT at
(41,12), and the rest of the path runs through six LUTs in the index::

   clk-to-q    5.046   5.046  (82,22)    store.pending.0.0.DOB4
   routing     2.748   7.794  (41,12)    store.pending_q_LUT4_Z_5.B
   ...
   setup       0.000  13.602  (46,20)    index.read_stage_TRELLIS_FF_Q_4.DI
   6.502 ns logic, 7.100 ns routing, 7 cells between the registers

Release 1.0's seed 1 passed on this path with 0.100 ns (known issue 1).
``tools/hold_slack.py`` gives worst hold slacks of 0.236 ns (seed 5, core_clk,
the scheduler's input buffer into a queue RAM), 0.371 ns (seed 1) and 0.371 ns
(seed 8), with the 124 I/O logic inputs that the timing database has no hold
time for listed as before. ``make bitstream`` packed seed 5. From seed 5's
summary::

   clock                                         achieved   target  setup   hold
   $glbnet$core_clk                                 81.25    75.00  met     none
   $glbnet$link_sclk[0]                             95.56    75.01  met     none
   $glbnet$link_sclk[1]                             89.97    75.01  met     none
   $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN              147.69   125.00  met     none
   $glbnet$sram_capture_clk                        144.74   133.33  met     none
   $glbnet$tx_clk                                  129.15   125.00  met     none
   TRELLIS_COMB     66808 /   83640   79.9%

Crossing check
--------------

The first crossing check of seed 5 failed on 39 points, all of them items of
doc/clocks_resets.rst that the reset changes since release 1.0 had made
stale. cdeb730 moved the SRAM pin groups from synchronizers of the sram
reset's asynchronous source to clocked copies of sram_reset, so 42 reset pins
fewer are reached from the board reset, the PLL locks and the SRAM reset
stretch (rows 16 and 18). 47e5192 and bd87ebc made the link FIFO's flush
synchronizer, the MAC transmitter's and the store's views of the core reset
and the store's view of the sram reset sample their source, where the source
used to reset them, so those paths became data paths that no item claimed
(rows 1, 13 and 14). With the MAC's line FIFO no longer sharing a synchronizer
with the transmitter, the tx reset copy now carries the name of the input it
drives, and the merged flush synchronizers of the store carry the credit
FIFO's name (rows 5 and 7). The table now lists these items with their
bounds, and the check passes on seed 5 with 3,381 crossing paths, each
claimed by one item. Its worst figures are 6.35 ns of memory to read delay
against 15 ns (row 5), 4.86 ns for the core reset at the line FIFOs'
transmit side against 8 ns (row 14) and 3.97 ns into the RX FIFOs' flush
synchronizers against 8 ns (row 9).

The check passes on seeds 1, 8 and 6 (second run) as well, with the same
3,381 paths. Their worst figures are 6.81, 6.23 and 6.55 ns for row 5's
memory, 4.40, 5.38 and 3.73 ns for row 14 and 3.69, 4.06 and 3.54 ns for
row 9.

Gate level
----------

``make gatesim`` on the netlist of 386170f passed the smoke test (364 checks,
0 failed). Eight checks were not run there for want of signal names or four
states, the seven of release 1.0 and the store acknowledgement check of
c820741. The same run with one LUT of the MAC's transmit byte inverted failed
with 9 checks, so the run can see a wrong netlist.

Not done
--------

Seed 6 finished routing only in its second run, with nothing else on the
machine. Seed 8's core_clk miss and seed 6's SRAM capture miss have no fix
yet. ``make icarus``, ``make fourstate``, ``make coverage`` and the full-rate cases were not run on
this netlist or RTL in these runs. ``make ooc`` ran afterwards on a clean clone
of 66529af, which has the same RTL and synthesis options, and every unit met a
third above its clocks (README status table).
