#!/bin/bash
# Out-of-context synthesis, placement and routing of one unit
# flow/ooc.sh TOP OUTDIR "net:MHz net:MHz ..." file...
set -euo pipefail
top=$1; out=$2; clocks=$3; shift 3
mkdir -p "$out"
export TMPDIR=/tmp

cells=$(yosys-config --datdir)/ecp5
yosys -q -l "$out/synth.log" -p "read_slang $cells/cells_bb.v flow/ecp5_io_cells.sv $* --top $top --empty-blackboxes; techmap -map $cells/cells_ff.vh -map $cells/cells_io.vh; synth_ecp5 -top $top -nowidelut -json $out/$top.json; tee -o $out/utilization.txt stat"

: > "$out/clocks.py"
for clock in $clocks; do
  echo "ctx.addClock(\"${clock%%:*}\", ${clock##*:})" >> "$out/clocks.py"
done

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --json "$out/$top.json" --pre-pack "$out/clocks.py" --seed "${SEED:-1}" \
  --report "$out/report.json" --log "$out/pnr.log" --timing-allow-fail -q

python3 - "$out/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for net, figures in sorted(report.get("fmax", {}).items()):
    status = "met" if figures["achieved"] >= figures["constraint"] else "FAILED"
    print(f"{net:40s} {figures['achieved']:8.1f} MHz  target {figures['constraint']:6.1f}  {status}")
for resource, use in sorted(report.get("utilization", {}).items()):
    if use["used"]:
        print(f"{resource:20s} {use['used']:6d} / {use['available']}")
PY
