Placement legalisation of 0b6c57c
=================================

HeAP seed 3 of the 0b6c57c netlist stopped in its first placer iteration, as in
runs/pnr_0b6c57c.rst::

    Info: Running main analytical placer, max placement attempts per cell = 10000.
    ERROR: Unable to find legal placement for cell 'g_link[10].receiver.receiver.parser.packed_word_TRELLIS_FF_Q_63' of type 'TRELLIS_FF' after 10001 attempts, [...]

We placed the same netlist (the one runs/pnr_0b6c57c.rst routed) with nextpnr-ecp5 0.11.1, the
floorplan of flow/floorplan.txt and constraints/evb_top.lpf, placement only (``--no-route``),
at most three runs side by side on the shared 15-core machine. A repeat of seed 3 with
``--debug-placer``, which logs every cell the legaliser takes up, stopped on the same cell.

Cause
-----

The legaliser's first pass handled 359,200 cells for the 71,804 it places. Block RAMs made up
140,592 of them (196 on 208 sites rip each other up), flip-flops 179,139 and LUTs 39,469. By
control set, a flip-flop of a single-flip-flop set was handled 217 times on average, one of a
set of two to seven 116 times, of 8 to 31 25 times and of a larger set 7 times. Apart from a
rare tie-break, the pass rips up placed cells only beyond a rip-up radius that doubles every
71,805 cells handled, so it had reached 64 tiles at cell 359,025. The parser register came up at
cell 359,200, the first time it was tried. Its control set (the link clock and the synchronous
clear ``started`` on LSR) has eight flip-flops. Its 10,000 attempts, which reach 44 tiles from
its spread position, found no bel in a tile that was free of flip-flops or held only its own
set, and radius 65, where it could have ripped one up, is 21,450 picks away. doc/floorplan.rst
gives the legaliser's rules and the control-set counts (756 sets after packing, at least 6,136 of
the 10,455 logic tiles, and 10,254 to 10,259 tiles holding flip-flops in every finished
placement).

The attempt limit cannot be raised with its option on this netlist. nextpnr computes max(10,000,
n^2 / N) with n^2 in a 32-bit int, and n = 111,187 wraps to -522,352,919, so every divisor N
above 0 gives 10,000 and 0 gives no limit. The divisor of 1,000,000 in flow/pnr.sh therefore
changed nothing here. 8423e85 (n = 112,243) wraps negative as well.

Fix
---

flow/pnr.sh passes 0, so the search goes on until the cell has a bel, and stops nextpnr when its
log has been silent for ``LEGALISE_LIMIT`` seconds (900) before the annealing refinement.
flow/floorplan.py refuses a region whose flip-flop control sets need more than 60% of its tiles,
which catches in seconds the kind of map on which a cell can never be placed. On 0b6c57c every
region needs 16% of its tiles or less, and the worst overlap, at (2, 62), 52%.

Runs
----

===================================  ==========================================================
Run                                  Outcome
===================================  ==========================================================
HeAP 3, limit 10,000, debug log      stopped on ``packed_word`` register 63 after 282 s,
                                     359,200 cells handled in the first pass
HeAP 3, no limit                     placed, 15 HeAP iterations in 602 s (legalisation 464 s,
                                     first iteration 209 s), 1,177 s in all
HeAP 3, flow/pnr.sh at e30fca2       placed, every cell on the bel of the run above; HeAP 881 s
                                     (legalisation 653 s, first iteration 233 s)
HeAP 5, flow/pnr.sh at e30fca2       placed, every one of the 111,187 cells on the bel of the
                                     routed seed 5 of runs/pnr_0b6c57c.rst; HeAP 690 s
                                     (legalisation 441 s) against 432 s (299 s) then
static 2                             legalised, 810 s in all
static 3                             legalised, 910 s in all
static 3, flow/pnr.sh at e30fca2     legalised, 87 s from ``Strict legalising 72037 cells...``
                                     to its end, the longest silence of the run
HeAP 2 of 8423e85, flow/pnr.sh       placed, 18 HeAP iterations in 445 s (legalisation 291 s,
at e30fca2                           first iteration 80 s)
static 2 of 8423e85, flow/pnr.sh     stopped by pnr.sh 901 s into its final legalisation, the
at e30fca2                           stall of runs/pnr_8423e85.rst
the same, ``LEGALISE_LIMIT=5400``    still in its final legalisation when stopped by pnr.sh
                                     after 5,405 s
===================================  ==========================================================

On static seed 2 of 8423e85 the 900 s stop did not cut short a legalisation that would have
ended within 90 minutes. The HeAP times of seed 3 are above the 337 to 496 s of the seeds that
legalised with the limit, most of it in the first pass, and the machine was more loaded than in
those runs (up to 24 jobs on 15 cores), so the times compare only roughly. Seeds that legalised
with the limit place the same without it, as seed 5 shows, so their routed results should stand,
though no routing was repeated.

tools/test_floorplan.sh (14 checks, make flowcheck) passes at 53e167a. With flow/floorplan.py of
4481f1c it misses the four control-set checks, and with pnr.sh's stall stop disabled the two
stall checks. Its check of a nextpnr that stops at once found pnr.sh failing on its own kill,
fixed at 53e167a after the runs above, which used the script of e30fca2. Its test design cannot
be placed at all in 24 tiles: with the 10,000-attempt limit nextpnr stopped within a second of
starting HeAP, without the limit it was still searching when it was killed at 180 s, and
floorplan.py at e30fca2 refuses the map (tiles 32/24).

Not run
-------

Routing of the newly placed seeds, so their timing is not known. Static seeds 6 and 8 were not
placed again. The
reading that the static stalls are the end of the same search comes from nextpnr's source and the
silent log, as the binary has no symbols to show where it spins. The nextpnr source we read is
its current development source, not the 0.11.1 release, though its log messages match those of
the binary.
