#!/bin/bash
# pnr_summary.py on real nextpnr-ecp5 runs of tests/cases/hold and on truncated copies of their logs
set -uo pipefail
cd "$(dirname "$0")/.."
out=${PNR_SUMMARY_BUILD:-build/test_pnr_summary}
mkdir -p "$out"

missed=0
passed=0
expect() {
  local what=$1 condition=$2
  if eval "$condition"; then
    echo "$what: as expected"
    passed=$((passed + 1))
  else
    echo "$what: WRONG ($condition)"
    missed=$((missed + 1))
  fi
}

summary() {
  python3 tools/pnr_summary.py "$1/report.json" "$2" >"$3" 2>&1
  echo $?
}

# The hazard must stop nextpnr, and with timing allowed to fail it must still fail the summary.
bash tests/cases/hold/run.sh "$out/strict" 1 >"$out/strict.out" 2>&1
expect "hazard, strict run: nextpnr fails" "[[ $? -ne 0 ]]"
expect "hazard, strict run: nextpnr names the hold violation" \
  "grep -q '^ERROR: Hold/min time violation' '$out/strict/pnr.log'"
status=$(summary "$out/strict" "$out/strict/pnr.log" "$out/strict.summary")
expect "hazard, strict run: summary fails on hold" "[[ $status -eq 1 ]]"
expect "hazard, strict run: summary gives the clock's worst hold slack" \
  "grep -q '^clk\$TRELLIS_IO_IN .*FAILED, 1 of the paths shown, worst slack -[0-9.]* ns' '$out/strict.summary'"

bash tests/cases/hold/run.sh "$out/allowed" 1 --timing-allow-fail >"$out/allowed.out" 2>&1
expect "hazard, timing allowed to fail: nextpnr finishes" "[[ $? -eq 0 ]]"
expect "hazard, timing allowed to fail: nextpnr warns of the hold violation" \
  "grep -q '^Warning: Hold/min time violation' '$out/allowed/pnr.log'"
status=$(summary "$out/allowed" "$out/allowed/pnr.log" "$out/allowed.summary")
expect "hazard, timing allowed to fail: summary fails on hold" "[[ $status -eq 1 ]]"

bash tests/cases/hold/run.sh "$out/clean" 0 >"$out/clean.out" 2>&1
expect "no hazard: nextpnr passes" "[[ $? -eq 0 ]]"
status=$(summary "$out/clean" "$out/clean/pnr.log" "$out/clean.summary")
expect "no hazard: summary passes" "[[ $status -eq 0 ]]"
expect "no hazard: summary gives hold none for the clock" \
  "grep -q '^clk\$TRELLIS_IO_IN .* met *none$' '$out/clean.summary'"

# Logs cut before the end of routing and before the final fmax lines
for run in allowed clean; do
  log=$out/$run/pnr.log
  routed=$(grep -n '^Info: Routing complete\.$' "$log" | tail -1 | cut -d: -f1)
  final=$(awk -v routed="$routed" 'NR > routed && /Max frequency for clock|No Fmax available/ { print NR; exit }' "$log")
  expect "$run: the log has a final timing report to cut" "[[ -n '$routed' && -n '$final' ]]"
  head -n $((routed - 1)) "$log" >"$out/$run.unrouted.log"
  head -n $((final - 1)) "$log" >"$out/$run.untimed.log"
  for cut in unrouted untimed; do
    status=$(summary "$out/$run" "$out/$run.$cut.log" "$out/$run.$cut.summary")
    expect "$run, log cut $cut: summary fails as incomplete" \
      "[[ $status -eq 2 ]] && grep -q '^FAIL incomplete log' '$out/$run.$cut.summary'"
  done
done

echo "test_pnr_summary: $passed passed, $missed wrong"
[[ $missed -eq 0 ]]
