#!/usr/bin/env python3
"""Check the pin file against the pin and bank plan, the top level and the Trellis database."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

SIDE_BANKS = {2, 3, 6, 7}
VCCIO_OF = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8", "LVCMOS15": "1.5", "LVCMOS12": "1.2"}
IOBUF_KEYS = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "DIFFRESISTOR", "HYSTERESIS", "OPENDRAIN", "CLAMP",
              "TERMINATION"}

# planned clock pins
GPLL_PLAN = {"reference_clock": "ULC_GPLL0T_IN", "detector_clock": "LLC_GPLL0T_IN"}
PCLK_PORT = re.compile(r"rgmii_rxc\[\d+\]$")


class Failures:
    def __init__(self):
        self.messages = []

    def __call__(self, message):
        self.messages.append(message)


def parse_top(path, package_path, fail):
    """Port names, bit by bit, with their direction."""
    params = {name: int(value) for name, value in
              re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", open(package_path).read())}
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"module\s+evb_top\b(?:\s+import\s+[\w:*]+\s*;)?\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\(\s*(.*?)\)\s*;",
                      text, re.S)
    if not match:
        fail(f"{path}: no evb_top port list")
        return {}
    ports = {}
    for item in match.group(1).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        found = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)\s*(\[([^:\]]+):([^\]]+)\])?\s*(\w+)", item)
        if not found:
            fail(f"{path}: cannot parse port declaration '{item}'")
            continue
        direction, _, high, low, name = found.groups()
        if high is None:
            ports[name] = direction
            continue
        try:
            high_value = eval(high, {"__builtins__": {}}, params)
            low_value = eval(low, {"__builtins__": {}}, params)
        except Exception:
            fail(f"{path}: cannot evaluate the width of '{item}'")
            continue
        for bit in range(low_value, high_value + 1):
            ports[f"{name}[{bit}]"] = direction
    return ports


def parse_lpf(path, fail):
    locate, iobuf, frequency = {}, {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        found = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if found:
            port, ball = found.groups()
            if port in locate:
                fail(f"{where}: {port} located twice")
            locate[port] = (ball, where)
            continue
        found = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;', line)
        if found:
            port, settings = found.groups()
            values = dict(item.split("=") for item in settings.split())
            unknown = set(values) - IOBUF_KEYS
            if unknown:
                fail(f"{where}: unknown IOBUF setting {', '.join(sorted(unknown))}")
            if "IO_TYPE" not in values:
                fail(f"{where}: IOBUF without IO_TYPE")
            if port in iobuf:
                fail(f"{where}: {port} has two IOBUF lines")
            iobuf[port] = (values, where)
            continue
        found = re.fullmatch(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;', line)
        if found:
            frequency[found.group(1)] = float(found.group(2))
            continue
        fail(f"{where}: unparsed line '{line}'")
    return locate, iobuf, frequency


def simple_tables(path, fail):
    """Every reStructuredText simple table in the file, as (title, header, rows)."""
    lines = open(path).read().splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if re.fullmatch(r"=+( +=+)+", lines[index]):
            border = lines[index]
            spans = [(m.start(), m.end()) for m in re.finditer(r"=+", border)]
            title = ""
            for back in range(index - 1, -1, -1):
                if re.fullmatch(r"-+|=+|~+", lines[back]) and back > 0:
                    title = lines[back - 1].strip()
                    break
            body = []
            end = index + 1
            borders = 1
            while end < len(lines) and borders < 3:
                if lines[end] == border:
                    borders += 1
                elif lines[end].strip():
                    body.append((end + 1, lines[end]))
                end += 1
            if borders < 3:
                fail(f"{path}:{index + 1}: table not closed")
                break

            def cells(text):
                row = []
                for number, (start, stop) in enumerate(spans):
                    stop = len(text) if number == len(spans) - 1 else spans[number + 1][0]
                    row.append(text[start:stop].strip())
                return row

            header, rows = cells(body[0][1]), []
            for number, text in body[1:]:
                stripped = text.rstrip()
                for column in range(1, len(spans)):
                    position = spans[column][0]
                    if position - 1 < len(stripped) and stripped[position - 1] != " ":
                        fail(f"{path}:{number}: row overruns its column")
                rows.append((number, cells(text)))
            tables.append((title, header, rows))
            index = end
        else:
            index += 1
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default="constraints/evb_top.lpf")
    parser.add_argument("--doc", default="doc/pins.rst")
    parser.add_argument("--top", default="rtl/evb_top.sv")
    parser.add_argument("--package", default="rtl/evb_pkg.sv")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    args = parser.parse_args()

    fail = Failures()
    try:
        database = json.load(open(args.iodb))
        package = database["packages"][PACKAGE]
        metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
        ports = parse_top(args.top, args.package, fail)
        locate, iobuf, frequency = parse_lpf(args.lpf, fail)
        tables = simple_tables(args.doc, fail)
    except (OSError, KeyError, ValueError) as error:
        print(f"check_pins: cannot read the inputs: {error}")
        return 2

    ball_at = {(v["row"], v["col"], v["pio"]): ball for ball, v in package.items()}

    def info(ball):
        place = package[ball]
        meta = metadata[(place["row"], place["col"], place["pio"])]
        return place, meta

    def partner(ball):
        place = package[ball]
        other = {"A": "B", "C": "D"}.get(place["pio"])
        return ball_at.get((place["row"], place["col"], other)) if other else None

    if not ports:
        fail(f"{args.top}: no ports found")

    # every port pinned, nothing else
    for port in ports:
        if port not in locate:
            fail(f"{port}: no LOCATE")
        if port not in iobuf:
            fail(f"{port}: no IOBUF")
    for port in set(locate) | set(iobuf) | set(frequency):
        if port not in ports:
            fail(f"{port}: constrained but not a port of evb_top")

    # balls
    used = defaultdict(list)
    for port, (ball, where) in locate.items():
        if ball not in package:
            fail(f"{where}: ball {ball} of {port} is not in {PACKAGE}")
            continue
        used[ball].append(port)
    for ball, owners in used.items():
        if len(owners) > 1:
            fail(f"ball {ball} used twice: {', '.join(sorted(owners))}")

    # differential pairs
    for port, (ball, where) in locate.items():
        if ball not in package or port not in iobuf:
            continue
        io_type = iobuf[port][0].get("IO_TYPE")
        if io_type != "LVDS":
            continue
        place, meta = info(ball)
        direction = ports.get(port)
        if meta["bank"] not in SIDE_BANKS:
            fail(f"{port}: LVDS on bank {meta['bank']}, only the side banks have differential buffers")
        allowed = "A" if direction == "output" else "AC"
        if place["pio"] not in allowed:
            kind = "true LVDS output" if direction == "output" else "LVDS input"
            fail(f"{port}: {kind} on PIO {place['pio']} ({ball}), must be on PIO {' or '.join(allowed)}")
            continue
        complement = partner(ball)
        if complement is None:
            fail(f"{port}: {ball} has no complement ball in {PACKAGE}")
        elif complement in used:
            fail(f"{port}: complement ball {complement} is used by {', '.join(used[complement])}")

    # one VCCIO per bank
    bank_vccio = defaultdict(set)
    bank_used = Counter()
    for port, (ball, where) in locate.items():
        if ball not in package:
            continue
        _, meta = info(ball)
        values = iobuf.get(port, ({}, ""))[0]
        io_type = values.get("IO_TYPE")
        bank_used[meta["bank"]] += 2 if io_type == "LVDS" else 1
        if io_type in VCCIO_OF:
            bank_vccio[meta["bank"]].add(VCCIO_OF[io_type])
        elif io_type == "LVDS":
            if ports.get(port) == "output":
                bank_vccio[meta["bank"]].add("2.5")
        elif io_type is not None:
            fail(f"{port}: IO_TYPE {io_type} is not one the check knows")
        if "DRIVE" in values and io_type != "LVCMOS33":
            fail(f"{port}: DRIVE is only applied on 3.3 V pins by Trellis")
        if values.get("DIFFRESISTOR") and io_type != "LVDS":
            fail(f"{port}: DIFFRESISTOR on a single-ended pin")
        if io_type == "LVDS" and ports.get(port) == "input" and values.get("DIFFRESISTOR") != "100":
            fail(f"{port}: LVDS input without DIFFRESISTOR=100")
        if "SLEWRATE" in values and ports.get(port) == "input":
            fail(f"{port}: SLEWRATE on an input")
    for bank, levels in sorted(bank_vccio.items()):
        if len(levels) > 1:
            fail(f"bank {bank} mixes VCCIO {' and '.join(sorted(levels))} V")

    # clock pins
    for port, function in GPLL_PLAN.items():
        if port in locate and locate[port][0] in package:
            _, meta = info(locate[port][0])
            if meta.get("function") != function:
                fail(f"{port}: ball {locate[port][0]} is {meta.get('function', 'a plain I/O')}, planned {function}")
    for port in ports:
        if PCLK_PORT.match(port) and port in locate and locate[port][0] in package:
            _, meta = info(locate[port][0])
            if not meta.get("function", "").startswith("PCLKT"):
                fail(f"{port}: ball {locate[port][0]} is not a PCLK input")
    clock_ports = set(GPLL_PLAN) | {port for port in ports if PCLK_PORT.match(port)}
    for port in sorted(clock_ports):
        if port not in frequency:
            fail(f"{port}: clock input without FREQUENCY")

    # the plan document
    port_table = [t for t in tables if t[1][:2] == ["Port", "Ball"]]
    bank_table = [t for t in tables if t[1][:2] == ["Bank", "Side"]]
    if len(port_table) != 1 or len(bank_table) != 1:
        fail(f"{args.doc}: expected one port table and one bank table, found {len(port_table)} and {len(bank_table)}")
    else:
        header = port_table[0][1]
        expected = ["Port", "Ball", "Complement", "Bank", "IO type", "Direction", "Clock", "Function"]
        if header != expected:
            fail(f"{args.doc}: port table columns {header}, expected {expected}")
        documented = {}
        for number, row in port_table[0][2]:
            where = f"{args.doc}:{number}"
            if len(row) != len(expected) or not all(row):
                fail(f"{where}: incomplete row")
                continue
            port, ball, complement, bank, io_type, direction, clock, function = row
            if port in documented:
                fail(f"{where}: {port} listed twice")
            documented[port] = True
            if port not in locate:
                fail(f"{where}: {port} is not in the pin file")
                continue
            lpf_ball = locate[port][0]
            if ball != lpf_ball:
                fail(f"{where}: {port} on {ball} in the plan, {lpf_ball} in the pin file")
            if lpf_ball not in package:
                continue
            _, meta = info(lpf_ball)
            if bank != str(meta["bank"]):
                fail(f"{where}: {port} in bank {bank} in the plan, ball {lpf_ball} is in bank {meta['bank']}")
            lpf_type = iobuf.get(port, ({}, ""))[0].get("IO_TYPE")
            if io_type != lpf_type:
                fail(f"{where}: {port} is {io_type} in the plan, {lpf_type} in the pin file")
            if direction != ports.get(port):
                fail(f"{where}: {port} is {direction} in the plan, {ports.get(port)} in evb_top")
            if function != meta.get("function", "-"):
                fail(f"{where}: {port} ball function {function}, the database says {meta.get('function', '-')}")
            expected_complement = partner(lpf_ball) if lpf_type == "LVDS" else None
            if complement != (expected_complement or "-"):
                fail(f"{where}: {port} complement {complement}, expected {expected_complement or '-'}")
            if port in clock_ports:
                found = re.fullmatch(r"([\d.]+)MHz", clock.replace(" ", ""))
                if not found or port not in frequency or float(found.group(1)) != frequency[port]:
                    fail(f"{where}: {port} clock {clock} does not match the FREQUENCY line")
            elif clock != "-":
                fail(f"{where}: {port} is not a clock input")
        for port in ports:
            if port not in documented:
                fail(f"{args.doc}: {port} missing from the port table")

        header = bank_table[0][1]
        expected = ["Bank", "Side", "VCCIO", "Contents", "Used", "Available"]
        if header != expected:
            fail(f"{args.doc}: bank table columns {header}, expected {expected}")
        available = Counter(info(ball)[1]["bank"] for ball in package)
        listed = set()
        for number, row in bank_table[0][2]:
            where = f"{args.doc}:{number}"
            if len(row) != len(expected) or not all(row):
                fail(f"{where}: incomplete row")
                continue
            bank, side, vccio, contents, used_count, available_count = row
            if not bank.isdigit() or not used_count.isdigit() or not available_count.isdigit():
                fail(f"{where}: bank, used and available must be numbers")
                continue
            bank = int(bank)
            listed.add(bank)
            if int(used_count) != bank_used[bank]:
                fail(f"{where}: bank {bank} uses {bank_used[bank]} balls, the plan says {used_count}")
            if int(available_count) != available[bank]:
                fail(f"{where}: bank {bank} has {available[bank]} balls, the plan says {available_count}")
            levels = bank_vccio.get(bank, set())
            if levels and vccio.replace(" V", "") not in levels:
                fail(f"{where}: bank {bank} VCCIO {vccio}, the pins need {' or '.join(sorted(levels))} V")
        for bank in available:
            if bank not in listed:
                fail(f"{args.doc}: bank {bank} missing from the bank table")

    for message in fail.messages:
        print(f"FAIL {message}")
    if fail.messages:
        print(f"check_pins: {len(fail.messages)} failures")
        return 1
    print(f"check_pins: {len(locate)} ports on {sum(bank_used.values())} balls in {len(bank_used)} banks, all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
