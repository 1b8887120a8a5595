#!/bin/bash
# event merger unit testbenches: the reference run (Verilator) and the reset four-state check (Icarus),
# each also with RESET_COPIES=1 as evb_top builds the merger
# RESET_PIPE_SOURCE replaces rtl/common/reset_pipe.sv, to see the copies variant fail on a planted bug
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/event_merger
copies_out=${UNIT_BUILD:-build/unit}/event_merger_copies
mkdir -p "$out" "$copies_out"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
files="rtl/evb_pkg.sv ${RESET_PIPE_SOURCE:-rtl/common/reset_pipe.sv} rtl/common/block_ram.sv rtl/merger_lane.sv rtl/assign_map.sv rtl/event_merger.sv"

# The copies variant builds on one core beside the main build, unoptimized, because its build
# takes far longer than its run.
rm -f "$copies_out/run.log"
(
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -GRESET_COPIES=1 --Mdir "$copies_out" --top-module tb_event_merger "${cover[@]}" \
    $files tb/unit/event_merger/tb_event_merger.sv >"$copies_out/build.log" 2>&1 || exit 1
  "$copies_out/Vtb_event_merger" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/event_merger_copies.dat"} >"$copies_out/run.log" 2>&1
) &
copies=$!
trap wait EXIT

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out" --top-module tb_event_merger "${cover[@]}" \
  $files tb/unit/event_merger/tb_event_merger.sv >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/Vtb_event_merger" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/event_merger.dat"} | tail -40 | tee "$out/run.log"

iverilog -g2012 -o "$out/four_state.vvp" $files tb/unit/event_merger/tb_event_merger_four_state.sv \
  >"$out/four_state_build.log" 2>&1 || { grep -v sorry "$out/four_state_build.log" | tail -20; exit 1; }
vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"

iverilog -g2012 -P tb_event_merger_four_state.RESET_COPIES=1 -o "$copies_out/four_state.vvp" $files \
  tb/unit/event_merger/tb_event_merger_four_state.sv >"$copies_out/four_state_build.log" 2>&1 \
  || { grep -v sorry "$copies_out/four_state_build.log" | tail -20; exit 1; }
vvp -n "$copies_out/four_state.vvp" | tee "$copies_out/four_state.log" | sed 's/^/copies: /'

copies_status=0
wait $copies || copies_status=1
if [[ -f "$copies_out/run.log" ]]; then
  grep -E "^FAIL|^event_merger: " "$copies_out/run.log" | head -20 | sed 's/^/copies: /' || true
else
  tail -20 "$copies_out/build.log"
fi

status=$copies_status
grep -q "^event_merger: [0-9]* passed, 0 failed$" "$out/run.log" || status=1
grep -q "^event_merger four-state: [0-9]* passed, 0 failed$" "$out/four_state.log" || status=1
grep -q "^event_merger: [0-9]* passed, 0 failed$" "$copies_out/run.log" || status=1
grep -q "^event_merger four-state: [0-9]* passed, 0 failed$" "$copies_out/four_state.log" || status=1

# Weighted assign tables: the map builder alone, then the merger with both banks.
# ASSIGN_MAP_SOURCE and MERGER_SOURCE replace rtl/assign_map.sv and rtl/event_merger.sv, to see
# these testbenches fail on a planted bug.
weighted_out=${UNIT_BUILD:-build/unit}/event_merger_weighted
mkdir -p "$weighted_out"
assign_map=${ASSIGN_MAP_SOURCE:-rtl/assign_map.sv}
merger="rtl/evb_pkg.sv rtl/common/reset_pipe.sv rtl/common/block_ram.sv rtl/merger_lane.sv $assign_map ${MERGER_SOURCE:-rtl/event_merger.sv}"
model=tb/unit/event_merger/assign_model_pkg.sv

if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$weighted_out/map" --top-module tb_assign_map \
    "${cover[@]}" rtl/evb_pkg.sv rtl/common/block_ram.sv $assign_map $model tb/unit/event_merger/tb_assign_map.sv \
    >"$weighted_out/map_build.log" 2>&1; then
  "$weighted_out/map/Vtb_assign_map" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/assign_map.dat"} \
    >"$weighted_out/map_run.log" 2>&1 || true
  grep -E "^FAIL|^assign_map: " "$weighted_out/map_run.log" | head -20
else
  tail -20 "$weighted_out/map_build.log"
fi
grep -q "^assign_map: [0-9]* passed, 0 failed$" "$weighted_out/map_run.log" 2>/dev/null || status=1

if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$weighted_out/merger" --top-module tb_weighted_tables \
    "${cover[@]}" $merger $model tb/unit/event_merger/tb_weighted_tables.sv >"$weighted_out/merger_build.log" 2>&1; then
  "$weighted_out/merger/Vtb_weighted_tables" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/event_merger_weighted.dat"} \
    >"$weighted_out/merger_run.log" 2>&1 || true
  grep -E "^FAIL|^offset sweep|^event_merger weighted: " "$weighted_out/merger_run.log" | head -20
else
  tail -20 "$weighted_out/merger_build.log"
fi
grep -q "^event_merger weighted: [0-9]* passed, 0 failed$" "$weighted_out/merger_run.log" 2>/dev/null || status=1
exit $status
