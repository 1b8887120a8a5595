#!/bin/bash
# Control intake: lint, then the unit test (Verilator)
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/control_intake
mkdir -p "$out"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
rtl="rtl/evb_pkg.sv rtl/control_intake.sv"
verilator --lint-only -Wall --top-module control_intake tb/unit/control_intake/lint.vlt $rtl
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out" --top-module tb_control_intake "${cover[@]}" \
  $rtl tb/unit/control_intake/tb_control_intake.sv >"$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
status=0
# SEED picks another random sequence
"$out/Vtb_control_intake" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/control_intake.dat"} ${SEED:+"+verilator+seed+$SEED"} > "$out/run.log" 2>&1 || status=$?
grep -v "^\s*$" "$out/run.log" | grep -v "^- " | grep -vE "^[0-9]+ passed, [0-9]+ failed" | tail -24
line=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$out/run.log" | tail -1)
echo "${line:-0 passed, 1 failed (no result line)}"
[[ -n "$line" && "$line" =~ " 0 failed" ]] || status=1

# whole-event requests; INTAKE_SOURCE replaces rtl/control_intake.sv, to see the testbench fail on a planted bug
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/whole" --top-module tb_whole_request "${cover[@]}" \
  rtl/evb_pkg.sv ${INTAKE_SOURCE:-rtl/control_intake.sv} tb/unit/control_intake/tb_whole_request.sv >"$out/whole_build.log" 2>&1 \
  || { tail -30 "$out/whole_build.log"; exit 1; }
"$out/whole/Vtb_whole_request" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/control_intake_whole.dat"} ${SEED:+"+verilator+seed+$SEED"} \
  > "$out/whole_run.log" 2>&1 || status=1
grep -E "^FAIL|^whole-event requests" "$out/whole_run.log" | head -20 || true
line=$(grep -E "^control_intake whole: [0-9]+ passed, [0-9]+ failed" "$out/whole_run.log" | tail -1)
echo "${line:-control_intake whole: 0 passed, 1 failed (no result line)}"
[[ -n "$line" && "$line" =~ " 0 failed" ]] || status=1
exit $status
