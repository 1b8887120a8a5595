#!/bin/bash
# Packet index whole-event lookups, every outcome in order, checked against the testbench's own model
# INDEX_SOURCE replaces rtl/packet_index.sv, to see the testbench fail on a planted bug
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/packet_index_whole
mkdir -p "$out"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
files="rtl/evb_pkg.sv rtl/common/reset_pipe.sv rtl/common/skid_buffer.sv rtl/common/block_ram.sv rtl/index_pulse_fifo.sv ${INDEX_SOURCE:-rtl/packet_index.sv}"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${TB_BUILD_JOBS:-4}" -CFLAGS -O0 --Mdir "$out" --top-module spec_whole_tb "${cover[@]}" \
  $files tb/unit/packet_index/spec_whole_tb.sv >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
status=0
"$out/Vspec_whole_tb" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/packet_index_whole.dat"} +verilator+seed+${SPEC_SEED:-1} > "$out/run.log" 2>&1 || status=$?
grep -E "^FAIL" "$out/run.log" | head -40 || true
line=$(grep -E "^packet_index whole: [0-9]+ passed, [0-9]+ failed$" "$out/run.log" || true)
echo "${line:-packet_index whole: no result line}"
[[ "$line" =~ \ 0\ failed$ ]] || status=1
exit $status
