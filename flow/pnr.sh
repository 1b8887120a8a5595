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

status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json build/synth/evb_top.json --lpf constraints/evb_top.lpf \
  --placer heap --router router2 --seed "$seed" "${options[@]}" \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/evb_top.config" --write "$out/placed.json" --log "$out/pnr.log" || status=$?

if [[ ! -f "$out/report.json" ]]; then
  echo "nextpnr wrote no report (exit $status)"
  exit 1
fi
python3 tools/pnr_summary.py "$out/report.json" "$out/pnr.log" | tee "$out/summary.txt"
python3 tools/placement_png.py "$out/placed.json" "$out/placement.png"
exit "$status"
