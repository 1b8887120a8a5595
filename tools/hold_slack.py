#!/usr/bin/env python3
"""Worst hold slack per clock of a routed nextpnr-ecp5 run, from its routed delays and the timing database.

We walk back from every register input to the registers of the same clock and edge, adding the
launch clock's routed delay to its pin, the database's minimum clock-to-output and LUT delays and
the routed delay of every net, and subtract the capture clock's routed delay to its pin and the
database's maximum hold time. nextpnr's own hold check takes the same clock pin delays, so the
figure has the skew of the clock routing but no other clock uncertainty.
"""
import argparse
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from crossing_check import Design, Unreadable, cells_database_path, arrivals_of  # noqa: E402
from pnr_summary import final_section, hold_violations  # noqa: E402

# exit codes
HOLD_FAILED = 1
UNREADABLE = 2

# two routed runs agree to the picosecond, so a larger gap means a different design or model
TOLERANCE = 0.002

LUT_INPUTS = ("A", "B", "C", "D")
# TRELLIS_RAMW output from input, as the database's SRAMWB arcs pair them
RAMW_OUTPUTS = {"WADO3": "A0", "WDO1": "A1", "WADO1": "B0", "WDO3": "B1",
                "WADO2": "C0", "WDO0": "C1", "WADO0": "D0", "WDO2": "D1"}
IOLOGIC_OUTPUTS = {"RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3", "INFF", "IOLDO", "IOLTO"}
ASYNC_DRIVERS = {"TRELLIS_IO", "EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF"}


class Timing:
    """Delays, setup and hold times of the speed grade, in ns: the fast corner's minimum delays, or
    with slow the slow corner's maximum ones."""

    def __init__(self, path, slow=False):
        try:
            cells = json.load(open(path))
        except (OSError, ValueError) as error:
            raise Unreadable(f"cannot read the timing database {path}: {error}")
        self.source = path
        self.pick = max if slow else min
        corner = 2 if slow else 0
        self.paths = collections.defaultdict(dict)
        self.setups = collections.defaultdict(dict)
        self.holds = collections.defaultdict(dict)
        for cell, entries in cells.items():
            for entry in entries:
                if entry["type"] == "IOPath" and isinstance(entry["from_pin"], str):
                    delay = self.pick(entry["rising"][corner], entry["falling"][corner]) / 1000.0
                    key = (entry["from_pin"], entry["to_pin"])
                    self.paths[cell][key] = self.pick(delay, self.paths[cell].get(key, delay))
                elif entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                    pin = entry["pin"]
                    hold = entry["hold"][2] / 1000.0
                    self.holds[cell][pin] = max(hold, self.holds[cell].get(pin, hold))
                    setup = entry["setup"][2] / 1000.0
                    self.setups[cell][pin] = max(setup, self.setups[cell].get(pin, setup))

    def path(self, cells, sources, sinks):
        """Delay over the cell variants and pin pairs given, the smallest or with slow the largest;
        None when the database has none."""
        found = [delay for cell in cells for (source, sink), delay in self.paths.get(cell, {}).items()
                 if source in sources and sink in sinks]
        return self.pick(found) if found else None

    def hold(self, cells, pins):
        found = [hold for cell in cells for pin, hold in self.holds.get(cell, {}).items() if pin in pins]
        return max(found) if found else None

    def setup(self, cells, pins):
        found = [setup for cell in cells for pin, setup in self.setups.get(cell, {}).items() if pin in pins]
        return max(found) if found else None


def dp16kd_cells(parameters):
    return [f"DP16KD:REGMODE_A={parameters.get('REGMODE_A', 'NOREG')},REGMODE_B={parameters.get('REGMODE_B', 'NOREG')}"]


# IOLOGIC modes of nextpnr's packed cells and the database variants that time them
IOLOGIC_MODES = {"IREG_OREG": ["IOLOGIC:MODE=IREG", "IOLOGIC:MODE=OREG", "IOLOGIC:MODE=TSREG"],
                 "IDDRX1_ODDRX1": ["IOLOGIC:MODE=IDDRX1F", "IOLOGIC:MODE=ODDRX1F"],
                 "IDDRXN": ["IOLOGIC:MODE=IDDRX2F"],
                 "ODDRXN": ["IOLOGIC:MODE=ODDRX2F"]}


class Model:
    def __init__(self, design, timing, routes):
        self.design = design
        self.timing = timing
        self.routes = routes
        self.missing = collections.Counter()

    def route(self, cell, port):
        key = (cell, port)
        if key not in self.routes:
            raise Unreadable(f"no routed delay to {cell}.{port} in the route delays")
        return self.routes[key][1]

    def clock_port(self, cell_name, port):
        cell = self.design.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return "CLK"
        if kind == "TRELLIS_COMB":
            return "WCK"
        if kind == "DP16KD":
            # the domain's clock net is the one on CLKA or CLKB
            domain = self.design.domain(cell_name, port).split(" ", 1)[1]
            for side in ("CLKA", "CLKB"):
                if self.design.clock_net(cell_name, side) == domain:
                    return side
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return "CLK"
        raise Unreadable(f"no clock pin known for {cell_name}.{port} ({kind})")

    def launch_delay(self, cell_name, port):
        """Clock-to-output of a register output, or None for a cell that is not a register."""
        cell = self.design.cells[cell_name]
        kind = cell["type"]
        parameters = cell.get("parameters", {})
        if kind == "TRELLIS_FF":
            return self.timing.path(["SLOGICB"], {"CLK"}, {"Q0", "Q1"})
        if kind == "TRELLIS_COMB" and parameters.get("MODE") == "DPRAM":
            return self.timing.path(["SDPRAME"], {"WCK"}, {"F0", "F1"})
        if kind == "DP16KD":
            return self.timing.path(dp16kd_cells(parameters), {"CLKA", "CLKB"}, {port})
        if kind in ("IOLOGIC", "SIOLOGIC"):
            variants = IOLOGIC_MODES.get(parameters.get("MODE"), [])
            return self.timing.path(variants, {"CLK", "ECLK"}, {port})
        return None

    def inputs(self, cell_name, port):
        """(input port, delay to this output) of a combinational output, or None for a start."""
        cell = self.design.cells[cell_name]
        kind = cell["type"]
        mode = cell.get("parameters", {}).get("MODE")
        if kind == "TRELLIS_COMB" and mode in (None, "LOGIC") and port == "F":
            delay = self.timing.path(["SLOGICB"], {"A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"}, {"F0", "F1"})
            return [(pin, delay) for pin in LUT_INPUTS]
        if kind == "TRELLIS_COMB" and mode == "CCU2" and port in ("F", "FCO"):
            sinks = {"F0", "F1"} if port == "F" else {"FCO"}
            lut = self.timing.path(["SCCU2C"], {"A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"}, sinks)
            carry = self.timing.path(["SCCU2C"], {"FCI"}, sinks)
            return [(pin, lut) for pin in LUT_INPUTS] + [("FCI", carry)]
        if kind == "TRELLIS_COMB" and mode == "DPRAM" and port == "F":
            delay = self.timing.path(["SDPRAME"], {"RAD0", "RAD1", "RAD2", "RAD3"}, {"F0", "F1"})
            return [(pin, delay) for pin in LUT_INPUTS]
        if kind == "TRELLIS_RAMW" and port in RAMW_OUTPUTS:
            source = RAMW_OUTPUTS[port]
            return [(source, self.timing.path(["SRAMWB"], {source}, {port}))]
        return None

    def arrivals(self, roots):
        """Earliest arrival at each net's driver output per launch domain: bit -> {domain: (ns, launch cell)}."""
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
                if not expanded:
                    if bit in open_bits:
                        raise Unreadable(f"combinational loop through {cell_name}.{port}")
                    open_bits.add(bit)
                    stack.append((bit, True))
                    for pin, _ in self.inputs(cell_name, port) or []:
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
                    found[domain] = (clock + launch, cell_name)
                elif kind == "TRELLIS_COMB" and port == "F" and \
                        self.design.cells[cell_name].get("parameters", {}).get("MODE") == "DPRAM":
                    self.missing[("SDPRAME", "WCK>F")] += 1
                for pin, delay in self.inputs(cell_name, port) or []:
                    for input_bit in self.design.bits(cell_name, pin):
                        upstream = memo[input_bit]
                        if not upstream:
                            continue
                        if delay is None:
                            self.missing[(kind, f"{pin}>{port}")] += 1
                            continue
                        wire = self.route(cell_name, pin)
                        for domain, (time, start) in upstream.items():
                            candidate = time + wire + delay
                            if domain not in found or candidate < found[domain][0]:
                                found[domain] = (candidate, start)
                if launch is None and self.inputs(cell_name, port) is None and kind not in ASYNC_DRIVERS:
                    if kind in ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC"):
                        if not (kind in ("IOLOGIC", "SIOLOGIC") and port == "INDD"):
                            self.missing[(kind, f"clock>{port}")] += 1
                    else:
                        self.missing[(kind, f"output {port}")] += 1
                memo[bit] = found
        return memo

    def constraint(self, cell_name, port, lookup):
        """The database figure that lookup (Timing.hold or Timing.setup) gives for a register input."""
        cell = self.design.cells[cell_name]
        kind = cell["type"]
        parameters = cell.get("parameters", {})
        if kind == "TRELLIS_FF":
            pins = {"DI": {"DI0", "DI1"}, "M": {"M0", "M1"}, "CE": {"CE"}, "LSR": {"LSR"}}.get(port)
            return lookup(["SLOGICB"], pins or set())
        if kind == "TRELLIS_COMB":
            pins = {"WD": {"WD0", "WD1"}, "WRE": {"WRE"}}.get(port, {port})
            return lookup(["SDPRAME"], pins)
        if kind == "DP16KD":
            # both sides' figure for the pin, since the 36-bit modes move ports across sides
            stem = port.rstrip("0123456789")
            function = stem[:-1] if stem[-1] in "AB" else stem
            suffix = port[len(stem):]
            pins = {function + side + suffix for side in "AB"}
            return lookup(dp16kd_cells(parameters), pins)
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return lookup(IOLOGIC_MODES.get(parameters.get("MODE"), []), {port})
        return None

    def hold(self, cell_name, port):
        return self.constraint(cell_name, port, self.timing.hold)


def read_routes(path):
    routes = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read the route delays {path}: {error}")
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} is incomplete (no end line)")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        try:
            driver, driver_port, cell, port, delay = fields
            routes[(cell, port)] = ((driver, driver_port), float(delay))
        except ValueError:
            raise Unreadable(f"{path}:{number}: unreadable line {line[:120]!r}")
    return routes


def check_routes(design, routes):
    """The route delays must come from this routed design."""
    for (cell, port), ((driver, driver_port), _) in routes.items():
        if cell not in design.cells or driver not in design.cells:
            continue
        bits = design.bits(cell, port)
        if bits and design.driver.get(bits[0]) != (driver, driver_port):
            raise Unreadable(f"the route delays give {driver}.{driver_port} as the driver of {cell}.{port}, "
                             f"the placed design {design.driver.get(bits[0])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="nextpnr run folder with placed.json, report.json and pnr.log")
    parser.add_argument("--routes", help="route delays from tools/route_delays.py (default RUN/route_delays.tsv)")
    parser.add_argument("--timing-db", help="cells.json of the speed grade (default from TRELLIS_DB or ecppack)")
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
        timing = Timing(cells_database_path(arguments.timing_db, design.speed))
        routes = read_routes(paths["routes"])
        failures, problems = check(design, timing, routes, report, section)
    except Unreadable as error:
        print(f"FAIL cannot compute hold slack: {error}")
        sys.exit(UNREADABLE)
    except (KeyError, TypeError, ValueError, IndexError, AttributeError) as error:
        print(f"FAIL cannot compute hold slack: unexpected content in the run's files ({error!r})")
        sys.exit(UNREADABLE)

    for problem in problems:
        print(f"FAIL {problem}")
    for failure in failures:
        print(f"FAIL {failure}")
    if problems:
        sys.exit(UNREADABLE)
    if failures:
        sys.exit(HOLD_FAILED)


def check(design, timing, routes, report, section):
    model = Model(design, timing, routes)
    problems, failures = [], []

    check_routes(design, routes)
    endpoints = [(cell, port, bit, capture) for cell, port, bit, capture, _ in design.endpoints()
                 if capture != "async control"]
    memo = model.arrivals([bit for _, _, bit, _ in endpoints])

    # nextpnr's own earliest arrival at the pins that only one clock reaches. Where it is earlier
    # than ours (a few carry-chain pins, whose split-cell arcs we only approximate) we take it.
    arrivals, _ = arrivals_of(report)
    worst = {}
    checked = collections.Counter()
    agree = earlier = later = uncompared = 0
    gap = 0.0
    for cell, port, bit, capture in endpoints:
        launches = memo.get(bit, {})
        if capture not in launches:
            continue
        hold = model.hold(cell, port)
        if hold is None:
            model.missing[(design.cells[cell]["type"], f"hold {port}")] += 1
            continue
        time, start = launches[capture]
        arrival = time + model.route(cell, port)
        entries = arrivals.get((cell, port), [])
        if len(launches) == 1 and len(entries) == 1:
            reported = entries[0][1]
            if arrival > reported + TOLERANCE:
                later += 1
                gap = max(gap, arrival - reported)
                arrival = reported
            elif arrival < reported - TOLERANCE:
                earlier += 1
            else:
                agree += 1
        else:
            uncompared += 1
        slack = arrival - model.route(cell, model.clock_port(cell, port)) - hold
        checked[capture] += 1
        if capture not in worst or slack < worst[capture][0]:
            worst[capture] = (slack, start, f"{cell}.{port}")

    print(f"{'clock':44s} {'endpoints':>9s} {'hold slack':>10s}  worst path (launch > endpoint)")
    for capture in sorted(worst):
        slack, start, endpoint = worst[capture]
        clock = capture.replace("posedge ", "")
        print(f"{clock:44s} {checked[capture]:9d} {slack:7.3f} ns  {start} > {endpoint}")
        if slack < 0:
            failures.append(f"hold slack {slack:.3f} ns on {clock}, {start} > {endpoint}")
    print(f"earliest arrivals against nextpnr's: {agree} equal within {TOLERANCE * 1000:.0f} ps, {earlier} earlier "
          f"here, {later} later here by up to {gap:.3f} ns (nextpnr's taken), {uncompared} not comparable "
          "(several launch clocks)")
    print(f"timing database {timing.source}: minimum delays, maximum hold times; clock routing included, "
          "no other clock uncertainty")

    # nextpnr's printed hold violations must show here as negative slack
    count, shown = hold_violations(section)
    for clock, launch, slack in shown:
        capture = "posedge " + clock
        if capture in worst and worst[capture][0] < 0:
            continue
        failures.append(f"nextpnr prints a hold violation of {slack:.2f} ns from {launch} into {clock}, "
                        "which the same-clock figure does not show")

    for (kind, what), number in sorted(model.missing.items()):
        problems.append(f"no database figure for {kind} {what} ({number} pins)")
    if not worst:
        problems.append("no endpoint with a launch from its own clock")
    return failures, problems


if __name__ == "__main__":
    main()
