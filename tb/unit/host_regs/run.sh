#!/bin/bash
# host_regs unit: lint, the reference testbench (Verilator) and the reset four-state check (Icarus),
# each also with RESET_COPIES=1 as evb_top builds the unit
# RESET_PIPE_SOURCE replaces rtl/common/reset_pipe.sv, to see the copies variant fail on a planted bug
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/host_regs
copies_out=${UNIT_BUILD:-build/unit}/host_regs_copies
mkdir -p "$out" "$copies_out"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
files="rtl/evb_pkg.sv ${RESET_PIPE_SOURCE:-rtl/common/reset_pipe.sv} rtl/common/block_ram.sv rtl/qspi_slave.sv rtl/mdio_master.sv rtl/host_regs.sv"

verilator --lint-only -Wall tb/unit/host_regs/lint.vlt $files --top-module host_regs
verilator --lint-only -Wall -GRESET_COPIES=1 tb/unit/host_regs/lint.vlt $files --top-module host_regs

# The copies variant builds on one core beside the main build, unoptimized, because its build
# takes far longer than its run. Both keep each C++ function whole (--output-split-cfuncs 0),
# because Verilator 5.046 can split the testbench's initial block between a fork and its join
# and then fails to compile its own output.
rm -f "$copies_out/run.log"
(
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 1 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -GRESET_COPIES=1 --output-split-cfuncs 0 --Mdir "$copies_out" \
    --top-module host_regs_tb "${cover[@]}" $files tb/unit/host_regs/host_regs_tb.sv >"$copies_out/build.log" 2>&1 || exit 1
  "$copies_out/Vhost_regs_tb" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/host_regs_copies.dat"} >"$copies_out/run.log" 2>&1
) &
copies=$!
trap wait EXIT

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --output-split-cfuncs 0 --Mdir "$out/verilator" \
  --top-module host_regs_tb "${cover[@]}" $files tb/unit/host_regs/host_regs_tb.sv \
  >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/verilator/Vhost_regs_tb" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/host_regs.dat"} | tee "$out/run.log" | grep -v "^- "

iverilog -g2012 -o "$out/four_state.vvp" $files tb/unit/host_regs/host_regs_four_state_tb.sv \
  >"$out/four_state_build.log" 2>&1 || { grep -v sorry "$out/four_state_build.log" | tail -20; exit 1; }
vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"

iverilog -g2012 -P host_regs_four_state_tb.RESET_COPIES=1 -o "$copies_out/four_state.vvp" $files \
  tb/unit/host_regs/host_regs_four_state_tb.sv >"$copies_out/four_state_build.log" 2>&1 \
  || { grep -v sorry "$copies_out/four_state_build.log" | tail -20; exit 1; }
vvp -n "$copies_out/four_state.vvp" | tee "$copies_out/four_state.log" | sed 's/^/copies: /'

copies_status=0
wait $copies || copies_status=1
if [[ -f "$copies_out/run.log" ]]; then
  grep -E "^FAIL|^host_regs: " "$copies_out/run.log" | head -20 | sed 's/^/copies: /' || true
else
  tail -20 "$copies_out/build.log"
fi

status=$copies_status
grep -q "^host_regs: [0-9]* passed, 0 failed$" "$out/run.log" || status=1
grep -q "^host_regs four-state: [1-9][0-9]* passed, 0 failed$" "$out/four_state.log" || status=1
grep -q "^host_regs: [0-9]* passed, 0 failed$" "$copies_out/run.log" || status=1
grep -q "^host_regs four-state: [1-9][0-9]* passed, 0 failed$" "$copies_out/four_state.log" || status=1

# Weighted assign tables at the register bus, host_regs with the real event merger.
# HOST_REGS_SOURCE and MERGER_SOURCE replace rtl/host_regs.sv and rtl/event_merger.sv, to see the
# testbench fail on a planted bug.
tables="rtl/evb_pkg.sv rtl/common/reset_pipe.sv rtl/common/block_ram.sv rtl/qspi_slave.sv rtl/mdio_master.sv
        ${HOST_REGS_SOURCE:-rtl/host_regs.sv} rtl/merger_lane.sv rtl/assign_map.sv ${MERGER_SOURCE:-rtl/event_merger.sv}"
if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --output-split-cfuncs 0 \
    --Mdir "$out/tables" --top-module host_tables_tb "${cover[@]}" $tables tb/unit/host_regs/host_tables_tb.sv \
    >"$out/tables_build.log" 2>&1; then
  "$out/tables/Vhost_tables_tb" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/host_tables.dat"} \
    >"$out/tables_run.log" 2>&1 || true
  grep -E "^FAIL|^host_tables: " "$out/tables_run.log" | head -20
else
  tail -20 "$out/tables_build.log"
fi
grep -q "^host_tables: [0-9]* passed, 0 failed$" "$out/tables_run.log" 2>/dev/null || status=1
exit $status
