#!/bin/bash
# link_rx unit: lint, the ECP5 models (Icarus and Verilator), the receiver testbench
# (Verilator; SEED and FRAGMENTS may be set) and the reset four-state check (Icarus)
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/link_rx
mkdir -p "$out/models"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
models="sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v"
rtl="rtl/evb_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_copy.sv rtl/common/reset_pipe.sv rtl/common/skid_buffer.sv rtl/dec8b10b.sv
     rtl/link_gearbox.sv rtl/link_eye.sv rtl/link_parser.sv rtl/link_fifo.sv rtl/link_event_sync.sv
     rtl/link_logic.sv rtl/link_rx.sv"

verilator --lint-only -Wall --timing --timescale 1ps/1ps tb/unit/link_rx/lint.vlt $rtl $models \
  --top-module link_rx

iverilog -g2012 -o "$out/models/models.vvp" tb/unit/link_rx/tb_ecp5_models.sv $models
vvp -n "$out/models/models.vvp" | tee "$out/models_icarus.log" | grep "passed\|FAIL"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/models" \
  --top-module tb_ecp5_models tb/unit/link_rx/tb_ecp5_models.sv $models >"$out/models/build.log" 2>&1 \
  || { tail -30 "$out/models/build.log"; exit 1; }
"$out/models/Vtb_ecp5_models" | tee "$out/models_verilator.log" | grep "passed\|FAIL"

verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -O2 \
  --Mdir "$out" --top-module tb_link_rx "${cover[@]}" $rtl $models tb/unit/link_rx/tb_link_rx.sv >"$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
"$out/Vtb_link_rx" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/link_rx.dat"} ${PLUSARGS:-} +seed="${SEED:-1}" +fragments="${FRAGMENTS:-120}" >"$out/run.log" || true
grep -v "^- \|^ *$" "$out/run.log" | tail -25

iverilog -g2012 -o "$out/four_state.vvp" $rtl $models tb/unit/link_rx/tb_link_rx_four_state.sv \
  >"$out/four_state_build.log" 2>&1 || { tail -20 "$out/four_state_build.log"; exit 1; }
vvp -n "$out/four_state.vvp" | tee "$out/four_state.log" | grep "passed\|FAIL"

grep -q "^[0-9]* passed, 0 failed$" "$out/models_icarus.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/models_verilator.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"
grep -q "^link_rx four-state: [1-9][0-9]* passed, 0 failed$" "$out/four_state.log"
