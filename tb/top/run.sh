#!/bin/bash
# Build the top-level testbench and run tests: tb/top/run.sh [--icarus] [--selftest] [TEST...]
# --selftest runs the testbench against a stand-in evb_top that answers from the reference model,
# then once more with corrupted answers, which must fail.
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${TB_BUILD:-$repo/build/tb}
simulator=verilator
selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --icarus) simulator=icarus ;;
    --selftest) selftest=1 ;;
    *) break ;;
  esac
  shift
done
[ $simulator = icarus ] && build=$build/icarus
[ $selftest = 1 ] && build=$build/selftest
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(model smoke drift errors largest wrap resets mtu576)
  # the stand-in has no resend and credit unit
  [ $selftest = 0 ] && tests+=(resend release credit deferral status sram_reset outage dr4 epoch disable egress first_cycle)
fi
mkdir -p "$build"
cd "$repo"

# Packages first, then the shared helpers, the units and the primitive models
rtl_packages=(rtl/evb_pkg.sv $(ls rtl/*_pkg.sv | grep -v '^rtl/evb_pkg.sv$'))
rtl_units=$(ls rtl/common/*.sv rtl/*.sv | grep -v '_pkg.sv$')
primitives=$(ls sim/ecp5/*.v 2>/dev/null)
model=(tb/model/evb_model_pkg.sv)
bench=(tb/top/link_source.sv tb/top/rgmii_phy.sv tb/top/sram_chip.sv tb/top/qspi_host.sv tb/top/tb_top.sv)
sources=("${rtl_packages[@]}" $rtl_units $primitives "${model[@]}" "${bench[@]}")
defines=()
if [ $selftest = 1 ]; then
  sources=(rtl/evb_pkg.sv "${model[@]}" tb/top/selftest/evb_top.sv "${bench[@]}")
  defines=(+define+EVB_STAND_IN)
fi

status=0
summary=()

# Model known-answer check
if [[ " ${tests[*]} " == *" model "* ]]; then
  if [ $simulator = verilator ]; then
    verilator --binary --timing -j "${TB_BUILD_JOBS:-8}" -Wno-fatal -Wno-lint -Wno-style --top-module model_check \
      -Mdir "$build/model" rtl/evb_pkg.sv "${model[@]}" tb/model/model_check.sv > "$build/model_build.log" 2>&1 &&
      "$build/model/Vmodel_check" > "$build/model.log" 2>&1
  else
    iverilog -g2012 -o "$build/model_check.vvp" rtl/evb_pkg.sv "${model[@]}" tb/model/model_check.sv \
      > "$build/model_build.log" 2>&1 && vvp -n "$build/model_check.vvp" > "$build/model.log" 2>&1
  fi
  result=$?
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/model.log" 2>/dev/null | tail -1)
  if [ $result -ne 0 ] || [ -z "$line" ] || [[ "$line" != *" 0 failed" ]] || [[ "$line" == "0 passed"* ]]; then
    status=1
    summary+=("model: FAIL ${line:-no result line}")
  else
    summary+=("model: $line")
  fi
fi

# Testbench build
top_tests=()
for test in "${tests[@]}"; do
  [ "$test" != model ] && top_tests+=("$test")
done
if [ ${#top_tests[@]} -gt 0 ]; then
  if [ $simulator = verilator ]; then
    verilator --binary --timing -j "${TB_BUILD_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
      --timescale 1ns/1ps --top-module tb_top -Mdir "$build/obj" "${defines[@]}" \
      "${sources[@]}" > "$build/build.log" 2>&1
    built=$?
    binary=("$build/obj/Vtb_top")
  else
    iverilog -g2012 -o "$build/tb_top.vvp" -s tb_top "${defines[@]/+define+/-D}" "${sources[@]}" > "$build/build.log" 2>&1
    built=$?
    binary=(vvp -n "$build/tb_top.vvp")
  fi
  if [ $built -ne 0 ]; then
    grep -E '%Error|error' "$build/build.log" | head -20
    for test in "${top_tests[@]}"; do summary+=("$test: FAIL testbench did not build (${build#$repo/}/build.log)"); done
    status=1
    top_tests=()
  fi
fi

# Tests, TB_JOBS at a time, each with a wall-clock limit on top of its own simulated time-out
run_test() {
  local test=$1 options result line
  options=$(cat "tests/cases/top/$test.args" 2>/dev/null)
  [ $selftest = 1 ] && options="$options +align_us=20"
  timeout 1800 "${binary[@]}" +test="$test" $options > "$build/$test.log" 2>&1
  result=$?
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$test.log" | tail -1)
  if [ $result -ne 0 ] || [ -z "$line" ] || [[ "$line" != *" 0 failed" ]] || [[ "$line" == "0 passed"* ]]; then
    echo "$test: FAIL ${line:-no result line}, exit $result" > "$build/$test.result"
  else
    echo "$test: $line" > "$build/$test.result"
  fi
}

for test in "${top_tests[@]}"; do
  rm -f "$build/$test.result"
  run_test "$test" &
  while [ "$(jobs -rp | wc -l)" -ge "${TB_JOBS:-4}" ]; do wait -n; done
done
wait
for test in "${top_tests[@]}"; do
  grep '^NOT RUN' "$build/$test.log"
  grep -m 1 'KNOWN MISS' "$build/$test.log" | sed 's/^ *[0-9]* //'
  grep '^[0-9]* known misses$' "$build/$test.log" | sed "s/^/$test: /"
  line=$(cat "$build/$test.result" 2>/dev/null || echo "$test: FAIL no result")
  [[ "$line" == *": FAIL"* ]] && status=1
  summary+=("$line")
done

# The stand-in with corrupted answers must be caught
if [ $selftest = 1 ] && [ ${#top_tests[@]} -gt 0 ]; then
  timeout 1200 "${binary[@]}" +test=smoke +align_us=20 +echo_corrupt > "$build/corrupt.log" 2>&1
  result=$?
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/corrupt.log" | tail -1)
  if [ $result -eq 0 ] || [[ "$line" == *" 0 failed" ]]; then
    status=1
    summary+=("corrupted stand-in: FAIL not caught (${line:-no result line})")
  else
    summary+=("corrupted stand-in: caught, $line")
  fi
fi

printf '%s\n' "${summary[@]}"
exit $status
