#!/bin/bash
# Full-rate runs of evb_top in Verilator: tb/fullrate/run.sh [--threads N] [--build-only] [CASE...]
# Cases are the plusarg files in tests/cases/fullrate. They run side by side and take hours.
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${FULLRATE_BUILD:-$repo/build/fullrate}
threads=${FULLRATE_THREADS:-1}
build_only=0
while [ $# -gt 0 ]; do
  case "$1" in
    --threads) threads=$2; shift ;;
    --build-only) build_only=1 ;;
    *) break ;;
  esac
  shift
done
cases=("$@")
[ ${#cases[@]} -eq 0 ] && cases=(mtu1500 mtu576 dr1_mtu1500 dr1_mtu576 dr9_mtu1500 dr9_mtu1500_even dr9_mtu576 dr9_mtu576_room dr9_mtu576_drain mtu576_drain pause pause_room8
  pause_throttle store_wrap dr10_outage dr11_dead_link dr11_silent_link u1_weight16 u1_weight1 u2_weighted u3_whole)
mkdir -p "$build"
cd "$repo"

rtl_packages=(rtl/evb_pkg.sv $(ls rtl/*_pkg.sv | grep -v '^rtl/evb_pkg.sv$'))
rtl_units=$(ls rtl/common/*.sv rtl/*.sv | grep -v '_pkg.sv$')
primitives=$(ls sim/ecp5/*.v)
bench=(tb/fullrate/fullrate_pkg.sv tb/fullrate/fullrate_sram.sv tb/fullrate/fullrate_tb.sv)

thread_options=()
[ "$threads" -gt 1 ] && thread_options=(--threads "$threads")

verilator --binary --timing -O3 -j "${FULLRATE_BUILD_JOBS:-8}" "${thread_options[@]}" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  --timescale 1ns/1ps --top-module fullrate_tb -Mdir "$build/obj" \
  "${rtl_packages[@]}" $rtl_units $primitives "${bench[@]}" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "fullrate: FAIL testbench did not build (${build}/build.log)"
  exit 1
fi
[ $build_only = 1 ] && exit 0

# Each line of a log carries the wall-clock time, so the speed can be read from it
run_case() {
  local name=$1 options result
  options=$(cat "tests/cases/fullrate/$name.args")
  "$build/obj/Vfullrate_tb" $options 2>&1 | while IFS= read -r line; do printf '%(%F %T)T %s\n' -1 "$line"; done \
    > "$build/$name.log"
  result=${PIPESTATUS[0]}
  if [ "$result" -eq 0 ] && grep -q ' 0 failures$' "$build/$name.log"; then
    echo "$name: pass" > "$build/$name.result"
  else
    echo "$name: FAIL, exit $result, $(grep -E '[0-9]+ failures$' "$build/$name.log" | tail -1 | sed 's/^[^ ]* [^ ]* //')" \
      > "$build/$name.result"
  fi
}

for name in "${cases[@]}"; do
  rm -f "$build/$name.result"
  run_case "$name" &
done
wait

status=0
for name in "${cases[@]}"; do
  grep -E ' (RESULT|CHECK) ' "$build/$name.log" | sed 's/^[^ ]* [^ ]* //' | sed "s/^/$name: /"
  line=$(cat "$build/$name.result" 2>/dev/null || echo "$name: FAIL no result")
  [[ "$line" == *FAIL* ]] && status=1
  echo "$line"
done
exit $status
