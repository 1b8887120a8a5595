#!/bin/bash
# packet index unit testbenches: the reference run (Verilator) and the reset four-state check (Icarus)
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/packet_index
mkdir -p "$out"
files="rtl/evb_pkg.sv rtl/index_counter_table.sv rtl/packet_index.sv"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out" --top-module tb_packet_index \
  $files tb/unit/packet_index/tb_packet_index.sv >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/Vtb_packet_index" | tail -40 | tee "$out/run.log"

iverilog -g2012 -o "$out/four_state.vvp" $files tb/unit/packet_index/tb_packet_index_four_state.sv \
  >"$out/four_state_build.log" 2>&1 || { grep -v sorry "$out/four_state_build.log" | tail -20; exit 1; }
vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"

grep -q "^packet_index: [0-9]* passed, 0 failed$" "$out/run.log"
grep -q "^packet_index four-state: [0-9]* passed, 0 failed$" "$out/four_state.log"
