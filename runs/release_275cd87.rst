Release run at 275cd87
======================

``bash .ci/release`` was run on a clean clone of 275cd87 with an empty build
folder. It installs the Debian packages (rumur among them), builds the netlist
and then runs the items of ``make release`` in four chains side by side: the
four seeds followed by the crossing check and the bitstream at normal
priority, and three chains of checks at a lower one. It took 3 hours 20
minutes. Seed 7 was stopped after 2 hours 23 minutes of routing and seed 6
after 2 hours 55 minutes, to give the cores to the seeds of 5733af1. Seven items passed and four failed, so this is not release 1.0: the
committed seed does not meet core_clk.

Results
-------

==========  ========  =======  ======================================================================
Item        Time      Status   Result
==========  ========  =======  ======================================================================
test        844 s     pass     the nine CI stages: lint, pins, flowcheck, 16 units, 20 top-level
                               tests and the model check (16,756 checks), randinit, synth, pack and 8
                               of 8 planted faults
model       689 s     pass     both Murphi models, every configuration with no error
ooc         244 s     pass     every unit a third above its clocks (table below)
seeds       11553 s   FAIL     seed 5 fails core_clk at 56.06 MHz and seed 1 at 67.56 MHz, every
                               other clock met and no hold violation; seeds 6 and 7 were stopped
                               while routing (runs/pnr_5733af1.rst)
crossings   6 s       FAIL     item 5's flush synchronizer not found and item 6 with two, because
                               synthesis now keeps the merged synchronizer under the write FIFO's
                               name; with the item renamed (10e43e6) the check passes on seeds 5 and
                               1 with 3,517 paths
bitstream   0 s       FAIL     refused, since the committed seed fails timing
fullrate    2699 s    FAIL     14 of 17 cases pass; dr9_mtu1500, dr9_mtu576 and store_wrap fail
                               (below)
coverage    1753 s    pass     97.6% of the RTL's lines (5,354 of 5,484), 95.1% by the top-level
                               tests alone, 82.6% of toggle points
fourstate   790 s     pass     Icarus smoke with no unknown output, and each of three forced pins
                               caught
icarus      1514 s    pass     first_cycle, sram_reset, resets and epoch pass in Icarus
gatesim     6945 s    pass     smoke on the netlist (364 checks), and the copy with an inverted LUT
                               fails (9 failures)
==========  ========  =======  ======================================================================

Synthesis: 48,868 LUT4 and 4,509 CCU2C (57,886 LUT4 with carries, 69.2%),
769 16x4 distributed RAMs, 47,599 flip-flops and 196 of 208 DP16KD. By unit
(``tools/unit_utilization.py``) the design is 60,962 LUTs against the
requirement's 54,700, with the resend and credit unit at 13,887 against 4,500
and the port scheduler at 3,428 against 2,500.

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
store_ctrl        core 136.1, SRAM 201.9            100, 177
================  ================================  ======

Full-rate cases
---------------

Every case issues events at 100 kHz on 16 links at their full line rate. The
rates are over the steady window, fresh as event data and resends as payload,
in Gb/s. The fresh offer falls where the throttle skips trigger slots. Events
counts the events issued and Skipped the trigger slots skipped while the
throttle was high, Worst is the longest time from a gap report's last bit to
the first resent byte, Incomplete counts the events not complete at their
destination at the end, and Throttle is the time the throttle was high.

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
store_wrap        3012    1388     2.585          2.583       1.296         1.295        74.60     0           13900.8      FAIL  
================  ======  =======  =============  ==========  ============  ===========  ========  ==========  ===========  ======

Every invariant check passed in every case. Three cases failed:

* dr9_mtu1500 delivered 1.467 Gb/s of resends against the 1.5 it checks and
  raised the throttle for 1.24 ms. Seed 1's random sizes offer port 1 and
  port 3 0.68 and 0.69 Gb/s of fresh wire, and with resends they ran at 97.9%
  and 96.5% of the line, so the deferred backlog reached its level. The same
  load with even sizes (dr9_mtu1500_even) passes with no throttle.
* dr9_mtu576 cannot pass on six ports (runs/fullrate_resend_8f9f37d.rst): 1.5
  Gb/s of resend payload at MTU 576 needs 6.33 Gb/s of wire. It delivered
  1.381 Gb/s of resends and 94.0% of the fresh offer, raised the throttle for
  2.27 ms and left no event incomplete. dr9_mtu576_room, at the fullest port's
  room, passes with no throttle.
* store_wrap made 3,012 allocations in its 44 ms and did not wrap the store,
  which it checks. At 271fbe5 it made 3,575 and wrapped once. The resend ask
  of the bench (cee63d9) and the deferred throttle now skip more trigger slots.
  The case now runs 60 ms (d13f0c5). Run on the build of 275cd87 with that
  length it passes: 4,140 allocations, one store wrap, every event complete,
  a worst resend of 74.6 us and the throttle high for 19.2 ms of the 60.

Not run here
------------

The Murphi models' planted bugs (``make -C model mutants``) are not part of
the release target and were not run; the models have not changed since
runs/model.rst. The hold figure of ``tools/hold_slack.py`` is not a release
item. On seed 5 it gives 0.236 ns worst (link_sclk[0]) and exits with 2, as
on every complete run, for the 124 I/O logic pins with no hold time in the
timing database.
