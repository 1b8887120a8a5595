#!/bin/bash
# port_scheduler unit: lint, the reference testbench (Verilator) and the reset four-state check (Icarus),
# each also with RESET_COPIES=1 as evb_top builds the scheduler
# RESET_PIPE_SOURCE replaces rtl/common/reset_pipe.sv, to see the copies variant fail on a planted bug
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/port_scheduler
copies_out=${UNIT_BUILD:-build/unit}/port_scheduler_copies
mkdir -p "$out" "$copies_out"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
files="rtl/evb_pkg.sv ${RESET_PIPE_SOURCE:-rtl/common/reset_pipe.sv} rtl/common/skid_buffer.sv rtl/common/block_ram.sv rtl/scheduler_port.sv rtl/port_scheduler.sv"

verilator --lint-only -Wall tb/unit/port_scheduler/lint.vlt $files --top-module port_scheduler
verilator --lint-only -Wall -GRESET_COPIES=1 tb/unit/port_scheduler/lint.vlt $files --top-module port_scheduler

# The copies variant builds on one core beside the main build, unoptimized, because its build
# takes far longer than its run. In both builds the initial block is not split into several C++
# functions, because Verilator 5.046 then loses the declaration of a fork's sync variable.
rm -f "$copies_out/run.log"
(
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 1 --output-split-cfuncs 0 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -GRESET_COPIES=1 --Mdir "$copies_out" \
    --top-module port_scheduler_tb "${cover[@]}" $files tb/unit/port_scheduler/port_scheduler_tb.sv \
    >"$copies_out/build.log" 2>&1 || exit 1
  "$copies_out/Vport_scheduler_tb" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/port_scheduler_copies.dat"} >"$copies_out/run.log" 2>&1
) &
copies=$!
trap wait EXIT

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --output-split-cfuncs 0 \
  --Mdir "$out/verilator" --top-module port_scheduler_tb "${cover[@]}" $files tb/unit/port_scheduler/port_scheduler_tb.sv \
  >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/verilator/Vport_scheduler_tb" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/port_scheduler.dat"} | tee "$out/run.log" | grep -v "^- "

iverilog -g2012 -o "$out/four_state.vvp" $files tb/unit/port_scheduler/port_scheduler_four_state_tb.sv \
  >"$out/four_state_build.log" 2>&1 || { grep -v sorry "$out/four_state_build.log" | tail -20; exit 1; }
vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"

iverilog -g2012 -P port_scheduler_four_state_tb.RESET_COPIES=1 -o "$copies_out/four_state.vvp" $files \
  tb/unit/port_scheduler/port_scheduler_four_state_tb.sv >"$copies_out/four_state_build.log" 2>&1 \
  || { grep -v sorry "$copies_out/four_state_build.log" | tail -20; exit 1; }
vvp -n "$copies_out/four_state.vvp" | tee "$copies_out/four_state.log" | sed 's/^/copies: /'

copies_status=0
wait $copies || copies_status=1
if [[ -f "$copies_out/run.log" ]]; then
  grep -E "^FAIL|^port_scheduler: " "$copies_out/run.log" | head -20 | sed 's/^/copies: /' || true
else
  tail -20 "$copies_out/build.log"
fi

status=$copies_status
grep -q "^port_scheduler: [0-9]* passed, 0 failed$" "$out/run.log" || status=1
grep -q "^port_scheduler four-state: [1-9][0-9]* passed, 0 failed$" "$out/four_state.log" || status=1
grep -q "^port_scheduler: [0-9]* passed, 0 failed$" "$copies_out/run.log" || status=1
grep -q "^port_scheduler four-state: [1-9][0-9]* passed, 0 failed$" "$copies_out/four_state.log" || status=1
SPEC_SEEDS="1 2 3 4 5 6 7 8" bash tb/unit/port_scheduler/run_spec.sh || status=1
exit $status
