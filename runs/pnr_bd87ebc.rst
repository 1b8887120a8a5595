Full device at bd87ebc: routing does not finish
===============================================

bd87ebc is the release 2.0 RTL with every reset mend in, the store's sampled
view of the SRAM reset last. ``make synth`` in a copy of its tree gave 49,919
LUT4, 4,786 CCU2C, 837 16x4 distributed RAMs, 48,401 flip-flops and 197 of 208
DP16KD. After packing nextpnr counts 68,164 TRELLIS_COMB (81%) and 48,151
TRELLIS_FF (57%), against 65,917 and 47,360 for release 1.0
(runs/release_2c40d70.rst).

Runs
----

Seeds 5, 1, 6 and 7 ran with ``make seeds`` (HeAP, router1, the floorplan of
flow/floorplan.txt, no allow-fail option), and seeds 2, 3, 4 and 8 with
``flow/pnr.sh`` and the same options 40 minutes later. Four seeds of the tree
before bd87ebc, which differs only in the store's reset view, ran beside them
for the first two and a half hours, with a CI check for the first 35 minutes.

========  =========  ==========  ========  ===========================================
Seed      HeAP (s)   Annealing   core_clk  Routing
                     (s)         estimate
========  =========  ==========  ========  ===========================================
5         1,292      654         52.74     96,411 arcs left after 7,080 s
1         1,165      783         54.37     131,604 left after 7,177 s
6         1,619      641         64.85     94,234 left after 6,865 s
7         1,455      631         58.90     141,068 left after 6,896 s
2         863        515         54.75     177,349 left after 8,137 s
3         1,149      661         50.09     119,259 left after 7,683 s
4         916        487         56.29     134,121 left after 8,124 s
8         1,186      697         59.21     129,095 left after 7,646 s
========  =========  ==========  ========  ===========================================

Seeds 5, 1, 6 and 7 were stopped by hand after about two hours of routing,
when a command meant for the other tree's seeds also ended their make. At that
point none was near the end. Router1 started with about 307,000 arcs, and the
arcs left fell as follows::

   seed   1,800 s    3,600 s    5,400 s    6,800 s
   5      158,458    128,564    105,256    97,825
   1      181,074    155,141    141,372    135,509
   6      176,287    134,650    105,749    94,450
   7      184,414    163,330    151,179    142,615

In the last of these spans seeds 5 and 6 routed 5 and 8 arcs a second, and
the rate was still falling. The release 1.0 netlist had 37,796 to 62,729 arcs
left after about 4,800 s on the same seeds and routed in 5,785 to 12,479 s.
Seeds 2, 3, 4 and 8 keep the same pace, and seed 2 took 341 s for its last
thousand iterations, so no seed would finish within a working session of eight
hours. They were still routing when this record was written.

Where the congestion is
-----------------------

Router2 reports congestion by tile and by net, so seed 5 was run again with
``ROUTER=router2``, ``EXPLORE=1`` and ``--router2-heatmap``. Its placement is
the same as seed 5 above (core_clk estimate 52.74 MHz). Router2 did not
converge, as at 251a143 and 15c54e7::

   Info:     iter=1 wires=1279257 overused=110412 overuse=134094 archfail=NA
   Info:     iter=5 wires=1379515 overused=40719 overuse=42015 archfail=NA
   Info:     iter=7 wires=1404739 overused=37786 overuse=38786 archfail=NA
   Info:     iter=8 wires=1418315 overused=38599 overuse=39671 archfail=NA

``tools/congestion_png.py`` on iteration 8, with the placement of seed 5 from
a run that stopped after placement (``--no-route``)::

   78270 overused wire uses in 128 x 97 tiles, colour full red from 30 a tile
   window x 68..79, y 12..23: 4193 (5.4%); logic cells credit 97%, segmenter 1%, scheduler 1%, index 0%
   window x 68..79, y 24..35: 3325 (4.2%); logic cells segmenter 62%, credit 25%, index 5%, scheduler 5%
   window x 56..67, y 18..29: 3071 (3.9%); logic cells credit 63%, index 33%, scheduler 2%, segmenter 2%
   window x 60..71, y 36..47: 2950 (3.8%); logic cells segmenter 79%, index 10%, credit 3%, other 3%

By net, the resend and credit unit carries 27.7% of the overuse, the 16 link
receivers 11.3%, the MACs 8.5%, and the segmenter, merger, scheduler, index
and framer 6 to 7.4% each. The most congested single net is that unit's reset
copy (unit_reset[23]), followed by segmenter fetch and header nets. The
congestion covers most of the core, and it is worst inside the resend and
credit unit, which HeAP packs into a band across the top of the die
(runs/pnr_bd87ebc.png, credit in purple) beside the segmenter and the index.

So the limit is the density of the core logic rather than any one net. The
resend and credit unit, at 13,633 LUTs against an estimate of 4,500, holds
its per-destination state in 64-wide flip-flop vectors with wide selections.
It hardly changed since release 1.0 (13,579 LUTs then, 13,599 at bd87ebc by
``tools/unit_utilization.py``), while the merger grew from 4,397 to 5,841 and
the whole design from 60,904 to 62,839 LUTs, so the about 2,250 more logic
cells after packing took the rest of the core's routing room. Making the resend and
credit unit smaller, or spreading it further than HeAP does, is the next
step. Counted by cell name in the netlist, 5,982 of its 13,599 LUTs and 3,097
of its 7,042 flip-flops lie in resend_credit.sv outside its four sub-blocks
(notice builder 1,599 LUTs, engine 1,490, intake 1,105, drain 1,080), where
the per-destination state and its selections are. HeAP's density option had no effect at 251a143, so spreading would need
a region of its own at about half its logic sites.

Not done
--------

No seed routed, so there is no routed figure, setup path list, hold figure,
crossing check or bitstream of bd87ebc. The crossing table's counts of rows 13,
14, 16 and 18 of doc/clocks_resets.rst are therefore not checked against this
RTL.
