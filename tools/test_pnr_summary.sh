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

bash tests/cases/hold/run.sh "$out/clean" 0 --write "$out/clean/placed.json" --detailed-timing-report \
  >"$out/clean.out" 2>&1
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

# Hold slack figure of the clean run. Its one register pair gives launch clock pin + clock-to-output
# minimum (0.378 ns) + routed M pin - capture clock pin - M hold maximum (0.269 ns).
ROUTE_DELAYS=$out/clean/route_delays.tsv nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$out/clean/placed.json" --run tools/route_delays.py >"$out/clean.routes.out" 2>&1
expect "no hazard: route delays dumped" "[[ \$(tail -n 1 '$out/clean/route_delays.tsv') == end ]]"
delay() { awk -F'\t' -v cell="$2" -v port="$3" '$3 == cell && $4 == port { print $5 }' "$1"; }
routes=$out/clean/route_delays.tsv
expected=$(awk -v launch="$(delay "$routes" launched_TRELLIS_FF_Q CLK)" -v data="$(delay "$routes" q_TRELLIS_FF_Q M)" \
  -v capture="$(delay "$routes" q_TRELLIS_FF_Q CLK)" 'BEGIN { printf "%.3f", launch + 0.378 + data - capture - 0.269 }')
python3 tools/hold_slack.py "$out/clean" >"$out/clean.hold" 2>&1
status=$?
expect "no hazard: hold slack passes" "[[ $status -eq 0 ]]"
expect "no hazard: hold slack is $expected ns over 1 endpoint" \
  "grep -q '^clk\$TRELLIS_IO_IN  *1  *$expected ns  launched_TRELLIS_FF_Q > q_TRELLIS_FF_Q.M' '$out/clean.hold'"
expect "no hazard: arrival equals nextpnr's" "grep -q \"against nextpnr's: 1 equal\" '$out/clean.hold'"

# The same run with the capture clock pin made 1 ns later must fail on a negative slack, and a
# cut route file must fail as unreadable.
mkdir -p "$out/late" "$out/cut"
for name in placed.json report.json pnr.log; do
  ln -sfn "$(realpath "$out/clean/$name")" "$out/late/$name"
  ln -sfn "$(realpath "$out/clean/$name")" "$out/cut/$name"
done
awk -F'\t' -v OFS='\t' '$3 == "q_TRELLIS_FF_Q" && $4 == "CLK" { $5 += 1.0 } { print }' "$routes" >"$out/late/route_delays.tsv"
python3 tools/hold_slack.py "$out/late" >"$out/late.hold" 2>&1
status=$?
expect "late capture clock: hold slack fails" "[[ $status -eq 1 ]] && grep -q '^FAIL hold slack -' '$out/late.hold'"
head -n -1 "$routes" >"$out/cut/route_delays.tsv"
python3 tools/hold_slack.py "$out/cut" >"$out/cut.hold" 2>&1
status=$?
expect "route file without its end: hold slack cannot compute" "[[ $status -eq 2 ]]"

# nextpnr's hazard is a hold violation between two related clocks, which the same-clock figure
# does not cover, so it must not pass
bash tests/cases/hold/run.sh "$out/related" 1 --timing-allow-fail --write "$out/related/placed.json" \
  --detailed-timing-report >"$out/related.out" 2>&1
ROUTE_DELAYS=$out/related/route_delays.tsv nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$out/related/placed.json" --run tools/route_delays.py >"$out/related.routes.out" 2>&1
python3 tools/hold_slack.py "$out/related" >"$out/related.hold" 2>&1
status=$?
expect "hazard: hold slack does not pass and names nextpnr's violation" \
  "[[ $status -ne 0 ]] && grep -q '^FAIL nextpnr prints a hold violation' '$out/related.hold'"

echo "test_pnr_summary: $passed passed, $missed wrong"
[[ $missed -eq 0 ]]
