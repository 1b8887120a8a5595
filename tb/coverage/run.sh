#!/bin/bash
# Line coverage of rtl/ from the top-level tests and the unit testbenches that run in Verilator
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}
out=${COVERAGE_BUILD:-build/coverage}
data=$out/data
rm -rf "$data" "$out/top.dat" "$out/merged.dat" "$out/uncovered.txt"
mkdir -p "$data"
status=0

# top-level tests
rm -f "$out"/top/coverage/*.dat
TB_BUILD=$out/top TB_JOBS=${TB_JOBS:-8} TB_BUILD_JOBS=${TB_BUILD_JOBS:-8} bash tb/top/run.sh --coverage \
  | tee "$out/top.log" || status=1
for counts in "$out"/top/coverage/*.dat; do
  [[ -f $counts ]] && cp "$counts" "$data/top_$(basename "$counts")"
done

# unit testbenches that write coverage counts
units=()
for script in tb/unit/*/run.sh; do
  grep -q COVERAGE_DIR "$script" && units+=("$(basename "$(dirname "$script")")")
done
COVERAGE_DIR=$data UNIT_BUILD=$out/unit TB_BUILD_JOBS=${TB_BUILD_JOBS:-8} bash tb/run_units.sh "${units[@]}" \
  > "$out/units.log" 2>&1 || status=1
grep -E "^unit |^units:" "$out/units.log"

echo "coverage files: $(ls "$data" | wc -l) ($(ls "$data" | grep -c '^top_') top-level, $(ls "$data" | grep -vc '^top_') unit)"
verilator_coverage --write "$out/top.dat" "$data"/top_*.dat >/dev/null || status=1
verilator_coverage --write "$out/merged.dat" "$data"/*.dat >/dev/null || status=1

# packages and purely structural files, which Verilator gives no line coverage points
no_points="rtl/evb_pkg.sv rtl/framer_pkg.sv rtl/mac_crc_pkg.sv rtl/link_rx.sv rtl/link_logic.sv"
sources=()
for file in rtl/*.sv rtl/common/*.sv; do
  [[ " $no_points " == *" $file "* ]] || sources+=("$file")
done

echo "top-level tests alone: $(python3 tools/coverage_check.py "$out/top.dat" --minimum 0 | grep '^total')"
python3 tools/coverage_check.py "$out/merged.dat" --sources "${sources[@]}" --uncovered "$out/uncovered.txt" \
  | tee "$out/summary.txt"
[[ ${PIPESTATUS[0]} -eq 0 ]] || status=1
echo "uncovered lines: $out/uncovered.txt"
exit $status
