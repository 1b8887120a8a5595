#!/bin/bash
# Clock and reset unit testbench, Verilator with a shifted capture clock, Icarus without
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/clock_reset
mkdir -p "$out"
sources="rtl/evb_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/clock_reset.sv
  sim/ecp5/EHXPLLL.v sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v tb/unit/clock_reset/clock_reset_tb.sv"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ns/1ps -DCAPTURE_SHIFT=8 \
  --Mdir "$out/verilator" --top-module clock_reset_tb $sources \
  >"$out/verilator_build.log" 2>&1 || { tail -20 "$out/verilator_build.log"; exit 1; }
"$out/verilator/Vclock_reset_tb" | tee "$out/verilator.log"

iverilog -g2012 -DCAPTURE_SHIFT=0 -s clock_reset_tb -o "$out/clock_reset_tb.vvp" $sources
vvp -n "$out/clock_reset_tb.vvp" | tee "$out/icarus.log"

grep -q "^PASS clock_reset" "$out/verilator.log"
grep -q "^PASS clock_reset" "$out/icarus.log"
if grep -q "FAIL" "$out/verilator.log" "$out/icarus.log"; then exit 1; fi
