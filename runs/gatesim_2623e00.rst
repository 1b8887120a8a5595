Gate-level smoke test at 2623e00
================================

The smoke test passes on the synthesized netlist. We ran it on the netlist
of ``make synth`` at 2623e00, whose RTL is that of 8423e85 (Yosys 0.69,
48,073 LUT4, 4,486 CCU2C, 46,157 TRELLIS_FF, 745 TRELLIS_DPR16X4, 196
DP16KD). flow/gatesim.ys wrote it as Verilog (1.34 million lines), and
Verilator 5.046 built it with Yosys's ECP5 cell models and sim/ecp5/, on two
cores beside nine placement runs::

    make synth
    yosys -q -s flow/gatesim.ys
    TB_JOBS=1 TB_BUILD_JOBS=2 TB_TIME_LIMIT=14400 bash tb/top/run.sh --gate-level smoke
    TB_JOBS=1 TB_BUILD_JOBS=1 TB_TIME_LIMIT=14400 bash tools/gatesim_bad_lut.sh

``make gatesim`` runs the last three commands.

======================  =======  =======  =========  ====================  ======
Run                     build    run      simulated  checks                result
======================  =======  =======  =========  ====================  ======
RTL smoke, same bench   5 min    49 s     269 us     312 passed, 0 failed  pass
netlist, first model    44 min   6 min    751.9 us   360 passed, 3 failed  FAIL
netlist, fixed model    46 min   279 s    654.5 us   363 passed, 0 failed  pass
one LUT inverted        58 min   376 s    938.3 us   331 passed, 9 failed  caught
======================  =======  =======  =========  ====================  ======

The RTL build and the build with the inverted LUT had one job, the other two
had two.

The netlist keeps the shipped eye search of 256 cycles a tap, against 32 in
the RTL bench, so the links align later and the run is longer in simulated
time. We take the 51 extra passes to be the LINK_ALIGNED polls, one every
5 us, that the longer search needs. Verilation takes about 9 minutes and
the C++ compile the rest, most of it in one of the two groups of generated
code (about 230 MB of C++ in all). The run itself is fast, at 2.35 us of
simulated time a second against 5.47 for the RTL.

The inverted LUT is the one that drives bit 0 of port 0's transmit byte
(``\g_port[0].mac.transmitter.out_byte_LUT4_Z_5``, INIT 16'h30ff made
16'hcf00). The port 0 PHY model rejected the first frame on that port, the
two frames for destinations 0 and 6 never arrived and its ARP reply was not
seen, while the other five ports delivered every frame::

    483562000000 FAIL port 0 preamble or SFD
    483562000000 FAIL port 0 FCS
    754692000000 FAIL 2 of 11 frames not delivered
    837612000000 FAIL port 0 ARP counter 1, replies seen 0

This run also showed the link delay taps in the failure dump (40 to 94),
which were read from 0x0030, inside the port registers, until the bench was
corrected to REG_DELAY_TAP_BASE. It was built with one job beside the
compile of the good netlist.

First failure and fix
---------------------

The first run failed three checks and passed every frame, store and counter
check::

    64440000000 FAIL MTU reads back 0
    66080000000 FAIL FIRST_ESN reads back 00000000
    482316000000 FAIL partial write left MTU at 0

The read-back copies of the host registers are kept in one 512 x 32 table
(``table_memory`` in host_regs), a single-port RAM that Yosys maps to one
DP16KD in its 36-bit form. Port A writes with WEA held high and the four
byte enables on ADA[3:0] as its write enable, and port B reads the same
address. Our DP16KD model took any port B read of the word at port A's
address with CEA and WEA high as a collision and returned X, without looking
at the byte enables, so every read of that table came out X (zero in
Verilator). The design and the netlist were right, and the model was wrong.
The model now makes only the bytes that are written at that edge X (d8d96e7),
and the block_ram unit test still sees every collided read as X (8 of 8).

Before that, the model had to accept what Yosys's block RAM mapping writes:
the CLKAMUX, CLKBMUX and INITVAL parameters, asynchronous output reset and
the read-before-write mode (0f4e8c7). Every INITVAL in this netlist is zero,
and the model stops on any other value.

Checks not run
--------------

Yosys keeps the names of the testbench probes in the flattened netlist,
except the store write handshake and the MAC handshakes. ``EVB_GATE_LEVEL``
therefore turns off two checks, and the log lists them::

    NOT RUN: store writes while the sram side is in reset (store handshake not in the netlist)
    NOT RUN: MAC words while a port is in tx reset (MAC handshakes not in the netlist)

Smoke has no domain reset after power-up, so on the RTL these two checks only
cover the power-up reset. The throttle check, the store overwrite check with
the design's tail ESN, the store image, the counters and the comparison of
every frame with the model all ran.

Not covered
-----------

The run is a zero-delay, two-state simulation. Yosys's cell models have
specify blocks, which Verilator ignores, so no path delay or setup and hold
inside the FPGA is checked, and a collided block RAM read gives Verilator's
value for X rather than an unknown. Only smoke was run, on one seed. The
other 18 top-level tests, the random-start build and a four-state Icarus run
were not tried on the netlist; sram_reset and first_cycle cannot pass there,
because they wait on the store and MAC handshakes. The 72 SRAM data buffers
are simulated as BB, the cell that synthesis mapped to TRELLIS_IO, because
Verilator cannot build Yosys's TRELLIS_IO model.
