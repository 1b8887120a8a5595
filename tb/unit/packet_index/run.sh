#!/bin/bash
# packet index unit testbenches: the reference run (Verilator) and the reset four-state check (Icarus),
# each also with RESET_COPIES=1 as evb_top builds the index
# INDEX_SOURCE replaces rtl/packet_index.sv and RESET_PIPE_SOURCE rtl/common/reset_pipe.sv, to see the
# testbench fail on a planted bug
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/packet_index
copies_out=${UNIT_BUILD:-build/unit}/packet_index_copies
mkdir -p "$out" "$copies_out"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
files="rtl/evb_pkg.sv ${RESET_PIPE_SOURCE:-rtl/common/reset_pipe.sv} rtl/common/skid_buffer.sv rtl/common/block_ram.sv rtl/index_pulse_fifo.sv ${INDEX_SOURCE:-rtl/packet_index.sv}"

# The copies variant builds on one core beside the main build, unoptimized, because its build
# takes far longer than its run.
rm -f "$copies_out/run.log"
(
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -GRESET_COPIES=1 --Mdir "$copies_out" --top-module tb_packet_index "${cover[@]}" \
    $files tb/unit/packet_index/tb_packet_index.sv >"$copies_out/build.log" 2>&1 || exit 1
  "$copies_out/Vtb_packet_index" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/packet_index_copies.dat"} >"$copies_out/run.log" 2>&1
) &
copies=$!
trap wait EXIT

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out" --top-module tb_packet_index "${cover[@]}" \
  $files tb/unit/packet_index/tb_packet_index.sv >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
status=0
"$out/Vtb_packet_index" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/packet_index.dat"} > "$out/run.log" 2>&1 || status=$?
tail -40 "$out/run.log"

iverilog -g2012 -o "$out/four_state.vvp" $files tb/unit/packet_index/tb_packet_index_four_state.sv \
  >"$out/four_state_build.log" 2>&1 || { grep -v sorry "$out/four_state_build.log" | tail -20; exit 1; }
vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"

iverilog -g2012 -P tb_packet_index_four_state.RESET_COPIES=1 -o "$copies_out/four_state.vvp" $files \
  tb/unit/packet_index/tb_packet_index_four_state.sv >"$copies_out/four_state_build.log" 2>&1 \
  || { grep -v sorry "$copies_out/four_state_build.log" | tail -20; exit 1; }
vvp -n "$copies_out/four_state.vvp" | tee "$copies_out/four_state.log" | sed 's/^/copies: /'

wait $copies || status=1
if [[ -f "$copies_out/run.log" ]]; then
  grep -E "^FAIL|^packet_index: " "$copies_out/run.log" | head -20 | sed 's/^/copies: /' || true
else
  tail -20 "$copies_out/build.log"
fi

grep -q "^packet_index: [0-9]* passed, 0 failed$" "$out/run.log" || status=1
grep -q "^packet_index four-state: [0-9]* passed, 0 failed$" "$out/four_state.log" || status=1
grep -q "^packet_index: [0-9]* passed, 0 failed$" "$copies_out/run.log" || status=1
grep -q "^packet_index four-state: [0-9]* passed, 0 failed$" "$copies_out/four_state.log" || status=1
bash tb/unit/packet_index/run_spec.sh || status=1
bash tb/unit/packet_index/run_whole.sh || status=1
exit $status
