RGMII receive window at bfa3717
===============================

The receive budget in the I/O timing budget needs 45 to 80 DELAYG steps on
every RGMII receive input over both corners, and the design had 39. At bfa3717
RX_DELAY_STEPS is 66, the count at which the worst setup and hold slacks of the
two corners are equal (0.46 ns). The testbench could not see the old fault,
because its PHY models drove RXC straight into the input registers with no
clock insertion, and they change the data at one exact instant, so a capture
that the budget's uncertainty would fail still takes the right bit. Both PHY models now add the budget's
insertion, 2.10 ns after the data's own input buffer, and
tb/top/rgmii_receive_window.sv checks setup and hold at the five IDDRX1F inputs
of a port against the budget's figures (described in the I/O timing budget).

Runs
----

We ran the gige_mac unit testbench, every top-level test in Verilator, smoke
in Icarus, the stand-in self-test, and smoke at the old value on a copy of the
tree, on two cores::

    bash tb/unit/gige_mac/run.sh
    TB_JOBS=2 TB_BUILD_JOBS=2 bash tb/top/run.sh
    TB_JOBS=1 bash tb/top/run.sh --icarus smoke
    TB_JOBS=1 bash tb/top/run.sh --selftest smoke
    bash tb/top/run_rx_window.sh

The unit testbench runs the design's value with the slow-corner figures and
25 ps steps, then each corner by scaling the step count, then two bad values.
Each run crosses 25,347 data edges.

================================= ===== =========== =========== ===================
Unit run                          Steps Setup slack Hold slack  Result
================================= ===== =========== =========== ===================
slow figures, 25 ps steps         66    0.955       0.195       119 passed, 0 failed
slow corner (32.5 ps steps)       86    0.455       0.695       119 passed, 0 failed
fast corner (17.5 ps, FPGA 70%)   46    1.001       0.459       119 passed, 0 failed
old value                         39    1.630       -0.480      fails on hold only
too late                          110   -0.145      1.295       fails on setup only
================================= ===== =========== =========== ===================

The slacks match the budget's sums to 2 ps (the unit testbench's RXC runs at
3.998 ns a half period). At 39 and 110 steps every frame check passes and the
window check is the only failure::

    35009463 receive window: hold slack -0.480 ns at the input registers
    receive window, 39 steps: 25347 data edges, worst setup slack 1.630 ns, worst hold slack -0.480 ns
    FAIL 292875000: receive window: 25346 setup or hold violations at the input registers
    gige_mac: 118 passed, 1 failed

At the top level all 19 tests and the model check pass in Verilator (18 min 58 s
on two cores), with 36,661 data edges checked over the six ports. Every port
of every test has the same worst slacks, as in this line of credit::

    port 0 receive window: 1656 data edges, worst slack setup 0.957 ns, hold 0.195 ns

============================ ===================== =========================
Top-level run                39 steps (before)     66 steps (bfa3717)
============================ ===================== =========================
smoke, Verilator             343 passed, 20 failed 363 passed, 0 failed
failures                     window check on every none
                             frame sent, hold
                             -0.480 ns
other 18 tests, Verilator    not run               all passed
smoke, Icarus                not run               343 passed, 0 failed
smoke, stand-in self-test    not run               320 passed, 0 failed, and
                                                   the corrupted stand-in
                                                   caught
============================ ===================== =========================

tb/top/run_rx_window.sh printed::

    rx window at 39 steps: caught, 20 failed frame checks, first: receive window: hold slack -0.480 ns at the input registers
    rx window at 39 steps: smoke: FAIL 343 passed, 20 failed, exit 1

Before these runs, smoke failed twice on the bench itself. The PHY model first
delayed RXC by 4.10 ns in one continuous assignment, longer than a half period,
and the inertial delay swallowed every pulse (STATUS showed no receive clock).
A delayed nonblocking assignment then kept the clock, but Verilator reads the
right side of such an assignment when it lands, which inverted RXC and broke
every received frame. The model now delays RXC in two assignments of 2.0 and
2.10 ns, each shorter than a half period. The stand-in self-test then failed on
ARP replies, since the stand-in samples its pins with no input delay, so the
stand-in build gets no insertion (after bfa3717).

Not run or not checked
----------------------

* The gate-level smoke test was not run. The window check is off there in any
  case, because the netlist does not keep the nets by name, and it prints a NOT
  RUN line. The stand-in self-test prints one as well.
* The corners are run in the unit testbench only, by scaling the step count.
  The top-level tests run the slow-corner figures with 25 ps steps.
* Every figure that the check rests on is the budget's: the 3.0 ns insertion,
  the PHY's 1.2 ns and the delay step are assumed and unmeasured. nextpnr's
  SCLK_ZEROHOLD step count suggests an insertion nearer 2.2 ns, at which 66
  steps would miss setup (see the I/O timing budget).
