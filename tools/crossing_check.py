#!/usr/bin/env python3
"""Routed check of the clock crossings listed in doc/clocks_resets.rst"""
import argparse
import collections
import json
import os
import re
import shutil
import sys

# exit codes
CHECK_FAILED = 1
UNREADABLE = 2

KINDS = ("skew", "pins", "delay", "memory", "reset", "static", "primitive")
MEASURED = ("skew", "pins", "delay", "memory")
RESET_PORTS = {"LSR", "RST", "RSTA", "RSTB"}
CONTROL_CELLS = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA"}
CLOCK_CELLS = CONTROL_CELLS | {"TRELLIS_ECLKBUF"}
CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "ECLK", "CLKI", "ECLKI", "CLKFB"}
RAM_WRITE_PORTS = {"WCK", "WRE", "WAD0", "WAD1", "WAD2", "WAD3", "WD"}
LUT_INPUTS = ("A", "B", "C", "D", "FCI")
MUX_INPUTS = LUT_INPUTS + ("M", "F1", "FXA", "FXB")
FF_SUFFIX = re.compile(r"_TRELLIS_FF_(?:Q|DI)(?:_\d+)?$")
ASYNC_EVENT = "<async>"


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------------------------
# Doc tables

def simple_tables(lines):
    """(first line number, header cells, rows) of every reStructuredText simple table."""
    border = re.compile(r"^=+( +=+)*\s*$")
    tables = []
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        start = index
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[index])]
        rules = [index]
        index += 1
        while index < len(lines) and len(rules) < 3:
            if border.match(lines[index]):
                if [(m.start(), m.end()) for m in re.finditer(r"=+", lines[index])] != spans:
                    raise Unreadable(f"line {index + 1}: table border does not match line {start + 1}")
                rules.append(index)
            index += 1
        if len(rules) < 3:
            raise Unreadable(f"line {start + 1}: table without its closing border")

        def cells_of(text, number):
            for column, (a, b) in enumerate(spans[:-1]):
                if text[b:spans[column + 1][0]].strip():
                    raise Unreadable(f"line {number}: text between the table's columns")
            cells = []
            for column, (a, _) in enumerate(spans):
                end = spans[column + 1][0] if column + 1 < len(spans) else len(text)
                cells.append(text[a:end].strip())
            return cells

        header = cells_of(lines[rules[0] + 1], rules[0] + 2)
        rows = []
        for number in range(rules[1] + 1, rules[2]):
            text = lines[number]
            if not text.strip():
                continue
            cells = cells_of(text, number + 1)
            if cells[0] or not rows:
                rows.append((number + 1, cells))
            else:
                previous = rows[-1][1]
                for column, cell in enumerate(cells):
                    if cell:
                        previous[column] = (previous[column] + " " + cell).strip()
        tables.append((start + 1, header, rows))
    return tables


def section_of(lines, title):
    """First line and lines of the section with this title, up to the next title at its level or above."""
    levels = []
    start = None
    for number in range(len(lines) - 1):
        underline = lines[number + 1]
        if lines[number].strip() and underline and len(set(underline.rstrip())) == 1 \
                and underline[0] in "=-~^" and len(underline.rstrip()) >= len(lines[number].rstrip()):
            level = underline[0]
            if level not in levels:
                levels.append(level)
            if start is not None and levels.index(level) <= levels.index(start[1]):
                return start[0], lines[start[0]:number]
            if lines[number].strip() == title and start is None:
                start = (number, level)
    if start is None:
        raise Unreadable(f"no section titled {title!r}")
    return start[0], lines[start[0]:]


def glob_pattern(text, number):
    if not text or any(character.isspace() for character in text):
        raise Unreadable(f"line {number}: bad cell pattern {text!r}")
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def read_doc(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")

    offset, crossings = section_of(lines, "Crossings")
    tables = simple_tables(crossings)
    listed = [t for t in tables if t[1][:1] == ["No."] and "Mechanism" in t[1]]
    checks = [t for t in tables if t[1][:2] == ["No.", "Kind"]]
    if len(listed) != 1:
        raise Unreadable(f"{path}: expected one crossing table (No., ..., Mechanism, ...), found {len(listed)}")
    if len(checks) != 1:
        raise Unreadable(f"{path}: expected one routed check table (No., Kind, ...), found {len(checks)}")

    header = listed[0][1]
    if header[-1] != "Bound on routed delay":
        raise Unreadable(f"{path}: the crossing table's last column is {header[-1]!r}, not 'Bound on routed delay'")
    rows = {}
    for number, cells in listed[0][2]:
        if not cells[0].isdigit():
            raise Unreadable(f"{path}:{number + offset}: crossing number {cells[0]!r}")
        rows[int(cells[0])] = cells[-1]

    expected = ["No.", "Kind", "Launch cells", "Capture cells", "Count", "Bound (ns)"]
    if checks[0][1][:len(expected)] != expected:
        raise Unreadable(f"{path}: routed check table columns {checks[0][1]}, expected {expected} first")
    items = []
    for number, cells in checks[0][2]:
        line = number + offset
        row, kind, launch, capture, count, bound = cells[:6]
        if not row.isdigit() or int(row) not in rows:
            raise Unreadable(f"{path}:{line}: check item for crossing {row!r}, which the crossing table lacks")
        if kind not in KINDS:
            raise Unreadable(f"{path}:{line}: unknown kind {kind!r}")
        if not count.isdigit() or int(count) == 0:
            raise Unreadable(f"{path}:{line}: count {count!r} is not a positive number")
        if bound == "-":
            limit = None
        else:
            try:
                limit = float(bound)
            except ValueError:
                raise Unreadable(f"{path}:{line}: bound {bound!r} is neither a number nor '-'")
            if kind not in MEASURED + ("reset",):
                raise Unreadable(f"{path}:{line}: a {kind} item takes no bound")
            # the bound must be the one the crossing table gives for this row
            if not re.search(r"< *" + re.escape(bound) + r" *ns", rows[int(row)]):
                raise Unreadable(f"{path}:{line}: bound {bound} ns is not among crossing {row}'s bounds "
                                 f"({rows[int(row)]!r})")
        if kind in ("skew", "pins", "memory") and limit is None:
            raise Unreadable(f"{path}:{line}: a {kind} item needs a bound")
        items.append({"line": line, "row": int(row), "kind": kind,
                      "launch_text": launch, "capture_text": capture,
                      "launch": glob_pattern(launch, line), "capture": glob_pattern(capture, line),
                      "count": int(count), "bound": limit})
    missing = sorted(set(rows) - {item["row"] for item in items})
    if missing:
        raise Unreadable(f"{path}: crossings {', '.join(map(str, missing))} have no routed check item")
    return rows, items


# ---------------------------------------------------------------------------------------------
# Routed design

def number_of(value):
    text = str(value).strip()
    if re.fullmatch(r"[01]{32}", text):
        return int(text, 2)
    if not re.fullmatch(r"-?\d+", text):
        raise Unreadable(f"parameter value {text!r} is not a number")
    return int(text)


class Design:
    def __init__(self, placed):
        try:
            module = placed["modules"]["top"]
            self.cells = module["cells"]
            netnames = module["netnames"]
            settings = module.get("settings", {})
        except (KeyError, TypeError) as error:
            raise Unreadable(f"placed design lacks {error}")
        if number_of(settings.get("route", "0")) != 1:
            raise Unreadable("the placed design has not been routed (settings.route is not 1)")
        self.speed = str(settings.get("arch.speed", "")).strip()

        self.name = {}
        for name, net in netnames.items():
            for bit in net.get("bits", []):
                if isinstance(bit, int) and (bit not in self.name or name.startswith("$glbnet$")):
                    self.name[bit] = name
        self.driver = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if port not in directions:
                    raise Unreadable(f"cell {cell_name} port {port} has no direction")
                if directions[port] == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port)

    def bits(self, cell, port):
        return [bit for bit in self.cells[cell]["connections"].get(port, []) if isinstance(bit, int)]

    def clock_net(self, cell, port):
        bits = self.bits(cell, port)
        return self.name.get(bits[0]) if bits else None

    # clock domain of a register port: (clock net, edge)
    def domain(self, cell_name, port):
        cell = self.cells[cell_name]
        kind = cell["type"]
        parameters = cell.get("parameters", {})
        if kind == "TRELLIS_FF":
            clock, invert = self.clock_net(cell_name, "CLK"), parameters.get("CLKMUX") == "INV"
        elif kind == "TRELLIS_COMB":
            clock, invert = self.clock_net(cell_name, "WCK"), parameters.get("WCKMUX") == "INV"
        elif kind == "DP16KD":
            side = re.sub(r"\d+$", "", port)[-1]
            # In the 36-bit modes the write data takes both DI halves and the read data both DO
            # halves, so those ports follow the write and read clocks, as nextpnr times them.
            if port.startswith("DI") and number_of(parameters.get("DATA_WIDTH_A", 18)) == 36:
                side = "A"
            if port.startswith("DO") and number_of(parameters.get("DATA_WIDTH_B", 18)) == 36:
                side = "B"
            clock = self.clock_net(cell_name, "CLK" + side)
            invert = parameters.get(f"CLK{side}MUX") == "INV"
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            clock, invert = self.clock_net(cell_name, "CLK"), False
        else:
            return None
        if clock is None:
            return None
        return ("negedge " if invert else "posedge ") + clock

    def is_dpram(self, cell_name):
        cell = self.cells[cell_name]
        return cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM"

    def sources(self, bit):
        """Launches of a net's driver: (kind, domain, cell) and the input nets it passes on."""
        if bit not in self.driver:
            return [], []
        cell_name, port = self.driver[bit]
        cell = self.cells[cell_name]
        kind = cell["type"]
        mode = cell.get("parameters", {}).get("MODE")
        if kind in ("TRELLIS_FF", "DP16KD"):
            return [("clock", self.domain(cell_name, port), cell_name)], []
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if port == "INDD":
                return [], self.bits(cell_name, "PADDI")
            return [("clock", self.domain(cell_name, port), cell_name)], []
        if kind == "TRELLIS_IO":
            return [("async", "pin", cell_name)], []
        if kind == "EHXPLLL" and port in ("LOCK", "INTLOCK"):
            return [("async", "pll lock", cell_name)], []
        if kind in CLOCK_CELLS:
            return [("clock net", self.name.get(bit, "?"), cell_name)], []
        if kind == "TRELLIS_COMB" and mode == "DPRAM":
            inputs = [b for p in LUT_INPUTS[:4] for b in self.bits(cell_name, p)]
            return [("ram", self.domain(cell_name, "WCK"), cell_name)], inputs
        if kind == "TRELLIS_COMB":
            ports = MUX_INPUTS if port == "OFX" else LUT_INPUTS
            return [], [b for p in ports for b in self.bits(cell_name, p)]
        if kind == "TRELLIS_RAMW":
            return [], [b for p, d in cell["port_directions"].items() if d == "input" for b in self.bits(cell_name, p)]
        raise Unreadable(f"cell {cell_name} of type {kind} drives net {self.name.get(bit, bit)}, "
                         "and the check does not know its timing")

    def endpoints(self):
        """(cell, port, bit, capture domain, port class) of every register and control input."""
        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            inputs = [p for p, d in cell.get("port_directions", {}).items() if d == "input"]
            if kind == "TRELLIS_FF":
                ports = [p for p in ("DI", "M", "CE", "LSR") if p in inputs]
            elif kind == "TRELLIS_COMB":
                ports = sorted(RAM_WRITE_PORTS - {"WCK"}) if self.is_dpram(cell_name) else []
            elif kind == "DP16KD":
                ports = [p for p in inputs if p not in CLOCK_PORTS]
            elif kind in ("IOLOGIC", "SIOLOGIC"):
                # the pad input is the I/O budget's, and DI is the cell's own INDD looped back
                ports = [p for p in inputs if p not in CLOCK_PORTS | {"PADDI", "DI"}]
            elif kind in CONTROL_CELLS:
                ports = [p for p in inputs if p not in CLOCK_PORTS]
            elif kind in ("TRELLIS_RAMW", "TRELLIS_IO", "TRELLIS_ECLKBUF"):
                continue
            else:
                raise Unreadable(f"cell {cell_name} of type {kind} is not one the check knows the inputs of")
            for port in ports:
                for bit in self.bits(cell_name, port):
                    if kind in CONTROL_CELLS:
                        yield cell_name, port, bit, "async control", "reset"
                    else:
                        capture = self.domain(cell_name, port)
                        if capture is None:
                            raise Unreadable(f"register {cell_name} has no clock on its {port} side")
                        yield cell_name, port, bit, capture, "reset" if port in RESET_PORTS else "data"


def launch_domains(design, roots):
    """Launch domains of every net in the cones of roots: frozensets of (kind, domain)."""
    memo = {}
    for root in roots:
        if root in memo:
            continue
        stack = [(root, False)]
        open_nets = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in memo:
                continue
            starts, inputs = design.sources(bit)
            if expanded:
                found = {(kind, domain) for kind, domain, _ in starts}
                for input_bit in inputs:
                    found |= memo.get(input_bit, frozenset())
                memo[bit] = frozenset(found)
                open_nets.discard(bit)
            elif bit not in open_nets:
                open_nets.add(bit)
                stack.append((bit, True))
                for input_bit in inputs:
                    if input_bit not in memo and input_bit not in open_nets:
                        stack.append((input_bit, False))
    return memo


def start_cells(design, memo, bit, wanted):
    """Launching cells of the domains in wanted, found back from one net, and its LUT depth."""
    found = collections.defaultdict(set)
    seen = {bit}
    frontier = [(bit, 0)]
    depth = 0
    while frontier:
        net, level = frontier.pop()
        starts, inputs = design.sources(net)
        for kind, domain, cell in starts:
            if (kind, domain) in wanted:
                found[(kind, domain)].add(cell)
                depth = max(depth, level)
        for input_bit in inputs:
            if input_bit not in seen and memo.get(input_bit, frozenset()) & wanted:
                seen.add(input_bit)
                frontier.append((input_bit, level + 1))
    return found, depth


def event_of(kind, domain):
    """nextpnr's name of a launch domain, None for one that nextpnr does not time."""
    if kind == "clock":
        return domain
    if kind == "async":
        return ASYNC_EVENT
    return None


def short(domain):
    return re.sub(r"\$TRELLIS_IO_IN$", "", domain.replace("posedge ", "").replace("$glbnet$", ""))


# ---------------------------------------------------------------------------------------------
# Timing inputs

def arrivals_of(report):
    """Arrival times at every endpoint pin, (cell, port) -> [(capture event, min, max)], and the
    (driver cell, port, launch event) of every net."""
    timings = report.get("detailed_net_timings")
    if not isinstance(timings, list) or not timings:
        raise Unreadable("the report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    arrivals = collections.defaultdict(list)
    launches = []
    for net in timings:
        try:
            launches.append((net["driver"], net["port"], net["event"]))
            for endpoint in net["endpoints"]:
                low, high = (float(value) for value in endpoint["delay"])
                arrivals[(endpoint["cell"], endpoint["port"])].append((endpoint["event"], low, high))
        except (KeyError, TypeError, ValueError) as error:
            raise Unreadable(f"unreadable detailed_net_timings entry {str(net)[:120]}: {error!r}")
    return arrivals, launches


def cells_database_path(path, speed):
    """cells.json of the speed grade: the path given, or the one beside the installed ecppack."""
    if path is None:
        root = os.environ.get("TRELLIS_DB")
        if root is None:
            tool = shutil.which("ecppack")
            if tool is None:
                raise Unreadable("no timing database: set TRELLIS_DB or give --timing-db")
            root = os.path.join(os.path.dirname(os.path.realpath(tool)), "..", "share", "trellis", "database")
        path = os.path.join(root, "ECP5", "timing", f"speed_{speed}", "cells.json")
    return path


def timing_database(path, speed):
    """The RAM's write clock to read output delay (ns) from the device's timing database."""
    path = cells_database_path(path, speed)
    try:
        cells = json.load(open(path))
        arcs = [entry for entry in cells["SDPRAME"]
                if entry.get("type") == "IOPath" and entry.get("from_pin") == "WCK"
                and entry.get("to_pin") in ("F0", "F1")]
        # the slowest of the two outputs at the slow corner, as nextpnr takes cell delays
        delay = max(max(entry["rising"][2], entry["falling"][2]) for entry in arcs) / 1000.0
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise Unreadable(f"no RAM write clock to output delay in {path}: {error!r}")
    return path, delay


# ---------------------------------------------------------------------------------------------
# Check

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", nargs="?", help="nextpnr run folder with placed.json, report.json and pnr.log")
    parser.add_argument("--doc", default="doc/clocks_resets.rst")
    parser.add_argument("--timing-db", help="cells.json of the speed grade (default from TRELLIS_DB or ecppack)")
    parser.add_argument("--list", action="store_true", help="print every crossing path found")
    parser.add_argument("--doc-only", action="store_true", help="read the doc's tables and stop")
    arguments = parser.parse_args()
    if arguments.run is None and not arguments.doc_only:
        parser.error("give a run folder or --doc-only")

    try:
        rows, items = read_doc(arguments.doc)
        if arguments.doc_only:
            print(f"{arguments.doc}: {len(rows)} crossings, {len(items)} routed check items")
            return
        paths = {name: os.path.join(arguments.run, name) for name in ("placed.json", "report.json", "pnr.log")}
        for name, path in paths.items():
            if not os.path.isfile(path):
                raise Unreadable(f"missing {path}")
        log = open(paths["pnr.log"], errors="replace").read()
        if "Info: Routing complete." not in log:
            raise Unreadable(f"{paths['pnr.log']}: routing did not finish")
        try:
            report = json.load(open(paths["report.json"]))
            placed = json.load(open(paths["placed.json"]))
        except ValueError as error:
            raise Unreadable(f"unreadable JSON in {arguments.run}: {error}")
        design = Design(placed)
        del placed
        arrivals, net_launches = arrivals_of(report)
        database, ram_delay = timing_database(arguments.timing_db, design.speed)
        failures = run_check(design, report, arrivals, net_launches, rows, items, ram_delay, arguments.list)
    except Unreadable as error:
        print(f"FAIL cannot check: {error}")
        sys.exit(UNREADABLE)
    except (KeyError, TypeError, ValueError, IndexError, AttributeError) as error:
        print(f"FAIL cannot check: unexpected content in the run's files ({error!r})")
        sys.exit(UNREADABLE)

    print(f"RAM write clock to output {ram_delay:.3f} ns from {database}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"crossing check: {len(failures)} failures")
        sys.exit(CHECK_FAILED)
    print("crossing check: every crossing path listed and within its bound")


def run_check(design, report, arrivals, net_launches, rows, items, ram_delay, show_all):
    failures = []
    endpoints = list(design.endpoints())
    memo = launch_domains(design, [bit for _, _, bit, _, _ in endpoints])

    # the netlist's clocks must be those that nextpnr timed
    for (cell, port), entries in arrivals.items():
        if cell not in design.cells:
            raise Unreadable(f"the report names cell {cell}, which the placed design lacks")
    for cell, port, event in net_launches:
        if cell not in design.cells:
            raise Unreadable(f"the report names cell {cell}, which the placed design lacks")
        if design.cells[cell]["type"] in ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC") and port != "INDD" \
                and event != design.domain(cell, port):
            raise Unreadable(f"nextpnr launches {cell}.{port} on {event}, the netlist on {design.domain(cell, port)}")
    checked = 0
    for cell, port, bit, capture, _ in endpoints:
        for event, _, _ in arrivals.get((cell, port), []):
            if capture != "async control" and event != capture:
                raise Unreadable(f"nextpnr captures {cell}.{port} on {event}, the netlist on {capture}")
            checked += 1
    if checked == 0:
        raise Unreadable("no endpoint of the placed design is in the report")

    # crossing paths: (start cell, launch kind and domain) into (endpoint pin, capture domain)
    crossing = []
    for cell, port, bit, capture, port_class in endpoints:
        foreign = {(kind, domain) for kind, domain in memo.get(bit, frozenset())
                   if not (kind in ("clock", "ram") and domain == capture)}
        if not foreign:
            continue
        found, depth = start_cells(design, memo, bit, foreign)
        for (kind, domain), starts in found.items():
            for start in starts:
                crossing.append({"start": start, "kind": kind, "domain": domain, "cell": cell, "port": port,
                                 "bit": bit, "capture": capture, "class": port_class, "depth": depth})

    # every pair of clocks that nextpnr reports a path between must be among them
    pairs = {(path["domain"], path["capture"]) for path in crossing if path["kind"] == "clock"}
    reported = report.get("critical_paths")
    if not isinstance(reported, list) or not reported:
        raise Unreadable("the report has no critical_paths")
    for path in reported:
        launch, capture = path.get("from"), path.get("to")
        if not isinstance(launch, str) or not isinstance(capture, str):
            raise Unreadable(f"unreadable critical path {str(path)[:120]}")
        if launch != capture and ASYNC_EVENT not in (launch, capture) and (launch, capture) not in pairs:
            failures.append(f"nextpnr reports a path from {launch} to {capture}, which the trace did not find")

    # claim each path by the first item that matches it
    claimed = collections.defaultdict(list)
    unclaimed = collections.defaultdict(list)
    for path in crossing:
        for index, item in enumerate(items):
            wants_reset = item["kind"] == "reset"
            if (path["class"] == "reset") == wants_reset and item["launch"].match(path["start"]) \
                    and item["capture"].match(path["cell"]):
                claimed[index].append(path)
                break
        else:
            key = (short(path["domain"]), short(path["capture"]), FF_SUFFIX.sub("", path["cell"]), path["port"])
            unclaimed[key].append(path)
    if show_all:
        listing = collections.Counter((short(p["domain"]), short(p["capture"]), FF_SUFFIX.sub("", p["cell"]),
                                       p["port"], FF_SUFFIX.sub("", p["start"])) for p in crossing)
        for key, count in sorted(listing.items()):
            print("path  " + "  ".join(key) + f"  x{count}")

    # measure every item
    print(f"{'No.':>3s}  {'kind':9s} {'count':>11s} {'figure':>10s} {'bound':>6s}  {'result':6s}  launch cells > capture cells")
    worst_by_row = {}
    for index, item in enumerate(items):
        paths = claimed.get(index, [])
        figure, count, notes, problems = measure(design, item, paths, arrivals, memo, ram_delay)
        if count != item["count"]:
            problems.append(f"{count} found, {item['count']} listed")
        bound = item["bound"]
        if figure is not None and bound is not None and figure >= bound:
            problems.append(f"{figure:.2f} ns is not below {bound:g} ns")
        shown = "-" if figure is None else f"{figure:.2f} ns"
        result = "ok" if not problems else "FAILED"
        print(f"{item['row']:3d}  {item['kind']:9s} {count:4d} of {item['count']:<4d} {shown:>10s} "
              f"{'-' if bound is None else f'{bound:g}':>6s}  {result:6s}  {item['launch_text']} > "
              f"{item['capture_text']}{'  (' + '; '.join(notes) + ')' if notes else ''}")
        for problem in problems:
            failures.append(f"crossing {item['row']} ({item['kind']} {item['capture_text']}, doc line "
                            f"{item['line']}): {problem}")
        if figure is not None:
            previous = worst_by_row.get((item["row"], item["kind"]))
            worst_by_row[(item["row"], item["kind"])] = figure if previous is None else max(previous, figure)

    print()
    print("worst figure per crossing")
    for row in sorted(rows):
        figures = ", ".join(f"{kind} {value:.2f} ns" for (number, kind), value in sorted(worst_by_row.items())
                            if number == row)
        print(f"{row:3d}  {figures or 'not measured (no bound)'}")

    for (launch, capture, cell, port), paths in sorted(unclaimed.items()):
        starts = sorted({FF_SUFFIX.sub("", path["start"]) for path in paths})
        failures.append(f"crossing path from {launch} to {capture} in no listed crossing: {cell}.{port} "
                        f"({len(paths)} paths) from {', '.join(starts[:4])}{' ...' if len(starts) > 4 else ''}")
    print(f"crossing paths: {len(crossing)}, claimed {sum(len(p) for p in claimed.values())}, "
          f"unclaimed {sum(len(p) for p in unclaimed.values())}")
    return failures


def arrival(arrivals, memo, path, capture_only=False):
    """(min, max, exact) arrival of a path's launch at its endpoint pin, or a reason for none.

    nextpnr names only one launch clock per net, so where an endpoint has arrivals from several
    launch domains we take the widest span of them, which can only make a figure worse."""
    entries = arrivals.get((path["cell"], path["port"]), [])
    visible = {event_of(kind, domain) for kind, domain in memo.get(path["bit"], frozenset())} - {None}
    if capture_only:
        visible = {path["capture"]}
    if not entries:
        return None, f"{path['cell']}.{path['port']} has no arrival in the report"
    if len(entries) != len(visible):
        return None, (f"{path['cell']}.{path['port']}: the report has {len(entries)} arrivals, "
                      f"the trace {len(visible)} launch clocks")
    low = min(entry[1] for entry in entries)
    high = max(entry[2] for entry in entries)
    return (low, high, len(entries) == 1), None


def measure(design, item, paths, arrivals, memo, ram_delay):
    kind = item["kind"]
    notes, problems = [], []
    pins = {}
    for path in paths:
        pins.setdefault((path["cell"], path["port"]), path)
        if path["kind"] == "ram" and kind != "memory":
            problems.append(f"{path['cell']}.{path['port']} reads RAM {path['start']} across clocks, "
                            "which only a memory item measures")

    if kind == "primitive":
        return None, primitive_count(design, item, problems), notes, problems
    if kind == "static":
        return None, len({path["start"] for path in paths}), notes, problems
    if kind == "reset" and item["bound"] is None:
        return None, len(pins), notes, problems

    figures = {}
    inexact = untimed = 0
    for key, path in pins.items():
        if kind == "memory":
            if path["kind"] != "ram":
                problems.append(f"{key[0]}.{key[1]} is not read from a RAM")
                continue
            # every path from the RAM output is also a path of the read address, so the read
            # side's own arrival bounds the part after the RAM
            address = {d for d in memo.get(path["bit"], frozenset()) if d[0] != "ram"}
            if address != {("clock", path["capture"])}:
                problems.append(f"{key[0]}.{key[1]}: the RAM's read address is not from {short(path['capture'])} alone")
                continue
            found, reason = arrival(arrivals, memo, path, capture_only=True)
            if found is None:
                problems.append(reason)
                continue
            figures[key] = (ram_delay + found[0], ram_delay + found[1])
            continue
        found, reason = arrival(arrivals, memo, path)
        if found is None:
            if item["bound"] is None:
                untimed += 1
            else:
                problems.append(reason)
            continue
        inexact += not found[2]
        figures[key] = found[:2]
    if inexact:
        notes.append(f"{inexact} pins with arrivals from several clocks")
    if untimed:
        notes.append(f"{untimed} pins not timed by nextpnr")

    if kind == "skew":
        groups = collections.defaultdict(list)
        for key, path in pins.items():
            groups[FF_SUFFIX.sub("", key[0])].append(key)
            if path["depth"] and path["kind"] == "clock":
                problems.append(f"{key[0]}.{key[1]} is reached through {path['depth']} LUTs, not register to register")
        skews = [max(figures[k][1] for k in keys if k in figures) - min(figures[k][0] for k in keys if k in figures)
                 for keys in groups.values() if any(k in figures for k in keys)]
        widths = sorted({len(keys) for keys in groups.values()})
        notes.append(f"{'/'.join(map(str, widths))} bits")
        return (max(skews) if skews else None), len(groups), notes, problems
    if kind == "pins":
        if not figures:
            return None, len(pins), notes, problems
        return max(f[1] for f in figures.values()) - min(f[0] for f in figures.values()), len(pins), notes, problems
    deep = sum(1 for path in pins.values() if path["depth"])
    if deep:
        notes.append(f"{deep} through logic")
    return (max(f[1] for f in figures.values()) if figures else None), len(pins), notes, problems


def primitive_count(design, item, problems):
    """IDDRX2F cells whose edge clock is the one that their own sclk divider takes."""
    count = 0
    for name, cell in design.cells.items():
        if cell["type"] != "IOLOGIC" or not item["capture"].match(name):
            continue
        count += 1
        edge = design.bits(name, "ECLK")
        system = design.bits(name, "CLK")
        divider = None
        if system and system[0] in design.driver:
            buffer_cell, _ = design.driver[system[0]]
            through = design.bits(buffer_cell, "CLKI")
            if through and through[0] in design.driver:
                divider, _ = design.driver[through[0]]
        if not edge or divider is None or design.cells[divider]["type"] != "CLKDIVF" \
                or design.bits(divider, "CLKI") != edge:
            problems.append(f"{name}: its sclk does not come from a CLKDIVF of its own edge clock")
    return count


if __name__ == "__main__":
    main()
