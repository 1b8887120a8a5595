#!/bin/bash
# Control-set check of flow/floorplan.py on tests/cases/legalise, and the stall stop of flow/pnr.sh
set -uo pipefail
cd "$(dirname "$0")/.."
out=${FLOORPLAN_TEST_BUILD:-build/test_floorplan}
rm -rf "$out"
mkdir -p "$out"

missed=0
passed=0
expect() {
  local what=$1 condition=$2
  if eval "$condition"; then
    echo "$what: as expected"
    passed=$((passed + 1))
  else
    echo "$what: WRONG ($condition)"
    missed=$((missed + 1))
  fi
}

yosys -q -p "read_verilog -sv tests/cases/legalise/control_sets.sv; synth_ecp5 -top control_sets -json $out/control_sets.json"
expect "test design synthesized" "[[ -s $out/control_sets.json ]]"

place() {
  mkdir -p "$out/$1"
  FLOORPLAN=tests/cases/legalise/$1.txt nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$out/control_sets.json" --lpf tests/cases/legalise/control_sets.lpf --pre-place flow/floorplan.py \
    --placer heap --placer-heap-cell-placement-timeout 0 --no-route \
    --write "$out/$1/placed.json" --log "$out/$1/pnr.log" >"$out/$1/out.txt" 2>&1
  echo $?
}

# 32 control sets in 40 tiles: the flip-flop and LUT sites pass, the tiles do not
status=$(place tight)
expect "tight map: nextpnr stops" "[[ $status -ne 0 ]]"
expect "tight map: floorplan.py names the region's control-set tiles" \
  "grep -q '^floorplan: regions too full.*stages tiles' '$out/tight/out.txt'"
expect "tight map: the tile count is 32 of 40" "grep -q 'stages .* tiles 32/40\$' '$out/tight/out.txt'"
expect "tight map: stopped before placement" "! grep -q 'Running main analytical placer' '$out/tight/pnr.log'"

# 32 control sets in 80 tiles, placed one set to a tile inside the region
status=$(place loose)
expect "loose map: placed" "[[ $status -eq 0 ]]"
tiles=$(python3 - "$out/loose/placed.json" <<'PYTHON'
import json, re, sys
cells = list(json.load(open(sys.argv[1]))["modules"].values())[0]["cells"]
tiles = set()
for name, cell in cells.items():
    if cell["type"] == "TRELLIS_FF" and name.startswith("stage_"):
        x, y = map(int, re.match(r"X(\d+)/Y(\d+)/", cell["attributes"]["NEXTPNR_BEL"]).groups())
        tiles.add((x, y) if 10 <= x <= 19 and 50 <= y <= 57 else None)
print(len(tiles) if None not in tiles else "outside")
PYTHON
)
expect "loose map: the 32 stage registers take 32 tiles of the region" "[[ '$tiles' == 32 ]]"

# A stand-in for nextpnr-ecp5 that logs up to its legaliser and then stays silent (stall), keeps
# writing into its annealing (progress) or stops with an error (error)
mkdir -p "$out/bin"
cat >"$out/bin/nextpnr-ecp5" <<'STUB'
#!/bin/bash
while [[ $# -gt 0 && $1 != --log ]]; do shift; done
log=$2
echo "Info: Running main analytical placer." >"$log"
if [[ $STUB_MODE == error ]]; then
  echo "ERROR: stand-in stops" >>"$log"
  exit 125
fi
if [[ $STUB_MODE == stall ]]; then
  exec sleep 67
fi
for step in 1 2 3 4; do
  sleep 1
  echo "Info:     at iteration #$step, type ALL" >>"$log"
done
echo "Info: Running simulated annealing placer for refinement." >>"$log"
sleep 8
exit 3
STUB
chmod +x "$out/bin/nextpnr-ecp5"

for mode in stall progress error; do
  start=$(date +%s)
  STUB_MODE=$mode LEGALISE_LIMIT=3 PATH="$PWD/$out/bin:$PATH" \
    bash flow/pnr.sh 1 "$out/$mode" >"$out/$mode.out" 2>&1
  echo "$? $(( $(date +%s) - start ))" >"$out/$mode.status"
done
read -r status seconds <"$out/stall.status"
expect "stalled placement: pnr.sh fails" "[[ $status -ne 0 ]]"
expect "stalled placement: stopped within 15 s" "[[ $seconds -le 15 ]]"
expect "stalled placement: pnr.sh says why" "grep -q '^pnr.sh: placement stopped, nextpnr wrote nothing for 3 s' '$out/stall.out'"
expect "stalled placement: no stand-in left running" "! pgrep -f '^sleep 67$' >/dev/null"
read -r status seconds <"$out/progress.status"
expect "placement making progress: left to finish" "grep -q '^nextpnr wrote no report (exit 3)' '$out/progress.out'"
expect "placement making progress: annealing silence not taken as a stall" "[[ $seconds -ge 12 ]]"
read -r status seconds <"$out/error.status"
expect "nextpnr stopping on an error: reported at once" \
  "[[ $status -ne 0 && $seconds -le 10 ]] && grep -q '^nextpnr wrote no report (exit 125)' '$out/error.out'"

echo "test_floorplan: $passed passed, $missed wrong"
[[ $missed -eq 0 ]]
