#!/bin/bash
# gige_mac unit: lint, the loopback testbench (Verilator, also with a late RXC),
# the DDR cell models (Verilator and Icarus) and the reset four-state check (Icarus)
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/gige_mac
mkdir -p "$out"
# with COVERAGE_DIR set, line and toggle coverage of rtl/ and one counts file per run
cover=()
[[ -n ${COVERAGE_DIR:-} ]] && cover=(--coverage-line --coverage-toggle tb/coverage/rtl_only.vlt)
files="rtl/evb_pkg.sv rtl/mac_crc_pkg.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv rtl/common/skid_buffer.sv rtl/mac_frame_fifo.sv
  rtl/mac_pulse_sync.sv rtl/mac_transmit.sv rtl/mac_receive.sv sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v sim/ecp5/DELAYG.v
  rtl/gige_mac.sv"
ddr="tb/unit/gige_mac/ddr_cells_tb.v sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v"

verilator --lint-only -Wall --timescale 1ns/1ps tb/unit/gige_mac/lint.vlt $files --top-module gige_mac

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/verilator" \
  --top-module gige_mac_tb "${cover[@]}" $files tb/unit/gige_mac/gige_mac_tb.sv \
  >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/verilator/Vgige_mac_tb" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/gige_mac.dat"} | tee "$out/run.log" | grep -v "^- "

# RXC 3 ns late at the input registers: the testbench passes with the data
# delayed by as much (120 DELAYG steps), and must fail without the delay.
for variant in delayed:120 undelayed:0; do
  name=${variant%%:*}
  # the undelayed run must fail, so its lines are not counted
  variant_cover=()
  [[ $name == delayed ]] && variant_cover=("${cover[@]}")
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/verilator_$name" \
    --top-module gige_mac_tb -GRX_DELAY_STEPS=${variant##*:} -GRX_INSERTION=3.0 "${variant_cover[@]}" \
    $files tb/unit/gige_mac/gige_mac_tb.sv >"$out/build_$name.log" 2>&1 || { tail -20 "$out/build_$name.log"; exit 1; }
  "$out/verilator_$name/Vgige_mac_tb" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/gige_mac_$name.dat"} >"$out/run_$name.log" 2>&1 || true
  [[ $name == undelayed ]] && expect=" (must fail)" || expect=
  grep "^gige_mac: " "$out/run_$name.log" | sed "s/^gige_mac:/gige_mac, RXC 3 ns late, $name$expect:/" ||
    echo "gige_mac, RXC 3 ns late, $name: no result line"
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/ddr_verilator" \
  --top-module ddr_cells_tb $ddr >"$out/ddr_build.log" 2>&1 || { tail -20 "$out/ddr_build.log"; exit 1; }
"$out/ddr_verilator/Vddr_cells_tb" | tee "$out/ddr_verilator.log" | grep -v "^- "
iverilog -g2012 -o "$out/ddr.vvp" $ddr
vvp -n "$out/ddr.vvp" | tee "$out/ddr_icarus.log"

iverilog -g2012 -o "$out/four_state.vvp" $files tb/unit/gige_mac/gige_mac_four_state_tb.sv \
  >"$out/four_state_build.log" 2>&1 || { grep -v sorry "$out/four_state_build.log" | tail -20; exit 1; }
vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"

grep -q "^gige_mac: [0-9]* passed, 0 failed$" "$out/run.log"
grep -q "^gige_mac: [0-9]* passed, 0 failed$" "$out/run_delayed.log"
grep -q "^FAIL .*receive: [0-9]* of 7 messages" "$out/run_undelayed.log"
grep -q "^ddr cells: [1-9][0-9]* passed, 0 failed$" "$out/ddr_verilator.log"
grep -q "^ddr cells: [1-9][0-9]* passed, 0 failed$" "$out/ddr_icarus.log"
grep -q "^gige_mac four-state: [1-9][0-9]* passed, 0 failed$" "$out/four_state.log"
