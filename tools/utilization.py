#!/usr/bin/env python3
"""Whole-design cell counts from yosys stat, against the device and the requirement's estimate."""
import re
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "EHXPLLL": 4, "MULT18X18D": 156}
ESTIMATE = {"LUT4": 54700, "DP16KD": 140}


def main():
    text = open(sys.argv[1]).read()
    top = sys.argv[2] if len(sys.argv) > 2 else "evb_top"
    # the last block is the top level with every cell counted
    block = text[text.rfind("=== " + top + " ==="):] if "=== " + top + " ===" in text else text
    counts = {}
    for number, name in re.findall(r"^\s+(\d+)\s+\$?(\w+)\s*$", block, re.M):
        counts[name] = counts.get(name, 0) + int(number)
    if "LUT4" not in counts:
        sys.exit("no LUT4 count found in " + sys.argv[1])
    luts = counts["LUT4"] + 2 * counts.get("CCU2C", 0)
    print(f"{'cell':12s} {'used':>7s} {'device':>7s} {'fill':>6s} {'estimate':>9s}")
    rows = [("LUT4+carry", luts, DEVICE["LUT4"], ESTIMATE["LUT4"])]
    for cell in ("TRELLIS_FF", "DP16KD", "EHXPLLL", "MULT18X18D"):
        rows.append((cell, counts.get(cell, 0), DEVICE[cell], ESTIMATE.get(cell)))
    for cell, used, device, estimate in rows:
        print(f"{cell:12s} {used:7d} {device:7d} {100.0 * used / device:5.1f}% {estimate if estimate else '':>9}")


if __name__ == "__main__":
    main()
