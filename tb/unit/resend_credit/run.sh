#!/bin/bash
# Resend and credit unit with the real index and framer: lint, the directed tests (Verilator), a
# four-state run (Icarus), the sent FIFO overflow check and the sent FIFO depth behind the real
# port scheduler.
# RANDOM_EVENTS=n adds a random run of n events; TEST=name runs one test; SEED picks another sequence.
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/resend_credit
mkdir -p "$out"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
unit="rtl/control_intake.sv rtl/notice_builder.sv rtl/credit_engine.sv rtl/resend_offset.sv rtl/egress_drain.sv rtl/resend_credit.sv"
rtl="rtl/evb_pkg.sv rtl/framer_pkg.sv rtl/common/skid_buffer.sv rtl/common/block_ram.sv rtl/common/reset_pipe.sv rtl/index_pulse_fifo.sv
     rtl/segmenter_checksum.sv rtl/resend_framer.sv rtl/packet_index.sv $unit"
status=0

# same warnings as the design's lint target
if ! verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module resend_credit \
    rtl/evb_pkg.sv rtl/framer_pkg.sv rtl/common/skid_buffer.sv rtl/common/block_ram.sv rtl/common/reset_pipe.sv $unit >"$out/lint.log" 2>&1; then
  grep -E "^%(Error|Warning)" "$out/lint.log" | head -20
  echo "lint: FAILED"
  status=1
fi

# Verilator inlines the testbench's tasks at every call, so most of the C++ is testbench code.
# Building it unoptimized halves the build and costs a few seconds of run time.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j "${TB_BUILD_JOBS:-4}" --Mdir "$out" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module tb_resend_credit -Itb/unit/resend_credit "${cover[@]}" $rtl tb/unit/resend_credit/tb_resend_credit.sv \
  >"$out/build.log" 2>&1 || { grep -E -A3 "^%Error" "$out/build.log" | head -30; exit 1; }

"$out/Vtb_resend_credit" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/resend_credit.dat"} ${SEED:+"+verilator+seed+$SEED"} ${TEST:+"+test=$TEST"} ${RANDOM_EVENTS:+"+random=$RANDOM_EVENTS"} \
  > "$out/run.log" 2>&1 || status=1
grep -E "^FAIL" "$out/run.log" | head -40 || true
sed -n '/^$/,$p' "$out/run.log" | grep -v "^$" | grep -v "^resend_credit:" || true
line=$(grep -E "^resend_credit: [0-9]+ passed, [0-9]+ failed" "$out/run.log" | tail -1)
echo "${line:-resend_credit: 0 passed, 1 failed (no result line)}"
[[ -n "$line" && "$line" =~ " 0 failed" ]] || status=1

# Icarus four-state run: no unknown control output after reset
iverilog -g2012 -o "$out/four_state.vvp" rtl/evb_pkg.sv rtl/framer_pkg.sv rtl/common/skid_buffer.sv \
  rtl/common/block_ram.sv rtl/common/reset_pipe.sv $unit tb/unit/resend_credit/tb_resend_credit_four_state.sv \
  > "$out/four_state_build.log" 2>&1 || { grep -v sorry "$out/four_state_build.log" | tail -20; status=1; }
vvp -n "$out/four_state.vvp" > "$out/four_state.log" 2>&1
grep -E "^FAIL" "$out/four_state.log" | head -10 || true
line=$(grep -E "^resend_credit four-state: [0-9]+ passed, [0-9]+ failed" "$out/four_state.log" | tail -1)
echo "${line:-resend_credit four-state: 0 passed, 1 failed (no result line)}"
[[ -n "$line" && "$line" =~ " 0 failed" ]] || status=1

# A sent pulse every cycle must trip the testbench's sent FIFO overflow check. The flood breaks
# the unit's own contract, so its coverage counts are kept out of COVERAGE_DIR.
if "$out/Vtb_resend_credit" ${COVERAGE_DIR:+"+verilator+coverage+file+$out/sent_flood.dat"} +test=sent_flood > "$out/sent_flood.log" 2>&1; then
  echo "sent_flood: FAILED, the run ended without the overflow check"
  status=1
elif grep -q "sent FIFO overflow" "$out/sent_flood.log"; then
  echo "sent_flood: overflow check fired as expected"
else
  echo "sent_flood: FAILED, the run stopped without the overflow check"
  status=1
fi
# Sent FIFO fed by the real port scheduler at its fastest, then the depth check seen failing with
# its bound set one below the depth reached
scheduler="rtl/scheduler_port.sv rtl/port_scheduler.sv rtl/credit_engine.sv"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j "${TB_BUILD_JOBS:-4}" --Mdir "$out/sent_fifo" \
  --top-module tb_sent_fifo "${cover[@]}" rtl/evb_pkg.sv rtl/common/skid_buffer.sv rtl/common/block_ram.sv \
  rtl/common/reset_pipe.sv $scheduler tb/unit/resend_credit/tb_sent_fifo.sv > "$out/sent_fifo_build.log" 2>&1 ||
  { grep -E -A3 "^%Error" "$out/sent_fifo_build.log" | head -30; echo "sent_fifo: FAILED, no build"; exit 1; }
"$out/sent_fifo/Vtb_sent_fifo" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/sent_fifo.dat"} \
  > "$out/sent_fifo.log" 2>&1 || status=1
grep -E "^FAIL" "$out/sent_fifo.log" | head -20 || true
grep -E "^sent FIFO deepest" "$out/sent_fifo.log" || true
line=$(grep -E "^sent_fifo: [0-9]+ passed, [0-9]+ failed" "$out/sent_fifo.log" | tail -1)
echo "${line:-sent_fifo: 0 passed, 1 failed (no result line)}"
[[ -n "$line" && "$line" =~ " 0 failed" ]] || status=1

if "$out/sent_fifo/Vtb_sent_fifo" ${COVERAGE_DIR:+"+verilator+coverage+file+$out/sent_fifo_bound.dat"} +sent_bound=2 \
    > "$out/sent_fifo_bound.log" 2>&1; then
  echo "sent_fifo bound 2: FAILED, the run passed"
  status=1
elif grep -q "above the bound of 2" "$out/sent_fifo_bound.log"; then
  echo "sent_fifo bound 2: depth check fired as expected"
else
  echo "sent_fifo bound 2: FAILED, the run stopped without the depth check"
  status=1
fi
exit $status
