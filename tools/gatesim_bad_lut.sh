#!/bin/bash
# Gate-level smoke test on a netlist with one LUT inverted, which must fail its checks
set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"
netlist=${GATE_NETLIST:-build/gatesim/evb_top.v}
work=build/gatesim/bad_lut
mkdir -p "$work"

# The LUT that drives bit 0 of port 0's transmit byte, which every frame on that port passes
# through. Its INIT is complemented, so the bit is inverted whatever the LUT's inputs are.
net='\g_port[0].mac.transmitter.out_byte [0]'
python3 - "$netlist" "$net" "$work/evb_top.v" <<'EOF' || exit 1
import re, sys

source, net, target = sys.argv[1:]
text = open(source).read()
drivers = [m for m in re.finditer(r"  LUT4 #\(\n    \.INIT\(16'h([0-9a-f]{4})\)\n  \) (\S+)  \(\n(?:    \.[A-D]\([^\n]*\),\n)*"
                                  r"    \.Z\(" + re.escape(net) + r"\)\n  \);", text)]
if len(drivers) != 1:
    sys.exit(f"{len(drivers)} LUT4 cells drive {net} in {source}, expected one")
lut = drivers[0]
old = int(lut.group(1), 16)
new = old ^ 0xFFFF
start, end = lut.span(1)
open(target, "w").write(text[:start] + f"{new:04x}" + text[end:])
print(f"{lut.group(2)} drives {net}: INIT 16'h{old:04x} changed to 16'h{new:04x}")
EOF

# exactly one line differs from the good netlist
changed=$(diff "$netlist" "$work/evb_top.v" | grep -c '^>')
if [ "$changed" != 1 ]; then
  echo "bad netlist differs in $changed lines, expected one"
  exit 1
fi

GATE_NETLIST=$work/evb_top.v TB_BUILD=$work/tb bash tb/top/run.sh --gate-level smoke
log=$work/tb/gate_level/smoke.log
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -1)
if [[ "$line" =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed$ ]]; then
  echo "inverted LUT caught: $line"
  grep -m 3 -E 'FAIL|differ|expected' "$log"
  exit 0
fi
echo "inverted LUT not caught (${line:-no result line in $log})"
exit 1
