#!/bin/bash
# Port scheduler service stream, sent channel and port resets, checked against the testbench's own model
# SCHEDULER_SOURCE replaces rtl/port_scheduler.sv and rtl/scheduler_port.sv, to see the testbench fail on a planted bug
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/port_scheduler_spec
mkdir -p "$out"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
files="rtl/evb_pkg.sv rtl/common/reset_pipe.sv rtl/common/skid_buffer.sv rtl/common/block_ram.sv ${SCHEDULER_SOURCE:-rtl/scheduler_port.sv rtl/port_scheduler.sv}"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "${TB_BUILD_JOBS:-4}" -CFLAGS -O0 --Mdir "$out" \
  --top-module spec_service_tb "${cover[@]}" $files tb/unit/port_scheduler/spec_service_tb.sv >"$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
# SPEC_SEEDS lists the seeds to run, one build for all of them
status=0
runs=0
for seed in ${SPEC_SEEDS:-${SPEC_SEED:-1}}; do
  [[ $seed =~ ^[0-9]+$ ]] || { echo "port_scheduler spec service: bad seed '$seed'"; exit 1; }
  runs=$((runs + 1))
  log=$out/run_$seed.log
  "$out/Vspec_service_tb" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/port_scheduler_spec_$seed.dat"} \
    +verilator+seed+$seed > "$log" 2>&1 || status=1
  grep -E "^FAIL" "$log" | head -20 || true
  line=$(grep -E "^port_scheduler spec service: [0-9]+ passed, [0-9]+ failed$" "$log" || true)
  echo "seed $seed: ${line:-port_scheduler spec service: no result line}"
  [[ "$line" =~ \ 0\ failed$ ]] || status=1
done
[[ $runs -gt 0 ]] || { echo "port_scheduler spec service: no seed to run"; status=1; }
exit $status
