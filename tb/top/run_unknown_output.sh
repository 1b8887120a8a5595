#!/bin/bash
# The four-state check of the top-level testbench, shown failing on a forced unknown pin (Icarus)
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${TB_BUILD:-$repo/build/tb}/unknown_output
mkdir -p "$build"
cd "$repo"
status=0

# The unforced run ends at the same point and must pass with every domain sampled
for pin in none trigger_throttle rgmii_tx_ctl sram_ce_n; do
  TB_BUILD=$build/$pin TB_JOBS=1 bash tb/top/run.sh --icarus --plusarg +unknown_output=$pin smoke \
    > "$build/$pin.summary" 2>&1
  result=$?
  log=$build/$pin/icarus/smoke.log
  samples=$(grep -m 1 '^four-state check from' "$log" 2>/dev/null)
  if [ -z "$samples" ]; then
    echo "$pin: FAIL no four-state summary in $log"
    status=1
  elif [ $pin = none ]; then
    if [ $result -eq 0 ] && [[ "$samples" == *", 0 unknown" ]]; then
      echo "$pin: passes as it must ($samples)"
    else
      echo "$pin: FAIL the unforced run did not pass ($(tail -1 "$build/$pin.summary"))"
      status=1
    fi
  else
    # the failure must come from the four-state check on the forced pin, and from nothing else
    failures=$(grep -c ' FAIL ' "$log")
    forced=$(grep -c "FAIL four-state: $pin" "$log")
    others=$(grep ' FAIL ' "$log" | grep -vc 'four-state')
    if [ $result -ne 0 ] && [ "$forced" -gt 0 ] && [ "$others" -eq 0 ]; then
      echo "$pin: caught ($samples)"
    else
      echo "$pin: FAIL not caught as expected (exit $result, $forced samples of $pin, $others other failures of $failures)"
      status=1
    fi
  fi
done
exit $status
