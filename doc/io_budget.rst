I/O timing budget
=================

Every external interface has a budget here. The FPGA's own I/O figures are from
nextpnr's timing model for speed grade 7 (the Trellis timing database), which
gives a single corner. We take it as the slow corner and assume that the fast
corner is 70% of it. Board traces, the SRAM, the PHYs, the front ends and the
host are assumed parts with typical data-sheet figures. Every figure that is
not from nextpnr's model is marked *assumed*. None of this has been measured.

============================================ ============ ==========================
FPGA figure (speed 7)                        ns           Source
============================================ ============ ==========================
OREG clock to output                         1.109        nextpnr model
ODDRX1F clock to output                      0.863        nextpnr model
TSREG clock to output enable                 0.898        nextpnr model
LVCMOS25 output buffer                       1.842        nextpnr model
LVCMOS25 output enable to pad                1.79-2.05    nextpnr model
LVCMOS25 input buffer                        0.86-0.94    nextpnr model
IREG setup, hold                             0.378, 0.285 nextpnr model
IDDRX1F setup, hold                          0.353, 0.215 nextpnr model
IDDRX2F setup, hold (to ECLK)                0.365, 0.055 nextpnr model
LVDS output, input buffer                    1.01, 0.47   nextpnr model
DELAYF and DELAYG step                       0.025        assumed, 128 steps, 1.3
                                                          times at the slow corner
                                                          and 0.7 at the fast
skew between two I/O paths at one time       +-0.5        assumed, includes global
                                                          clock skew and trace
                                                          mismatch
============================================ ============ ==========================

The delay step is not in nextpnr's model and we have no data sheet figure for
it. The DELAYF model of the vendor's ECP5U simulation library (read in a public
copy) also steps by 25 ps, but a simulation model is no characterisation, so the
step stays assumed, and so does its spread over the corners. Our own models
(sim/ecp5/DELAYF.v and sim/ecp5/DELAYG.v) use 25 ps at every corner.

Note that nextpnr times 0.60 ns from a delay cell to the input register of its
pin (two pips inside the I/O logic, seen in a placed and routed test design with
one DELAYG and one IDDRX1F). The Trellis timing database has no class for these
pips, so this is nextpnr's default pip delay and not a figure of the device. It
is left out of the budgets below.

SRAM
----

The store uses two 2M x 36 pipelined NoBL SRAMs of the -200 grade at 133.33 MHz
(T = 7.5 ns). Address, control and write data leave from OREG and TSREG cells,
and read data is captured in IREG cells, all in the I/O logic, so no fabric
route is in any of these paths. The SRAM clocks are forwarded through ODDRX1F
with D0 = 0 and D1 = 1, so the SRAM clock rises in the middle of our cycle and
address and data have half a period on each side.

================================== ========= =========
SRAM figure (assumed, -200 grade)  ns        Symbol
================================== ========= =========
clock to data valid, max           3.0       tCO
data output hold, min              1.3       tDOH
clock to low-Z, min                1.3       tCLZ
clock to high-Z, max               3.0       tCHZ
input setup (address, control,     1.4       tS
data)
input hold                         0.4       tH
board trace, each way (assumed)    0.3-0.6
================================== ========= =========

*Address, control and write data.* The clock reaches the SRAM at T/2 + 0.863 +
1.842 + trace = T/2 + 2.705 + trace, and the address at 1.109 + 1.842 + trace =
2.951 + trace. Setup at the slow corner is 3.75 + 2.705 + 0.3 - 2.951 - 0.6 -
1.4 - 0.5 = 1.30 ns of slack. Hold at the fast corner is 7.5 + 0.7 x 2.951 +
0.3 - 3.75 - 0.7 x 2.705 - 0.6 - 0.4 - 0.5 = 2.72 ns. Write data is launched
two cycles after its address with the same cells and has the same slack.

*Read data.* The SRAM takes the address at its clock edge half a cycle after
our edge 0,
drives the data tCO after its next edge, and holds it until tDOH after the one
after. Counting from our edge 0, the data reaches the IREG at the latest at

  3.75 + 2.705 + 0.6 + 7.5 + 3.0 + 0.6 + 0.94 = 19.10 ns,

and changes at the earliest at

  3.75 + 0.7 x 2.705 + 0.3 + 15.0 + 1.3 + 0.3 + 0.7 x 0.857 = 23.14 ns.

We capture on our third edge, at 22.5 ns, in the input register (IREG) of each
sram_dq pin, clocked by the SRAM clock. We take the skew of +-0.5 ns against us
on both sides, and the IREG's setup and hold at their nextpnr values at both
corners. Without a delay, the setup slack is 22.5 - 0.5 - 19.10 - 0.378 = 2.53
ns, but the hold slack is 23.14 - 22.5 - 0.5 - 0.285 = -0.14 ns at the fast
corner.

So the data, or the clock, must be shifted. Every sram_dq input passes a DELAYG
before its IREG, and the IREG takes it on the SRAM clock at our third edge
(CAPTURE_DELAY and CAPTURE_SHIFTED 0 in store_ctrl and sram_phy,
SRAM_CAPTURE_SHIFT 0 in clock_reset). We shift the data rather than the clock
because that needs no second clock and no crossing between a capture clock and
the SRAM clock.

*Capture window.* A delay of n steps adds 1.3 x 0.025 n = 0.0325 n ns at the
slow corner and 0.7 x 0.025 n = 0.0175 n ns at the fast corner (both
*assumed*). The sums above then give

  setup slack, slow corner = 2.527 - 0.0325 n,

  hold slack, fast corner = 23.143 - 22.5 - 0.5 - 0.285 + 0.0175 n = -0.142 + 0.0175 n.

Setup holds up to n = 2.527 / 0.0325 = 77.8 and hold from n = 0.142 / 0.0175 =
8.1, so the window is 9 to 77 steps. The other two cases are further from
failing: setup at the fast corner is 22.0 - 18.002 - 0.378 - 0.0175 n = 3.620 -
0.0175 n, and hold at the slow corner is 24.212 - 23.285 + 0.0325 n = 0.927 +
0.0325 n. The worst setup and hold slacks are equal where 2.527 - 0.0325 n =
-0.142 + 0.0175 n, at n = 2.669 / 0.05 = 53.4. We take 53 steps (CAPTURE_DELAY
53), which gives 0.80 ns of setup at the slow corner and 0.79 ns of hold at the
fast one. The first release had 40 steps, inside the window but with only 0.56
ns of hold.

=============== =========== =========== =========== ===========
CAPTURE_DELAY   Slow setup  Slow hold   Fast setup  Fast hold
=============== =========== =========== =========== ===========
none            2.53        0.93        3.62        -0.14
8               2.27        1.19        3.48        -0.002
40 (release 1)  1.23        2.23        2.92        0.56
53              0.80        2.65        2.69        0.79
77              0.02        3.43        2.27        1.21
78              -0.01       3.46        2.26        1.22
=============== =========== =========== =========== ===========

At 53 steps the capture closes for any step from 2.7 ps (0.142 / 53) at the fast
corner to 47.7 ps (2.527 / 53) at the slow corner, against the assumed 17.5 and
32.5 ps. The assumed figures in these slacks are the SRAM's tCO and tDOH, the
board traces, the skew, the delay step with its spread over the corners, and
the fast corner at 70% of nextpnr's figures. The rest (ODDRX1F, the LVCMOS25
buffers and the IREG) is nextpnr's model. nextpnr's 0.60 ns from the delay
cell to the IREG is left out, as above. If it were real, it would take 0.60 ns
from the setup slack and add it to the hold slack, and 29 steps would then be
the centre.

nextpnr accepts DELAYG on the top banks (banks 0 and 1 hold sram_dq): a packing
run with a DELAYG on ball A10 placed it in the SIOLOGIC.

*Capture check in simulation.* tb/unit/sram_pins/tb_sram_capture.sv runs the
store with its I/O cell models against the store unit testbench's SRAM model,
once with each corner's figures. The model drives each word from the earliest
change to the latest arrival of this budget at that corner: its clock and
return paths are the long ones (clock 2.705 s + 0.6 ns, return 0.6 + 0.94 s ns,
with s = 1 or 0.7), tCO is 3.0 ns, and the hold it shows is tDOH less the
difference between the long and the short paths. The testbench watches the 72
IREG inputs behind the DELAYG model, whose 25 ps steps it corrects by the
corner's step (7.5 ps more or less a step), and checks every captured word
against the skew and the IREG's setup and hold. The slacks it reports equal the
table above to 1 ps. It passes at 53 steps and at 9 and 77, and fails at 8 steps
on fast-corner hold and at 78 on slow-corner setup, while every word still
reads back right (runs/sram_pins_fixes.rst). The top-level SRAM model
(tb/top/sram_chip.sv) still reads with fixed middle figures and checks no
margin at the IREG.

If the step turns out far from 25 ps, the fallback is the capture clock on
PLL_UR CLKOS with no input delay (CAPTURE_SHIFTED 1 and CAPTURE_DELAY 0 in
store_ctrl, SRAM_CAPTURE_SHIFT 28 in clock_reset). CLKOS is then delayed by
28/32 of the SRAM period, 6.56 ns (three coarse steps of 1.875 ns and four fine
steps of 0.234 ns at the 533 MHz VCO), which is a lead of 0.94 ns. That gives
1.59 ns of setup and 0.80 ns of hold at the pad. nextpnr-ecp5 0.11 refuses two
clocks in one I/O logic cell, and the cell already holds the pin's output
registers on the SRAM clock, so in the fallback the capture register is placed
in the fabric. Its route from the pad and the 0.94 ns that the captured word
then has to reach the SRAM clock domain are not in this budget, so the fallback
is not closed on paper.

*Bus turnaround.* After a read the SRAM releases the bus by 25.66 ns from the
read's edge 0, measured at our pins. With one idle cycle before the first write,
our drivers turn on after 31.88 ns at the fast corner, and without it at 24.38
ns, which would overlap by 1.3 ns. After a write we release the bus by 26.05
ns from the write's edge 0 at the SRAM pins, and with one idle cycle the SRAM
drives from 29.74 ns, but without it from 22.24 ns. So the sequencer inserts one idle cycle at every
change of direction, which is the 32/33 burst efficiency used in the design
specification.

sram_oe_n is held low while the SRAM side runs, because a NoBL SRAM turns its
outputs off during write cycles by itself (*assumed* from the usual part),
and sram_bw_n is held low, so neither has a budget.

RGMII
-----

Both PHYs are *assumed* to add their own delays (RGMII-ID), about 2 ns on TXC
inside the PHY and 2 ns on RXC before it leaves the PHY. At 125 MHz DDR a data
half-period is 4 ns.

*Transmit.* We send TXC edge-aligned with TXD and TX_CTL. All of them leave
from ODDRX1F cells clocked by the tx clock with the same output buffer, so they
have the same model delay (0.863 + 1.842 ns). The remaining skew is the clock
skew within a bank and the trace mismatch, *assumed* at +-0.2 and +-0.1 ns,
which is +-0.3 ns at the PHY against the +-0.5 ns that RGMII allows a
transmitter. That leaves 0.2 ns, and the PHY's 2 ns delay then centres TXC in
the 4 ns data half-period.

*Receive.* The PHY launches RXD and RX_CTL on both RXC edges and delays RXC by
about 2 ns, so at its pins each bit is valid from 1.2 ns before its RXC edge to
1.2 ns after it (*assumed* PHY figure). The trace mismatch (*assumed* 0.1 ns)
leaves 1.1 ns on each side at our pins. RXC enters on a PCLK pin and clocks
the IDDRX1F cells through the primary clock network. nextpnr's model has no
delay for that path (the test design above reports none on its clock net), so
we take 3.0 ns from the RXC pin to the IDDRX1F clock (*assumed*), with 0.2 ns of
skew between the cells of a bank (*assumed*). The data passes the LVCMOS25 input
buffer and a DELAYG of RX_DELAY_STEPS steps (gige_mac).

==================================== ============== ============== =================
Receive figure (ns)                  Slow corner    Fast corner    Source
==================================== ============== ============== =================
bit valid around its RXC edge, at    +-1.1          +-1.1          *assumed*
our pins
RXC pin to IDDRX1F clock             3.0 +- 0.2     2.1 +- 0.14    *assumed*
LVCMOS25 input buffer                0.857-0.940    0.600-0.658    nextpnr model
IDDRX1F setup, hold                  0.353, 0.215   0.247, 0.151   nextpnr model
DELAYG step                          0.0325         0.0175         *assumed*
==================================== ============== ============== =================

With a delay of d, the bit of an RXC edge is at the IDDRX1F from -1.1 + 0.940 +
d at the latest, and the clock edge arrives at 3.0 - 0.2 at the earliest, so at
the slow corner the setup slack is

  3.0 - 0.2 - (-1.1 + 0.940 + d) - 0.353 = 2.607 - d.

The bit stays until 1.1 + 0.857 + d at the earliest, against a clock edge at 3.0
+ 0.2 at the latest, so the hold slack is

  1.1 + 0.857 + d - (3.0 + 0.2) - 0.215 = d - 1.458.

At the fast corner the same sums give 2.155 - d and d - 0.691. So d must lie
between 1.458 and 2.607 ns at the slow corner, 45 to 80 steps of 32.5 ps, and
between 0.691 and 2.155 ns at the fast corner, 40 to 123 steps of 17.5 ps. A
step is worth less time at the fast corner, so the middle of the valid steps (62)
is not the middle of the window in time. We take 66 steps (RX_DELAY_STEPS), where
the worst setup slack and the worst hold slack over both corners are equal.

=============== =========== =========== =========== ===========
RX_DELAY_STEPS  Slow setup  Slow hold   Fast setup  Fast hold
=============== =========== =========== =========== ===========
39 (before)     1.34        -0.19       1.47        -0.01
66              0.46        0.69        1.00        0.46
=============== =========== =========== =========== ===========

At 66 steps the receive closes for any insertion from 2.54 to 3.66 ns, and for
any step from 22.1 to 39.5 ps at the slow corner and from 10.5 to 32.6 ps at the
fast corner.

*Receive check in simulation.* The simulation has no clock network, so both PHY
models (tb/top/rgmii_phy.sv and the gige_mac unit testbench) delay the RXC they
drive by the insertion less the middle of the input buffer's range, 3.0 - 0.90 =
2.10 ns, and change the data exactly midway between RXC edges.
tb/top/rgmii_receive_window.sv watches the five IDDRX1F inputs of a port. It
takes every data edge as a window of +-1.14 ns (the PHY's 0.9 ns, the 0.2 ns of
skew and half the input buffer's range), which must clear the clock edge before
it by the hold and the clock edge after it by the setup. The DELAYG model has 25
ps steps, so the bench runs the slow-corner figures with the nominal step, where
66 steps leave 0.957 ns of setup and 0.195 ns of hold. The unit testbench also
runs the two corners by scaling the step count (86 steps for the slow corner,
and 46 steps with every FPGA figure at 70% for the fast one), and it must fail
at 39 steps on hold and at 110 steps on setup. The runs are recorded in
runs/rgmii_receive_bfa3717.rst.

*What this budget rests on.* The insertion is the largest figure here and it is
assumed. nextpnr's packer writes the vendor's named delay modes as step counts:
39 for SCLK_CENTERED, 50 for SCLK_ALIGNED and 59 for SCLK_ZEROHOLD. If
SCLK_ZEROHOLD at 25 ps a step exactly cancels the insertion less the input
buffer, plus the hold, the insertion would be about 1.475 + 0.90 - 0.215 = 2.2
ns. At 2.2 ns the 66 steps would miss setup at the slow corner by 0.34 ns,
and the old 39 steps would sit near the middle of the window. We have no
document that defines those modes, so we keep 3.0 ns, but the receive is not
closed until the insertion, or the receive window itself, has been measured on
a board. Likewise, the 0.60 ns that nextpnr puts between the delay cell and the
IDDRX1F would, if it were real, take 0.60 ns from the setup slack.

Links
-----

A link runs at 300 Mb/s, a unit interval of 3.33 ns, captured by IDDRX2F at
150 MHz. Each link has a DELAYF, and the receiver centres it in the eye.

================================================ ========
Item                                             ns
================================================ ========
unit interval                                    3.333
transmitter and cable jitter, peak to peak       0.80 (assumed)
eye at the pin                                   2.53
IDDRX2F aperture (setup + hold)                  0.42
edge clock jitter, peak to peak                  0.10 (assumed)
one DELAYF step                                  0.025
margin on each side at the centre                0.99
delay drift after the search                     0.15 (assumed)
margin on each side after drift                  0.84
================================================ ========

*Eye search.* After its side's reset the receiver steps the DELAYF from tap 0
to 127, one step each with DIRECTION 0, which we take to add delay (*assumed*,
see below). At each tap it
waits 16 sclk cycles and then watches 256 (about 100 symbols). A tap is good if
a comma has set the symbol boundary and the window had no code error and no
comma off that boundary. A sweep takes 128 x 273 sclk cycles, 34,944 cycles or
466 us. The receiver then steps back to the centre of the widest run of good
taps, one step every other cycle (at most about 250 cycles), and asks for a
comma at that tap followed by a clean window of 256 cycles. If the widest run
is shorter than 8 taps, or the confirmation fails, it searches again. Without
the wait for the first comma at the chosen tap a search takes about 35,470
sclk cycles, 0.47 ms. The design specification derives the realign timeout
from it.

The sweep spans 3.2 ns, just under one unit interval, so it is not always
centred on the eye. The good region is the eye less the aperture and the clock
jitter, 2.53 - 0.42 - 0.10 = 2.01 ns or 80 taps, and the bad region is the
other 53 taps of the 133-tap unit interval. In the worst case the bad region
sits in the middle of the sweep (taps 37 to 89), the good runs are 37 and 38
taps, and the chosen tap is 19 taps, 0.47 ns, from the bad region. After 0.15
ns of drift that leaves 0.32 ns, against 0.84 ns when the eye is centred. This
still closes. Choosing the tap half a unit interval (67 taps) from the centre
of the bad region would always reach the eye centre.

*Direction of the DELAYF.* None of the documents we have defines DIRECTION. The
DELAYF model of the vendor's ECP5U simulation library (read in a public copy)
counts up with DIRECTION low and down with it high, and sim/ecp5/DELAYF.v does
the same, but a simulation model says nothing certain about the silicon, so the
convention stays assumed. The eye search (link_eye, through the DELAYF of
link_rx) depends on it. It loads tap 0, the shortest delay, and moves up from
there. With the opposite convention each of the 127 moves would push against the
end of the range, and the sweep would measure the same delay 128 times. If that
delay is in the eye, every tap looks good, and the return of 63 moves, which
would then add delay, lands on a tap that was never measured, so only the
confirmation window stands between the link and a bad tap. If it is not in the
eye, no run of 8 good taps is found and the search starts again without end.
No simulation can show this, since our DELAYF model makes the same assumption.
The search could learn the direction at run time from CFLAG, which the same
simulation model raises after 127 moves up (also assumed), or the convention can
be settled on a board.

Throttle and out-of-step
------------------------

Both trigger outputs are single flops in the core, driven straight to LVDS
output buffers (1.01 ns). The trigger samples them asynchronously, so they
have no setup or hold, and since each comes from one flop it cannot glitch.
From the cycle in which a level is crossed, the compare, the throttle flop and
the output register take three core cycles, 40 ns, negligible against the 10
us that the trigger is assumed to need.

QSPI
----

The core oversamples SCK, CS_N and the four data lines with two-flop
synchronizers (T = 13.33 ns) and detects edges after the second flop, so it
sees an SCK edge between 2T and 3T after the pin, and data is taken from the
same stage as the edge. At 12.5 MHz an SCK half-period is 40 ns.

*Host to us.* The host changes data on the falling edge, so data is stable for
40 ns on each side of the rising edge. We need it stable from the rising edge
until 2T = 26.7 ns after it, plus the 5 ns pin-to-flop mismatch allowed by the
clock and reset plan. That leaves 8 ns after the edge and the whole 40 ns
before it.

*Us to the host.* If we launched on the falling edge, our data would change up
to 4T = 53.3 ns later plus about 5 ns of output path, 98 ns after the rising
edge, which is after the host samples at 80 ns. So we launch after detecting
the rising edge instead. The data then changes between 2T = 26 ns and 4T + 5
= 58 ns after the rising edge, which leaves the host 22 ns of setup (less its
trace) and 26 ns of hold. This is an exception to mode 0, which has the slave
change on the falling edge, and it is listed in the design review table as
DR-12.

MDIO
----

MDC is the core clock divided by 30, 2.5 MHz, the highest rate of IEEE 802.3
clause 22, with a period of 400 ns. MDC and MDIO leave from core flops through
the same kind of output buffer. We change MDIO one core cycle after MDC falls,
so the PHY sees it 187 ns before the rising edge and holds it for 213 ns after,
against the 10 ns setup and hold that it needs. On a read the PHY drives MDIO
within 300 ns of a rising edge. We take the bit in the cycle in which we raise
MDC again, from the second synchronizer flop, so the sample left the pin 26.7
ns before that, 373 ns after the previous rising edge. That leaves about 70 ns
for the pull-up, the board and our input buffer.
