#!/bin/bash
# Every unit out of context, against targets a third above its clocks, three or four at a time
# flow/ooc_all.sh OUTDIR
set -uo pipefail
out=${1:-build/ooc}
mkdir -p "$out"
sources="rtl/evb_pkg.sv $(ls rtl/*_pkg.sv | grep -v evb_pkg) rtl/common/*.sv $(ls rtl/*.sv | grep -v _pkg.sv)"

run_unit() {
  local name=$1 top=$2 clocks=$3
  shift 3
  if "$@" bash flow/ooc.sh $stand_ins "$top" "$out/$name" "$clocks" $sources > "$out/$name.txt" 2>&1; then
    echo "$name: done" >> "$out/$name.txt"
  else
    echo "$name: FAILED" >> "$out/$name.txt"
  fi
}

stand_ins=
run_unit link_logic link_logic "sclk:100 core_clk:100" env &
run_unit event_merger event_merger "clk:100" env &
run_unit packet_index packet_index "clk:100" env &
wait
run_unit fresh_segmenter fresh_segmenter "clk:100" env &
run_unit store_ctrl store_ctrl "clk:100 sram_clk:177" env OOC_PARAMETERS="-G IO_CELLS=0" OOC_PREPARE="tribuf -formal;" &
run_unit resend_framer resend_framer "clk:100" env &
wait
run_unit port_scheduler port_scheduler "clk:100" env &
run_unit host_regs host_regs "clk:100" env &
run_unit resend_credit resend_credit "clk:100" env &
stand_ins="--stand-ins tb/unit/gige_mac/ooc_ddr_cells.v"
run_unit gige_mac gige_mac "core_clk:100 tx_clk:166 rx_clk:166" env &
wait

failed=0
for report in "$out"/*.txt; do
  echo "== $(basename "$report" .txt)"
  grep -vE "^\s*$" "$report"
  grep -q ": done$" "$report" || failed=1
done
exit $failed
