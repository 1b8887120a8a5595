#!/bin/bash
# Out-of-context synthesis, placement and routing of one unit
# flow/ooc.sh [--stand-ins FILE] TOP OUTDIR "net:MHz net:MHz ..." file...
set -euo pipefail

# Out of context there are no I/O cells for the DDR registers and delays, so
# --stand-ins reads fabric models of them in place of their black boxes.
stand_ins=
if [[ ${1:-} == --stand-ins ]]; then
  stand_ins=$2
  shift 2
  [[ -f $stand_ins ]] || { echo "ooc.sh: no stand-in file $stand_ins" >&2; exit 1; }
fi
top=$1; out=$2; clocks=$3; shift 3
mkdir -p "$out"
export TMPDIR=/tmp

cells=$(yosys-config --datdir)/ecp5
black_boxes=$cells/cells_bb.v
if [[ -n $stand_ins ]]; then
  black_boxes=$out/cells_bb.v
  python3 - "$cells/cells_bb.v" "$stand_ins" "$black_boxes" <<'PY'
import re, sys
library, stand_ins, result = sys.argv[1:]
replaced = set(re.findall(r"^\s*module\s+(\w+)", open(stand_ins).read(), re.M))
if not replaced:
    sys.exit(f"ooc.sh: {stand_ins} defines no module")
kept, found = [], set()
for chunk in open(library).read().split("endmodule"):
    name = re.search(r"^\s*module\s+(\w+)", chunk, re.M)
    if name and name.group(1) in replaced:
        found.add(name.group(1))
        continue
    kept.append(chunk)
missing = replaced - found
if missing:
    sys.exit(f"ooc.sh: no black box to replace for {', '.join(sorted(missing))}")
open(result, "w").write("endmodule".join(kept))
PY
fi

# OOC_PARAMETERS (read_slang -G overrides) and OOC_PREPARE (yosys commands before synthesis)
# let a unit with I/O cells be timed on its fabric logic alone
yosys -q -l "$out/synth.log" -p "read_slang -D BLOCK_RAM_DP16KD ${OOC_PARAMETERS:-} $black_boxes flow/ecp5_io_cells.sv $stand_ins $* --top $top --empty-blackboxes; techmap -map $cells/cells_ff.vh -map $cells/cells_io.vh; ${OOC_PREPARE:-} synth_ecp5 -top $top -nowidelut -cmp2softlogic -json $out/$top.json; tee -o $out/utilization.txt stat"

: > "$out/clocks.py"
for clock in $clocks; do
  echo "ctx.addClock(\"${clock%%:*}\", ${clock##*:})" >> "$out/clocks.py"
done

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --json "$out/$top.json" --pre-pack "$out/clocks.py" --seed "${SEED:-1}" \
  --report "$out/report.json" --log "$out/pnr.log" --timing-allow-fail -q

python3 - "$out/report.json" $clocks <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
missing = [clock.split(":")[0] for clock in sys.argv[2:] if clock.split(":")[0] not in report.get("fmax", {})]
for net, figures in sorted(report.get("fmax", {}).items()):
    status = "met" if figures["achieved"] >= figures["constraint"] else "FAILED"
    print(f"{net:40s} {figures['achieved']:8.1f} MHz  target {figures['constraint']:6.1f}  {status}")
for resource, use in sorted(report.get("utilization", {}).items()):
    if use["used"]:
        print(f"{resource:20s} {use['used']:6d} / {use['available']}")
if missing:
    sys.exit(f"ooc.sh: no figure for clock {', '.join(missing)} in the report")
failed = [net for net, figures in report.get("fmax", {}).items() if figures["achieved"] < figures["constraint"]]
if failed:
    sys.exit(f"ooc.sh: target missed on {', '.join(sorted(failed))}")
PY
