#!/bin/bash
# Fresh segmenter deferral decisions, fresh_frame reports and stored frames, checked against the testbench's own model
# SEGMENTER_SOURCE replaces rtl/fresh_segmenter.sv, to see the testbench fail on a planted bug
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/fresh_segmenter_spec
mkdir -p "$out"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
rtl="rtl/evb_pkg.sv rtl/common/reset_pipe.sv rtl/common/block_ram.sv rtl/segmenter_checksum.sv ${SEGMENTER_SOURCE:-rtl/fresh_segmenter.sv}"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${TB_BUILD_JOBS:-4}" -CFLAGS -O0 --Mdir "$out" --top-module spec_deferral_tb "${cover[@]}" \
  $rtl tb/unit/fresh_segmenter/spec_deferral_tb.sv >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
status=0
"$out/Vspec_deferral_tb" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/fresh_segmenter_spec.dat"} +verilator+seed+${SPEC_SEED:-1} > "$out/run.log" 2>&1 || status=$?
grep -E "^(FAIL|- )" "$out/run.log" | head -40 || true
line=$(grep -E "^fresh_segmenter spec deferral: [0-9]+ passed, [0-9]+ failed$" "$out/run.log" || true)
echo "${line:-fresh_segmenter spec deferral: no result line}"
[[ "$line" =~ \ 0\ failed$ ]] || status=1
exit $status
