#!/bin/bash
# block_ram unit: lint, the behavioural and DP16KD-tiled versions side by side (Icarus), the synthesized tiling
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit}/block_ram
mkdir -p "$out"

verilator --lint-only -Wall rtl/common/block_ram.sv --top-module block_ram
verilator --lint-only -Wall +define+BLOCK_RAM_DP16KD rtl/common/block_ram.sv sim/ecp5/DP16KD.v --top-module block_ram
verilator --lint-only -Wall +define+BLOCK_RAM_DP16KD rtl/common/block_ram.sv sim/ecp5/DP16KD.v --top-module block_ram \
  -GWIDTH=128 -GDEPTH=4096

# The tiled copy is compiled under its own module name, with the define set for that file alone.
{
  echo '`define BLOCK_RAM_DP16KD'
  sed 's/^module block_ram #/module block_ram_dp16kd #/' rtl/common/block_ram.sv
  echo '`undef BLOCK_RAM_DP16KD'
} > "$out/block_ram_dp16kd.sv"
grep -q "^module block_ram_dp16kd #" "$out/block_ram_dp16kd.sv"

iverilog -g2012 -o "$out/block_ram.vvp" "$out/block_ram_dp16kd.sv" rtl/common/block_ram.sv sim/ecp5/DP16KD.v \
  tb/unit/block_ram/block_ram_tb.sv
vvp -n "$out/block_ram.vvp" | tee "$out/run.log"

grep -q "^block_ram: 8 passed, 0 failed$" "$out/run.log"

# Synthesized tiling: every DP16KD has its output register on, and drives read_data directly
for size in 72:512:2 128:1024:8 68:2048:8 128:4096:32; do
  IFS=: read -r width depth tiles <<< "$size"
  netlist=$out/block_ram_${width}x${depth}.json
  TMPDIR=/tmp yosys -q -l "$out/synth_${width}x${depth}.log" -p "read_slang -D BLOCK_RAM_DP16KD flow/ecp5_io_cells.sv \
    rtl/common/block_ram.sv --top block_ram -G WIDTH=$width -G DEPTH=$depth --empty-blackboxes; \
    synth_ecp5 -top block_ram -nowidelut -json $netlist"
  python3 tools/check_block_ram_netlist.py "$netlist" "$width" "$tiles"
done

# Yosys's own mapping of the behavioural RAM must fail the same check
TMPDIR=/tmp yosys -q -l "$out/synth_behavioural.log" -p "read_slang flow/ecp5_io_cells.sv rtl/common/block_ram.sv \
  --top block_ram -G WIDTH=72 -G DEPTH=512 --empty-blackboxes; synth_ecp5 -top block_ram -nowidelut -json $out/behavioural.json"
if python3 tools/check_block_ram_netlist.py "$out/behavioural.json" 72 2 > "$out/behavioural_check.log"; then
  echo "FAIL the netlist check passed Yosys's own block RAM mapping"
  exit 1
fi
echo "Yosys's own mapping rejected: $(grep -c '^FAIL' "$out/behavioural_check.log") findings"
