#!/bin/bash
# check_pins.py on every bad input of tests/cases/pins, then on the real files
set -uo pipefail
cd "$(dirname "$0")/.."
out=${PINS_BUILD:-build/test_check_pins}
mkdir -p "$out"

cases=(tests/cases/pins/*.edit)
if [[ ! -e ${cases[0]} ]]; then
  echo "no cases in tests/cases/pins"
  exit 1
fi

missed=0
for case in "${cases[@]}"; do
  name=$(basename "$case" .edit)
  lpf=$out/$name.lpf
  doc=$out/$name.rst
  expect=$(python3 tools/apply_pin_case.py "$case" constraints/evb_top.lpf doc/pins.rst "$lpf" "$doc")
  if [[ $? -ne 0 ]]; then
    echo "case $name: cannot be applied"
    missed=$((missed + 1))
    continue
  fi
  python3 tools/check_pins.py --lpf "$lpf" --doc "$doc" >"$out/$name.log" 2>&1
  status=$?
  if [[ $status -ne 1 ]]; then
    echo "case $name: check exited with $status, expected 1"
    missed=$((missed + 1))
  elif ! grep -qF -- "$expect" "$out/$name.log"; then
    echo "case $name: failed, but without '$expect'"
    missed=$((missed + 1))
  else
    echo "case $name: rejected as expected"
  fi
done

if python3 tools/check_pins.py >"$out/real.log" 2>&1; then
  echo "real files: passed"
else
  cat "$out/real.log"
  echo "real files: FAILED"
  missed=$((missed + 1))
fi

echo "test_check_pins: ${#cases[@]} bad inputs, $missed problems"
[[ $missed -eq 0 ]]
