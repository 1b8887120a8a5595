#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/common
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out" --top-module tb_common \
  rtl/common/sync_bit.sv rtl/common/skid_buffer.sv rtl/common/async_fifo.sv tb/unit/common/tb_common.sv >"$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
"$out/Vtb_common" | tail -5
