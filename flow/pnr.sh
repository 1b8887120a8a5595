#!/bin/bash
# Full-device placement and routing of evb_top for one seed
# flow/pnr.sh SEED OUTDIR; EXPLORE=1 lets a run that misses timing finish and write its reports,
# FLOORPLAN names the region map (flow/floorplan.txt) or is none to place without one,
# PLACER and ROUTER choose nextpnr's algorithms, NETLIST another synthesized netlist,
# LEGALISE_LIMIT the seconds of silence after which a placement is taken as stalled (900)
set -euo pipefail
seed=$1; out=$2
mkdir -p "$out"

# No attempt limit in HeAP's legaliser. Its limit is max(10000, cells^2 / N), but nextpnr 0.11.1
# squares the cell count in a 32-bit int, which wraps negative for this design (111,187 cells at
# 0b6c57c), so any N gives 10,000 attempts. Those reach a search radius of 44 tiles, while the
# legaliser only rips up cells beyond a radius that grows to 64 tiles and then the whole die, and
# seeds failed on cells that had a site (doc/floorplan.rst). A stall is caught further down.
options=(--placer-heap-cell-placement-timeout 0)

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

rm -f "$out/pnr.log" "$out/report.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "${NETLIST:-build/synth/evb_top.json}" --lpf constraints/evb_top.lpf \
  --placer "${PLACER:-heap}" --router "${ROUTER:-router1}" --seed "$seed" "${options[@]}" \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/evb_top.config" --write "$out/placed.json" --log "$out/pnr.log" &
nextpnr=$!
trap 'kill "$nextpnr" 2>/dev/null; exit 1' INT TERM

# Stalled legalisation. Both placers write a line at least every few minutes until they start
# their annealing refinement, while a legaliser that finds no site for a cell writes nothing.
limit=${LEGALISE_LIMIT:-900}
while kill -0 "$nextpnr" 2>/dev/null; do
  sleep 5
  kill -0 "$nextpnr" 2>/dev/null || break
  [[ -f $out/pnr.log ]] || continue
  if grep -q "^Info: Running simulated annealing placer for refinement" "$out/pnr.log"; then
    break
  fi
  if (( $(date +%s) - $(stat -c %Y "$out/pnr.log") > limit )); then
    kill "$nextpnr" 2>/dev/null || true
    wait "$nextpnr" || true
    echo "pnr.sh: placement stopped, nextpnr wrote nothing for $limit s after '$(tail -n 1 "$out/pnr.log")'" |
      tee -a "$out/pnr.log"
    exit 1
  fi
done
status=0
wait "$nextpnr" || status=$?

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
