#!/bin/bash
# Build the top-level testbench and run tests:
#   tb/top/run.sh [--icarus] [--selftest] [--rand-init [--seed N]...] [--coverage] [--plusarg +ARG]... [--gate-level] [TEST...]
# --selftest runs the testbench against a stand-in evb_top that answers from the reference model,
# then once more with corrupted answers, which must fail. --rand-init builds a Verilator model
# whose registers and memories start at random values and runs every test once per seed.
# --coverage builds with line and toggle coverage of rtl/ and writes the counts of each test to
# its own TEST.dat.
# --gate-level builds the synthesized netlist (GATE_NETLIST, build/gatesim/evb_top.v by default)
# with the ECP5 cell models in place of rtl/ and runs smoke unless told otherwise.
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${TB_BUILD:-$repo/build/tb}
simulator=verilator
selftest=0
rand_init=0
coverage=0
gate_level=0
seeds=()
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --icarus) simulator=icarus ;;
    --selftest) selftest=1 ;;
    --rand-init) rand_init=1 ;;
    --coverage) coverage=1 ;;
    --gate-level) gate_level=1 ;;
    --seed)
      if ! [[ "${2:-}" =~ ^[1-9][0-9]*$ ]]; then
        echo "--seed needs a positive number"
        exit 1
      fi
      seeds+=("$2")
      shift ;;
    --plusarg)
      if [[ "${2:-}" != +* ]]; then
        echo "--plusarg needs an argument starting with +"
        exit 1
      fi
      plusargs+=("$2")
      shift ;;
    *) break ;;
  esac
  shift
done
[ $simulator = icarus ] && build=$build/icarus
[ $selftest = 1 ] && build=$build/selftest
if [ $gate_level = 1 ]; then
  if [ $simulator != verilator ] || [ $selftest = 1 ] || [ $rand_init = 1 ]; then
    echo "--gate-level runs alone, in Verilator"
    exit 1
  fi
  build=$build/gate_level
fi
if [ $rand_init = 1 ]; then
  if [ $simulator != verilator ]; then
    echo "--rand-init needs Verilator"
    exit 1
  fi
  build=$build/rand_init
  [ ${#seeds[@]} -eq 0 ] && seeds=(1)
elif [ ${#seeds[@]} -gt 0 ]; then
  echo "--seed needs --rand-init"
  exit 1
fi
if [ $coverage = 1 ]; then
  if [ $simulator != verilator ] || [ $selftest = 1 ] || [ $rand_init = 1 ]; then
    echo "--coverage needs a plain Verilator build"
    exit 1
  fi
  build=$build/coverage
fi
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(model smoke drift errors largest wrap resets mtu576)
  # the stand-in has no resend and credit unit
  [ $selftest = 0 ] && tests+=(resend release credit deferral status sram_reset outage dr4 epoch disable egress first_cycle
    backlog weighted weighted_reset whole whole_sram u3_mtu1500 u3_mtu576
    outage_aligned outage_core_reset rxc_core_reset detector_late
    scenario_gap_before_written scenario_deferred_fetch_credit scenario_store_lost_event_leaves
    scenario_direct_before_last_deferred scenario_credit_exhaustion_status scenario_status_names_oldest
    scenario_refusal_counts_for_credit scenario_whole_store_lost_range scenario_whole_range_ends_at_sent
    scenario_whole_nothing_sent scenario_whole_sent_unwritten scenario_whole_release_read_count
    scenario_whole_and_gap_same_event scenario_whole_sram_reset_queued)
  [ $gate_level = 1 ] && tests=(smoke)
fi
mkdir -p "$build"
cd "$repo"

# Packages first, then the shared helpers, the units and the primitive models
rtl_packages=(rtl/evb_pkg.sv $(ls rtl/*_pkg.sv | grep -v '^rtl/evb_pkg.sv$'))
rtl_units=$(ls rtl/common/*.sv rtl/*.sv | grep -v '_pkg.sv$')
primitives=$(ls sim/ecp5/*.v 2>/dev/null)
model=(tb/model/evb_model_pkg.sv)
bench=(tb/top/link_source.sv tb/top/rgmii_receive_window.sv tb/top/rgmii_phy.sv tb/top/sram_chip.sv tb/top/qspi_host.sv tb/top/output_check.sv tb/top/tb_top.sv)
sources=("${rtl_packages[@]}" $rtl_units $primitives "${model[@]}" "${bench[@]}")
defines=()
initial=()
[ $rand_init = 1 ] && initial=(--x-initial unique)
cover=()
[ $coverage = 1 ] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
if [ $selftest = 1 ]; then
  sources=(rtl/evb_pkg.sv "${model[@]}" tb/top/selftest/evb_top.sv "${bench[@]}")
  defines=(+define+EVB_STAND_IN)
fi

# The netlist takes the place of rtl/. Yosys's own LUT, carry, flip-flop, distributed RAM and I/O
# buffer models are read where Yosys installed them, with its generic cells for the tristate
# buffers that synthesis leaves, and sim/ecp5/ has the rest. NO_INCLUDES keeps common_sim.vh from
# reading Yosys's techmap rules for the I/O registers, which sim/ecp5/ models.
if [ $gate_level = 1 ]; then
  netlist=${GATE_NETLIST:-$repo/build/gatesim/evb_top.v}
  yosys_data=$(yosys-config --datdir)
  cells=("$yosys_data/ecp5/common_sim.vh" "$yosys_data/ecp5/ccu2c_sim.vh" "$yosys_data/simcells.v")
  for file in "$netlist" "${cells[@]}"; do
    if [ ! -f "$file" ]; then
      echo "gate-level: $file is missing"
      exit 1
    fi
  done
  sources=("${rtl_packages[@]}" "$netlist" "${cells[@]}" $primitives "${model[@]}" "${bench[@]}")
  defines=(+define+EVB_GATE_LEVEL +define+NO_INCLUDES)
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
      --timescale 1ns/1ps --top-module tb_top -Mdir "$build/obj" "${defines[@]}" "${initial[@]}" "${cover[@]}" \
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

# Tests, TB_JOBS at a time, each with a wall-clock limit on top of its own simulated time-out.
# A run with random initial values is named after its test and seed (smoke.seed2).
runs=()
for test in "${top_tests[@]}"; do
  if [ $rand_init = 1 ]; then
    for seed in "${seeds[@]}"; do runs+=("$test.seed$seed"); done
  else
    runs+=("$test")
  fi
done

run_test() {
  local name=$1 test=${1%.seed*} options result line
  options=$(cat "tests/cases/top/$test.args" 2>/dev/null)
  [ $selftest = 1 ] && options="$options +align_us=20"
  [ $gate_level = 1 ] && options="$options +align_us=${GATE_ALIGN_US:-700}"
  [ "$name" != "$test" ] && options="$options +verilator+rand+reset+2 +verilator+seed+${name##*.seed}"
  if [ $coverage = 1 ]; then
    rm -f "$build/$name.dat"
    options="$options +verilator+coverage+file+$build/$name.dat"
  fi
  timeout "${TB_TIME_LIMIT:-1800}" "${binary[@]}" +test="$test" $options "${plusargs[@]}" > "$build/$name.log" 2>&1
  result=$?
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name.log" | tail -1)
  if [ $result -ne 0 ] || [ -z "$line" ] || [[ "$line" != *" 0 failed" ]] || [[ "$line" == "0 passed"* ]]; then
    echo "$name: FAIL ${line:-no result line}, exit $result" > "$build/$name.result"
  else
    echo "$name: $line" > "$build/$name.result"
  fi
}

for name in "${runs[@]}"; do
  rm -f "$build/$name.result"
  run_test "$name" &
  while [ "$(jobs -rp | wc -l)" -ge "${TB_JOBS:-4}" ]; do wait -n; done
done
wait
for name in "${runs[@]}"; do
  grep '^NOT RUN' "$build/$name.log"
  grep -m 1 'KNOWN MISS' "$build/$name.log" | sed 's/^ *[0-9]* //'
  grep '^[0-9]* known misses$' "$build/$name.log" | sed "s/^/$name: /"
  line=$(cat "$build/$name.result" 2>/dev/null || echo "$name: FAIL no result")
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
