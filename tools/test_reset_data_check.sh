#!/bin/bash
# reset_data_check.py on the made-up designs of tests/cases/reset_data and on broken inputs
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
case_dir=tests/cases/reset_data
out=${RESET_DATA_BUILD:-build/test_reset_data_check}
rm -rf "$out"
mkdir -p "$out"

if ! command -v yosys >/dev/null; then
  echo "yosys not found, so the cases cannot be synthesized"
  exit 1
fi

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

# check NAME ARGUMENTS...: runs the check, keeps its output in $out/NAME.out, prints the exit code
check() {
  local name=$1
  shift
  python3 tools/reset_data_check.py "$@" >"$out/$name.out" 2>&1
  echo $?
}

for design in pointer_async pointer_clocked ram_async; do
  if ! yosys -q -l "$out/$design.log" \
      -p "read_slang $case_dir/$design.sv --top $design; synth_ecp5 -top $design -nowidelut -json $out/$design.json"; then
    echo "synthesis of $design failed, see $out/$design.log"
    exit 1
  fi
done
printf '# pattern\treason\n' >"$out/none.tsv"

# Pointers rolled back by a reset copy that asserts at once
status=$(check pointer_async "$out/pointer_async.json" --allowed "$out/none.tsv" --open "$out/none.tsv")
expect "pointers behind an asynchronous reset copy: fail" \
  "[[ $status -eq 1 ]] && grep -q '^HIT write_pointer: register' '$out/pointer_async.out' &&
   grep -q '^HIT commit_pointer: register' '$out/pointer_async.out' &&
   grep -q '^reset-as-data hits: 2 (0 allowed, 0 known open)$' '$out/pointer_async.out'"
expect "path from the reset input to the pointer" \
  "grep -Eq '^ +path: side_reset > .*write_pointer_TRELLIS_FF_Q' '$out/pointer_async.out'"
expect "data register behind a cleared valid: no hit" "! grep -q 'last_data' '$out/pointer_async.out'"

# The same pointers behind a copy that asserts on the clock
status=$(check pointer_clocked "$out/pointer_clocked.json" --allowed "$out/none.tsv" --open "$out/none.tsv")
expect "clocked reset copy: passes" \
  "[[ $status -eq 0 ]] && grep -q '^reset-as-data hits: 0 (0 allowed, 0 known open)$' '$out/pointer_clocked.out'"

# A RAM write address chosen by the reset copy
status=$(check ram_async "$out/ram_async.json" --allowed "$out/none.tsv" --open "$out/none.tsv")
expect "RAM write port steered by an asynchronous reset copy: fails" \
  "[[ $status -eq 1 ]] && grep -q '^HIT memory: memory' '$out/ram_async.out'"

# The RAM hit allowed, then the allow list with a row that matches nothing
printf 'memory from board_reset*\tthe rewritten header word is read only after the next commit\n' >"$out/other_root.tsv"
status=$(check other_root "$out/ram_async.json" --allowed "$out/other_root.tsv" --open "$out/none.tsv")
expect "RAM hit allowed from another root only: fails" \
  "[[ $status -eq 1 ]] && grep -q '^HIT memory' '$out/other_root.out' &&
   grep -q '^FAIL allow row at line 1 matches no hit: memory from board_reset' '$out/other_root.out'"
printf 'memory from side_reset\tthe rewritten header word is read only after the next commit\n' >"$out/ram.tsv"
status=$(check ram_allowed "$out/ram_async.json" --allowed "$out/ram.tsv" --open "$out/none.tsv")
expect "allowed RAM hit: passes" \
  "[[ $status -eq 0 ]] && grep -q '^allowed memory' '$out/ram_allowed.out' &&
   grep -q '^reset-as-data hits: 1 (1 allowed, 0 known open)$' '$out/ram_allowed.out'"
status=$(check ram_open "$out/ram_async.json" --allowed "$out/none.tsv" --open "$out/ram.tsv")
expect "RAM hit listed as open: passes, shown as open" \
  "[[ $status -eq 0 ]] && grep -q '^OPEN memory' '$out/ram_open.out' &&
   grep -q '^reset-as-data hits: 1 (0 allowed, 1 known open)$' '$out/ram_open.out'"
cp "$out/ram.tsv" "$out/stale.tsv"
printf '*.header_pointer\ta pointer that the same reset clears\n' >>"$out/stale.tsv"
status=$(check stale "$out/ram_async.json" --allowed "$out/stale.tsv" --open "$out/none.tsv")
expect "stale allow row: fails" \
  "[[ $status -eq 1 ]] && grep -q '^FAIL allow row at line 2 matches no hit: \*.header_pointer' '$out/stale.out'"
printf 'memory has no reason\n' >"$out/unreadable.tsv"
status=$(check unreadable_row "$out/ram_async.json" --allowed "$out/unreadable.tsv" --open "$out/none.tsv")
expect "allow row without a reason: refused" "[[ $status -eq 2 ]] && grep -q 'unreadable.tsv:1:' '$out/unreadable_row.out'"

# Missing and broken inputs
status=$(check missing "$out/absent.json" --allowed "$out/none.tsv" --open "$out/none.tsv")
expect "missing netlist: refused" "[[ $status -eq 2 ]] && grep -q 'cannot read .*absent.json' '$out/missing.out'"
status=$(check missing_allowed "$out/ram_async.json" --allowed "$out/absent.tsv" --open "$out/none.tsv")
expect "missing allow list: refused" "[[ $status -eq 2 ]] && grep -q 'cannot read .*absent.tsv' '$out/missing_allowed.out'"
head -c 2000 "$out/pointer_async.json" >"$out/cut.json"
status=$(check cut "$out/cut.json" --allowed "$out/none.tsv" --open "$out/none.tsv")
expect "cut netlist: refused" "[[ $status -eq 2 ]] && grep -q 'cannot read' '$out/cut.out'"
python3 - "$out/pointer_async.json" "$out/unknown.json" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
cells = design["modules"]["pointer_async"]["cells"]
next(cell for cell in cells.values() if cell["type"] == "LUT4")["type"] = "LUT6"
json.dump(design, open(sys.argv[2], "w"))
EOF
status=$(check unknown "$out/unknown.json" --allowed "$out/none.tsv" --open "$out/none.tsv")
expect "unknown cell type: refused" "[[ $status -eq 2 ]] && grep -q 'has type LUT6' '$out/unknown.out'"

echo "reset-as-data check tests: $passed as expected, $missed wrong"
[[ $missed -eq 0 ]]
