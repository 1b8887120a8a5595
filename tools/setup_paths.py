#!/usr/bin/env python3
"""Every failing setup endpoint of each clock of a routed nextpnr-ecp5 run, with its path.

We walk back from every register input to the registers of the same clock and edge, adding the
launch clock's routed delay to its pin, the database's slow-corner clock-to-output and cell delays
and the routed delay of every net, and hold the latest arrival against the period plus the capture
clock's routed delay less the database's setup time. nextpnr prints only the worst path of each
clock, so that path's figure must come out the same here.
"""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from crossing_check import Design, FF_SUFFIX, Unreadable, arrivals_of, cells_database_path, short  # noqa: E402
from hold_slack import LUT_INPUTS, Model, TOLERANCE, Timing, check_routes, dp16kd_cells, read_routes  # noqa: E402
from pnr_summary import final_section  # noqa: E402

# exit codes
SETUP_FAILED = 1
UNREADABLE = 2

FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;$', re.IGNORECASE)
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


class SetupModel(Model):
    """Latest arrivals per launch domain, with the carry cells split as nextpnr splits them."""

    def __init__(self, design, timing, routes, wanted):
        super().__init__(design, timing, routes)
        self.wanted = wanted

    def carry_half(self, cell_name):
        bel = self.design.cells[cell_name].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.search(r"\.K([01])$", bel)
        if match is None:
            raise Unreadable(f"carry cell {cell_name} has no slice half in its placement ({bel!r})")
        return int(match.group(1))

    def inputs(self, cell_name, port):
        cell = self.design.cells[cell_name]
        if cell["type"] != "TRELLIS_COMB" or cell.get("parameters", {}).get("MODE") != "CCU2" \
                or port not in ("F", "FCO"):
            return super().inputs(cell_name, port)

        # Each half of a CCU2C is a cell of its own in nextpnr. The upper half's carry-in to sum is
        # the database's FCI to F1 less FCI to FCO, and its carry-in to carry-out is zero, because
        # the lower half's FCO arc already covers the ripple into the next slice.
        half = self.carry_half(cell_name)
        lut = {pin + str(half) for pin in LUT_INPUTS}
        if port == "F":
            through = self.timing.path(["SCCU2C"], lut, {f"F{half}"})
            carry = self.timing.path(["SCCU2C"], {"FCI"}, {f"F{half}"})
            ripple = self.timing.path(["SCCU2C"], {"FCI"}, {"FCO"})
            if half and carry is not None:
                carry = None if ripple is None else carry - ripple
        else:
            through = self.timing.path(["SCCU2C"], lut, {"FCO"})
            carry = 0.0 if half else self.timing.path(["SCCU2C"], {"FCI"}, {"FCO"})
        return [(pin, through) for pin in LUT_INPUTS] + [("FCI", carry)]

    def setup(self, cell_name, port):
        cell = self.design.cells[cell_name]
        if cell["type"] == "DP16KD":
            return self.timing.setup(dp16kd_cells(cell.get("parameters", {})), {port})
        return self.constraint(cell_name, port, self.timing.setup)

    def latest(self, roots):
        """bit -> {domain: (ns, launch cell, input pin, input bit, launch clock ns)}; the arrival
        includes the launch clock's delay, and pin and input bit are None at the launch."""
        memo = {}
        for root in roots:
            if root in memo:
                continue
            stack = [(root, False)]
            open_bits = set()
            while stack:
                bit, expanded = stack.pop()
                if bit in memo:
                    continue
                if bit not in self.design.driver:
                    memo[bit] = {}
                    continue
                cell_name, port = self.design.driver[bit]
                kind = self.design.cells[cell_name]["type"]
                inputs = self.inputs(cell_name, port)
                if not expanded:
                    if bit in open_bits:
                        raise Unreadable(f"combinational loop through {cell_name}.{port}")
                    open_bits.add(bit)
                    stack.append((bit, True))
                    for pin, _ in inputs or []:
                        for input_bit in self.design.bits(cell_name, pin):
                            if input_bit not in memo:
                                stack.append((input_bit, False))
                    continue
                open_bits.discard(bit)

                found = {}
                launch = self.launch_delay(cell_name, port)
                if launch is not None:
                    domain = self.design.domain(cell_name, port)
                    clock = self.route(cell_name, self.clock_port(cell_name, port))
                    found[domain] = (clock + launch, cell_name, None, None, clock)
                elif kind in ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC") or self.design.is_dpram(cell_name):
                    domain = self.design.domain(cell_name, "WCK" if kind == "TRELLIS_COMB" else port)
                    if domain in self.wanted and not (kind in ("IOLOGIC", "SIOLOGIC") and port == "INDD"):
                        self.missing[(kind, f"clock>{port}")] += 1
                elif inputs is None and kind not in ("TRELLIS_IO", "EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF",
                                                     "TRELLIS_ECLKBUF"):
                    self.missing[(kind, f"output {port}")] += 1

                for pin, delay in inputs or []:
                    for input_bit in self.design.bits(cell_name, pin):
                        upstream = memo[input_bit]
                        if not upstream:
                            continue
                        if delay is None:
                            if self.wanted & set(upstream):
                                self.missing[(kind, f"{pin}>{port}")] += 1
                            continue
                        wire = self.route(cell_name, pin)
                        for domain, (time, start, _, _, clock) in upstream.items():
                            candidate = time + wire + delay
                            if domain not in found or candidate > found[domain][0]:
                                found[domain] = (candidate, start, pin, input_bit, clock)
                memo[bit] = found
        return memo

    def required(self, roots, ends):
        """Earliest required time at each net in the fanout of roots, per capture domain:
        bit -> {domain: ns}, from ends, (cell, pin) -> {domain: ns required at the pin}."""
        sinks = collections.defaultdict(list)
        for cell_name, cell in self.design.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "input":
                    for bit in self.design.bits(cell_name, pin):
                        sinks[bit].append((cell_name, pin))
        through = {}

        def fanout(cell_name, pin):
            if (cell_name, pin) not in through:
                found = []
                for port, direction in self.design.cells[cell_name].get("port_directions", {}).items():
                    if direction != "output":
                        continue
                    for source, delay in self.inputs(cell_name, port) or []:
                        if source == pin and delay is not None:
                            found += [(bit, delay) for bit in self.design.bits(cell_name, port)]
                through[(cell_name, pin)] = found
            return through[(cell_name, pin)]

        memo = {}
        for root in roots:
            if root in memo:
                continue
            stack = [(root, False)]
            open_bits = set()
            while stack:
                bit, expanded = stack.pop()
                if bit in memo:
                    continue
                if not expanded:
                    if bit in open_bits:
                        raise Unreadable(f"combinational loop through net {self.design.name.get(bit, bit)}")
                    open_bits.add(bit)
                    stack.append((bit, True))
                    for cell_name, pin in sinks.get(bit, []):
                        for output_bit, _ in fanout(cell_name, pin):
                            if output_bit not in memo:
                                stack.append((output_bit, False))
                    continue
                open_bits.discard(bit)
                found = {}
                for cell_name, pin in sinks.get(bit, []):
                    options = [(domain, time) for domain, time in ends.get((cell_name, pin), {}).items()]
                    for output_bit, delay in fanout(cell_name, pin):
                        options += [(domain, time - delay) for domain, time in memo[output_bit].items()]
                    if options:
                        wire = self.route(cell_name, pin)
                        for domain, time in options:
                            if domain not in found or time - wire < found[domain]:
                                found[domain] = time - wire
                memo[bit] = found
        return memo

    def trace(self, memo, bit, domain, endpoint):
        """Segments of the latest path into endpoint (cell, port): (type, ns, cell, pin)."""
        segments = [("routing", self.route(*endpoint), *endpoint)]
        while True:
            _, start, pin, input_bit, clock = memo[bit][domain]
            cell_name, port = self.design.driver[bit]
            if pin is None:
                segments.append(("clk-to-q", self.launch_delay(cell_name, port), cell_name, port))
                segments.append(("clock", clock, cell_name, self.clock_port(cell_name, port)))
                break
            delay = dict(self.inputs(cell_name, port))[pin]
            segments.append(("logic", delay, cell_name, port))
            segments.append(("routing", self.route(cell_name, pin), cell_name, pin))
            bit = input_bit
        return segments[::-1]


def location(design, cell):
    match = BEL.match(str(design.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", "")))
    return f"({match.group(1)},{match.group(2)})" if match else "(?)"


def read_periods(report, lpf_path):
    """Period (ns) of every clock net that nextpnr constrained, checked against the LPF's figures."""
    fmax = report.get("fmax")
    if not isinstance(fmax, dict) or not fmax:
        raise Unreadable("the report has no fmax section")
    periods = {}
    for clock, figures in fmax.items():
        try:
            periods[clock] = round(1000.0 / float(figures["constraint"]), 3)
        except (KeyError, TypeError, ValueError, ZeroDivisionError):
            raise Unreadable(f"unreadable fmax entry for {clock}: {figures!r}")

    try:
        lines = open(lpf_path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read the constraints {lpf_path}: {error}")
    problems, compared, unreported = [], [], []
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not re.match(r"FREQUENCY\b", text, re.IGNORECASE):
            continue
        match = FREQUENCY.match(text)
        if match is None:
            raise Unreadable(f"{lpf_path}:{number}: unreadable FREQUENCY line {line.strip()!r}")
        kind, name, frequency = match.groups()
        nets = [f"$glbnet${name}$TRELLIS_IO_IN", f"$glbnet${name}", name]
        clock = next((net for net in nets if net in periods), None)
        if clock is None:
            unreported.append(name)
            continue
        compared.append(name)
        period = 1000.0 / float(frequency)
        if abs(period - periods[clock]) > TOLERANCE:
            problems.append(f"{lpf_path}:{number} gives {name} {period:.3f} ns, the report {periods[clock]:.3f} ns")
    print(f"{lpf_path}: {len(compared)} FREQUENCY lines held against the report's periods"
          + (f", {len(unreported)} on clocks that nextpnr does not report ({', '.join(unreported)})" if unreported else ""))
    return periods, problems


def reported_paths(report):
    """nextpnr's critical path of each clock to itself: event -> (total ns, endpoint cell, port)."""
    paths = report.get("critical_paths")
    if not isinstance(paths, list) or not paths:
        raise Unreadable("the report has no critical_paths")
    found = {}
    for path in paths:
        try:
            launch, capture, segments = path["from"], path["to"], path["path"]
            if launch != capture or launch == "<async>":
                continue
            total = sum(float(segment["delay"]) for segment in segments)
            end = segments[-1]["to"]
            found[launch] = (total, end["cell"], end["port"])
        except (KeyError, TypeError, ValueError, IndexError):
            raise Unreadable(f"unreadable critical path {str(path)[:160]}")
    return found


def plural(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def bus(name):
    """A register's bus: its name without the flip-flop suffix and a trailing bit number."""
    stem = FF_SUFFIX.sub("", name)
    bare = re.sub(r"\d+$", "", stem)
    return bare + "*" if bare != stem and bare[-1:].isalpha() else stem


def group_key(design, endpoint):
    cell, port = endpoint["cell"], endpoint["port"]
    if design.cells[cell]["type"] == "DP16KD":
        stem = port.rstrip("0123456789")
        return endpoint["start"], cell, stem + "*" if stem != port else port
    return endpoint["start"], bus(cell), port


def check(design, timing, routes, report, lpf, clocks, count):
    problems, failures = [], []
    periods, mismatches = read_periods(report, lpf)
    problems += mismatches
    critical = reported_paths(report)
    check_routes(design, routes)

    endpoints = [(cell, port, bit, capture) for cell, port, bit, capture, _ in design.endpoints()
                 if capture != "async control" and (not clocks or short(capture) in clocks)]
    wanted = {capture for _, _, _, capture in endpoints}
    if clocks:
        unknown = sorted(set(clocks) - {short(capture) for capture in wanted})
        if unknown:
            raise Unreadable(f"no register of clock {', '.join(unknown)} in the design")
    model = SetupModel(design, timing, routes, wanted)
    memo = model.latest([bit for _, _, bit, _ in endpoints])
    arrivals, _ = arrivals_of(report)

    # endpoints per capture clock, against nextpnr's own latest arrival where it gives one
    rows = collections.defaultdict(list)
    counted = collections.Counter()
    untimed = collections.Counter()
    ends = collections.defaultdict(dict)
    agree = earlier = later = uncompared = 0
    gap = 0.0
    for cell, port, bit, capture in endpoints:
        launches = memo.get(bit, {})
        if capture not in launches:
            continue
        counted[capture] += 1
        setup = model.setup(cell, port)
        if setup is None:
            model.missing[(design.cells[cell]["type"], f"setup {port}")] += 1
            untimed[capture] += 1
            continue
        time, start, _, _, launch_clock = launches[capture]
        wire = model.route(cell, port)
        arrival = time + wire
        data = arrival - launch_clock
        # nextpnr gives I/O logic a fixed 0.5 ns clock-to-output where the database has 0.32 to
        # 0.42 ns, so where its own arrival is the later one we take it
        entries = arrivals.get((cell, port), [])
        taken = 0.0
        if len(launches) == 1 and len(entries) == 1:
            reported = entries[0][2]
            if data < reported - TOLERANCE:
                earlier += 1
                taken = reported - data
                gap = max(gap, taken)
                arrival += taken
                data += taken
            elif data > reported + TOLERANCE:
                later += 1
            else:
                agree += 1
        else:
            uncompared += 1
        capture_clock = model.route(cell, model.clock_port(cell, port))
        period = periods.get(capture.split(" ", 1)[1])
        if period is None:
            raise Unreadable(f"the report gives no period for {capture}")
        slack = period + capture_clock - setup - arrival
        ends[(cell, port)][capture] = period + capture_clock - setup
        rows[capture].append({"cell": cell, "port": port, "bit": bit, "start": start, "slack": slack,
                              "figure": data + setup, "setup": setup, "capture_clock": capture_clock,
                              "taken": taken})

    print(f"timing database {timing.source}: slow-corner maximum delays and setup times; clock routing "
          "included, no other clock uncertainty")
    taken_note = f" by up to {gap:.3f} ns (nextpnr's taken)" if earlier else ""
    print(f"latest arrivals against nextpnr's: {agree} equal within {TOLERANCE * 1000:.0f} ps, {later} later here, "
          f"{earlier} earlier here{taken_note}, {uncompared} not comparable (several launch clocks)")

    # slack of every launch register, from the required times back from the endpoints
    launch_slacks = collections.defaultdict(list)
    failing_clocks = {capture for capture, entries in rows.items() if any(row["slack"] < 0 for row in entries)}
    starts = [bit for bit, found in memo.items() for domain, entry in found.items()
              if domain in failing_clocks and entry[2] is None]
    required = model.required(starts, ends)
    for bit in starts:
        cell_name = design.driver[bit][0]
        for domain, (time, _, pin, _, _) in memo[bit].items():
            if domain in failing_clocks and pin is None and domain in required[bit]:
                launch_slacks[domain].append((required[bit][domain] - time, cell_name))

    summary = []
    for capture in sorted(rows):
        clock = short(capture)
        entries = sorted(rows[capture], key=lambda row: row["slack"])
        failing = [row for row in entries if row["slack"] < 0]
        total = sum(row["slack"] for row in failing)
        worst = max(entries, key=lambda row: row["figure"])

        # the worst path, setup included and clock routing excluded, is nextpnr's clock figure
        if capture not in critical:
            problems.append(f"{clock}: the report has no critical path from {capture} to itself")
            compared = "none in the report"
        else:
            reported, end_cell, end_port = critical[capture]
            compared = f"nextpnr {reported:.3f} ns"
            if abs(worst["figure"] - reported) > TOLERANCE:
                at_end = [row["figure"] for row in entries if (row["cell"], row["port"]) == (end_cell, end_port)]
                shown = f"{at_end[0]:.3f} ns" if at_end else "no figure"
                problems.append(f"{clock}: worst path {worst['figure']:.3f} ns here, nextpnr's critical path "
                                f"{reported:.3f} ns (into {end_cell}.{end_port}, {shown} here)")
                compared += ", DIFFERENT"
            else:
                compared += ", equal"
        period = periods[capture.split(" ", 1)[1]]
        summary.append((clock, period, counted[capture], len(failing), total, entries[0]["slack"],
                        worst["figure"], compared))

        print()
        print(f"clock {clock}: period {period:.3f} ns, {counted[capture]} endpoints, {len(failing)} failing, "
              f"total negative slack {total:.3f} ns, worst slack {entries[0]['slack']:.3f} ns"
              + (f", {untimed[capture]} not timed (no setup time in the database)" if untimed[capture] else ""))
        print(f"  worst path {worst['figure']:.3f} ns (setup included, clock routing excluded), {compared}")
        if failing:
            failures.append(f"{clock}: {len(failing)} endpoints fail setup, total negative slack {total:.3f} ns")
            own = min(row["slack"] + row["taken"] for row in entries)
            worst_launch = min(launch_slacks[capture])[0]
            if abs(own - worst_launch) > TOLERANCE:
                problems.append(f"{clock}: worst launch register slack {worst_launch:.3f} ns, worst endpoint slack "
                                f"{own:.3f} ns by the same walk")
            show_launches(launch_slacks[capture], count)
            show_worst(design, model, memo, capture, failing, count)

    print()
    print(f"{'clock':28s} {'period':>7s} {'endpoints':>9s} {'failing':>7s} {'TNS (ns)':>10s} {'WNS (ns)':>8s} "
          f"{'worst path':>10s}  against nextpnr")
    for clock, period, endpoints_count, failing_count, total, worst_slack, figure, compared in summary:
        print(f"{clock:28s} {period:7.3f} {endpoints_count:9d} {failing_count:7d} {total:10.3f} {worst_slack:8.3f} "
              f"{figure:10.3f}  {compared}")

    for (kind, what), number in sorted(model.missing.items()):
        problems.append(f"no database figure for {kind} {what} ({number} pins)")
    if not rows:
        problems.append("no endpoint with a launch from its own clock")
    return failures, problems


def show_launches(launches, count):
    failing = sorted(entry for entry in launches if entry[0] < 0)
    groups = collections.defaultdict(list)
    for slack, cell in failing:
        groups[bus(cell)].append(slack)
    order = sorted(groups, key=lambda name: groups[name][0])
    verb = "starts" if len(failing) == 1 else "start"
    print(f"  {plural(len(failing), 'launch register')} {verb} a failing path, in {plural(len(groups), 'group')}:")
    for name in order[:count]:
        slacks = groups[name]
        print(f"    {name}: {plural(len(slacks), 'register')}, worst slack {slacks[0]:.3f} ns")
    if len(order) > count:
        print(f"    and {len(order) - count} more groups")


def show_worst(design, model, memo, capture, failing, count):
    groups = collections.defaultdict(list)
    for row in failing:
        groups[group_key(design, row)].append(row)
    shown = failing[:count]
    order = []
    for row in shown:
        key = group_key(design, row)
        if key not in order:
            order.append(key)
    print(f"  {len(groups)} groups of failing endpoints (one launch register into one capture bus); "
          f"the {len(shown)} worst endpoints fall in these {len(order)}:")
    for number, key in enumerate(order, 1):
        members = groups[key]
        among = [row for row in shown if group_key(design, row) == key]
        start, capture_bus, port = key
        head = members[0]
        print()
        spread = f"{len(members)} failing endpoints down to {members[-1]['slack']:.3f} ns" if len(members) > 1 \
            else "1 failing endpoint"
        print(f"  {number}. slack {head['slack']:.3f} ns, launch {start} > capture {capture_bus}.{port}: {spread}, "
              f"{len(among)} of the {len(shown)} worst")
        if len(among) > 1:
            print("     also " + ", ".join(f"{row['cell']}.{row['port']} {row['slack']:.3f}" for row in among[1:]))
        segments = model.trace(memo, head["bit"], capture, (head["cell"], head["port"]))
        segments.append(("setup", head["setup"], head["cell"], head["port"]))
        print(f"     {'type':9s} {'ns':>7s} {'total':>7s}  {'location':10s} cell.pin")
        total = 0.0
        for kind, delay, cell, pin in segments:
            total += delay
            print(f"     {kind:9s} {delay:7.3f} {total:7.3f}  {location(design, cell):10s} {cell}.{pin}")
        if head["taken"]:
            total += head["taken"]
            print(f"     {'nextpnr':9s} {head['taken']:7.3f} {total:7.3f}  {'':10s} its own arrival is later by this much")
        print(f"     {'clock':9s} {0.0 - head['capture_clock']:7.3f} {total - head['capture_clock']:7.3f}  "
              f"{location(design, head['cell']):10s} {head['cell']}.{model.clock_port(head['cell'], head['port'])} "
              "(capture)")
        logic = sum(delay for kind, delay, _, _ in segments if kind in ("clk-to-q", "logic", "setup"))
        wire = sum(delay for kind, delay, _, _ in segments if kind == "routing")
        cells = sum(1 for kind, _, _, _ in segments if kind == "logic")
        print(f"     {logic:.3f} ns logic, {wire:.3f} ns routing, {cells} cells between the registers")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="nextpnr run folder with placed.json, report.json and pnr.log")
    parser.add_argument("--routes", help="route delays from tools/route_delays.py (default RUN/route_delays.tsv)")
    parser.add_argument("--timing-db", help="cells.json of the speed grade (default from TRELLIS_DB or ecppack)")
    parser.add_argument("--lpf", default=os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                                       "..", "constraints", "evb_top.lpf")))
    parser.add_argument("--clock", action="append", default=[],
                        help="time only this clock (short name, as printed); may be given more than once")
    parser.add_argument("--count", type=int, default=40, help="worst endpoints shown per clock (default 40)")
    arguments = parser.parse_args()

    try:
        paths = {name: os.path.join(arguments.run, name) for name in ("placed.json", "report.json", "pnr.log")}
        paths["routes"] = arguments.routes or os.path.join(arguments.run, "route_delays.tsv")
        for name, path in paths.items():
            if not os.path.isfile(path):
                raise Unreadable(f"missing {path}")
        section = final_section(open(paths["pnr.log"], errors="replace").read())
        if section is None:
            raise Unreadable(f"{paths['pnr.log']}: routing did not finish")
        try:
            placed = json.load(open(paths["placed.json"]))
            report = json.load(open(paths["report.json"]))
        except ValueError as error:
            raise Unreadable(f"unreadable JSON in {arguments.run}: {error}")
        design = Design(placed)
        del placed
        timing = Timing(cells_database_path(arguments.timing_db, design.speed), slow=True)
        routes = read_routes(paths["routes"])
        failures, problems = check(design, timing, routes, report, arguments.lpf, arguments.clock,
                                   arguments.count)
    except Unreadable as error:
        print(f"FAIL cannot compute setup slack: {error}")
        sys.exit(UNREADABLE)
    except (KeyError, TypeError, ValueError, IndexError, AttributeError) as error:
        print(f"FAIL cannot compute setup slack: unexpected content in the run's files ({error!r})")
        sys.exit(UNREADABLE)

    for problem in problems:
        print(f"FAIL {problem}")
    for failure in failures:
        print(f"FAIL {failure}")
    if problems:
        sys.exit(UNREADABLE)
    if failures:
        sys.exit(SETUP_FAILED)


if __name__ == "__main__":
    main()
