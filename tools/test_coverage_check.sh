#!/bin/bash
# coverage_check.py on real Verilator coverage of tests/cases/coverage and on broken copies of it
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
out=${COVERAGE_CHECK_BUILD:-build/test_coverage_check}
design=tests/cases/coverage/design.sv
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

check() {
  python3 tools/coverage_check.py "$@" >"$out/check.out" 2>&1
  echo $?
}

verilator --binary --timing --coverage-line --coverage-toggle -Wno-fatal -j 2 --Mdir "$out/obj" --top-module case_bench \
  "$design" tests/cases/coverage/returns.sv tests/cases/coverage/bench.sv >"$out/build.log" 2>&1
expect "the case builds with line coverage" "[[ $? -eq 0 ]]"
for run in full:0:3 partial:0:2 rest:3:3; do
  IFS=: read -r name first last <<< "$run"
  "$out/obj/Vcase_bench" +first=$first +last=$last +verilator+coverage+file+"$out/$name.dat" >"$out/$name.log" 2>&1
done
verilator_coverage --write "$out/merged.dat" "$out/partial.dat" "$out/rest.dat" >"$out/merge.log" 2>&1

# Every select: all lines covered
status=$(check "$out/full.dat" --under "$design" --sources "$design")
expect "every select: passes" "[[ $status -eq 0 ]] && grep -q '^PASS line coverage 100.0%' '$out/check.out'"
expect "every select: toggle points counted" "grep -q '^toggle points: [1-9][0-9]* of [1-9][0-9]* toggled' '$out/check.out'"

# Three of four selects: the default line alone is missed, below 90%
status=$(check "$out/partial.dat" --under "$design" --uncovered "$out/partial.uncovered")
expect "three selects: fails below 90%" "[[ $status -eq 1 ]] && grep -q '^FAIL line coverage .* is below 90%' '$out/check.out'"
expect "three selects: the default line is listed" "grep -q 'default: value <= ' '$out/partial.uncovered'"
expect "three selects: nothing else is listed" "[[ \$(grep -c '^ ' '$out/partial.uncovered') -eq 1 ]]"
status=$(check "$out/partial.dat" --under "$design" --minimum 80)
expect "three selects, 80% asked: passes" "[[ $status -eq 0 ]]"

# The two partial runs merged by verilator_coverage
status=$(check "$out/merged.dat" --under "$design")
expect "merged runs: passes" "[[ $status -eq 0 ]] && grep -q '^PASS line coverage 100.0%' '$out/check.out'"

# Verilator 5.046 counts a case item after its statement, so an item that returns reads 0 though
# every select was given
status=$(check "$out/full.dat" --under tests/cases/coverage/returns.sv --uncovered "$out/returns.uncovered")
expect "case items that return: counted as missed" \
  "[[ \$(grep -c ' return 2.d[0-9];' '$out/returns.uncovered') -eq 3 ]]"
expect "case items that assign: counted" "[[ -f '$out/returns.uncovered' ]] && ! grep -q 'result = ' '$out/returns.uncovered'"

# Data that cannot be read
status=$(check "$out/absent.dat" --under "$design")
expect "missing file: fails" "[[ $status -eq 2 ]] && grep -q '^FAIL unreadable coverage data: cannot read' '$out/check.out'"
: >"$out/empty.dat"
status=$(check "$out/empty.dat" --under "$design")
expect "empty file: fails" "[[ $status -eq 2 ]] && grep -q 'is empty' '$out/check.out'"
head -n 1 "$out/full.dat" >"$out/header_only.dat"
status=$(check "$out/header_only.dat" --under "$design")
expect "header alone: fails" "[[ $status -eq 2 ]] && grep -q 'holds no coverage points' '$out/check.out'"
tail -n +2 "$out/full.dat" >"$out/no_header.dat"
status=$(check "$out/no_header.dat" --under "$design")
expect "no header: fails" "[[ $status -eq 2 ]] && grep -q 'not a Verilator coverage file' '$out/check.out'"
head -c -20 "$out/full.dat" >"$out/cut.dat"
status=$(check "$out/cut.dat" --under "$design")
expect "last record cut: fails" "[[ $status -eq 2 ]] && grep -q 'cannot parse' '$out/check.out'"
sed '2a\
this line is not a coverage point' "$out/full.dat" >"$out/stray.dat"
status=$(check "$out/stray.dat" --under "$design")
expect "stray line: fails" "[[ $status -eq 2 ]] && grep -q 'line 3: cannot parse' '$out/check.out'"
sed '2s/\x01t\x02[a-z]*/\x01t\x02bogus/' "$out/full.dat" >"$out/unknown_type.dat"
status=$(check "$out/unknown_type.dat" --under "$design")
expect "unknown point type: fails" "[[ $status -eq 2 ]] && grep -q \"unknown point type 'bogus'\" '$out/check.out'"
sed '2s/\x01S\x02[0-9-]*/\x01S\x029-x/' "$out/full.dat" >"$out/bad_span.dat"
status=$(check "$out/bad_span.dat" --under "$design")
expect "bad line span: fails" "[[ $status -eq 2 ]] && grep -q 'bad line span' '$out/check.out'"
sed '2s/\x01f\x02[^\x01]*//' "$out/full.dat" >"$out/no_file.dat"
status=$(check "$out/no_file.dat" --under "$design")
expect "a point without its file: fails" "[[ $status -eq 2 ]] && grep -q \"line 2: no 'f' field\" '$out/check.out'"
sed "2s/^C '/C 'x/" "$out/full.dat" >"$out/stray_text.dat"
status=$(check "$out/stray_text.dat" --under "$design")
expect "text before the first field: fails" "[[ $status -eq 2 ]] && grep -q 'text before the first field' '$out/check.out'"

# Data with nothing of the design, or without a file that must be there
status=$(check "$out/full.dat")
expect "nothing under rtl/: fails" "[[ $status -eq 2 ]] && grep -q '^FAIL no line coverage points under rtl/' '$out/check.out'"
status=$(check "$out/full.dat" --under "$design" --sources "$design" rtl/absent.sv)
expect "a source without points: fails" "[[ $status -eq 2 ]] && grep -q '^FAIL no coverage points for rtl/absent.sv' '$out/check.out'"

echo "test_coverage_check: $passed passed, $missed wrong"
[[ $missed -eq 0 ]]
