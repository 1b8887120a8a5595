#!/bin/bash
# Runs each check stage on its own, so that one failure does not hide the others
set -uo pipefail
passed=0
failed=0
for stage in "$@"; do
  echo "=== make $stage"
  start=$(date +%s)
  if make --no-print-directory "$stage"; then
    passed=$((passed + 1))
    result=passed
  else
    failed=$((failed + 1))
    result=FAILED
  fi
  echo "=== make $stage: $result in $(( $(date +%s) - start )) s"
done
echo "stages: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
