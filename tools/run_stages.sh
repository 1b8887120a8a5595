#!/bin/bash
# Runs the check stages side by side, each group in order (a group is stages joined by +),
# then prints every stage's log, so that one failure neither hides nor stops the others.
# A group written nice:a+b runs at a lower priority. With STAGES_KEEP_GOING=1 a group goes on
# after a failed stage.
set -uo pipefail
logs=${STAGE_LOGS:-build/stages}
keep_going=${STAGES_KEEP_GOING:-0}
unset STAGE_LOGS STAGES_KEEP_GOING
mkdir -p "$logs"

run_group() {
  local stage start priority=()
  [[ $1 == nice:* ]] && priority=(nice -n 10)
  local group=${1#nice:}
  for stage in ${group//+/ }; do
    start=$(date +%s)
    if "${priority[@]}" make --no-print-directory "$stage" > "$logs/$stage.log" 2>&1; then
      echo "passed in $(( $(date +%s) - start )) s" > "$logs/$stage.result"
    else
      echo "FAILED in $(( $(date +%s) - start )) s" > "$logs/$stage.result"
      [[ $keep_going == 1 ]] || return
    fi
  done
}

stages=()
for group in "$@"; do
  plain=${group#nice:}
  for stage in ${plain//+/ }; do
    stages+=("$stage")
    rm -f "$logs/$stage.result"
  done
  run_group "$group" &
done
wait

passed=0
failed=0
for stage in "${stages[@]}"; do
  echo "=== make $stage"
  cat "$logs/$stage.log" 2>/dev/null
  result=$(cat "$logs/$stage.result" 2>/dev/null || echo "FAILED, not run because an earlier stage of its group failed")
  echo "=== make $stage: $result"
  if [[ $result == passed* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "stages: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
