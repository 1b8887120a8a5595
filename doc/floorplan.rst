Floorplan and flow
==================

The floorplan keeps the RGMII side of every MAC beside its bank, because the receive and
transmit logic runs at 125 MHz and its inputs and outputs are the DDR registers in the I/O cells.
Left to itself, HeAP draws most of each MAC towards the core logic that feeds it, and the
receive logic of ports 3 to 5 ended up across the die from its pins (runs/pnr_358a479.rst and
runs/pnr_66fdbd2.rst). The map is data, not code: flow/floorplan.txt lists the regions as tile
boxes and the rules that give cells to them, and flow/floorplan.py applies the map in
nextpnr-ecp5 as a ``--pre-place`` script. flow/pnr.sh uses it by default, ``FLOORPLAN=none``
places without it, and ``FLOORPLAN=FILE`` names another map.

Coordinates are nextpnr's tile columns and rows. Logic sits in columns 2 to 124 and rows 2 to 93,
row 0 is the top I/O row and row 95 the bottom one, and the block RAMs form rows 22, 46, 70 and
82. The bank positions come from the pin file and the ball-to-tile map of the Trellis database
(iodb.json) for the LFE5U-85F in CABGA554.

Regions
-------

Each receive region takes the port's receiver, its rx reset copy and every other flip-flop of
the port on its RXC (the write side of the RX FIFO). Each transmit region takes the transmitter,
the line FIFO's distributed RAM and every flip-flop of the port on tx_clk.

=================  ================  ===============================================
Region             Box (x, y)        Pins beside it
=================  ================  ===============================================
mac0_rx, mac1_rx   2..40, 46..66     RXC, RXD and RX_CTL of ports 0 and 1, bank 6
                                     rows 47 to 53
mac2_rx, mac3_rx   2..40, 24..45     ports 2 and 3, bank 7 rows 38 to 44
mac4_rx, mac5_rx   86..124, 34..68   ports 4 and 5, bank 3 rows 47 to 56
mac0_tx            2..20, 48..76     TXC, TXD and TX_CTL of port 0, bank 6 rows 56
                                     to 71
mac1_tx            2..20, 62..90     port 1, bank 6 rows 74 to 80
mac2_tx            2..20, 12..42     port 2, bank 7 rows 20 to 35
mac3_tx            2..20, 4..30      port 3, bank 7 rows 17 to 20
mac4_tx            106..124, 60..86  port 4, bank 3 rows 71 to 77
mac5_tx            106..124, 68..93  port 5, bank 3 rows 80 to 86
=================  ================  ===============================================

The core side of each MAC, the link receivers, the store and the core units are not
constrained. Regions for them were tried, and none is kept yet:

==================  ===================  ================================================
Region tried        Box (x, y)           Outcome on seed 1
==================  ===================  ================================================
sram                4..124, 2..16 and    SRAM PHY and every store flip-flop on the SRAM
                    100..124, 2..46      clock. The store followed its SRAM side to the
                                         top right, away from the segmenter, and the core
                                         and SRAM clocks both lost (run (a) below).
links_left,         2..48, 52..93 and    Link receivers whole. Placed, but router2 took
links_right         78..124, 52..93      over a minute an iteration and still had 6,552
                                         overused wires at its tenth, where run (a)
                                         routed in 14 minutes, so the run was stopped.
                                         The links meet 75 MHz without it.
merger, segmenter,  30..96, 50..93 to    Core units in data-path order, with the first
index, store,       20..108, 20..66      two. HeAP legalised, but annealing reported
scheduler                                nothing after its 15th iteration for 45
                                         minutes, where the other maps anneal in about
                                         10, so the run was stopped.
==================  ===================  ================================================

How the map is applied
----------------------

A cell goes to the region of the first rule whose name pattern it matches. A rule may also name a
clock, and then takes only cells whose clock inputs are all on that clock, which splits the MAC
and the store by domain without new hierarchy. Cells that the packer joins into one slice cluster
must share a region, because HeAP cannot legalise a cluster split between regions. These are a
flip-flop and the LUT on its DI input, the LUTs of a carry chain, and a distributed RAM with its
write port. flow/floorplan.py therefore gives each such group the region of its member with the
first rule (1,004 groups in the current netlist).

HeAP in nextpnr 0.11.1 spreads cells without regard to their regions and then searches for a
legal site only in a window around where spreading left each cell. A first map with every
region of the table above, in tighter boxes and with the link regions 72% full, did not finish a
single placer iteration in 15 minutes, where an unconstrained run takes about a minute per
iteration. flow/floorplan.py therefore stops with an error when a region is above 60% of its
logic sites or above its block RAM sites, and above 60% of its tiles in the count of control sets
given below.

Overlapping regions share their sites, so the script also spreads each region's cells evenly over
its boxes, sums the shares of every region over each tile, and holds the worst tile to the same
60%. The earlier map, whose receive boxes were 2..26 wide and overlapped each other and the
transmit boxes of ports 0 and 2, passed the per-region check at 45% but summed to 102% of the LUT
sites at tile (2, 48). On the netlist of 9c0af05 HeAP stopped on both seeds tried, each on a
receive flip-flop that found no legal site in 10,000 attempts (port 0 on seed 1, port 4 on seed
2), and the static placer, which has no attempt limit, stayed in its final legalisation for
40 minutes on seeds 1 and 4 until it was stopped (seeds 2 and 3 legalised). The current map keeps
the receive boxes of the two port pairs apart and 39 columns wide, and its worst tile is at 57%.
With it HeAP legalised seed 2, while seed 1 stopped on a flip-flop outside every region (a
synchronizer of the link clock monitor), which is the fill of the whole device rather than the
map. The script prints the use of every region and the worst tile, and flow/pnr.sh keeps the
report as floorplan.txt in the run folder and outlines the boxes in placement.png.

Legalisation
------------

After every solve and spread, HeAP's strict legaliser gives each cell a legal bel. It takes the
cells one at a time, picks random tiles in a square around the cell's spread position and tries
the bels of the cell's type there. The square grows by one tile after 10(r + 1) picks at radius
r, so radius r is reached after 5r(r + 1) picks: 44 tiles after 9,900 picks, 65 after 21,450 and
the whole die (126) after 80,010. A region clamps the square to its box. The legaliser takes a
bel that holds another cell, which then goes back into the queue, only once the radius is beyond
a rip-up radius, or in a random tie-break of one bel in 2,000. The rip-up radius starts at 2
tiles and doubles each time the legaliser has handled as many cells as it places (71,804 at
0b6c57c), up to the whole die. The static placer's legaliser works the same way, but without an
attempt limit, and its rip-up radius goes to the whole die after the first pass.

For flip-flops the tile is what counts. The eight flip-flops of a logic tile share their clock
and LSR nets, the inversion of each and the LSR mode, so a flip-flop can only go to a tile with
no flip-flop or with flip-flops of its own control set. The clock enable is shared only by the
two flip-flops of a slice. After packing, 0b6c57c has 45,618
flip-flops in 756 control sets, which need at least 6,136 of the 10,455 logic tiles. In the
synthesized netlist 154 sets are a single flip-flop (a register with a synchronous clear of its
own, for example) and 297 have two to seven. Every finished placement of 0b6c57c has flip-flops
in 10,254 to 10,259 tiles, since most flip-flops follow the LUT on their input and LUTs fill
76.7% of the sites. A flip-flop of a small control set therefore seldom finds a free tile, and
most often gets one by ripping up a lone flip-flop of another set.

With the 10,000-attempt limit that flow/pnr.sh used to set, HeAP legalised seeds 1 and 3 to 6 of
8423e85 and 1 and 4 to 7 of 0b6c57c, and the static placer seeds 5 and 7 of both netlists
(runs/pnr_8423e85.rst, runs/pnr_0b6c57c.rst). HeAP seed 3 of 0b6c57c shows how the other seeds
stopped (runs/legalise_0b6c57c.rst). Its first legaliser pass handled 359,200 cells: the 196 block
RAMs on 208 sites ripped each other up about 840 times each, and a flip-flop of a set below eight
was handled 116 to 217 times on average, against 7 for one of a large set. The rip-up radius had
thus doubled five times, to 64 tiles, when link 10's ``packed_word`` register 63 came up. Its
10,000 attempts found no tile within 44 tiles that was free or held only its own set of eight
(the word's synchronous clear), and radius 65, where it could have ripped one up, was out of
reach. Seed 2 of 8423e85 stopped on port 4's ``next_limit`` register the same way inside the
mac4_tx box, a set of one flip-flop. As far as the source and the silent logs show, the static
placer's stalls of 20 to 30 minutes on four seeds of 8423e85 are the end state of the same
search, where a cell without a free tile anywhere displaces another only through the tie-break,
and that cell must do the same.

Attempt limit
-------------

``--placer-heap-cell-placement-timeout N`` sets HeAP's limit to max(10,000, n^2 / N), n being the
number of cells after packing. nextpnr 0.11.1 computes n^2 in a 32-bit int, which wraps. For
0b6c57c (n = 111,187) and 8423e85 (n = 112,243) it wraps negative, so every N above 0 gives
10,000 attempts, and 0 or less takes the limit away. No limit in between can be set on these
netlists. The older divisor of 1,000,000 in flow/pnr.sh was meant to undo the wrap at 9c0af05,
where n^2 / 8 came out at 26.9 million.

flow/pnr.sh therefore passes 0, so every cell that has a site gets one, and two checks take the
place of the limit:

- flow/floorplan.py counts the tiles that the control sets of each region's flip-flops need and
  holds them to 60% of the region's tiles, like its logic sites, before placement starts. It
  also prints the device's count (756 sets, 6,136 tiles at 0b6c57c).
- flow/pnr.sh stops nextpnr when its log has been silent for ``LEGALISE_LIMIT`` seconds (900 by
  default) before the annealing refinement. A legaliser that searches without end writes
  nothing, while the longest silence seen in a placement that legalised is the first HeAP pass
  of seed 3, 233 s on a loaded machine (the static placer's final legalisation took 87 s on
  seed 3). Static seed 2 of 8423e85 was stopped this way 901 s into its final legalisation, and
  with a limit of 5,400 s it was still there when stopped.

tools/test_floorplan.sh runs both in CI (make flowcheck). A test design with 32 flip-flops of 32
control sets is placed in a region of 40 tiles, which floorplan.py refuses (80%) although its
flip-flop and LUT sites are at 10% and 22%, and in one of 80 tiles, where nextpnr puts each
register in a tile of its own. A stand-in for nextpnr that stays silent after starting its
legaliser is stopped by pnr.sh, one that keeps writing is left to finish, and one that stops on
an error is reported at once. Each check fails on the script without it. In 24 tiles the same design cannot be placed at all: nextpnr stopped in
seconds with the 10,000-attempt limit, was still searching after 180 s without one, and is now
refused before placement.

Without the limit, seeds that legalised before place exactly as they did, since the limit only
ends a search, and seed 5 put every cell on the bel of its routed run. Seed 3 legalises, and its
HeAP passes take 602 s, of which 464 s legalisation, against 337 to 496 s and 223 to 341 s for
the seeds that legalised with the limit (runs/legalise_0b6c57c.rst). Seed 2 of 8423e85 places
too.

Block RAM output registers
--------------------------

rtl/common/block_ram.sv is behavioural for simulation. Synthesis reads the design with
``BLOCK_RAM_DP16KD`` defined (flow/synth.ys and flow/ooc.sh), and block_ram then tiles DP16KD
cells with REGMODE_A and REGMODE_B set to OUTREG, because Yosys maps the behavioural RAM to a
DP16KD without its output register and adds the second stage and a read-first bypass in fabric.
Each tile uses the shallowest aspect that holds DEPTH words, so no multiplexer follows the output
register.

=========  ===========  ===========================
Depth      Tile aspect  Tiles for 128 bits
=========  ===========  ===========================
up to 512  512 x 36     4
1,024      1,024 x 18   8
2,048      2,048 x 9    15
4,096      4,096 x 4    32
=========  ===========  ===========================

At 36 bits the DP16KD runs as a pseudo dual-port RAM: port A writes with its four low address
bits as byte enables, port B reads, and the read word comes out on both ports' outputs.

Note that a read of the address written at the same edge returns the old data in the behavioural
model but is undefined on the device, since the DP16KD does not order a write on one port against
a read on the other. Yosys treats it as undefined too, which is why it adds the bypass. The
project's model sim/ecp5/DP16KD.v returns X for such a read, so no consumer may use its data.

tb/unit/block_ram runs the behavioural and the tiled versions side by side (Icarus) on the same
random traffic, with hot addresses that make same-edge collisions common. It checks eight
configurations that cover every aspect with and without padding bits. Every read that does not
collide must match, and every one that does must be X from the tiled version. It then
synthesizes four sizes and checks the netlist with tools/check_block_ram_netlist.py: the expected
number of DP16KD cells, REGMODE_A and REGMODE_B OUTREG on each, and read_data driven straight from
their outputs with no other cell in the design.

================================  ============================  ============================
72 x 512 feeding one register     Yosys inference               DP16KD tiling
================================  ============================  ============================
Cells                             2 DP16KD, 108 LUT, 228 FF     2 DP16KD, 27 LUT, 1 FF
Clock to output of the RAM        5.05 ns                       0.86 ns
fmax out of context (seed 1)      157.9 MHz                     208.0 MHz
================================  ============================  ============================

Block RAM headroom
------------------

The field upgrade grows the credit engine (the resend and credit unit), the packet index and the
port scheduler by up to a tenth on the same floorplan. tools/unit_utilization.py on the netlist
of 0b6c57c counts their block RAMs, and the cell names give the memories:

======================  ======  ================================================
Unit                    DP16KD  Memories
======================  ======  ================================================
resend and credit       13      info 3, link 4, queue 3, credit limit 1,
                                handed count 1, notice table 1
packet index            22      entries 18, destinations 2, lost queue 1,
                                newest 1
port scheduler          24      six port queues of 512 x 144, 4 each
three units             59
whole design            196     of 208
======================  ======  ================================================

We count the whole resend and credit unit, of which rtl/credit_engine.sv itself holds the credit
limit and handed count blocks. A tenth of 59 is 5.9, so growth spread evenly over the three
units takes 6 more DP16KD and leaves 6 of the 208. Block RAM grows by whole blocks per memory,
though. If every one of the 16 memories
needs one block more, the three units take 75 and the design 212, four more than the device has.
The scheduler's queues use the full 144 bits of their four 512 x 36 blocks, so a tenth more
width needs a fifth block in each (6 more), and a tenth more depth (563 words) moves them to the
1,024 x 18 aspect with eight blocks each (24 more). The upgrade therefore fits in block RAM only
if its growth is in width that the present blocks have spare, or adds at most 12 blocks in all.
As built at a659ffe, the three units keep 13, 22 and 24 blocks, and the merger's maps of both
banks take one block of 2,048 x 9, so the design holds 197 of 208.

Hold in the run summary
-----------------------

nextpnr-ecp5 prints hold only when it finds violations, as ``N Hold/min time violations (showing
10 worst paths)`` followed by ``Hold/min time violation for clock 'X'`` or ``for path 'A' -> 'B'``
(an error, or a warning under ``--timing-allow-fail``). Each such path ends on a ``hold`` line
whose running total is the hold slack. tools/pnr_summary.py now gives hold for every clock: the
worst slack and count of the paths shown for that capture clock, ``none`` when the complete final
report has no violation, or ``not known`` for a clock with none of the 10 shown when there are
more than 10. It exits with 2 on an incomplete log, one where routing never completed or the
timing report after it never reached its fmax lines, and with 1 when setup or hold fails.
flow/pnr.sh fails on either, except that ``EXPLORE=1`` lets a timing failure through.

tools/test_pnr_summary.sh runs tests/cases/hold through nextpnr-ecp5 and checks the summary. The
design's launch register runs on a copy of the clock taken through eight LUT inverters and the
capture register on the clock itself. nextpnr 0.11.1 times the LUT copy 1.66 ns ahead of the
clock (so it treats the inverter chain as advancing the clock) and reports a hold slack of
-0.95 ns::

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge delayed_clock[8]' -> 'posedge clk$TRELLIS_IO_IN':
    Info: clk-to-clk -1.66 -1.66 Net  (2,47) -> (2,48)
    Info:       hold -0.27 -0.95 Source q_TRELLIS_FF_Q.M

================================================  ==========================================
Check                                             Expected and seen
================================================  ==========================================
hazard, no timing option                          nextpnr fails, summary exits 1 with the
                                                  clock's worst slack
hazard, ``--timing-allow-fail``                   nextpnr finishes, summary exits 1
no hazard (``HAZARD=0``)                          summary exits 0 with hold ``none``
both logs cut before routing completed            summary exits 2
both logs cut before the final fmax lines         summary exits 2
================================================  ==========================================

All 16 checks pass. The summary as it was before fails six of them.
