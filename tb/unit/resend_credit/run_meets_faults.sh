#!/bin/bash
# Each meet test of meets.svh against a copy of the RTL with one planted fault that gives the
# wrong outcome for its meet. Every test must fail on its fault. Outside CI, about a minute a fault.
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/meets_faults
mkdir -p "$out"
units="control_intake notice_builder credit_engine resend_offset egress_drain resend_credit"
common="rtl/evb_pkg.sv rtl/framer_pkg.sv rtl/common/skid_buffer.sv rtl/common/block_ram.sv rtl/common/reset_pipe.sv
        rtl/index_pulse_fifo.sv rtl/segmenter_checksum.sv rtl/resend_framer.sv rtl/packet_index.sv"

# test ~ unit ~ line as written ~ line with the fault
faults=(
  "meet_overlapping_ranges~resend_credit~  assign queue_rewrite_data    = {issue_slot, issue_packet + 1'b1, issue_last};~  assign queue_rewrite_data    = {issue_slot, issue_packet + 2'd2, issue_last};"
  "meet_reports_two_ports~control_intake~      shape_good       <= gap_form && room >= count[5:0] || release_shape || credit_shape;~      shape_good       <= gap_form || release_shape || credit_shape;"
  "meet_release_while_read~resend_credit~          if (lookup_verdict == VERDICT_RELEASED || lookup_verdict == VERDICT_UNKNOWN)~          if (lookup_verdict == VERDICT_UNKNOWN)"
  "meet_release_failed_read~resend_credit~          complete_abandon <= lookup_verdict == VERDICT_RELEASED || lookup_verdict == VERDICT_UNKNOWN;~          complete_abandon <= lookup_verdict == VERDICT_UNKNOWN;"
  "meet_credit_disable~control_intake~      destination_good <= destination_range && written && entry.enable && entry.port < PORT_W'(PORTS);~      destination_good <= destination_range && written && entry.port < PORT_W'(PORTS);"
  "meet_two_credits~credit_engine~  assign limit_raised = credit_compare && compare_delta != '0 && !compare_delta[31];~  assign limit_raised = credit_compare && compare_delta != '0;"
  "meet_write_with_frame~egress_drain~        busy[d]  <= handed[d] || (busy[d] && !(scan_token[d] && scan_free));~        busy[d]  <= busy[d] && !(scan_token[d] && scan_free);"
  "meet_disable_at_fetch~resend_credit~          if (!cursor_fetching) begin~          if (!cursor_enabled) begin"
  "meet_enable_at_probe~resend_credit~          if (!cursor_fetching) begin~          if (!cursor_enabled) begin"
  "meet_enable_at_pick~resend_credit~      cursor_fetching <= candidate_enabled;~      cursor_fetching <= 1'b1;"
)

status=0
for fault in "${faults[@]}"; do
  IFS='~' read -r test unit before after <<< "$fault"
  copy="$out/$test"
  mkdir -p "$copy"
  cp "rtl/$unit.sv" "$copy/$unit.sv"
  python3 - "$copy/$unit.sv" "$before" "$after" <<'EOF'
import sys
path, before, after = sys.argv[1:4]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(f"{path}: the faulted line is not found exactly once")
open(path, 'w').write(text.replace(before, after))
EOF
  if [[ $? -ne 0 ]]; then
    echo "$test: FAILED, fault not planted"
    status=1
    continue
  fi
  sources=""
  for u in $units; do
    if [[ $u == "$unit" ]]; then sources="$sources $copy/$u.sv"; else sources="$sources rtl/$u.sv"; fi
  done
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j "${TB_BUILD_JOBS:-2}" \
      --Mdir "$copy/obj" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module tb_resend_credit \
      -Itb/unit/resend_credit $common $sources tb/unit/resend_credit/tb_resend_credit.sv > "$copy/build.log" 2>&1; then
    echo "$test: FAILED, no build ($copy/build.log)"
    status=1
    continue
  fi
  timeout 900 "$copy/obj/Vtb_resend_credit" +test="$test" > "$copy/run.log" 2>&1
  if grep -qE "^  $test +FAIL" "$copy/run.log"; then
    echo "$test: fails on its fault in $unit.sv ($(grep -cE '^FAIL' "$copy/run.log") failed checks)"
  else
    echo "$test: FAILED, passes with the fault in $unit.sv"
    status=1
  fi
done
exit $status
