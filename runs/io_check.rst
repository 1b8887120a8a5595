Pin legality run
================

flow/io_check/run.sh builds io_check_top, which has the ports of evb_top, the
real clock_reset and the real I/O cells on every pin, with yosys (read_slang,
synth_ecp5 -nowidelut), places and routes it with nextpnr-ecp5 0.11.1 (--85k
--package CABGA554 --speed 7 --seed 1) on constraints/evb_top.lpf, packs it
with ecppack and then runs flow/io_check/check_routes.py on the routed
netlist. The logic behind the pins is trivial, so its timing figures say
nothing about the real design.

Final result
------------

=================================  ===================================================
Item                               Result
=================================  ===================================================
nextpnr                            "Program finished normally", 0 warnings, 0 errors
I/O                                217 TRELLIS_IO, 84 IOLOGIC of 224
PLLs                               4 of 4, each at its BEL attribute
Edge clocks                        ECLKSYNC0_BK6 and ECLKSYNC0_BK3, CLKDIV0 per side
Primary clocks (DCCA)              12 of 56 DCCA sites, 12 of 16 global networks
Routed Fmax, sram_capture_clk      153.07 MHz at 133.33 MHz
Routed Fmax, core_clk              122.14 MHz at 75 MHz
ecppack                            bitstream written
check_routes.py                    "clock placement and routes as planned"
=================================  ===================================================

Some lines from the nextpnr log::

    Info: Promoted 'link_eclk[0]' to bank 6 ECLK0.
    Info: Promoted 'link_eclk[1]' to bank 3 ECLK0.
    Info:     Derived frequency constraint of 150.0 MHz for net link_eclk[0]
    Info:     Derived frequency constraint of 75.0 MHz for net link_sclk[0]
    Info:     promoting clock net detector_clock$TRELLIS_IO_IN to global network

and from check_routes.py::

    clocks.pll_upper_left: dedicated input from reference_clock$tr_io, 6 wires
    clocks.pll_upper_right: general input from reference_clock$tr_io, 33 wires
    clocks.pll_lower_left: primary input from $gbuf$detector_clock$TRELLIS_IO_IN, 7 wires
    clocks.pll_lower_right: primary input from $gbuf$detector_clock$TRELLIS_IO_IN, 7 wires
    rgmii_rxc[0]: PCLK entry X0/Y0/G_JPCLKT61

nextpnr derives every PLL, edge clock and divider frequency from the three
FREQUENCY PORT lines and the six on the RXC pins, so the pin file needs no
FREQUENCY NET line.

What failed and how it was fixed
--------------------------------

*PLLs swapped.* In the first run the PLLs carried no placement, and the placer
put pll_upper_right on EHXPLL_UL and pll_upper_left on EHXPLL_UR, since both
take the reference. Each PLL now has a BEL attribute.

*BEL from a generate loop.* The two link PLLs were first one instance in a
generate loop with the BEL picked by a conditional. read_slang turned the
untyped localparam into a bit string, and nextpnr stopped with "Assertion
failure: is_string (property.h:84)". With a string-typed localparam Icarus
refused the cast. The two link PLLs are now written out, each with a literal
BEL.

*DRIVE ignored.* With DRIVE=8 on the LVCMOS25 outputs nextpnr warned "Trellis
limitation: DRIVE can only be set on 3V3 IO pins." The pin file now sets only
SLEWRATE, and check_pins.py refuses DRIVE on a pin that is not 3.3 V.

*Explicit clock buffers left unrouted.* The reference reaches PLL_UR over 33
wires of general routing, and the detector clock reaches both link PLLs over a
primary clock, not PLL_LL's dedicated pin path as planned. To get the planned
routes we put a DCCA on each input for the far PLL. nextpnr then fed PLL_UL and
PLL_LL over their dedicated pin paths, but it left the two DCCA output nets
with an empty ROUTING attribute and gave no warning, so PLL_UR, PLL_LR and the
detector clock monitor would have had no input in the bitstream.
check_routes.py reported "CLKI route not found" for both PLLs. The DCCAs were
removed, and the routes that nextpnr makes on its own are kept and recorded in
the pin and bank plan.

=================================  =====================  =====================
PLL input                          with DCCAs             final
=================================  =====================  =====================
PLL_UL                             dedicated pin path     dedicated pin path
PLL_UR                             unrouted               general routing
PLL_LL                             dedicated pin path     primary clock
PLL_LR                             unrouted               primary clock
=================================  =====================  =====================

Checks that nextpnr does not make
---------------------------------

The placed netlist was run again with edited pin files to see which mistakes
nextpnr catches.

=========================================  =================================================
Edit                                       nextpnr
=========================================  =================================================
two ports on one ball                      error, "cannot be bound to bel ... already bound"
LVDS input on a B ball (link_in[0] on P5)  error in routing, "No wire found for port SLIP"
single-ended port on M26, the complement   accepted
of trigger_throttle
true LVDS output on a C ball (W25)         accepted
=========================================  =================================================

The last two would give a wrong board, so tools/check_pins.py checks them,
with every other rule of the pin and bank plan.

Not checked
-----------

The run does not check I/O timing, which is in the I/O timing budget, nor the
jitter that general routing adds to the PLL inputs. It says nothing about the
rest of the design, whose own I/O cells (in link_rx, gige_mac and store_ctrl)
are placed in the full runs.
