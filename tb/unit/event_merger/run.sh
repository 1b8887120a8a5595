#!/bin/bash
# Event merger unit testbench (Verilator)
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/event_merger
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out" --top-module tb_event_merger \
  rtl/evb_pkg.sv rtl/merger_lane.sv rtl/event_merger.sv tb/unit/event_merger/tb_event_merger.sv \
  >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/Vtb_event_merger" | tail -40 | tee "$out/run.log"
grep -q " 0 failed" "$out/run.log"
