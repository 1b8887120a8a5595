#!/bin/bash
# Store controller and SRAM sequencer: lint, then the unit test with read capture on
# sram_clk (the budget's choice) and on the shifted capture clock
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/store_ctrl
mkdir -p "$out"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
rtl="rtl/evb_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/common/reset_pipe.sv rtl/common/skid_buffer.sv rtl/common/async_fifo.sv rtl/secded.sv rtl/sram_phy.sv rtl/store_ctrl.sv"
models="sim/ecp5/OFS1P3DX.v sim/ecp5/OFS1P3BX.v sim/ecp5/IFS1P3DX.v sim/ecp5/BB.v sim/ecp5/DELAYG.v sim/ecp5/ODDRX1F.v"
verilator --lint-only -Wall --timing --top-module store_ctrl tb/unit/store_ctrl/lint.vlt $rtl $models
total_passed=0
total_failed=0
status=0
for shifted in 0 1; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/shifted_$shifted" \
    --top-module tb_store_ctrl -DCAPTURE_SHIFTED=$shifted "${cover[@]}" $rtl $models \
    tb/unit/store_ctrl/sram_model.sv tb/unit/store_ctrl/tb_store_ctrl.sv >"$out/build_$shifted.log" 2>&1 \
    || { tail -30 "$out/build_$shifted.log"; exit 1; }
  "$out/shifted_$shifted/Vtb_store_ctrl" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/store_ctrl_shifted_$shifted.dat"} > "$out/run_$shifted.log" 2>&1 || status=1
  echo "capture on the shifted clock: $shifted"
  grep -v "^\s*$" "$out/run_$shifted.log" | grep -v "^- " | tail -14
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$out/run_$shifted.log" | tail -1)
  if [[ -z "$line" ]]; then
    echo "no result line"
    total_failed=$((total_failed + 1))
    status=1
  else
    total_passed=$((total_passed + $(echo "$line" | cut -d' ' -f1)))
    total_failed=$((total_failed + $(echo "$line" | cut -d' ' -f3)))
  fi
done
echo "$total_passed passed, $total_failed failed"
exit $status
