#!/usr/bin/env python3
"""Check a synthesized block_ram: DP16KD tiles with output registers drive read_data directly."""
import json
import sys


def main():
    netlist, width, tiles = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    design = json.load(open(netlist))
    module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    rams = {name: cell for name, cell in module["cells"].items() if cell["type"] == "DP16KD"}
    problems = []
    if len(rams) != tiles:
        problems.append(f"{len(rams)} DP16KD cells, expected {tiles}")

    # Yosys writes string parameters as text and integers as bit strings
    for name, cell in sorted(rams.items()):
        for parameter in ("REGMODE_A", "REGMODE_B"):
            value = cell["parameters"].get(parameter, "NOREG").strip()
            if value != "OUTREG":
                problems.append(f"{name}: {parameter} is {value}")

    ram_outputs = set()
    for cell in rams.values():
        for port, bits in cell["connections"].items():
            if port.startswith("DO"):
                ram_outputs.update(bit for bit in bits if isinstance(bit, int))
    if "read_data" not in module["ports"]:
        sys.exit(f"FAIL {netlist}: top module has no read_data port")
    read_data = module["ports"]["read_data"]["bits"]
    if len(read_data) != width:
        problems.append(f"read_data has {len(read_data)} bits, expected {width}")
    direct = sum(bit in ram_outputs for bit in read_data)
    if direct != len(read_data):
        problems.append(f"{len(read_data) - direct} read_data bits are not driven by a DP16KD output")

    others = sorted({cell["type"] for cell in module["cells"].values() if cell["type"] != "DP16KD"})
    modes = sorted({(c["parameters"].get("REGMODE_A", "NOREG").strip(), c["parameters"].get("REGMODE_B", "NOREG").strip())
                    for c in rams.values()})
    summary = (f"{netlist}: {len(rams)} DP16KD, REGMODE_A/REGMODE_B {', '.join('/'.join(mode) for mode in modes)}, "
               f"{direct} of {len(read_data)} read_data bits straight from the RAMs, other cells {others or 'none'}")
    print(summary)
    if problems:
        for problem in problems:
            print("FAIL " + problem)
        sys.exit(1)


if __name__ == "__main__":
    main()
