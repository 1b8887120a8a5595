# Top-level testbench

The testbench drives the pins of `evb_top` and checks what comes out against the reference model
in `tb/model/evb_model_pkg.sv`. Sixteen link sources send 8b/10b fragments at four bits per detector
clock cycle, each with its own phase and, in the drift test, a slow wander. Six RGMII PHY models run
their own receive clocks with ppm offsets, collect every transmitted frame and hand it to the
destination checks, which compare each byte with the model and verify the FCS, both checksums and
the per-destination order. A pair of 2M x 36 NoBL SRAM models keeps every word written, so that at
the end of a test each frame is checked in the store with its descriptor and SECDED bits. A QSPI host
loads the configuration and reads counters and status, and the trigger issues events only while
throttle is low.

The model predicts events from the fragments each link sends: merge order, the links present,
timed out and bad, the ESN, the destination from the assign table, the frames with their headers
and sequence numbers, and the stored image of each frame at its address in the store ring.

## Running

`tb/top/run.sh [TEST...]` builds with Verilator into `build/tb/` and runs the tests two at a time.
Each test prints `N passed, N failed` as its last line and exits non-zero on a failure, on a
time-out or when nothing was checked. `--icarus` builds the same sources with Icarus for a
four-state run, and `--selftest` runs the testbench against a stand-in `evb_top`
(`tb/top/selftest/`) that answers from the model, then once with corrupted answers, which must fail.
The per-test plusargs (time-outs) are in `tests/cases/top/`.

| Test | What it does |
|---|---|
| model | known answers for CRC-32, checksums, 8b/10b and SECDED (`tb/model/model_check.sv`) |
| smoke | ten short events over eight destinations and six ports, a partial register write, ARP |
| drift | link phase drift, PHY clocks at up to 100 ppm, uneven event spacing, ARP on every port |
| errors | CRC and code errors, a late fragment past a 10 us fragment timeout, a link that skips an event |
| largest | two events of 16 x 2,048 bytes back to back at line rate |
| wrap | event numbers and ESN across 2^32, event 0 at one link head while 0xFFFFFFFF is at the others |
| resets | receive reset of a port in mid-frame, transmit reset in mid-traffic, full reset, left link reset |
| mtu576 | MTU 576 with an event of exactly three chunks, then a change of MTU between events |

## Board assumptions

The PHYs run in RGMII-ID mode, so each delays its clock by 2 ns against the data in both
directions. The low SRAM carries `sram_dq[31:0]` and check bits `[67:64]` on `sram_clk[0]`, the high
one `[63:32]` and `[71:68]` on `sram_clk[1]`, and `sram_bw_n[i]` enables data byte i with check bit i.
The SRAM samples address and control at edge n and write data at edge n + 2, and drives read data
3.0 ns after edge n + 1, held 1.3 ns past edge n + 2 (`+sram_read_late` moves it a cycle later).
Setup (1.5 ns) and hold (0.5 ns) violations at the SRAM pins fail the test.

## Limits

The links need about 470 us of eye search after reset, and nothing at the pins or registers
shows when it ends, so every test waits `+align_us` (550 us by default) before the first event.
The first cycle after a reset is approached by sweeping the start of traffic across the end of
the reset, not hit by construction. Store reads, resends, credits and releases are not exercised,
because `evb_top` does not connect them yet, and the tests that depend on them report so as not run.
