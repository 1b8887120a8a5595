#!/bin/bash
# gige_mac unit: lint, the loopback testbench with the receive window check (Verilator, at the
# design's input delay, its two corners and two bad delays), the DDR cell models (Verilator and
# Icarus) and the reset four-state check (Icarus)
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

steps=$(sed -n 's/^ *parameter int RX_DELAY_STEPS *= *\([0-9][0-9]*\).*/\1/p' rtl/gige_mac.sv)
if [[ -z $steps ]]; then
  echo "gige_mac: no RX_DELAY_STEPS value found in rtl/gige_mac.sv"
  exit 1
fi

# The testbench delays RXC by the budget's clock insertion and checks setup and hold at the input
# registers. The design's own value runs with the slow-corner figures and a 25 ps step. The
# corners scale the step count instead of the 25 ps step of the DELAYG model: the slow run has
# 1.3 times the steps, the fast run 0.7 times the steps with every FPGA figure at 70%. The old
# value of 39 must fail on hold and 110 steps on setup, each with every frame still intact.
fast=(-GRX_INSERTION=1.47 -GWINDOW_SETUP=0.247 -GWINDOW_HOLD=0.151 -GWINDOW_UNCERTAINTY=1.07)
variants=(design slow fast old late)
declare -A options=(
  [design]="-GRX_DELAY_STEPS=$steps"
  [slow]="-GRX_DELAY_STEPS=$(( (13 * steps + 5) / 10 ))"
  [fast]="-GRX_DELAY_STEPS=$(( (7 * steps + 5) / 10 )) ${fast[*]}"
  [old]="-GRX_DELAY_STEPS=39"
  [late]="-GRX_DELAY_STEPS=110"
)
for name in "${variants[@]}"; do
  # the runs that must fail are not counted
  variant_cover=()
  [[ $name != old && $name != late ]] && variant_cover=("${cover[@]}")
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/verilator_$name" \
    --top-module gige_mac_tb ${options[$name]} "${variant_cover[@]}" \
    $files tb/top/rgmii_receive_window.sv tb/unit/gige_mac/gige_mac_tb.sv \
    >"$out/build_$name.log" 2>&1 || { tail -20 "$out/build_$name.log"; exit 1; }
  "$out/verilator_$name/Vgige_mac_tb" ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/gige_mac_$name.dat"} \
    >"$out/run_$name.log" 2>&1 || true
  [[ $name == old || $name == late ]] && expect=" (must fail)" || expect=
  grep -h "^receive window, \|^gige_mac: " "$out/run_$name.log" | sed "s/^/gige_mac, $name${expect}: /" ||
    echo "gige_mac, $name: no result line"
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/ddr_verilator" \
  --top-module ddr_cells_tb $ddr >"$out/ddr_build.log" 2>&1 || { tail -20 "$out/ddr_build.log"; exit 1; }
"$out/ddr_verilator/Vddr_cells_tb" | tee "$out/ddr_verilator.log" | grep -v "^- "
iverilog -g2012 -o "$out/ddr.vvp" $ddr
vvp -n "$out/ddr.vvp" | tee "$out/ddr_icarus.log"

iverilog -g2012 -o "$out/four_state.vvp" $files tb/unit/gige_mac/gige_mac_four_state_tb.sv \
  >"$out/four_state_build.log" 2>&1 || { grep -v sorry "$out/four_state_build.log" | tail -20; exit 1; }
vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"

for name in design slow fast; do
  grep -q "^gige_mac: [0-9]* passed, 0 failed$" "$out/run_$name.log"
done
# each bad delay fails on its own side of the window and on nothing else
grep -q "receive window: hold slack -" "$out/run_old.log"
grep -q "receive window: setup slack -" "$out/run_late.log"
for name in old late; do
  [[ $(grep -c "^FAIL" "$out/run_$name.log") == 1 ]]
  grep -q "^FAIL .*receive window: [1-9][0-9]* setup or hold violations" "$out/run_$name.log"
done
grep -q "^ddr cells: [1-9][0-9]* passed, 0 failed$" "$out/ddr_verilator.log"
grep -q "^ddr cells: [1-9][0-9]* passed, 0 failed$" "$out/ddr_icarus.log"
grep -q "^gige_mac four-state: [1-9][0-9]* passed, 0 failed$" "$out/four_state.log"
