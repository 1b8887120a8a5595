#!/bin/bash
# Full-device placement and routing of evb_top for one seed
# flow/pnr.sh SEED OUTDIR; EXPLORE=1 lets a run that misses timing finish and write its reports,
# FLOORPLAN names the region map (flow/floorplan.txt) or is none to place without one,
# PLACER and ROUTER choose nextpnr's algorithms
set -euo pipefail
seed=$1; out=$2
mkdir -p "$out"

# HeAP gives up on a cell after max(10000, cells^2 / divisor) attempts, but nextpnr 0.11.1 squares
# the cell count in a 32-bit int, which wraps at this design's size to 26.9 million attempts and
# turns a cell that cannot be placed into a stall of hours. A large divisor brings the limit back
# to 10,000, so such a run stops with the cell's name.
options=(--placer-heap-cell-placement-timeout 1000000)

# PLACER_DENSITY lowers HeAP's largest placement density (0.9 by default) to spread a congested design
if [[ -n "${PLACER_DENSITY:-}" ]]; then
  options+=(--placer-heap-beta "$PLACER_DENSITY")
fi
# NEXTPNR_OPTIONS passes further options through, for exploration runs
read -r -a extra <<< "${NEXTPNR_OPTIONS:-}"
options+=("${extra[@]}")
if [[ "${EXPLORE:-0}" == 1 ]]; then
  options+=(--timing-allow-fail)
fi

floorplan=${FLOORPLAN:-flow/floorplan.txt}
outlines=()
if [[ $floorplan != none ]]; then
  [[ -f $floorplan ]] || { echo "pnr.sh: no region map $floorplan"; exit 1; }
  options+=(--pre-place flow/floorplan.py)
  export FLOORPLAN=$floorplan FLOORPLAN_REPORT=$out/floorplan.txt
  outlines=("$floorplan")
fi

status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json build/synth/evb_top.json --lpf constraints/evb_top.lpf \
  --placer "${PLACER:-heap}" --router "${ROUTER:-router1}" --seed "$seed" "${options[@]}" \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/evb_top.config" --write "$out/placed.json" --log "$out/pnr.log" || status=$?

if [[ ! -f "$out/report.json" ]]; then
  echo "nextpnr wrote no report (exit $status)"
  exit 1
fi

# The summary exits with 1 when timing fails and 2 when the log is incomplete. Exploration
# takes a timing failure, never an incomplete run.
summary=0
python3 tools/pnr_summary.py "$out/report.json" "$out/pnr.log" | tee "$out/summary.txt" || summary=$?
python3 tools/placement_png.py "$out/placed.json" "$out/placement.png" "${outlines[@]}"
if [[ $status -ne 0 ]]; then
  exit "$status"
fi
if [[ $summary -eq 2 || ( $summary -ne 0 && "${EXPLORE:-0}" != 1 ) ]]; then
  exit "$summary"
fi
