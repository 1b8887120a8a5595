#!/bin/bash
# Packet index unit testbench (Verilator)
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/packet_index
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out" --top-module tb_packet_index \
  rtl/evb_pkg.sv rtl/index_counter_table.sv rtl/packet_index.sv tb/unit/packet_index/tb_packet_index.sv \
  >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/Vtb_packet_index" | tail -40 | tee "$out/run.log"
grep -q " 0 failed" "$out/run.log"
