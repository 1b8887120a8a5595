#!/bin/bash
# Clock and reset unit testbench: Verilator with capture shift 8, Icarus with 0 and 28
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/clock_reset
mkdir -p "$out"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
sources="rtl/evb_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/clock_reset.sv
  sim/ecp5/EHXPLLL.v sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v tb/unit/clock_reset/clock_reset_tb.sv"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ns/1ps -DCAPTURE_SHIFT=8 \
  --Mdir "$out/verilator" --top-module clock_reset_tb "${cover[@]}" $sources \
  >"$out/verilator_build.log" 2>&1 || { tail -20 "$out/verilator_build.log"; exit 1; }
"$out/verilator/Vclock_reset_tb" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/clock_reset.dat"} | tee "$out/verilator.log"

for shift in 0 28; do
  iverilog -g2012 -DCAPTURE_SHIFT=$shift -s clock_reset_tb -o "$out/clock_reset_tb_$shift.vvp" $sources
  vvp -n "$out/clock_reset_tb_$shift.vvp" | tee "$out/icarus_$shift.log"
done

for log in verilator icarus_0 icarus_28; do
  grep -q "^PASS clock_reset" "$out/$log.log"
  if grep -q "FAIL" "$out/$log.log"; then exit 1; fi
done
