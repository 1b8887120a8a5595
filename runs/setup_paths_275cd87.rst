Failing setup endpoints of 275cd87, seeds 5 and 1
=================================================

nextpnr-ecp5 prints one path per clock, so each round of core_clk fixes so far
took the path shown and met the next one on the following run.
``tools/setup_paths.py`` lists every failing endpoint of a routed run at once.
It walks the routed netlist with the delays of ``tools/route_delays.py`` and
the slow-corner figures of the Trellis timing database, the way
``tools/hold_slack.py`` does for hold, and then walks back from the endpoints
to give the slack of every launch register. Endpoints that share their latest
launch register and a capture bus are printed as one group, with the worst
member's path.

The figures below are from ``tools/setup_paths.py`` at ba6ef65 on the two
routed seeds of the release run at 275cd87 (copies of placed.json, report.json
and pnr.log). Seed 5 came with its route_delays.tsv. Seed 1's was dumped from
its placed.json with the LPF of 275cd87, which is the same as HEAD's. Each run
of the tool takes about 12 s and 1 GB.

core_clk
--------

``python3 tools/setup_paths.py RUN --clock core_clk --count 100`` exits with 1
on both seeds:

====  =========  =======  ========  ========  ================  ===============
Seed  Endpoints  Failing  TNS (ns)  WNS (ns)  Failing launch    Worst path (ns),
                                              registers         here, nextpnr
====  =========  =======  ========  ========  ================  ===============
5     85,303     48       -110.453  -4.504    22 in 4 buses     17.837, 17.837
1     85,303     21       -26.559   -1.469    13 in 2 buses     14.802, 14.802
====  =========  =======  ========  ========  ================  ===============

Seed 5 has ten endpoint groups and seed 1 four, so these are all of them. In
every store group the path runs from the pending list's head (and, by the
backward walk, its tail) through the empty compare and the acknowledgement
FIFO's ready into ``store.pending_pop``, and it crosses the die two or three
times on the way. A launch register is named by its bus and flip-flop (Q_5 is
``store.pending_head_TRELLIS_FF_Q_5``, which drives ``store.pending_head[6]``).
Routing delays of over a nanosecond are given with the location they reach.

====  ==========  =============================  ============================  =========  ============================================
Seed  Slack (ns)  Launch                         Capture                       Endpoints  Path
====  ==========  =============================  ============================  =========  ============================================
5     -4.504      store.pending_head Q_5         store.pending_count DI        9          9 LUTs, 2.332 logic, 15.505 routing: 4.287
                                                                                          to (110,20), 2.949 to (62,12), 3.546 to
                                                                                          (118,25)
5     -4.301      store.pending_head Q_5         store.pending_full DI         1          as above, 15.302 routing
5     -3.979      store.pending_head Q_5         store.pending_count CE        10         8 LUTs, 2.124 logic, 15.188 routing, the
                                                                                          same crossings, 3.553 to (118,26)
5     -3.588      store.pending_head Q_5         store.pending_full CE         1          as above, 14.797 routing
5     -1.595      store.pending_head Q_5         store.pending block RAM CEB   1          7 LUTs, 12.714 routing, 1.705 from the pop
                                                                                          to (40,22)
5     -1.553      store.pending_head Q_5         store.pending_head CE         10         7 LUTs, 12.970 routing, 1.961 back to (37,9)
5     -1.037      store.pending_head Q_5         store.pending DOB copies CE   13         7 LUTs, 12.454 routing
5     -0.073      credit.notices.word_index Q_2  credit.notices.notice_data M  1          7 LUTs, 1.916 logic, 11.490 routing: 1.996
                                                                                          to (40,29), 3.160 to (68,20)
5     -0.065      credit.notices.word_index Q_2  credit.notices.assembly M     1          as above, 3.152 to (68,20)
5     -0.038      g_link[2] fifo words_left Q_5  g_link[2] fifo                1          8 LUTs, 2.480 logic (0.356 of it LSR setup),
                                                 header_in_flight LSR                     10.891 routing: 2.037 to (58,88), 2.442 to
                                                                                          (46,64), 1.704 to (46,39)
1     -1.469      store.pending_head Q_3         store.pending_count DI        9          8 LUTs, 2.124 logic, 12.678 routing: 4.022
                                                                                          to (112,21), 2.452 to (62,21), 3.253 to
                                                                                          (118,28)
1     -1.382      store.pending_head Q_3         store.pending_count CE        10         7 LUTs, 12.799 routing, the same crossings
1     -1.139      store.pending_head Q_3         store.pending_full CE         1          7 LUTs, 12.556 routing
1     -1.094      store.pending_head Q_3         store.pending_full DI         1          8 LUTs, 12.303 routing
====  ==========  =============================  ============================  =========  ============================================

The failing launch registers on seed 5 are ten of store.pending_head (worst
-4.504 ns), ten of store.pending_tail (-3.956 ns), credit.notices.word_index
(-0.073 ns) and g_link[2]'s FIFO words_left (-0.038 ns). On seed 1 they are
six of store.pending_head (-1.469 ns) and seven of store.pending_tail
(-1.450 ns). The store groups are the empty compare in front of the pop that
5733af1 replaces with a registered flag. The notice word and the link FIFO's
header reset are two more failing paths on seed 5, each within 0.1 ns, that
nextpnr's report does not show. The worst of them, from the tool
on seed 5::

     clk-to-q    0.460   0.460  (40,49)    credit.notices.word_index_TRELLIS_FF_Q_2.Q
     routing     1.580   2.040  (41,53)    credit.notices.word_udp_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z.C
     ...
     routing     1.996  10.038  (40,29)    credit.notices.word_LUT4_Z.D
     logic       0.208  10.246  (40,29)    credit.notices.word_LUT4_Z.F
     routing     3.160  13.406  (68,20)    credit.notices.notice_data_TRELLIS_FF_Q_127.M
     setup       0.000  13.406  (68,20)    credit.notices.notice_data_TRELLIS_FF_Q_127.M
     1.916 ns logic, 11.490 ns routing, 7 cells between the registers

Against nextpnr
---------------

Each clock's worst path (clock-to-output, cells, routing and setup, without
the clock routing that nextpnr 0.11.1 leaves out of its setup figure) must
equal the critical path of that clock in report.json within 2 ps, or the tool
exits with 2. Every delay in the route file and in nextpnr is a whole
picosecond, and the float fmax adds well under 0.01 ps at 18 ns, so any larger
gap means a different delay on the path. On both seeds all twelve clocks agree
to the picosecond, for example core_clk at 17.837 ns (56.06 MHz) on seed 5 and
14.802 ns (67.56 MHz) on seed 1, and tx_clk at 6.594 and 6.251 ns. The path
printed for seed 5's worst endpoint is nextpnr's critical path cell for cell.
Three lines of the summary over all clocks on seed 5::

    clock                         period endpoints failing   TNS (ns) WNS (ns) worst path  against nextpnr
    core_clk                      13.333     85303      48   -110.453   -4.504     17.837  nextpnr 17.837 ns, equal
    sram_capture_clk               7.500      2672       0      0.000    0.664      6.836  nextpnr 6.836 ns, equal

The latest arrival at every endpoint with a single launch clock is also held
against the arrival that nextpnr gives in its detailed net timings. On seed 5,
121,607 of the 123,431 timed endpoints are equal within 2 ps and none is later
here. 334 are earlier here by up to 0.182 ns, all of them behind I/O logic
input registers, which nextpnr times with a fixed 0.5 ns clock-to-output where
the database gives 0.318 ns (IDDRX1F), 0.403 ns (IDDRX2F) and 0.419 ns (IREG).
For those the tool takes nextpnr's arrival. 1,490 endpoints have paths from
several clocks and are not compared. Seed 1 gives the same counts.

The self-check was seen to fail on two bad copies of seed 5, and
``tools/test_setup_paths.sh`` repeats both on its made-up design:

==============================================================  ====  ==========================================================
Bad input                                                       Exit  Message
==============================================================  ====  ==========================================================
route_delays.tsv with store.pending_pop into                    2     FAIL core_clk: worst path 18.337 ns here, nextpnr's
store.pending_push_LUT4_C_1.D raised from 3.546 to 4.046 ns           critical path 17.837 ns
report.json with that routing segment of the critical path      2     FAIL core_clk: worst path 17.837 ns here, nextpnr's
edited to 3.046 ns                                                    critical path 17.337 ns
==============================================================  ====  ==========================================================

What failed or was not checked
------------------------------

Over all clocks the tool exits with 2 on both seeds, because 124 I/O logic
inputs on tx_clk (TXDATA0 and TXDATA1 of 30 ODDRX1F cells) and on the two
link_sclk clocks (DELAYF LOADN, MOVE and DIRECTION, IDDRX2F LSR) have no setup
time in the timing database. Those endpoints are counted as not timed, and the
other clocks' figures are printed all the same (every one meets, the SRAM
clock with the least room, 0.664 ns on seed 5). With ``--clock core_clk`` no
such pin is needed and the run completes.

Only paths between registers of one clock and one edge are timed. Paths
between clocks are the crossing check's, and the asynchronous control inputs
and the I/O pads are left out. Every clock pin has a routed delay of 0.000 ns
in these runs, so the clock skew terms are exercised only by the made-up
design. No clock uncertainty is applied, as in nextpnr. An endpoint group is
keyed by the endpoint's latest launch register alone, so a failing path from
another register into the same endpoints shows only in the launch register
list. The tool was run on seeds 5 and 1 of 275cd87 only. Seeds 6 and 7 were
stopped while routing, and no seed of 5733af1 was taken here.
