#!/bin/bash
# Full-device placement and routing of evb_top for one seed
# flow/pnr.sh SEED OUTDIR; EXPLORE=1 lets a run that misses timing finish and write its reports
set -euo pipefail
seed=$1; out=$2
mkdir -p "$out"

options=()
if [[ "${EXPLORE:-0}" == 1 ]]; then
  options+=(--timing-allow-fail)
fi

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json build/synth/evb_top.json --lpf constraints/evb_top.lpf \
  --placer static --seed "$seed" "${options[@]}" \
  --report "$out/report.json" --detailed-timing-report \
  --placed-svg "$out/placement.svg" \
  --textcfg "$out/evb_top.config" --log "$out/pnr.log"

python3 tools/pnr_summary.py "$out/report.json" "$out/pnr.log" | tee "$out/summary.txt"
