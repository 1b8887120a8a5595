#!/bin/bash
# The RGMII receive window check of the top-level testbench, shown failing at the old input delay
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${TB_BUILD:-$repo/build/tb}/rx_window
steps=${1:-39}
rm -rf "$build"
mkdir -p "$build/tree"
cd "$repo"

# a copy of the tracked files with RX_DELAY_STEPS set to the old value
git ls-files -z | xargs -0 cp --parents -t "$build/tree"
sed -i "s/^\( *parameter int RX_DELAY_STEPS *= *\)[0-9][0-9]*/\1$steps/" "$build/tree/rtl/gige_mac.sv"
if ! grep -q "^ *parameter int RX_DELAY_STEPS *= *$steps\b" "$build/tree/rtl/gige_mac.sv"; then
  echo "rx window: FAIL could not set RX_DELAY_STEPS to $steps in the copy"
  exit 1
fi

TB_BUILD=$build/tb bash "$build/tree/tb/top/run.sh" smoke > "$build/summary" 2>&1
result=$?
log=$build/tb/smoke.log
if [ ! -f "$log" ]; then
  echo "rx window: FAIL no smoke log ($(tail -1 "$build/summary"))"
  exit 1
fi

# smoke must fail on the window check of the receive ports, and on nothing else
window=$(grep -c 'FAIL port [0-5] receive window: [1-9][0-9]* setup or hold violations' "$log")
others=$(grep ' FAIL ' "$log" | grep -vc 'receive window')
worst=$(grep -m 1 'receive window: hold slack' "$log" | sed 's/^ *[0-9]* //')
if [ $result -ne 0 ] && [ "$window" -gt 0 ] && [ "$others" -eq 0 ]; then
  echo "rx window at $steps steps: caught, $window failed frame checks, first: $worst"
  echo "rx window at $steps steps: $(tail -1 "$build/summary")"
else
  echo "rx window at $steps steps: FAIL not caught as expected (exit $result, $window window failures, $others other failures)"
  exit 1
fi
