#!/bin/bash
# crossing_check.py on the made-up routed design of tests/cases/crossing and on broken copies of it
set -uo pipefail
cd "$(dirname "$0")/.."
case_dir=tests/cases/crossing
out=${CROSSING_CHECK_BUILD:-build/test_crossing_check}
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
  cp "$case_dir"/{placed.json,report.json,pnr.log,clocks.rst} "$out/$1/"
}

check() {
  python3 tools/crossing_check.py "$out/$1" --doc "$out/$1/clocks.rst" --timing-db "$case_dir/cells.json" \
    >"$out/$1.out" 2>&1
  echo $?
}

# edit FILE PYTHON: runs the statement on the JSON file's data, bound to d, and writes it back
edit() {
  python3 -c "import json,sys; d=json.load(open(sys.argv[1])); $2; json.dump(d, open(sys.argv[1], 'w'))" "$1"
}

# The project's own table must read, since CI has no routed design to run it on.
python3 tools/crossing_check.py --doc-only >"$out/doc.out" 2>&1
expect "doc/clocks_resets.rst: the tables read" "[[ $? -eq 0 ]]"

variant good
status=$(check good)
expect "good case: passes" "[[ $status -eq 0 ]] && grep -q '^crossing check: every crossing path listed' '$out/good.out'"
expect "good case: Gray skew 1.7 - 1.0 ns" "grep -Eq '^ +1 +skew +1 of 1 +0.70 ns' '$out/good.out'"
expect "good case: level through a LUT 2.4 ns" "grep -Eq '^ +2 +delay +1 of 1 +2.40 ns.*1 through logic' '$out/good.out'"
expect "good case: memory 0.9 + 1.8 ns" "grep -Eq '^ +3 +memory +1 of 1 +2.70 ns' '$out/good.out'"

# A bound tightened in both tables below the Gray skew
variant tight
sed -i 's/Gray skew < 10 ns/Gray skew < 0.5 ns/; s/^1   skew   tx.gray\*     rx.gray_meta\* 1     10/1   skew   tx.gray*     rx.gray_meta* 1     0.5/' "$out/tight/clocks.rst"
status=$(check tight)
expect "tightened bound: fails" "[[ $status -eq 1 ]] && grep -q '^FAIL crossing 1 .*0.70 ns is not below 0.5 ns' '$out/tight.out'"

# A bound changed in the check table alone
variant bound_apart
sed -i 's/^1   skew   tx.gray\*     rx.gray_meta\* 1     10/1   skew   tx.gray*     rx.gray_meta* 1     0.5/' "$out/bound_apart/clocks.rst"
status=$(check bound_apart)
expect "bound apart from the crossing table: refused" \
  "[[ $status -eq 2 ]] && grep -q 'bound 0.5 ns is not among crossing 1' '$out/bound_apart.out'"

# The level's crossing removed from both tables leaves its path unclaimed
variant removed
sed -i '/^2    fast, slow level/d; /^2   delay/d' "$out/removed/clocks.rst"
status=$(check removed)
expect "removed row: fails" \
  "[[ $status -eq 1 ]] && grep -q '^FAIL crossing path from fast_clk to slow_clk in no listed crossing: rx.level_sync.chain.DI .* from tx.level' '$out/removed.out'"

# A check item removed while its row stays
variant removed_item
sed -i '/^2   delay/d' "$out/removed_item/clocks.rst"
status=$(check removed_item)
expect "row without a check item: refused" "[[ $status -eq 2 ]] && grep -q 'crossings 2 have no routed check item' '$out/removed_item.out'"

# A listed crossing that the routed design lacks
variant lost
edit "$out/lost/placed.json" "d['modules']['top']['cells']['rx.memory_q_TRELLIS_FF_Q']['connections']['DI'] = []"
status=$(check lost)
expect "listed crossing not found: fails" "[[ $status -eq 1 ]] && grep -q '^FAIL crossing 3 .*0 found, 1 listed' '$out/lost.out'"

# A Gray bit taken through a LUT
variant gray_lut
edit "$out/gray_lut/placed.json" "m = d['modules']['top']; m['cells']['tx.gray_LUT4_Z'] = {'type': 'TRELLIS_COMB', 'parameters': {}, 'attributes': {}, 'port_directions': {'A': 'input', 'F': 'output'}, 'connections': {'A': [11], 'F': [12]}}; m['cells']['rx.gray_meta_TRELLIS_FF_Q_1']['connections']['M'] = [12]; m['netnames']['tx.gray_crossing'] = {'bits': [12]}"
edit "$out/gray_lut/report.json" "n = d['detailed_net_timings'][1]; n.update(net='tx.gray_crossing', driver='tx.gray_LUT4_Z', port='F')"
status=$(check gray_lut)
expect "Gray bit through a LUT: fails" "[[ $status -eq 1 ]] && grep -q 'through 1 LUTs, not register to register' '$out/gray_lut.out'"

# A path between two clocks that nextpnr reports and the trace does not find
variant unseen_pair
edit "$out/unseen_pair/report.json" "d['critical_paths'].append({'from': 'posedge \$glbnet\$slow_clk', 'to': 'posedge \$glbnet\$fast_clk', 'path': []})"
status=$(check unseen_pair)
expect "pair of clocks the trace missed: fails" "[[ $status -eq 1 ]] && grep -q 'nextpnr reports a path from posedge .*slow_clk to posedge .*fast_clk' '$out/unseen_pair.out'"

# nextpnr and the netlist disagree on a capture clock
variant other_clock
edit "$out/other_clock/report.json" "d['detailed_net_timings'][0]['endpoints'][0]['event'] = 'posedge \$glbnet\$fast_clk'"
status=$(check other_clock)
expect "capture clock apart from nextpnr's: refused" "[[ $status -eq 2 ]] && grep -q 'nextpnr captures rx.gray_meta_TRELLIS_FF_Q.M on' '$out/other_clock.out'"

# A bounded pin without an arrival
variant no_arrival
edit "$out/no_arrival/report.json" "del d['detailed_net_timings'][2]"
status=$(check no_arrival)
expect "bounded pin without an arrival: fails" "[[ $status -eq 1 ]] && grep -q 'rx.level_sync.chain_TRELLIS_FF_Q.DI has no arrival' '$out/no_arrival.out'"

# Broken inputs
variant no_report
rm "$out/no_report/report.json"
status=$(check no_report)
expect "missing report: refused" "[[ $status -eq 2 ]] && grep -q '^FAIL cannot check: missing .*report.json' '$out/no_report.out'"

variant cut_json
head -c 2000 "$case_dir/placed.json" >"$out/cut_json/placed.json"
status=$(check cut_json)
expect "cut placed.json: refused" "[[ $status -eq 2 ]] && grep -q '^FAIL cannot check: unreadable JSON' '$out/cut_json.out'"

variant unrouted_log
grep -v 'Routing complete' "$case_dir/pnr.log" >"$out/unrouted_log/pnr.log"
status=$(check unrouted_log)
expect "log without routing: refused" "[[ $status -eq 2 ]] && grep -q 'routing did not finish' '$out/unrouted_log.out'"

variant not_detailed
edit "$out/not_detailed/report.json" "del d['detailed_net_timings']"
status=$(check not_detailed)
expect "report without net timings: refused" "[[ $status -eq 2 ]] && grep -q 'no detailed_net_timings' '$out/not_detailed.out'"

variant no_paths
edit "$out/no_paths/report.json" "d['critical_paths'] = []"
status=$(check no_paths)
expect "report without critical paths: refused" "[[ $status -eq 2 ]] && grep -q 'no critical_paths' '$out/no_paths.out'"

variant unrouted
edit "$out/unrouted/placed.json" "d['modules']['top']['settings']['route'] = '0'"
status=$(check unrouted)
expect "design not routed: refused" "[[ $status -eq 2 ]] && grep -q 'has not been routed' '$out/unrouted.out'"

variant unknown_cell
edit "$out/unknown_cell/placed.json" "d['modules']['top']['cells']['multiplier'] = {'type': 'MULT18X18D', 'parameters': {}, 'attributes': {}, 'port_directions': {'A0': 'input'}, 'connections': {'A0': [10]}}"
status=$(check unknown_cell)
expect "unknown cell type: refused" "[[ $status -eq 2 ]] && grep -q 'MULT18X18D is not one the check knows' '$out/unknown_cell.out'"

variant bad_table
sed -i 's/^3   memory fifo.memory\* rx.memory_q\*  1     20/3   memory fifo.memory* rx.memory_q*  one   20/' "$out/bad_table/clocks.rst"
status=$(check bad_table)
expect "count that is not a number: refused" "[[ $status -eq 2 ]] && grep -q \"count 'one' is not a positive number\" '$out/bad_table.out'"

echo "test_crossing_check: $passed passed, $missed wrong"
[[ $missed -eq 0 ]]
