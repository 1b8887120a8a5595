Line coverage at c3fb809
========================

``make coverage`` builds the top-level testbench with Verilator 5.046
(``--coverage-line --coverage-toggle``, with tb/ and sim/ left out by
tb/coverage/rtl_only.vlt) and runs its 19 tests. It then runs the 14 unit
testbenches that build in Verilator, with their reset-copy and spec variants,
merges the 44 counts files with ``verilator_coverage --write`` and hands the
result to tools/coverage_check.py. We ran it on the tree of c3fb809 with
``TB_JOBS=2 TB_BUILD_JOBS=2 taskset -c 13,14 make coverage`` beside placement
runs, and it took 30 minutes. Every top-level test and every unit passed.

A line of rtl/ counts when a line or branch point of Verilator spans it, and
it is covered when any point over it has a nonzero count in any bench. The
points of a module are shared by its instances, so a line reached by one of
the 16 link receivers is covered. Continuous assignments get no points, so
link_rx.sv, link_logic.sv and the three packages are not in the figure. The
DP16KD tiling of block_ram.sv is simulated only by the block_ram unit in
Icarus, which gives no coverage, and the Icarus four-state runs and the
full-rate runs are not counted either.

Result
------

The check passes with 97.5% of the lines, 5,097 of 5,230. The top-level tests
alone cover 95.0% (4,966 of 5,227). Toggle coverage, counted per signal bit and
direction across all benches, is 81.3% (78,537 of 96,602) and has no target.

::

    total                       5230     5097    97.5
    toggle points: 78537 of 96602 toggled (81.3%)
    PASS line coverage 97.5% (5097 of 5230), at least 90%

=========================  =====  =======  ======
File                       Lines  Covered       %
=========================  =====  =======  ======
clock_reset.sv                87       87   100.0
common/async_fifo.sv          68       68   100.0
common/block_ram.sv            7        7   100.0
common/reset_copy.sv           4        4   100.0
common/reset_pipe.sv           2        2   100.0
common/reset_sync.sv           4        4   100.0
common/skid_buffer.sv         15       15   100.0
common/sync_bit.sv             4        4   100.0
control_intake.sv            153      152    99.3
credit_engine.sv             163      163   100.0
dec8b10b.sv                   94       53    56.4
egress_drain.sv               67       67   100.0
evb_top.sv                    37       37   100.0
event_merger.sv              388      383    98.7
fresh_segmenter.sv           305      303    99.3
gige_mac.sv                   43       43   100.0
host_regs.sv                 410      384    93.7
index_pulse_fifo.sv           52       52   100.0
link_event_sync.sv            25       25   100.0
link_eye.sv                  105       99    94.3
link_fifo.sv                  83       83   100.0
link_gearbox.sv               32       32   100.0
link_parser.sv                84       84   100.0
mac_frame_fifo.sv             61       61   100.0
mac_pulse_sync.sv              6        6   100.0
mac_receive.sv               295      290    98.3
mac_transmit.sv              122      121    99.2
mdio_master.sv                44       42    95.5
merger_lane.sv               105      105   100.0
notice_builder.sv            192      191    99.5
packet_index.sv              447      434    97.1
port_scheduler.sv            135      135   100.0
qspi_slave.sv                 76       76   100.0
resend_credit.sv             882      857    97.2
resend_framer.sv             276      276   100.0
resend_offset.sv              10       10   100.0
scheduler_port.sv            100       95    95.0
secded.sv                     13       13   100.0
segmenter_checksum.sv         41       41   100.0
sram_phy.sv                  107      107   100.0
store_ctrl.sv                 86       86   100.0
Total                       5230     5097    97.5
=========================  =====  =======  ======

The only file below 90% is dec8b10b.sv. Its 41 missed lines are the case items
of ``decode6`` and ``decode4``, and each of them is a ``return``. Verilator
5.046 places the counter of a case item after its statement, so an item that
returns is never counted, although every link test decodes through these
tables. tools/test_coverage_check.sh shows this on a three-item function
(tests/cases/coverage/returns.sv). The same effect hides 20 lines of
``field_value`` and ``reset_value`` in host_regs.sv, which the register tests
read and write. We count all 61 as missed rather than exclude them.

Uncovered lines
---------------

The 133 missed lines fall into five groups. 91 of them cannot be reached or
cannot be counted, and 42 are behaviour that no test reaches.

=====================================  =====  ==============================================
Group                                  Lines  Where
=====================================  =====  ==============================================
``return`` case items (not counted)       61  dec8b10b.sv 20-52, 59-66; host_regs.sv 128-129,
                                              135, 137, 139-142, 148-159
Functions run at elaboration only         16  packet_index.sv 84-91, 94-98 (region_words and
                                              largest_region for MAX_REGION_WORDS);
                                              host_regs.sv 563-564, 566 (fast_counter in a
                                              generate condition)
State machine defaults                    12  control_intake.sv 287, event_merger.sv 555,
                                              fresh_segmenter.sv 395, 697, host_regs.sv 800,
                                              link_eye.sv 182, mac_receive.sv 361,
                                              mac_transmit.sv 247, notice_builder.sv 406,
                                              resend_credit.sv 1359, 1723, 1893
Redundant end-of-frame guard               2  mdio_master.sv 78-79
Behaviour no test reaches                 42  listed below
=====================================  =====  ==============================================

Every state register with a missed default is assigned named states only and
is set by its reset. Five of them (fresh_segmenter's writer, host_regs's read,
mac_receive, notice_builder and the completion machine of resend_credit) name
every encoding, so their default cannot be reached at all. The other seven
reach it only from an encoding that no assignment makes, as after an upset.
In mdio_master the falling edge of the last bit clears ``busy`` before the next
low phase starts, so the ``bit_index == FRAME_BITS`` branch of the bit driver
is never taken.

The 42 lines that a test could reach but none does:

========================================  =====  ==================================================
Lines                                     Count  What is not exercised
========================================  =====  ==================================================
event_merger.sv 795-798                       4  an event enters the read queue in the cycle the
                                                 oldest one leaves it
host_regs.sv 527-528                          2  a register or table write during the few cycles
                                                 of an entry reread. A QSPI write takes 48 core
                                                 cycles at 12.5 MHz, so we think the port cannot
                                                 make it, but this is not proved
link_eye.sv 131-132, 157, 160-161             5  a failed eye search (an eye narrower than
                                                 MIN_EYE_TAPS, no comma in the confirm time, an
                                                 error in the confirm window)
mac_receive.sv 320, 347-348, 352              4  malformed preambles (a first byte other than
                                                 0x55, the line ending or erring in the
                                                 preamble, a byte other than 0x55 or 0xD5)
resend_credit.sv 889                          1  a gap report range refused because the resend
                                                 queue is full
resend_credit.sv 1315-1316, 1335-1336         4  a queued range whose destination was disabled,
                                                 or whose packets were released or forgotten,
                                                 by the time it is issued
resend_credit.sv 1355-1357                    3  a range that ends with no resend read of its
                                                 destination still in flight
resend_credit.sv 1641-1644                    4  a deferred fetch that finds its event released
                                                 or unknown
resend_credit.sv 1673-1675                    3  the status walk finding no chain to start from
resend_credit.sv 1689-1691                    3  the walk reaching an accepted event with
                                                 nothing sent
resend_credit.sv 1693-1695                    3  the walk reaching the newest event
resend_credit.sv 1709                         1  a broken chain link (after 65,536 events)
scheduler_port.sv 237-241                     5  a transmit reset that finds the last beat of a
                                                 frame in the output word
========================================  =====  ==================================================

No coverage pragma was added. The lines that cannot be reached stay in the
figure as missed.

Tests added
-----------

The first run, at f75504d, found that no bench wrote REALIGN_TIMEOUT,
STALL_STORE or STALL_INDEX, wrote word 3 of a PORT block or sent an unknown
QSPI opcode. c3fb809 adds these to the host register unit test, checked
against the register table of the interface specification: each register
reads back with its field width and reaches ``config_out``, PORT 5 word 3 reads
0 after a write and leaves the port address alone, and a transaction with
opcode 0x12 changes nothing. Each new check failed once on a copy of the RTL
with a planted bug (the REALIGN_TIMEOUT write ignored, word 3 decoded as word
2, the opcode decoded on its two low bits).

=================  =================  =================
File               f75504d            c3fb809
=================  =================  =================
host_regs.sv       380 of 410, 92.7%  384 of 410, 93.7%
qspi_slave.sv      74 of 76, 97.4%    76 of 76, 100.0%
Total              5091 of 5230,      5097 of 5230,
                   97.3%              97.5%
=================  =================  =================

The first run took 43 minutes on the same two cores.

Not counted or not checked
--------------------------

Left out on purpose are the gige_mac run without the RX delay and the
resend_credit sent FIFO flood, which must fail, and the resend_framer copies
with planted bugs. A covered line was executed by a passing test, which does
not mean that a check observed its effect. The 42 lines above are not
exercised by any test, and the unreachable groups were judged by reading the
code, not proved.
