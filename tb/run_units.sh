#!/bin/bash
# Unit testbenches: tb/unit/NAME/run.sh for each NAME given, or for all
set -uo pipefail
cd "$(dirname "$0")/.."
if [[ $# -gt 0 ]]; then
  units=("$@")
else
  units=()
  for folder in tb/unit/*/; do
    units+=("$(basename "$folder")")
  done
fi
if [[ ${#units[@]} -eq 0 ]]; then
  echo "no unit testbenches found"
  exit 1
fi

passed=0
failed=0
for unit in "${units[@]}"; do
  if [[ ! -f tb/unit/$unit/run.sh ]]; then
    echo "unit $unit: no tb/unit/$unit/run.sh"
    failed=$((failed + 1))
    continue
  fi
  if bash "tb/unit/$unit/run.sh"; then
    passed=$((passed + 1))
    echo "unit $unit: passed"
  else
    failed=$((failed + 1))
    echo "unit $unit: FAILED"
  fi
done
echo "units: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
