#!/bin/bash
# setup_paths.py on the made-up routed design of tests/cases/setup and on broken copies of it
set -uo pipefail
cd "$(dirname "$0")/.."
case_dir=tests/cases/setup
out=${SETUP_PATHS_BUILD:-build/test_setup_paths}
rm -rf "$out"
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

# variant NAME: a copy of the case in $out/NAME, to be broken by the caller
variant() {
  mkdir -p "$out/$1"
  cp "$case_dir"/{placed.json,report.json,pnr.log,route_delays.tsv,cells.json,setup.lpf} "$out/$1/"
}

check() {
  local name=$1
  shift
  python3 tools/setup_paths.py "$out/$name" --timing-db "$out/$name/cells.json" --lpf "$out/$name/setup.lpf" "$@" \
    >"$out/$name.out" 2>&1
  echo $?
}

# edit FILE PYTHON: runs the statement on the JSON file's data, bound to d, and writes it back
edit() {
  python3 -c "import json,sys; d=json.load(open(sys.argv[1])); $2; json.dump(d, open(sys.argv[1], 'w'))" "$1"
}

# route DIR SINK PORT NS: sets the routed delay into one pin
route() {
  awk -F'\t' -v OFS='\t' -v cell="$2" -v port="$3" -v ns="$4" '$3 == cell && $4 == port { $5 = ns } { print }' \
    "$1/route_delays.tsv" >"$1/route_delays.new" && mv "$1/route_delays.new" "$1/route_delays.tsv"
}

# The good case fails setup on five of its six endpoints. The bus total[3:0] takes
# 0.460 + 1.500 + 0.208 + 2.000 + 0.208 ns and then 1.2, 1.1, 0.9 and 1.3 ns into each DI, against
# 5 ns, with total[3]'s clock pin 0.25 ns late. The carry path is 0.460 + 3.700 + 0.401 (A0 to FCO)
# + 0.349 (FCI to F1 less FCI to FCO) + 0.300 ns. offset reaches the bus's last LUT 0.108 ns before
# count does, so it fails by 0.468 ns and shows only among the launch registers.
variant good
status=$(check good)
expect "good case: fails setup" "[[ $status -eq 1 ]] && grep -q '^FAIL clk: 5 endpoints fail setup, total negative slack -1.964 ns' '$out/good.out'"
expect "good case: counts and slacks" \
  "grep -q '^clock clk: period 5.000 ns, 6 endpoints, 5 failing, total negative slack -1.964 ns, worst slack -0.576 ns$' '$out/good.out'"
expect "good case: worst path equals nextpnr's" \
  "grep -q 'worst path 5.676 ns (setup included, clock routing excluded), nextpnr 5.676 ns, equal' '$out/good.out'"
expect "good case: the bus is one group" \
  "grep -q '^  1\. slack -0.576 ns, launch count_TRELLIS_FF_Q > capture total.DI: 4 failing endpoints down to -0.276 ns, 4 of the 5 worst' '$out/good.out'"
expect "good case: late capture clock counted" "grep -q 'total_TRELLIS_FF_Q_3.DI -0.426' '$out/good.out'"
expect "good case: carry split as nextpnr's" \
  "grep -Eq '^ +logic +0.349 +4.910 +\(30,20\) +sum_CCU2C.CCU2_COMB1.F$' '$out/good.out' && grep -q '^  2\. slack -0.210 ns, launch count_TRELLIS_FF_Q > capture sum.DI: 1 failing endpoint' '$out/good.out'"
expect "good case: logic and routing split" "grep -q '0.876 ns logic, 4.700 ns routing, 2 cells' '$out/good.out'"
expect "good case: both launch registers listed" \
  "grep -q '^  2 launch registers start a failing path, in 2 groups:' '$out/good.out' && grep -q '^    offset: 1 register, worst slack -0.468 ns' '$out/good.out'"
expect "good case: arrivals equal nextpnr's" "grep -q \"against nextpnr's: 6 equal within 2 ps\" '$out/good.out'"

status=$(check good --count 1)
expect "one endpoint asked for: one shown" "[[ $status -eq 1 ]] && grep -q 'the 1 worst endpoints fall in these 1:' '$out/good.out' && ! grep -q '^  2\. ' '$out/good.out'"

# A period of 10 ns meets
variant relaxed
sed -i 's/200 MHZ/100 MHZ/' "$out/relaxed/setup.lpf"
edit "$out/relaxed/report.json" "d['fmax']['\$glbnet\$clk\$TRELLIS_IO_IN']['constraint'] = 100.0"
status=$(check relaxed)
expect "10 ns period: passes" "[[ $status -eq 0 ]] && grep -q '^clock clk: period 10.000 ns, 6 endpoints, 0 failing' '$out/relaxed.out'"

# The self-check, on a raised routed delay and on an edited report
variant raised
route "$out/raised" sum_second_LUT4_Z A 2.5000
status=$(check raised)
expect "critical path delay raised: self-check fails" \
  "[[ $status -eq 2 ]] && grep -q \"^FAIL clk: worst path 6.176 ns here, nextpnr's critical path 5.676 ns\" '$out/raised.out'"

variant edited
edit "$out/edited/report.json" "d['critical_paths'][0]['path'][5]['delay'] = 1.2"
status=$(check edited)
expect "report figure edited: self-check fails" \
  "[[ $status -eq 2 ]] && grep -q \"^FAIL clk: worst path 5.676 ns here, nextpnr's critical path 5.576 ns\" '$out/edited.out'"

variant no_path
edit "$out/no_path/report.json" "d['critical_paths'][0]['to'] = 'negedge \$glbnet\$clk\$TRELLIS_IO_IN'"
status=$(check no_path)
expect "no critical path of the clock: refused" "[[ $status -eq 2 ]] && grep -q 'the report has no critical path from' '$out/no_path.out'"

variant frequency
sed -i 's/200 MHZ/250 MHZ/' "$out/frequency/setup.lpf"
status=$(check frequency)
expect "LPF apart from the report: refused" "[[ $status -eq 2 ]] && grep -q 'gives clk 4.000 ns, the report 5.000 ns' '$out/frequency.out'"

variant bad_lpf
echo 'FREQUENCY PORT "clk" fast;' >>"$out/bad_lpf/setup.lpf"
status=$(check bad_lpf)
expect "unreadable FREQUENCY line: refused" "[[ $status -eq 2 ]] && grep -q 'unreadable FREQUENCY line' '$out/bad_lpf.out'"

# Database entries the paths need
variant no_carry
edit "$out/no_carry/cells.json" "d['SCCU2C'] = [e for e in d['SCCU2C'] if (e['from_pin'], e['to_pin']) != ('FCI', 'F1')]"
status=$(check no_carry)
expect "carry delay missing: refused" "[[ $status -eq 2 ]] && grep -q '^FAIL no database figure for TRELLIS_COMB FCI>F (1 pins)' '$out/no_carry.out'"

variant no_setup
edit "$out/no_setup/cells.json" "d['SLOGICB'] = [e for e in d['SLOGICB'] if e.get('pin') not in ('DI0', 'DI1')]"
status=$(check no_setup)
expect "setup time missing: refused" \
  "[[ $status -eq 2 ]] && grep -q '^FAIL no database figure for TRELLIS_FF setup DI (5 pins)' '$out/no_setup.out' && grep -q '5 not timed' '$out/no_setup.out'"

variant no_clock_to_q
edit "$out/no_clock_to_q/cells.json" "d['SLOGICB'] = [e for e in d['SLOGICB'] if e.get('from_pin') != 'CLK']"
status=$(check no_clock_to_q)
expect "clock-to-output missing: refused" "[[ $status -eq 2 ]] && grep -q 'no database figure for TRELLIS_FF clock>Q' '$out/no_clock_to_q.out'"

variant no_half
edit "$out/no_half/placed.json" "d['modules']['top']['cells']['sum_CCU2C\$CCU2_COMB1']['attributes']['NEXTPNR_BEL'] = 'X30/Y20/SLICEA'"
status=$(check no_half)
expect "carry cell without its slice half: refused" "[[ $status -eq 2 ]] && grep -q 'has no slice half in its placement' '$out/no_half.out'"

variant unknown_cell
edit "$out/unknown_cell/placed.json" "c = d['modules']['top']['cells']['sum_first_LUT4_Z']; c['type'] = 'MULT18X18D'"
status=$(check unknown_cell)
expect "unknown cell type on a path: refused" "[[ $status -eq 2 ]] && grep -q 'MULT18X18D is not one the check knows' '$out/unknown_cell.out'"

# Broken inputs
variant no_routes
rm "$out/no_routes/route_delays.tsv"
status=$(check no_routes)
expect "missing route delays: refused" "[[ $status -eq 2 ]] && grep -q '^FAIL cannot compute setup slack: missing .*route_delays.tsv' '$out/no_routes.out'"

variant cut_routes
head -n -1 "$case_dir/route_delays.tsv" >"$out/cut_routes/route_delays.tsv"
status=$(check cut_routes)
expect "route delays without their end: refused" "[[ $status -eq 2 ]] && grep -q 'is incomplete (no end line)' '$out/cut_routes.out'"

variant bad_line
sed -i 's/^\(sum_first_LUT4_Z\tF\tsum_second_LUT4_Z\tA\)\t2.0000$/\1 2.0000/' "$out/bad_line/route_delays.tsv"
status=$(check bad_line)
expect "unreadable route line: refused" "[[ $status -eq 2 ]] && grep -q 'route_delays.tsv:13: unreadable line' '$out/bad_line.out'"

variant lost_pin
sed -i '/\tsum_second_LUT4_Z\tA\t/d' "$out/lost_pin/route_delays.tsv"
status=$(check lost_pin)
expect "pin without a routed delay: refused" "[[ $status -eq 2 ]] && grep -q 'no routed delay to sum_second_LUT4_Z.A' '$out/lost_pin.out'"

variant other_design
sed -i 's/^sum_first_LUT4_Z\tF\tsum_second_LUT4_Z/count_TRELLIS_FF_Q\tQ\tsum_second_LUT4_Z/' "$out/other_design/route_delays.tsv"
status=$(check other_design)
expect "route delays of another design: refused" "[[ $status -eq 2 ]] && grep -q 'as the driver of sum_second_LUT4_Z.A' '$out/other_design.out'"

variant cut_json
head -c 2000 "$case_dir/placed.json" >"$out/cut_json/placed.json"
status=$(check cut_json)
expect "cut placed.json: refused" "[[ $status -eq 2 ]] && grep -q 'unreadable JSON' '$out/cut_json.out'"

variant unrouted_log
grep -v 'Routing complete' "$case_dir/pnr.log" >"$out/unrouted_log/pnr.log"
status=$(check unrouted_log)
expect "log without routing: refused" "[[ $status -eq 2 ]] && grep -q 'routing did not finish' '$out/unrouted_log.out'"

variant no_fmax
edit "$out/no_fmax/report.json" "d['fmax'] = {}"
status=$(check no_fmax)
expect "report without fmax: refused" "[[ $status -eq 2 ]] && grep -q 'the report has no fmax section' '$out/no_fmax.out'"

variant good_clock
status=$(check good_clock --clock other_clk)
expect "unknown clock asked for: refused" "[[ $status -eq 2 ]] && grep -q 'no register of clock other_clk' '$out/good_clock.out'"

echo "test_setup_paths: $passed passed, $missed wrong"
[[ $missed -eq 0 ]]
