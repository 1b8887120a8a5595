Pin and bank plan
=================

The design uses 236 of the 259 user balls of the LFE5U-85F in the CABGA554
package. Every bank that carries a design pin runs at VCCIO 2.5 V, because the
two true LVDS outputs to the trigger need it, so every single-ended pin is
LVCMOS25 and every differential pin is LVDS. The pin file is
constraints/evb_top.lpf. The links and the PHYs sit on the left and right
sides, the SRAM data fill the top, and the host, the PHY management and the
board signals take the bottom bank.

Banks
-----

====  ===========  =====  ========================================================  ====  =========
Bank  Side         VCCIO  Contents                                                  Used  Available
====  ===========  =====  ========================================================  ====  =========
0     top          2.5 V  sram_dq[31:0]                                             32    32
1     top          2.5 V  sram_dq[71:32]                                            40    40
2     right upper  2.5 V  sram_a, sram control, sram_clk, sram_bw_n[3:0]            32    32
3     right lower  2.5 V  links 8 to 15, trigger pairs, RGMII 4 and 5, test_point   47    48
4     bottom       2.5 V  QSPI, MDC, MDIO, resets, interrupts, LEDs                 14    14
6     left lower   2.5 V  links 0 to 7, detector_clock, RGMII 0 and 1               42    48
7     left upper   2.5 V  RGMII 2 and 3, sram_bw_n[7:4], reference_clock            29    32
8     bottom       3.3 V  configuration flash, no design pins                       0     13
====  ===========  =====  ========================================================  ====  =========

A differential pair counts as two balls. Bank 8 is the configuration bank,
whose VCCIO is set by the flash on the board, and 3.3 V is assumed there. The
free balls are W24 in bank 3, P3, R1, R3, T1, T2 and U1 in bank 6 and C1, C3
and C4 in bank 7.

The requirements place the SRAM and the PHYs on the top and bottom. That
cannot hold in this package. The top has 72 balls (banks 0 and 1) and the
bottom 27 (bank 4 with 14 and the configuration bank 8 with 13), 99 in all,
while the SRAM needs 108 and RGMII with MDIO 74, so 182 balls. Even the SRAM
alone does not fit. We keep the package as the external fact: the SRAM data
take the whole top, the SRAM address and control take bank 2, and the PHYs sit
on the sides beside the links.

Differential pins
-----------------

Each link and the detector clock are LVDS inputs with the on-chip 100 ohm
termination (DIFFRESISTOR=100), and the two trigger signals are true LVDS
outputs. The pin file locates only the true ball of a pair. The buffer takes
the complement ball too, and that ball must carry nothing else.

The side banks have a differential input buffer on both the A/B and the C/D
pair of each PIO group, but the true LVDS driver only on the A/B pair (ECP5 and
ECP5-5G sysIO Usage Guide, section sysIO Buffer Overview). The links and the
trigger outputs are on A balls. The detector clock must sit on the LLC GPLL0
input, which is the C/D pair W2/W3, and it stays there as a legal differential
input. So every LVDS pair is an A/B pair except the detector clock.

nextpnr does not enforce either rule. It accepted a single-ended signal on M26,
the complement of trigger_throttle, and an LVDS output on the C ball W25, both
of which it should have refused. An LVDS input placed on a B ball made it stop
in routing with "No wire found for port SLIP", which does not name the cause.
So tools/check_pins.py checks these rules itself.

Clock pins
----------

=================  ======  ===============  ==========================================
Input              Ball    Function         Route to its loads, as placed by nextpnr
=================  ======  ===============  ==========================================
reference_clock    C2      ULC_GPLL0T_IN    PLL_UL over the dedicated pin path, PLL_UR
                                            over 33 wires of general routing
detector_clock     W2, W3  LLC_GPLL0T_IN    general routing to a clock entry, then
                                            primary clock to PLL_LL, PLL_LR and the
                                            clock monitor
rgmii_rxc[0], [1]  H3, H2  PCLKT6_1, 6_0    dedicated PCLK entry, primary clock
rgmii_rxc[2], [3]  K4, N6  PCLKT7_1, 7_0    dedicated PCLK entry, primary clock
rgmii_rxc[4], [5]  H24,    PCLKT3_1, 3_0    dedicated PCLK entry, primary clock
                   H25
=================  ======  ===============  ==========================================

The clock and reset plan (doc/clocks_resets.rst) has PLL_LL fed directly from
the detector clock pin and PLL_LR over the primary network. A GPLL input pin has a dedicated path only to its own
corner PLL and no path onto the primary network, because it is not a PCLK pin.
The detector clock also clocks the monitor divider in clock_reset, so nextpnr
promotes it to a primary clock, entering through general routing, and then
feeds both link PLLs from that primary clock. The reference clock drives only
the two PLL inputs and is not promoted, so PLL_UR gets it over general routing
across the top of the die. Both routes are legal. The general routing adds
jitter to the PLL inputs, which the PLLs filter in part and which has not been
quantified. An explicit DCCA on either input
would give the planned routes, but nextpnr 0.11.1 leaves the output of a
user-placed DCCA unrouted without a warning, so we do not use one.

Drive and slew
--------------

Trellis sets DRIVE only on 3.3 V pins (nextpnr warns "Trellis limitation: DRIVE
can only be set on 3V3 IO pins" otherwise), so every output keeps the default
LVCMOS25 drive and the pin file sets only the slew rate. RGMII transmit and the
SRAM outputs use SLEWRATE=FAST, and MDC, MDIO, the host and board outputs
SLEWRATE=SLOW. board_reset_n, qspi_cs_n, mdio and phy_interrupt_n have
PULLMODE=UP.

Legality run
------------

flow/io_check/run.sh synthesizes a small top with the ports of evb_top, the
real clock_reset and the real I/O cells on every pin (DELAYF and IDDRX2F on all
16 links, IDDRX1F and ODDRX1F on every RGMII port, ODDRX1F on both SRAM
clocks), places and routes it with nextpnr-ecp5 --85k --package CABGA554
--speed 7 on the pin file, packs it with ecppack and then checks the clock
placement and routes from the routed netlist (flow/io_check/check_routes.py).
The run and its fixes are in runs/io_check.rst.

=====================================  =================================================
Item                                   Result
=====================================  =================================================
I/O placement                          217 ports on their balls, no error, no warning
I/O cells                              84 IOLOGIC: 16 IDDRX2F with DELAYF, 30 IDDRX1F,
                                       38 ODDRX1F
PLLs                                   UL, UR, LL, LR at their BEL attributes
Edge clocks                            link_eclk[0] on bank 6 ECLK0, link_eclk[1] on
                                       bank 3 ECLK0, CLKDIVF on each side
Primary clocks                         12 of 16 (core, tx, sram, two sclk, six RXC,
                                       detector_clock)
Bitstream                              packs
=====================================  =================================================

Checks
------

tools/check_pins.py compares the pin file with this document, with the ports
of rtl/evb_top.sv and with the Trellis database (iodb.json). It fails on any
line of the pin file or of the two tables above that it cannot parse, and on
any of the following:

- a port of evb_top without a LOCATE and an IOBUF, or a constraint on a name
  that is not a port,
- a ball that is not in CABGA554 or that is used twice,
- a bank whose IO types need two VCCIO levels,
- an LVDS pin off the side banks, an LVDS input off an A or C ball, an LVDS
  output off an A ball, or a used complement ball,
- an RXC off a PCLKT ball, the reference clock off ULC_GPLL0T_IN or the
  detector clock off LLC_GPLL0T_IN, or a clock input without FREQUENCY,
- DRIVE on a pin that is not 3.3 V, SLEWRATE on an input, DIFFRESISTOR on a
  single-ended pin, or an LVDS input without DIFFRESISTOR=100,
- any difference between the pin file and the port or bank table.

tools/test_check_pins.sh applies each bad input in tests/cases/pins/ to a copy
of the pin file or of this document and requires the check to fail on it with
the expected message, and to pass on the real files.

Ports
-----

===================  ====  ==========  ====  ========  =========  =======  =============
Port                 Ball  Complement  Bank  IO type   Direction  Clock    Function
===================  ====  ==========  ====  ========  =========  =======  =============
reference_clock      C2    -           7     LVCMOS25  input      25 MHz   ULC_GPLL0T_IN
detector_clock       W2    W3          6     LVDS      input      75 MHz   LLC_GPLL0T_IN
link_in[0]           P4    P5          6     LVDS      input      -        -
link_in[1]           R4    T5          6     LVDS      input      -        -
link_in[2]           V4    U5          6     LVDS      input      -        -
link_in[3]           W4    V6          6     LVDS      input      -        -
link_in[4]           T3    U3          6     LVDS      input      -        -
link_in[5]           P2    P1          6     LVDS      input      -        -
link_in[6]           V1    U2          6     LVDS      input      -        -
link_in[7]           V3    W1          6     LVDS      input      -        -
link_in[8]           P23   P22         3     LVDS      input      -        -
link_in[9]           R23   T22         3     LVDS      input      -        -
link_in[10]          V23   U22         3     LVDS      input      -        -
link_in[11]          W23   V21         3     LVDS      input      -        -
link_in[12]          T24   U24         3     LVDS      input      -        -
link_in[13]          P25   P26         3     LVDS      input      -        -
link_in[14]          V26   U25         3     LVDS      input      -        -
link_in[15]          V24   W26         3     LVDS      input      -        -
trigger_throttle     L25   M26         3     LVDS      output     -        -
trigger_out_of_step  N26   N25         3     LVDS      output     -        -
rgmii_rxc[0]         H3    -           6     LVCMOS25  input      125 MHz  PCLKT6_1
rgmii_rxd[0]         J3    -           6     LVCMOS25  input      -        PCLKC6_1
rgmii_rxd[1]         K2    -           6     LVCMOS25  input      -        GR_PCLK6_0
rgmii_rxd[2]         J1    -           6     LVCMOS25  input      -        -
rgmii_rxd[3]         K3    -           6     LVCMOS25  input      -        GR_PCLK6_1
rgmii_rx_ctl[0]      L3    -           6     LVCMOS25  input      -        -
rgmii_txc[0]         N1    -           6     LVCMOS25  output     -        -
rgmii_txd[0]         N2    -           6     LVCMOS25  output     -        VREF1_6
rgmii_txd[1]         N3    -           6     LVCMOS25  output     -        -
rgmii_txd[2]         M3    -           6     LVCMOS25  output     -        -
rgmii_txd[3]         P6    -           6     LVCMOS25  output     -        -
rgmii_tx_ctl[0]      N4    -           6     LVCMOS25  output     -        -
rgmii_rxc[1]         H2    -           6     LVCMOS25  input      125 MHz  PCLKT6_0
rgmii_rxd[4]         H1    -           6     LVCMOS25  input      -        PCLKC6_0
rgmii_rxd[5]         L2    -           6     LVCMOS25  input      -        -
rgmii_rxd[6]         M1    -           6     LVCMOS25  input      -        -
rgmii_rxd[7]         K1    -           6     LVCMOS25  input      -        -
rgmii_rx_ctl[1]      L1    -           6     LVCMOS25  input      -        -
rgmii_txc[1]         R6    -           6     LVCMOS25  output     -        -
rgmii_txd[4]         T4    -           6     LVCMOS25  output     -        -
rgmii_txd[5]         U6    -           6     LVCMOS25  output     -        -
rgmii_txd[6]         U4    -           6     LVCMOS25  output     -        -
rgmii_txd[7]         W5    -           6     LVCMOS25  output     -        -
rgmii_tx_ctl[1]      W6    -           6     LVCMOS25  output     -        -
rgmii_rxc[2]         K4    -           7     LVCMOS25  input      125 MHz  PCLKT7_1
rgmii_rxd[8]         L4    -           7     LVCMOS25  input      -        PCLKC7_1
rgmii_rxd[9]         K5    -           7     LVCMOS25  input      -        GR_PCLK7_1
rgmii_rxd[10]        J4    -           7     LVCMOS25  input      -        -
rgmii_rxd[11]        M6    -           7     LVCMOS25  input      -        GR_PCLK7_0
rgmii_rx_ctl[2]      M4    -           7     LVCMOS25  input      -        -
rgmii_txc[2]         F5    -           7     LVCMOS25  output     -        -
rgmii_txd[8]         F4    -           7     LVCMOS25  output     -        -
rgmii_txd[9]         H5    -           7     LVCMOS25  output     -        VREF1_7
rgmii_txd[10]        H6    -           7     LVCMOS25  output     -        -
rgmii_txd[11]        F2    -           7     LVCMOS25  output     -        -
rgmii_tx_ctl[2]      F1    -           7     LVCMOS25  output     -        -
rgmii_rxc[3]         N6    -           7     LVCMOS25  input      125 MHz  PCLKT7_0
rgmii_rxd[12]        N5    -           7     LVCMOS25  input      -        PCLKC7_0
rgmii_rxd[13]        J6    -           7     LVCMOS25  input      -        -
rgmii_rxd[14]        K6    -           7     LVCMOS25  input      -        -
rgmii_rxd[15]        H4    -           7     LVCMOS25  input      -        -
rgmii_rx_ctl[3]      L5    -           7     LVCMOS25  input      -        -
rgmii_txc[3]         E4    -           7     LVCMOS25  output     -        -
rgmii_txd[12]        F3    -           7     LVCMOS25  output     -        -
rgmii_txd[13]        D2    -           7     LVCMOS25  output     -        -
rgmii_txd[14]        E1    -           7     LVCMOS25  output     -        -
rgmii_txd[15]        E3    -           7     LVCMOS25  output     -        -
rgmii_tx_ctl[3]      D1    -           7     LVCMOS25  output     -        -
rgmii_rxc[4]         H24   -           3     LVCMOS25  input      125 MHz  PCLKT3_1
rgmii_rxd[16]        J24   -           3     LVCMOS25  input      -        PCLKC3_1
rgmii_rxd[17]        K25   -           3     LVCMOS25  input      -        GR_PCLK3_0
rgmii_rxd[18]        J26   -           3     LVCMOS25  input      -        -
rgmii_rxd[19]        K24   -           3     LVCMOS25  input      -        GR_PCLK3_1
rgmii_rx_ctl[4]      L24   -           3     LVCMOS25  input      -        -
rgmii_txc[4]         P21   -           3     LVCMOS25  output     -        -
rgmii_txd[16]        N23   -           3     LVCMOS25  output     -        -
rgmii_txd[17]        R21   -           3     LVCMOS25  output     -        -
rgmii_txd[18]        T23   -           3     LVCMOS25  output     -        -
rgmii_txd[19]        U21   -           3     LVCMOS25  output     -        -
rgmii_tx_ctl[4]      U23   -           3     LVCMOS25  output     -        -
rgmii_rxc[5]         H25   -           3     LVCMOS25  input      125 MHz  PCLKT3_0
rgmii_rxd[20]        H26   -           3     LVCMOS25  input      -        PCLKC3_0
rgmii_rxd[21]        K26   -           3     LVCMOS25  input      -        -
rgmii_rxd[22]        L26   -           3     LVCMOS25  input      -        -
rgmii_rxd[23]        N24   -           3     LVCMOS25  input      -        -
rgmii_rx_ctl[5]      M24   -           3     LVCMOS25  input      -        -
rgmii_txc[5]         W22   -           3     LVCMOS25  output     -        -
rgmii_txd[20]        W21   -           3     LVCMOS25  output     -        -
rgmii_txd[21]        R24   -           3     LVCMOS25  output     -        -
rgmii_txd[22]        P24   -           3     LVCMOS25  output     -        -
rgmii_txd[23]        T25   -           3     LVCMOS25  output     -        -
rgmii_tx_ctl[5]      R26   -           3     LVCMOS25  output     -        -
mdc                  AE25  -           4     LVCMOS25  output     -        -
mdio                 AD25  -           4     LVCMOS25  inout      -        -
phy_reset_n          AE26  -           4     LVCMOS25  output     -        -
phy_interrupt_n      AD26  -           4     LVCMOS25  input      -        -
sram_a[0]            C25   -           2     LVCMOS25  output     -        URC_GPLL0T_IN
sram_a[1]            C26   -           2     LVCMOS25  output     -        URC_GPLL0C_IN
sram_a[2]            C23   -           2     LVCMOS25  output     -        -
sram_a[3]            C24   -           2     LVCMOS25  output     -        -
sram_a[4]            D23   -           2     LVCMOS25  output     -        -
sram_a[5]            D24   -           2     LVCMOS25  output     -        -
sram_a[6]            B26   -           2     LVCMOS25  output     -        -
sram_a[7]            B24   -           2     LVCMOS25  output     -        -
sram_a[8]            D25   -           2     LVCMOS25  output     -        -
sram_a[9]            E26   -           2     LVCMOS25  output     -        -
sram_a[10]           E24   -           2     LVCMOS25  output     -        -
sram_a[11]           D26   -           2     LVCMOS25  output     -        -
sram_a[12]           F25   -           2     LVCMOS25  output     -        -
sram_a[13]           F26   -           2     LVCMOS25  output     -        -
sram_a[14]           E23   -           2     LVCMOS25  output     -        -
sram_a[15]           F24   -           2     LVCMOS25  output     -        -
sram_a[16]           F22   -           2     LVCMOS25  output     -        -
sram_a[17]           F23   -           2     LVCMOS25  output     -        -
sram_a[18]           H22   -           2     LVCMOS25  output     -        VREF1_2
sram_a[19]           H21   -           2     LVCMOS25  output     -        -
sram_a[20]           J21   -           2     LVCMOS25  output     -        -
sram_ce_n            K21   -           2     LVCMOS25  output     -        -
sram_we_n            H23   -           2     LVCMOS25  output     -        -
sram_adv_ld          L22   -           2     LVCMOS25  output     -        -
sram_oe_n            K22   -           2     LVCMOS25  output     -        GR_PCLK2_1
sram_cen_n           J23   -           2     LVCMOS25  output     -        -
sram_clk[0]          N21   -           2     LVCMOS25  output     -        PCLKT2_0
sram_clk[1]          N22   -           2     LVCMOS25  output     -        PCLKC2_0
sram_bw_n[0]         M21   -           2     LVCMOS25  output     -        GR_PCLK2_0
sram_bw_n[1]         M23   -           2     LVCMOS25  output     -        -
sram_bw_n[2]         K23   -           2     LVCMOS25  output     -        PCLKT2_1
sram_bw_n[3]         L23   -           2     LVCMOS25  output     -        PCLKC2_1
sram_bw_n[4]         D4    -           7     LVCMOS25  output     -        -
sram_bw_n[5]         D3    -           7     LVCMOS25  output     -        -
sram_bw_n[6]         B1    -           7     LVCMOS25  output     -        -
sram_bw_n[7]         B3    -           7     LVCMOS25  output     -        -
sram_dq[0]           A2    -           0     LVCMOS25  inout      -        ULC_GPLL1T_IN
sram_dq[1]           A3    -           0     LVCMOS25  inout      -        ULC_GPLL1C_IN
sram_dq[2]           B4    -           0     LVCMOS25  inout      -        -
sram_dq[3]           A4    -           0     LVCMOS25  inout      -        -
sram_dq[4]           D5    -           0     LVCMOS25  inout      -        -
sram_dq[5]           C5    -           0     LVCMOS25  inout      -        -
sram_dq[6]           E6    -           0     LVCMOS25  inout      -        -
sram_dq[7]           D6    -           0     LVCMOS25  inout      -        -
sram_dq[8]           C6    -           0     LVCMOS25  inout      -        -
sram_dq[9]           B6    -           0     LVCMOS25  inout      -        -
sram_dq[10]          A5    -           0     LVCMOS25  inout      -        -
sram_dq[11]          A6    -           0     LVCMOS25  inout      -        -
sram_dq[12]          A8    -           0     LVCMOS25  inout      -        -
sram_dq[13]          A9    -           0     LVCMOS25  inout      -        -
sram_dq[14]          B8    -           0     LVCMOS25  inout      -        -
sram_dq[15]          C8    -           0     LVCMOS25  inout      -        -
sram_dq[16]          E8    -           0     LVCMOS25  inout      -        -
sram_dq[17]          D8    -           0     LVCMOS25  inout      -        -
sram_dq[18]          D9    -           0     LVCMOS25  inout      -        -
sram_dq[19]          C9    -           0     LVCMOS25  inout      -        -
sram_dq[20]          E10   -           0     LVCMOS25  inout      -        -
sram_dq[21]          D10   -           0     LVCMOS25  inout      -        -
sram_dq[22]          C10   -           0     LVCMOS25  inout      -        -
sram_dq[23]          B10   -           0     LVCMOS25  inout      -        -
sram_dq[24]          A10   -           0     LVCMOS25  inout      -        -
sram_dq[25]          A11   -           0     LVCMOS25  inout      -        -
sram_dq[26]          C11   -           0     LVCMOS25  inout      -        GR_PCLK0_1
sram_dq[27]          B11   -           0     LVCMOS25  inout      -        GR_PCLK0_0
sram_dq[28]          E11   -           0     LVCMOS25  inout      -        PCLKT0_1
sram_dq[29]          D11   -           0     LVCMOS25  inout      -        PCLKC0_1
sram_dq[30]          A12   -           0     LVCMOS25  inout      -        PCLKT0_0
sram_dq[31]          A13   -           0     LVCMOS25  inout      -        PCLKC0_0
sram_dq[32]          E13   -           1     LVCMOS25  inout      -        PCLKT1_1
sram_dq[33]          E14   -           1     LVCMOS25  inout      -        PCLKC1_1
sram_dq[34]          D13   -           1     LVCMOS25  inout      -        PCLKT1_0
sram_dq[35]          D14   -           1     LVCMOS25  inout      -        PCLKC1_0
sram_dq[36]          C13   -           1     LVCMOS25  inout      -        GR_PCLK1_0
sram_dq[37]          C14   -           1     LVCMOS25  inout      -        GR_PCLK1_1
sram_dq[38]          B13   -           1     LVCMOS25  inout      -        -
sram_dq[39]          B14   -           1     LVCMOS25  inout      -        -
sram_dq[40]          A14   -           1     LVCMOS25  inout      -        -
sram_dq[41]          A15   -           1     LVCMOS25  inout      -        -
sram_dq[42]          D16   -           1     LVCMOS25  inout      -        -
sram_dq[43]          E16   -           1     LVCMOS25  inout      -        -
sram_dq[44]          B16   -           1     LVCMOS25  inout      -        -
sram_dq[45]          C16   -           1     LVCMOS25  inout      -        -
sram_dq[46]          A16   -           1     LVCMOS25  inout      -        -
sram_dq[47]          A17   -           1     LVCMOS25  inout      -        -
sram_dq[48]          B17   -           1     LVCMOS25  inout      -        -
sram_dq[49]          C17   -           1     LVCMOS25  inout      -        -
sram_dq[50]          D17   -           1     LVCMOS25  inout      -        -
sram_dq[51]          E17   -           1     LVCMOS25  inout      -        -
sram_dq[52]          C18   -           1     LVCMOS25  inout      -        -
sram_dq[53]          D18   -           1     LVCMOS25  inout      -        -
sram_dq[54]          E19   -           1     LVCMOS25  inout      -        -
sram_dq[55]          D19   -           1     LVCMOS25  inout      -        -
sram_dq[56]          C19   -           1     LVCMOS25  inout      -        -
sram_dq[57]          B19   -           1     LVCMOS25  inout      -        -
sram_dq[58]          A18   -           1     LVCMOS25  inout      -        -
sram_dq[59]          A19   -           1     LVCMOS25  inout      -        -
sram_dq[60]          A21   -           1     LVCMOS25  inout      -        -
sram_dq[61]          A22   -           1     LVCMOS25  inout      -        -
sram_dq[62]          B21   -           1     LVCMOS25  inout      -        -
sram_dq[63]          C21   -           1     LVCMOS25  inout      -        -
sram_dq[64]          D21   -           1     LVCMOS25  inout      -        -
sram_dq[65]          E21   -           1     LVCMOS25  inout      -        -
sram_dq[66]          C22   -           1     LVCMOS25  inout      -        -
sram_dq[67]          D22   -           1     LVCMOS25  inout      -        -
sram_dq[68]          A23   -           1     LVCMOS25  inout      -        -
sram_dq[69]          B23   -           1     LVCMOS25  inout      -        -
sram_dq[70]          A24   -           1     LVCMOS25  inout      -        URC_GPLL1T_IN
sram_dq[71]          A25   -           1     LVCMOS25  inout      -        URC_GPLL1C_IN
qspi_sck             AA22  -           4     LVCMOS25  input      -        -
qspi_cs_n            AA23  -           4     LVCMOS25  input      -        -
qspi_io[0]           AB24  -           4     LVCMOS25  inout      -        -
qspi_io[1]           AA24  -           4     LVCMOS25  inout      -        -
qspi_io[2]           AB25  -           4     LVCMOS25  inout      -        -
qspi_io[3]           AA25  -           4     LVCMOS25  inout      -        -
host_interrupt_n     AC26  -           4     LVCMOS25  output     -        -
board_reset_n        AF25  -           4     LVCMOS25  input      -        -
led[0]               AB26  -           4     LVCMOS25  output     -        -
led[1]               AA26  -           4     LVCMOS25  output     -        -
test_point[0]        U26   -           3     LVCMOS25  output     -        -
test_point[1]        T26   -           3     LVCMOS25  output     -        -
test_point[2]        W25   -           3     LVCMOS25  output     -        LRC_GPLL0T_IN
===================  ====  ==========  ====  ========  =========  =======  =============
