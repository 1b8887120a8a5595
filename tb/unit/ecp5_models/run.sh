#!/bin/bash
# Clock primitive models, in Verilator and Icarus
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/ecp5_models
mkdir -p "$out"
sources="sim/ecp5/EHXPLLL.v sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v tb/unit/ecp5_models/ecp5_models_tb.sv"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ns/1ps \
  --Mdir "$out/verilator" --top-module ecp5_models_tb $sources \
  >"$out/verilator_build.log" 2>&1 || { tail -20 "$out/verilator_build.log"; exit 1; }
"$out/verilator/Vecp5_models_tb" | tee "$out/verilator.log"

iverilog -g2012 -s ecp5_models_tb -o "$out/ecp5_models_tb.vvp" $sources
vvp -n "$out/ecp5_models_tb.vvp" | tee "$out/icarus.log"

for log in verilator icarus; do
  grep -q "^PASS ecp5_models" "$out/$log.log"
  if grep -q "FAIL" "$out/$log.log"; then exit 1; fi
done
