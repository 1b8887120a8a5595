#!/bin/bash
# Link receiver unit tests: the ECP5 models in Icarus and Verilator, then the
# receiver testbench in Verilator (SEED and FRAGMENTS may be set)
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/link_rx
mkdir -p "$out/models"
models="sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v"

iverilog -g2012 -o "$out/models/models.vvp" tb/unit/link_rx/tb_ecp5_models.sv $models
vvp -n "$out/models/models.vvp" | tee "$out/models_icarus.log" | grep -v '\$finish'
grep -q "^[0-9]* passed, 0 failed" "$out/models_icarus.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/models" \
  --top-module tb_ecp5_models tb/unit/link_rx/tb_ecp5_models.sv $models >"$out/models/build.log" 2>&1 \
  || { tail -30 "$out/models/build.log"; exit 1; }
"$out/models/Vtb_ecp5_models" | tee "$out/models_verilator.log" | grep "passed\|FAIL"
grep -q "^[0-9]* passed, 0 failed" "$out/models_verilator.log"

rtl="rtl/evb_pkg.sv rtl/common/sync_bit.sv rtl/common/skid_buffer.sv rtl/dec8b10b.sv
     rtl/link_gearbox.sv rtl/link_eye.sv rtl/link_parser.sv rtl/link_fifo.sv rtl/link_event_sync.sv
     rtl/link_logic.sv rtl/link_rx.sv $models"
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -O2 \
  --Mdir "$out" --top-module tb_link_rx $rtl tb/unit/link_rx/tb_link_rx.sv >"$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
"$out/Vtb_link_rx" ${PLUSARGS:-} +seed="${SEED:-1}" +fragments="${FRAGMENTS:-120}" >"$out/run.log" || true
grep -v "^- \|^ *$" "$out/run.log" | tail -25
grep -q "^[0-9]* passed, 0 failed" "$out/run.log"
