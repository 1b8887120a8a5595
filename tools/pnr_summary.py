#!/usr/bin/env python3
"""Summary of a nextpnr-ecp5 run: fmax per clock, hold, utilization."""
import json
import re
import sys


def main():
    report_path, log_path = sys.argv[1], sys.argv[2]
    report = json.load(open(report_path))
    log = open(log_path).read()

    fmax = report.get("fmax")
    if not fmax:
        sys.exit("no fmax section in " + report_path)
    failed = 0
    print(f"{'clock':44s} {'achieved':>9s} {'target':>8s}  result")
    for net, figures in sorted(fmax.items()):
        met = figures["achieved"] >= figures["constraint"]
        failed += not met
        print(f"{net:44s} {figures['achieved']:9.2f} {figures['constraint']:8.2f}  {'met' if met else 'FAILED'}")

    hold_lines = [line for line in log.splitlines() if re.search(r"\bhold\b", line, re.I)]
    if hold_lines:
        print("hold, as logged:")
        for line in hold_lines[-10:]:
            print("  " + line.strip())
    else:
        print("hold: nextpnr-ecp5 printed no hold figure in this run")

    utilization = report.get("utilization")
    if not utilization:
        sys.exit("no utilization section in " + report_path)
    for resource in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA", "DELAYF",
                     "IOLOGIC", "SIOLOGIC", "ECLKSYNCB", "CLKDIVF", "MULT18X18D"):
        if resource in utilization:
            use = utilization[resource]
            print(f"{resource:14s} {use['used']:7d} / {use['available']:7d}  {100.0 * use['used'] / use['available']:5.1f}%")

    print(f"clocks failing: {failed}")


if __name__ == "__main__":
    main()
