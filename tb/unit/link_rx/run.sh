#!/bin/bash
# Link receiver unit testbench in Verilator; SEED and FRAGMENTS may be set
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/link_rx
mkdir -p "$out"
rtl="rtl/evb_pkg.sv rtl/common/sync_bit.sv rtl/common/skid_buffer.sv rtl/dec8b10b.sv
     rtl/link_gearbox.sv rtl/link_eye.sv rtl/link_parser.sv rtl/link_fifo.sv rtl/link_event_sync.sv
     rtl/link_logic.sv rtl/link_rx.sv sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v"
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -O2 \
  --Mdir "$out" --top-module tb_link_rx $rtl tb/unit/link_rx/tb_link_rx.sv >"$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
"$out/Vtb_link_rx" ${PLUSARGS:-} +seed="${SEED:-1}" +fragments="${FRAGMENTS:-120}" | tee "$out/run.log" | grep -v "^ *$" | tail -40
grep -q "^[0-9]* passed, 0 failed" "$out/run.log"
