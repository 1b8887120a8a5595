#!/usr/bin/env python3
"""Summary of a nextpnr-ecp5 run: fmax and hold per clock, utilization."""
import json
import re
import sys

# exit codes
TIMING_FAILED = 1
INCOMPLETE = 2

VIOLATION = re.compile(r"^(?:Warning|ERROR): Hold/min time violation for "
                       r"(?:clock '(?P<clock>[^']+)'|path '(?P<launch>[^']+)' -> '(?P<capture>[^']+)'):")
HOLD_SEGMENT = re.compile(r"^Info:\s+hold\s+(?P<delay>-?[0-9.]+)\s+(?P<total>-?[0-9.]+)\s")


def clock_name(event):
    return re.sub(r"^(posedge|negedge) ", "", event)


def final_section(log):
    """Lines after the router's last 'Routing complete.', or None without one."""
    lines = log.splitlines()
    ends = [i for i, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    return lines[ends[-1] + 1:] if ends else None


def hold_violations(section):
    """Count nextpnr gives, and (capture clock, launch, slack) of each path it prints."""
    count, shown = 0, []
    current = None
    for line in section:
        match = re.match(r"^Info: (\d+) Hold/min time violations", line)
        if match:
            count = int(match.group(1))
            continue
        match = VIOLATION.match(line)
        if match:
            if match.group("clock"):
                current = [clock_name(match.group("clock")), match.group("clock"), None]
            else:
                current = [clock_name(match.group("capture")), match.group("launch"), None]
            shown.append(current)
            continue
        match = HOLD_SEGMENT.match(line)
        if match and current is not None and current[2] is None:
            current[2] = float(match.group("total"))
    return count, shown


def main():
    report_path, log_path = sys.argv[1], sys.argv[2]
    try:
        report = json.load(open(report_path))
        log = open(log_path, errors="replace").read()
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the run: {error}")
        sys.exit(INCOMPLETE)

    # A log is complete when routing finished and the timing report after it reached the fmax lines,
    # which nextpnr prints after the critical paths and the hold violations.
    section = final_section(log)
    if section is None:
        print(f"FAIL incomplete log {log_path}: routing did not finish")
        sys.exit(INCOMPLETE)
    final_fmax = {}
    for line in section:
        match = re.search(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz", line)
        if match:
            final_fmax[match.group(1)] = float(match.group(2))
    no_fmax = any("No Fmax available" in line for line in section)
    fmax = report.get("fmax", {})
    missing = sorted(set(fmax) - set(final_fmax))
    if (not final_fmax and not no_fmax) or missing:
        print(f"FAIL incomplete log {log_path}: no final timing report"
              + (f" for {', '.join(missing)}" if missing else ""))
        sys.exit(INCOMPLETE)

    count, shown = hold_violations(section)
    if any(slack is None for _, _, slack in shown) or len(shown) != min(count, 10):
        print(f"FAIL incomplete log {log_path}: {count} hold violations announced, {len(shown)} printed whole")
        sys.exit(INCOMPLETE)

    clocks = sorted(set(fmax) | {clock for clock, _, _ in shown})
    failed = 0
    print(f"{'clock':44s} {'achieved':>9s} {'target':>8s}  {'setup':6s}  hold")
    for clock in clocks:
        if clock in fmax:
            figures = fmax[clock]
            met = figures["achieved"] >= figures["constraint"]
            setup = f"{figures['achieved']:9.2f} {figures['constraint']:8.2f}  {'met' if met else 'FAILED':6s}"
        else:
            met = True
            setup = f"{'-':>9s} {'-':>8s}  {'-':6s}"
        own = [(launch, slack) for capture, launch, slack in shown if capture == clock]
        if own:
            worst_launch, worst = min(own, key=lambda item: item[1])
            hold = f"FAILED, {len(own)} of the paths shown, worst slack {worst:.2f} ns from {worst_launch}"
        elif count == 0 or count <= 10:
            hold = "none"
        else:
            hold = f"not known, nextpnr printed only the 10 worst of {count}"
        failed += (not met) or bool(own) or hold.startswith("not known")
        print(f"{clock:44s} {setup}  {hold}")
    print(f"hold violations: {count}" + (" (none in the complete final report)" if count == 0 else ""))

    utilization = report.get("utilization")
    if not utilization:
        print(f"FAIL no utilization section in {report_path}")
        sys.exit(INCOMPLETE)
    for resource in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA", "DELAYF",
                     "IOLOGIC", "SIOLOGIC", "ECLKSYNCB", "CLKDIVF", "MULT18X18D"):
        if resource in utilization:
            use = utilization[resource]
            print(f"{resource:14s} {use['used']:7d} / {use['available']:7d}  {100.0 * use['used'] / use['available']:5.1f}%")

    print(f"clocks failing: {failed}")
    if failed or count:
        sys.exit(TIMING_FAILED)


if __name__ == "__main__":
    main()
