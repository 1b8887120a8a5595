#!/bin/bash
# Place and route the hold test design on the LFE5U-85F
# tests/cases/hold/run.sh OUTDIR HAZARD(0|1) [nextpnr option...]; exits with nextpnr's status
set -euo pipefail
out=$1; hazard=$2; shift 2
here=$(dirname "$0")
mkdir -p "$out"

TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "read_slang $here/hold_hazard.sv --top hold_hazard -G HAZARD=$hazard; \
  synth_ecp5 -top hold_hazard -nowidelut -json $out/hold_hazard.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/hold_hazard.json" --lpf "$here/hold_hazard.lpf" \
  --report "$out/report.json" --log "$out/pnr.log" -q "$@"
