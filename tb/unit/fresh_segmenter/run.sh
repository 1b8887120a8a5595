#!/bin/bash
# Fresh segmenter: lint, the reference run (Verilator) and the reset four-state check (Icarus), each
# also with RESET_COPIES=1 as evb_top builds the segmenter
# RESET_PIPE_SOURCE replaces rtl/common/reset_pipe.sv, to see the copies variant fail on a planted bug
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/fresh_segmenter
copies_out=${UNIT_BUILD:-build/unit}/fresh_segmenter_copies
mkdir -p "$out" "$copies_out"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
rtl="rtl/evb_pkg.sv ${RESET_PIPE_SOURCE:-rtl/common/reset_pipe.sv} rtl/common/block_ram.sv rtl/segmenter_checksum.sv rtl/fresh_segmenter.sv"
verilator --lint-only -Wall --top-module fresh_segmenter tb/unit/fresh_segmenter/lint.vlt $rtl
verilator --lint-only -Wall -GRESET_COPIES=1 --top-module fresh_segmenter tb/unit/fresh_segmenter/lint.vlt $rtl

# The copies variant builds on one core beside the main build, unoptimized, because its build
# takes far longer than its run.
rm -f "$copies_out/run.log"
(
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -GRESET_COPIES=1 --Mdir "$copies_out" --top-module tb_fresh_segmenter "${cover[@]}" \
    $rtl tb/unit/fresh_segmenter/tb_fresh_segmenter.sv >"$copies_out/build.log" 2>&1 || exit 1
  "$copies_out/Vtb_fresh_segmenter" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/fresh_segmenter_copies.dat"} >"$copies_out/run.log" 2>&1
) &
copies=$!
trap wait EXIT

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out" --top-module tb_fresh_segmenter "${cover[@]}" \
  $rtl tb/unit/fresh_segmenter/tb_fresh_segmenter.sv >"$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
status=0
"$out/Vtb_fresh_segmenter" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/fresh_segmenter.dat"} > "$out/run.log" 2>&1 || status=$?
grep -v "^\s*$" "$out/run.log" | grep -v "^- " | grep -vE "^[0-9]+ passed, [0-9]+ failed" | tail -24
line=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$out/run.log" | tail -1)
echo "${line:-0 passed, 1 failed (no result line)}"
[[ -n "$line" ]] || status=1

iverilog -g2012 -o "$out/four_state.vvp" $rtl tb/unit/fresh_segmenter/tb_fresh_segmenter_four_state.sv \
  >"$out/four_state_build.log" 2>&1 || { grep -v sorry "$out/four_state_build.log" | tail -20; exit 1; }
vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"
grep -q "^fresh_segmenter four-state: [0-9]* passed, 0 failed$" "$out/four_state.log" || status=1

iverilog -g2012 -P tb_fresh_segmenter_four_state.RESET_COPIES=1 -o "$copies_out/four_state.vvp" $rtl \
  tb/unit/fresh_segmenter/tb_fresh_segmenter_four_state.sv >"$copies_out/four_state_build.log" 2>&1 \
  || { grep -v sorry "$copies_out/four_state_build.log" | tail -20; exit 1; }
vvp -n "$copies_out/four_state.vvp" | tee "$copies_out/four_state.log" | sed 's/^/copies: /'
grep -q "^fresh_segmenter four-state: [0-9]* passed, 0 failed$" "$copies_out/four_state.log" || status=1

wait $copies || status=1
if [[ -f "$copies_out/run.log" ]]; then
  grep -E "^FAIL" "$copies_out/run.log" | head -20 | sed 's/^/copies: /' || true
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$copies_out/run.log" | tail -1)
  echo "copies: ${line:-0 passed, 1 failed (no result line)}"
  [[ "$line" =~ ^[0-9]+\ passed,\ 0\ failed$ ]] || status=1
else
  tail -20 "$copies_out/build.log"
fi

bash tb/unit/fresh_segmenter/run_spec.sh || status=1
exit $status
