SRAM port: fetch path, pin resets and read capture
==================================================

Three store items were left open at release 1.0 (RTL of 5733af1): the store's
SRAM clock missed its out-of-context target, an SRAM-side reset changed the
SRAM pins without waiting for the SRAM clock, and the read capture delay was
not centred in its window. All three are changed in rtl/store_ctrl.sv,
rtl/sram_phy.sv and, for the first, rtl/common/async_fifo.sv.

Write FIFO fetch
----------------

On seed 1 the store's SRAM clock reached 175.5 MHz against 177 MHz, on the
write FIFO's read side::

    Source write_fifo.read_valid_next_TRELLIS_FF_DI.Q
    routing  1.87  2.33 Net write_fifo.read_valid_next_TRELLIS_FF_DI_Q[3] (51,45) -> (72,42)
    Source write_fifo.fetch_LUT4_Z.F
    routing  1.62  4.16 Net write_fifo.fetch (72,42) -> (52,40)
    ...
    1.29 ns logic, 4.41 ns routing

The fetch, which enables all 165 bits of the FIFO's memory latch, was decided
from read_valid and the pop (``available && (!fetched || move)``), so it was
placed between the latch and the sequencer and the path crossed that distance
twice. The sequencer takes a write beat at most every second cycle, so the
latch does not need to refill in the cycle that it empties. async_fifo has a new
parameter, ALTERNATE_READS, set for the write FIFO only, with which the fetch is
``available && !fetched``, one LUT of two registers. The FIFO still gives every
word in order to a reader that pops in consecutive cycles, only more slowly.
The store unit testbench now checks that no two write beats are taken in
consecutive SRAM cycles.

Each figure is ``flow/ooc.sh`` run as ``flow/ooc_all.sh`` runs the store
(OOC_PARAMETERS="-G IO_CELLS=0", OOC_PREPARE="tribuf -formal;", clk at 100
MHz, sram_clk at 177 MHz), on the RTL of 5733af1 and on the final RTL of this
work (all three items), seeds 1 to 5 (SEED).

====== ================= ================= ================= =================
Seed   clk before (MHz)  sram_clk before   clk after         sram_clk after
====== ================= ================= ================= =================
1      137.8             **175.5, failed** 139.2             203.5
2      143.5             214.5             142.7             206.6
3      117.0             203.3             139.0             224.0
4      141.8             179.2             144.3             195.8
5      151.1             210.7             142.3             221.1
====== ================= ================= ================= =================

The worst SRAM path after the change is still the write FIFO's fetch into its
available flag (seed 4, 5.11 ns with 3.81 ns of wire), now with one LUT before
the fetch net, and it has 10.6% of margin at worst. The fetch alone (before the
reset change) gave 191.3, 222.2 and 194.4 MHz on seeds 1 to 3. The store now
has 2,296 LUT cells and 3,274 flip-flops, against 2,314 and 3,285 before.

Pin resets
----------

The 14 pin groups had their own reset_sync, set asynchronously from
sram_reset_cause, and asserted their I/O registers' set and clear at once.
Now the store's two SRAM-side copies of sram_reset are plain registers
(reset_pipe), so the sequencer, the FIFOs' SRAM sides and everything that feeds
the pins leave their state on an SRAM clock edge, and each pin group takes the
sequencer's reset through two registers of its own, two edges later, when its
I/O registers already hold their reset values. sram_oe_n goes high from a
register of its own. The design is described in the clock and reset plan,
section Resets, and so is what the SRAM sees on a loss of PLL_UR lock.

tb/unit/sram_pins (tb_sram_pins.sv) runs clock_reset with its PLL models and the
store with its I/O cell models under traffic. It starts a host SRAM reset twice
at each of the nine phases that a core edge can have against the SRAM clock,
and then forces PLL_UR's lock output low with the clock running at 18 phases,
0.42 ns apart. pin_timing.sv delays our pins by the top-level SRAM model's
board delays and checks setup and hold of every change. We ran the same bench
on the first release's RTL (taken with ``git show 5733af1:rtl/...`` into the
build folder, ``SRAM_PINS_RTL``) and on ours::

    UNIT_BUILD=... bash tb/unit/sram_pins/run.sh
    SRAM_PINS_RTL=.../rtl_5733af1 UNIT_BUILD=... bash tb/unit/sram_pins/run.sh

Setup and hold slack at the SRAM in ns, worst of the two resets of each phase.
A phase is the time from the last SRAM clock edge at the FPGA to the rise of
the cause, in ninths of the 7.5 ns period.

======================== ================== ==================
Host SRAM reset phase    5733af1            this work
======================== ================== ==================
0 (0.00 ns)              2.00, 3.50         2.00, 3.50
1 (0.83 ns)              1.17, 3.50         2.00, 3.50
2 (1.67 ns)              0.33, 3.50         2.00, 3.50
3 (2.50 ns)              **-0.50**, 3.50    2.00, 3.50
4 (3.33 ns)              **-1.33**, 3.50    2.00, 3.50
5 (4.17 ns)              2.00, 0.17         2.00, 3.50
6 (5.00 ns)              2.00, 1.00         2.00, 3.50
7 (5.83 ns)              2.00, 1.83         2.00, 3.50
8 (6.67 ns)              2.00, 2.67         2.00, 3.50
======================== ================== ==================

Phase 4 is the violation of known issue 24 (the change reaches the SRAM 0.167 ns
before its edge, 1.33 ns inside its 1.5 ns setup time). With the clock running
through a loss of lock, 5733af1 fails at 5 of 18 phases (setup -0.13, -0.55,
-0.97 and -1.38 ns at 2.13 to 3.38 ns, hold -0.20 ns at 3.80 ns), and this work
has 2.00 ns and 3.50 ns at all 18. The whole run has 29,510 pin changes, with
the same worst figures as normal traffic::

    host SRAM reset: 9 of 9 phases, worst setup 2.000 ns, worst hold 3.500 ns
    loss of lock: 18 of 18 phases, worst setup 2.000 ns, worst hold 3.500 ns
    pins in their reset state by SRAM clock edge 4 after the cause at the latest
    written 1043, lost 85, reads 1058, failed 284
    1121 passed, 0 failed

On 5733af1 the same bench ends with ``1112 passed, 9 failed``, all nine on
pin timing. Every acknowledged packet read in the run came back intact on both.
Before the pin timing model worked, it merged two changes less than its delay
apart, because Verilator reads the right side of a delayed nonblocking
assignment when it lands. Each group of pins now has a queue of its own. The
SRAM models of the top-level and store unit testbenches still use such
assignments, which is harmless while the pins change once per cycle, but they
would not show a change that follows another within 3.4 ns.

Read capture
------------

The I/O timing budget gives a capture window of 9 to 77 DELAYG steps (slow
setup 2.527 - 0.0325 n, fast hold -0.142 + 0.0175 n), centred at 53, where 0.80
ns of setup and 0.79 ns of hold are left. CAPTURE_DELAY is 53 in store_ctrl and
sram_phy. tb/unit/sram_pins/tb_sram_capture.sv checks setup and hold at the 72
IREG inputs at each corner, as the budget describes. run.sh runs the design's
value at both corners, and CAPTURE_STEPS="8 9 77 78" adds those counts::

    CAPTURE_STEPS="8 9 77 78" UNIT_BUILD=... bash tb/unit/sram_pins/run.sh

=========== ========================== ========================== =============
Steps       Slow corner, setup / hold  Fast corner, setup / hold  Result
=========== ========================== ========================== =============
40 (before) 1.227 / 2.227              2.920 / 0.559              passes
53          0.804 / 2.649              2.692 / 0.786              passes
8           2.267 / 1.187              3.480 / **-0.001**         fails on hold
9           2.234 / 1.219              3.462 / 0.016              passes
77          0.024 / 3.429              2.272 / 1.206              passes
78          **-0.008** / 3.462         2.255 / 1.224              fails on setup
=========== ========================== ========================== =============

Each run captures 4,096 words. The 40-step run was made before CAPTURE_DELAY
was changed. At 8 and 78 steps the window check is the only failure, since the
simulation reads through 25 ps steps and every word still reads back right::

    read capture, fast corner, 8 delay steps of 17.5 ps: 4096 captures, worst setup slack 3.480 ns, worst hold slack -0.001 ns
    FAIL 70210000 read capture: 4092 hold violations at the input registers

The check cannot fail at 40, because 40 lies inside the corrected window.

Other runs
----------

All on the final RTL:

=================================================== =====================================
Run                                                 Result
=================================================== =====================================
``tb/run_units.sh store_ctrl clock_reset sram_pins`` all pass: store_ctrl 290,703 checks
                                                    with each capture setting, sram_pins
                                                    1,121, 5 and 5 (about 40 s alone)
``tb/top/run.sh sram_reset smoke first_cycle        sram_reset 1,073, smoke 366,
resets`` (Verilator, four jobs, 6.2 minutes)        first_cycle 2,611 and resets 1,163
                                                    checks, 0 failed
``make lint``                                       passes
=================================================== =====================================

The new check of the store unit testbench was seen failing on a copy of
sram_phy whose plan_write allowed a write to follow a write
(``plan != READ`` in place of ``plan == IDLE``)::

    FAIL 455000 write beats taken in consecutive sram cycles

That copy also failed many other checks and timed out.

Not run or not checked
----------------------

* No place and route of the complete design, so the routed crossing check
  (``make crossings``) was not run. Its counts for rows 16 and 18 included the
  14 pin-group synchronizers that were set from sram_reset_cause, which are
  gone, so the table needs a routed run. The store's full-device SRAM clock
  (161.16 MHz at worst at release 1.0) was not rerun.
* The corners of the capture check are emulated. The SRAM model is the store
  unit testbench's, with the budget's figures, and every figure that the check
  rests on is the budget's, the assumed ones included.
* The pin test uses the board delays of the top-level SRAM model (3.15 and 3.40
  ns, 1.5 ns setup, 0.5 ns hold), not the budget's corners. A clock that runs
  out of its specification during a loss of lock is not modelled, because the
  PLL model stops its outputs.
* The sync_bit that carries the core reset to the SRAM side (abort) and the
  flush of the FIFOs' SRAM sides on a core reset still assert asynchronously.
  The sequencer can then take an incoherent decision in the cycle they arrive,
  which could put a wrong address on the pins during a core reset. The store
  contents are no longer referenced after a core reset, so this was left.
* Icarus, gate level and coverage were not run.
