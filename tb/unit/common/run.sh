#!/bin/bash
# Common blocks: crossing FIFO and register slice
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/common
fifo=${FIFO_SOURCE:-rtl/common/async_fifo.sv}
mkdir -p "$out"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
[[ -n "${FIFO_SOURCE:-}" ]] || verilator --lint-only -Wall --top-module async_fifo tb/unit/common/lint.vlt rtl/common/sync_bit.sv "$fifo"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out" --top-module tb_common "${cover[@]}" \
  rtl/common/sync_bit.sv rtl/common/skid_buffer.sv "$fifo" tb/unit/common/tb_common.sv >"$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
status=0
"$out/Vtb_common" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/common.dat"} > "$out/run.log" 2>&1 || status=$?
grep -v "^- " "$out/run.log" | tail -30
grep -qE "^common: [0-9]+ passed, 0 failed" "$out/run.log" || status=1
exit $status
