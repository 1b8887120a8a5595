#!/bin/bash
# Store-read framer unit tests. With --plant, the unit test must fail on a copy with a known bug.
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/framer}/unit
mkdir -p "$out"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
common="rtl/evb_pkg.sv rtl/framer_pkg.sv rtl/common/reset_pipe.sv rtl/common/skid_buffer.sv rtl/segmenter_checksum.sv"

# Building unoptimized saves far more compile time than it adds to the run.
build_and_run() {
  local name=$1 framer=$2
  shift 2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/$name" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module tb_resend_framer "$@" \
    $common "$framer" tb/unit/resend_framer/tb_resend_framer.sv >"$out/$name.build.log" 2>&1 \
    || { tail -30 "$out/$name.build.log"; return 1; }
  local counts=()
  [[ " $* " == *" --coverage-line "* ]] && counts=("+verilator+coverage+file+$COVERAGE_DIR/resend_framer_$name.dat")
  # SEED picks another random sequence
  "$out/$name/Vtb_resend_framer" "${counts[@]}" ${SEED:+"+verilator+seed+$SEED"} > "$out/$name.log" 2>&1 || true
}

if [[ ${1:-} == --plant ]]; then
  # the IPv4 header check accepts any nonzero sum
  framer=$out/planted/resend_framer.sv
  mkdir -p "$(dirname "$framer")"
  sed 's/assign ip_good   = ip_sum == 16'"'"'hFFFF;/assign ip_good   = ip_sum != 16'"'"'h0000;/' rtl/resend_framer.sv > "$framer"
  cmp -s rtl/resend_framer.sv "$framer" && { echo "run.sh: the planted bug did not apply"; exit 1; }
  build_and_run planted "$framer"
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$out/planted.log" | tail -1 || true)
  echo "${line:-no result line}"
  if [[ -n "$line" && ! "$line" =~ " 0 failed" ]]; then
    echo "planted bug caught"
    exit 0
  fi
  echo "planted bug NOT caught"
  exit 1
fi

verilator --lint-only -Wall --top-module resend_framer tb/unit/resend_framer/lint.vlt $common rtl/resend_framer.sv

status=0
passed=0
failed=0
count() {
  local line=$1
  passed=$((passed + $(echo "$line" | sed -E 's/^[^0-9]*([0-9]+) passed.*/\1/')))
  failed=$((failed + $(echo "$line" | sed -E 's/.* ([0-9]+) failed.*/\1/')))
  [[ "$line" =~ " 0 failed" ]] || status=1
}

# unit test, with the reset shared as in the other unit tests and with the device's copies
for copies in 0 1; do
  build_and_run "copies_$copies" rtl/resend_framer.sv -GRESET_COPIES=$copies "${cover[@]}" || exit 1
  echo "RESET_COPIES=$copies"
  grep -v "^\s*$" "$out/copies_$copies.log" | grep -v "^- " | grep -vE "^[0-9]+ passed, [0-9]+ failed" | tail -24
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$out/copies_$copies.log" | tail -1 || true)
  line=${line:-0 passed, 1 failed (no result line)}
  echo "$line"
  count "$line"
done

# The fetch limit checks must fail on a framer without the limit, and the check on issue
# timing also on one that allows three reads out.
mutant() {
  local name=$1 pattern=$2 wanted=$3 framer misses
  framer=$out/$name/resend_framer.sv
  mkdir -p "$out/$name"
  sed "$pattern" rtl/resend_framer.sv > "$framer"
  if cmp -s rtl/resend_framer.sv "$framer"; then
    echo "$name: the change did not apply"
    count "0 passed, 1 failed"
    return
  fi
  build_and_run "$name" "$framer" || exit 1
  misses=$(grep -E "^fetch limit misses: " "$out/$name.log" | tail -1 || true)
  echo "$name: ${misses:-no fetch limit result}"
  if [[ -n "$misses" && "$misses" =~ $wanted ]]; then
    count "1 passed, 0 failed"
  else
    echo "$name: NOT caught"
    count "0 passed, 1 failed"
  fi
}

mutant fetch_limit_removed 's/deferred_held \&\& deferred_fits \&\& deferred_room)/deferred_held \&\& deferred_fits)/' \
  ': [1-9][0-9]* crowded, [1-9][0-9]* early, [1-9][0-9]* late'
mutant fetch_limit_three 's/localparam int DEFERRED_AHEAD = 2;/localparam int DEFERRED_AHEAD = 3;/' \
  ', [1-9][0-9]* early,'

# reset four-state check, both reset builds
for copies in 0 1; do
  iverilog -g2012 -P tb_resend_framer_four_state.RESET_COPIES=$copies -o "$out/four_state_$copies.vvp" \
    $common rtl/resend_framer.sv tb/unit/resend_framer/tb_resend_framer_four_state.sv \
    >"$out/four_state_$copies.build.log" 2>&1 || { grep -v sorry "$out/four_state_$copies.build.log" | tail -20; exit 1; }
  vvp -n "$out/four_state_$copies.vvp" > "$out/four_state_$copies.log" 2>&1 || status=1
  grep "^FAIL" "$out/four_state_$copies.log" | head -10 || true
  line=$(grep -E "^resend_framer four-state: [0-9]+ passed, [0-9]+ failed" "$out/four_state_$copies.log" | tail -1 || true)
  line=${line:-resend_framer four-state: 0 passed, 1 failed (no result line)}
  echo "RESET_COPIES=$copies $line"
  count "$line"
done

echo "$passed passed, $failed failed"
exit $status
