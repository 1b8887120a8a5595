#!/bin/sh
# Pin legality run: synthesize io_check_top and place and route it on the real pin file
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/io_check}
mkdir -p "$out"
cd "$root"
export TMPDIR=/tmp

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources="rtl/evb_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/clock_reset.sv flow/io_check/io_check_top.sv"
yosys -l "$out/yosys.log" -q \
  -p "read_slang $cells $sources --top io_check_top --empty-blackboxes" \
  -p "synth_ecp5 -top io_check_top -nowidelut -json $out/io_check.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --threads 2 --seed 1 \
  --json "$out/io_check.json" --lpf constraints/evb_top.lpf \
  --textcfg "$out/io_check.config" --report "$out/io_check_report.json" \
  --write "$out/io_check_routed.json" --log "$out/nextpnr.log"

ecppack "$out/io_check.config" "$out/io_check.bit"

python3 flow/io_check/check_routes.py "$out/io_check_routed.json" "$out/nextpnr.log"
