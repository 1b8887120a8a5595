#!/bin/bash
# SRAM pin timing through sram-side resets at every phase, and the read capture window
# SRAM_PINS_RTL names another folder of RTL to run the same benches on
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/sram_pins
mkdir -p "$out"
source_dir=${SRAM_PINS_RTL:-rtl}
rtl="$source_dir/evb_pkg.sv $source_dir/common/sync_bit.sv $source_dir/common/reset_sync.sv $source_dir/common/reset_copy.sv
  $source_dir/common/reset_pipe.sv $source_dir/common/skid_buffer.sv $source_dir/common/async_fifo.sv $source_dir/secded.sv
  $source_dir/sram_phy.sv $source_dir/store_ctrl.sv"
models="sim/ecp5/OFS1P3DX.v sim/ecp5/OFS1P3BX.v sim/ecp5/IFS1P3DX.v sim/ecp5/BB.v sim/ecp5/DELAYG.v sim/ecp5/ODDRX1F.v"
status=0

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/reset_phases" --top-module tb_sram_pins \
  $rtl $source_dir/clock_reset.sv $models sim/ecp5/EHXPLLL.v sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v \
  tb/unit/store_ctrl/sram_model.sv tb/unit/sram_pins/pin_timing.sv tb/unit/sram_pins/tb_sram_pins.sv \
  >"$out/build_reset_phases.log" 2>&1 || { tail -30 "$out/build_reset_phases.log"; exit 1; }
"$out/reset_phases/Vtb_sram_pins" > "$out/reset_phases.log" 2>&1 || status=1
grep -v "^- " "$out/reset_phases.log" | grep -E "phase|FAIL|passed|whole run|reset state by|written|timeout" | grep -v "^host SRAM reset at\|^loss of lock at" || true
grep -qE "^[0-9]+ passed, 0 failed" "$out/reset_phases.log" || status=1

# Read capture at both corners of the I/O budget with the design's delay, and with
# CAPTURE_STEPS given (a list) at those counts instead
for steps in design ${CAPTURE_STEPS:-}; do
  for corner in slow fast; do
    name=capture_${corner}_$steps
    defines=()
    [[ $corner == fast ]] && defines+=(-DFAST_CORNER)
    [[ $steps != design ]] && defines+=(-DCAPTURE_STEPS=$steps)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/$name" --top-module tb_sram_capture \
      "${defines[@]}" $rtl $models tb/unit/store_ctrl/sram_model.sv tb/unit/sram_pins/tb_sram_capture.sv \
      >"$out/build_$name.log" 2>&1 || { tail -30 "$out/build_$name.log"; exit 1; }
    "$out/$name/Vtb_sram_capture" > "$out/$name.log" 2>&1 || status=1
    grep -E "^read capture|FAIL|passed|timeout" "$out/$name.log" || true
    grep -qE "^[0-9]+ passed, 0 failed" "$out/$name.log" || status=1
  done
done
exit $status
