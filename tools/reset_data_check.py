#!/usr/bin/env python3
"""Registers and RAM writes that an asynchronously asserted reset steers without clearing them"""
import argparse
import collections
import json
import os
import re
import sys
import threading

# exit codes
CHECK_FAILED = 1
UNREADABLE = 2

# A register counts as cleared when the reset forces it within this many edges after the one
# that can tear it. A clocked copy of a reset releases as many edges late as it asserts, so a
# register behind a chain of copies is held as long as the reset itself, however deep the chain.
SETTLE_EDGES = 8
# stateless flip-flops that a torn value is followed through
TRANSIENT_STAGES = 4
# flip-flops crossed while looking for a register's own output in its input cone
LOOP_HOPS = 1
LOOP_VISIT_LIMIT = 20000

LUT_PINS = ("A", "B", "C", "D")
CCU_FIRST = ("A0", "B0", "C0", "D0", "CIN")
CCU_SECOND = ("A1", "B1", "C1", "D1")
DP16_WIDTHS = {1, 2, 4, 9, 18, 36}
PIN_CELLS = {"TRELLIS_IO", "ODDRX1F", "ODDRX2F"}
CLOCK_CELLS = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA"}
IO_REGISTERS = {"IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F"}
KNOWN_CELLS = ({"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4",
                "DELAYG", "DELAYF", "$_TBUF_", "$scopeinfo"} | PIN_CELLS | CLOCK_CELLS | IO_REGISTERS)
INDEX = re.compile(r"\[\d+\]")
SYNTHESIZED = re.compile(r"\$|_(LUT4|TRELLIS_FF|TRELLIS_DPR16X4|CCU2C|PFUMX|L6MUX21|DP16KD)(_|$)|"
                         r"\.\d+(\.\d+)*_|_(Q|DI|DO[AB]?\d*|Z|S[01]|COUT)$")
RAM_TILE = re.compile(r"(\.\d+)+$")

X = None


class Unreadable(Exception):
    pass


def text(value):
    """Yosys marks string parameters that look like bit strings with a trailing space."""
    return value.strip() if isinstance(value, str) else value


def rtl_place(cell):
    """File and line of the RTL that made a cell, skipping the synthesis library's own."""
    for source in cell.get("attributes", {}).get("src", "").split("|"):
        place = re.match(r"(?:.*/)?([^/:]+):(\d+)", source)
        if place and "/yosys/" not in source:
            return place.group(1), place.group(2)
    return None


def bits_value(value, name):
    try:
        return int(text(value), 2)
    except (TypeError, ValueError):
        raise Unreadable(f"parameter {name} = {value!r} is not a bit string")


# ---------------------------------------------------------------------------------------------
# Netlist

class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise Unreadable(f"cannot read {path}: {error}")
        modules = design.get("modules") if isinstance(design, dict) else None
        if not isinstance(modules, dict) or not modules:
            raise Unreadable(f"{path} holds no modules")
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise Unreadable(f"{path} has {len(tops)} top modules, expected one")
        self.top = tops[0]
        module = modules[self.top]
        self.cells = module.get("cells", {})
        if not any(cell.get("type") == "TRELLIS_FF" for cell in self.cells.values()):
            raise Unreadable(f"{path} has no TRELLIS_FF; is it an ECP5 netlist after synth_ecp5?")

        self.driver = {}
        self.readers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            kind = cell.get("type")
            if kind not in KNOWN_CELLS:
                raise Unreadable(f"cell {name} has type {kind}, which the check does not model"
                                 + (" (the netlist is not flattened)" if kind in modules else ""))
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                direction = directions.get(port)
                if direction not in ("input", "output", "inout"):
                    raise Unreadable(f"cell {name} port {port} has no direction")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        if bit not in ("0", "1", "x", "z"):
                            raise Unreadable(f"cell {name} port {port} has the bit {bit!r}")
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise Unreadable(f"net bit {bit} has two drivers, {self.driver[bit][0]} and {name}")
                        self.driver[bit] = (name, port, index)
                    else:
                        self.readers[bit].append((name, port, index))
        self.check_parameters()
        self.names, self.wires, self.declared = self.bit_names(module)
        self.synchronizers = {bit for net in module.get("netnames", {}).values()
                              if net.get("attributes", {}).get("async_reg")
                              for bit in net["bits"] if isinstance(bit, int)}
        votes = collections.defaultdict(collections.Counter)
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"][0] in self.declared:
                place = rtl_place(cell)
                if place:
                    votes[self.names[cell["connections"]["Q"][0]][0].rsplit(".", 1)[0]][place[0]] += 1
        self.instance_file = {instance: files.most_common(1)[0][0] for instance, files in votes.items()}
        self.ram_ports, self.ram_wide = {}, {}
        for name, cell in self.cells.items():
            if cell["type"] == "DP16KD":
                self.ram_ports[name], self.ram_wide[name] = self.dp16_ports(name, cell)

    def check_parameters(self):
        for name, cell in self.cells.items():
            kind = cell["type"]
            parameters = cell.get("parameters", {})
            if kind == "TRELLIS_FF":
                checks = {"CEMUX": {"1", "0", "CE", "INV"}, "CLKMUX": {"CLK", "INV"},
                          "LSRMUX": {"LSR", "INV"}, "SRMODE": {"ASYNC", "LSR_OVER_CE"},
                          "REGSET": {"RESET", "SET"}, "LSRMODE": {"LSR"}}
                for key, allowed in checks.items():
                    if key in parameters and text(parameters[key]) not in allowed:
                        raise Unreadable(f"{name}: {key} = {parameters[key]!r} is not modelled")
            elif kind == "LUT4":
                bits_value(parameters.get("INIT", "0"), f"{name} INIT")
            elif kind == "CCU2C":
                for key in ("INIT0", "INIT1"):
                    bits_value(parameters.get(key, "0"), f"{name} {key}")
                for key in ("INJECT1_0", "INJECT1_1"):
                    if text(parameters.get(key, "YES")) not in ("YES", "NO"):
                        raise Unreadable(f"{name}: {key} = {parameters[key]!r} is not modelled")
            elif kind == "TRELLIS_DPR16X4":
                if text(parameters.get("WREMUX", "WRE")) not in ("WRE", "INV", "1", "0"):
                    raise Unreadable(f"{name}: WREMUX = {parameters['WREMUX']!r} is not modelled")
            elif kind == "DP16KD":
                for key, value in parameters.items():
                    if key.endswith("MUX") and text(value) != key[:-3]:
                        raise Unreadable(f"{name}: {key} = {value!r} (an inverted pin) is not modelled")
                for key in ("DATA_WIDTH_A", "DATA_WIDTH_B"):
                    if bits_value(parameters.get(key, "10010"), f"{name} {key}") not in DP16_WIDTHS:
                        raise Unreadable(f"{name}: {key} = {parameters[key]!r} is not a DP16KD width")

    @staticmethod
    def bit_names(module):
        """Two names of every net bit, both given in the RTL (hdlname) where there is one: from
        the deepest instance, which names a register where it is declared, and from the
        shallowest, which names a wire as its top-level user sees it."""
        deepest, shallowest, every = {}, {}, {}
        ports = set(module.get("ports", {}))
        for name, net in module.get("netnames", {}).items():
            attributes = net.get("attributes", {})
            declared = "hdlname" in attributes or not SYNTHESIZED.search(name)
            depth = len(attributes["hdlname"].split(" ")) if "hdlname" in attributes else name.count(".")
            width = len(net["bits"])
            offset = int(net.get("offset", 0))
            upto = bool(net.get("upto", 0))
            for position, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                number = offset + (width - 1 - position if upto else position)
                label = name if width == 1 else f"{name}[{number}]"
                if declared:
                    every.setdefault(bit, []).append(name)
                for best, rank in ((deepest, (declared, name not in ports, depth, -len(name))),
                                   (shallowest, (declared, -depth, -len(name)))):
                    if bit not in best or rank > best[bit][0]:
                        best[bit] = (rank, name, label)
        return ({bit: (name, label) for bit, (rank, name, label) in deepest.items()},
                {bit: (name, label) for bit, (rank, name, label) in shallowest.items()},
                every)

    def instance_of(self, cell_name, file_name):
        """The instance of the given RTL file that a cell without a name of its own belongs
        to, taken from the declared nets around it, or from its name."""
        cell = self.cells[cell_name]
        nearby = [bit for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
        for bit in list(nearby):
            nearby.extend(reader_bit for reader, port, _ in self.readers.get(bit, [])
                          for reader_bit in self.cells[reader]["connections"].get(
                              {"LUT4": "Z", "TRELLIS_FF": "Q"}.get(self.cells[reader]["type"], ""), [])
                          if isinstance(reader_bit, int))
        votes = collections.Counter()
        for bit in nearby:
            if bit in self.declared:
                instance = self.names[bit][0].rsplit(".", 1)[0]
                if self.instance_file.get(instance) == file_name:
                    votes[instance] += 1
        if votes:
            return votes.most_common(1)[0][0]
        parts = cell_name.split(".")
        return next((".".join(parts[:count]) for count in range(len(parts) - 1, 0, -1)
                     if ".".join(parts[:count]) in self.instance_file), "")

    def net_label(self, bit):
        return self.names[bit][1] if bit in self.names else f"net {bit}"

    def wire_label(self, bit):
        return self.wires[bit][1] if bit in self.wires else f"net {bit}"

    def dp16_ports(self, name, cell):
        """Pins of each DP16KD port, split into the write port's and the read side's. In the
        36-bit mode port A writes all 36 data bits and port B only reads."""
        parameters = cell.get("parameters", {})
        connections = cell["connections"]
        wide = bits_value(parameters.get("DATA_WIDTH_A", "10010"), "DATA_WIDTH_A") == 36 or \
            bits_value(parameters.get("DATA_WIDTH_B", "10010"), "DATA_WIDTH_B") == 36
        write_pins, read_pins = set(), set()
        for side in "AB":
            enable = connections.get("WE" + side, ["0"])
            writes = any(bit != "0" for bit in enable)
            if wide and side == "B":
                writes = False
                if any(bit != "0" for bit in enable):
                    raise Unreadable(f"{name}: 36-bit DP16KD with a write enable on port B")
            control = {"CE" + side, "OCE" + side, "RST" + side, "CS%s0" % side, "CS%s1" % side,
                       "CS%s2" % side} | {f"AD{side}{i}" for i in range(14)}
            data = {f"DI{side}{i}" for i in range(18)}
            if writes:
                write_pins |= control | {"WE" + side} | data
                if wide:
                    write_pins |= {f"DIB{i}" for i in range(18)}
            read_pins |= control
        read_pins -= write_pins if wide else set()
        unknown = set(connections) - write_pins - read_pins - {
            "CLKA", "CLKB", "WEA", "WEB"} - {f"DI{s}{i}" for s in "AB" for i in range(18)} - {
            f"DO{s}{i}" for s in "AB" for i in range(18)}
        if unknown:
            raise Unreadable(f"{name}: DP16KD pins {sorted(unknown)} are not modelled")
        return (write_pins, read_pins), wide


# ---------------------------------------------------------------------------------------------
# Cell functions, three-valued (0, 1, X)

def lut(init, inputs):
    unknown = [i for i, value in enumerate(inputs) if value is X]
    result = None
    for pattern in range(1 << len(unknown)):
        values = list(inputs)
        for position, i in enumerate(unknown):
            values[i] = (pattern >> position) & 1
        index = values[0] | values[1] << 1 | values[2] << 2 | values[3] << 3
        bit = (init >> index) & 1
        if result is None:
            result = bit
        elif result != bit:
            return X
    return result


def lut_depends(init, pin):
    """Whether a LUT4 output changes with one of its inputs at all."""
    for index in range(16):
        if not index >> pin & 1 and ((init >> index) & 1) != ((init >> (index | 1 << pin)) & 1):
            return True
    return False


def ccu2c(parameters, inputs, output):
    names = CCU_FIRST + CCU_SECOND
    unknown = [name for name in names if inputs[name] is X]
    init0 = bits_value(parameters.get("INIT0", "0"), "INIT0")
    init1 = bits_value(parameters.get("INIT1", "0"), "INIT1")
    inject0 = text(parameters.get("INJECT1_0", "YES")) == "YES"
    inject1 = text(parameters.get("INJECT1_1", "YES")) == "YES"
    result = None
    for pattern in range(1 << len(unknown)):
        v = dict(inputs)
        for position, name in enumerate(unknown):
            v[name] = (pattern >> position) & 1
        lut0 = (init0 >> (v["A0"] | v["B0"] << 1 | v["C0"] << 2 | v["D0"] << 3)) & 1
        lut2_0 = (init0 >> (v["A0"] | v["B0"] << 1)) & 1
        lut1 = (init1 >> (v["A1"] | v["B1"] << 1 | v["C1"] << 2 | v["D1"] << 3)) & 1
        lut2_1 = (init1 >> (v["A1"] | v["B1"] << 1)) & 1
        carry0 = ((1 - lut0) & (0 if inject0 else lut2_0)) | (lut0 & v["CIN"])
        if output == "S0":
            bit = lut0 ^ (0 if inject0 else v["CIN"])
        elif output == "S1":
            bit = lut1 ^ (0 if inject1 else carry0)
        else:
            bit = ((1 - lut1) & (0 if inject1 else lut2_1)) | (lut1 & carry0)
        if result is None:
            result = bit
        elif result != bit:
            return X
    return result


def invert(value):
    return X if value is X else 1 - value


# ---------------------------------------------------------------------------------------------
# One reset source

class Source:
    """Values under one asserted reset. A net is known when the reset forces it: the reset net
    itself, flip-flops that it sets or clears asynchronously, logic of known nets, and, counted
    in clock edges after the tearing one, flip-flops that load a known value."""

    def __init__(self, netlist, aliases):
        self.netlist = netlist
        self.known = dict(aliases)
        self.memo = {}
        self.busy = set()

    def value(self, bit, edges):
        if not isinstance(bit, int):
            return {"0": 0, "1": 1}.get(bit, X)
        if bit in self.known:
            return self.known[bit]
        key = (bit, edges)
        if key in self.memo:
            return self.memo[key]
        if key in self.busy:
            return X
        self.busy.add(key)
        result = self.compute(bit, edges)
        self.busy.discard(key)
        self.memo[key] = result
        return result

    def compute(self, bit, edges):
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return X
        name, port, index = driver
        cell = self.netlist.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        parameters = cell.get("parameters", {})

        def pin(port_name, at=edges):
            return self.value(pins.get(port_name, ["x"])[0], at)

        if kind == "LUT4":
            return lut(bits_value(parameters.get("INIT", "0"), "INIT"), [pin(p) for p in LUT_PINS])
        if kind == "CCU2C":
            return ccu2c(parameters, {p: pin(p) for p in CCU_FIRST + CCU_SECOND}, port)
        if kind == "PFUMX":
            return self.mux(pin("C0"), pin("BLUT"), pin("ALUT"))
        if kind == "L6MUX21":
            return self.mux(pin("SD"), pin("D0"), pin("D1"))
        if kind in ("DELAYG", "DELAYF") and port == "Z":
            return pin("A")
        if kind == "TRELLIS_FF":
            return self.flop(name, edges)
        return X

    @staticmethod
    def mux(select, zero, one):
        if select == 0:
            return zero
        if select == 1:
            return one
        return zero if zero == one else X

    def lsr(self, name, edges):
        cell = self.netlist.cells[name]
        value = self.value(cell["connections"].get("LSR", ["0"])[0], edges)
        return invert(value) if text(cell.get("parameters", {}).get("LSRMUX", "LSR")) == "INV" else value

    def enable(self, name, edges):
        cell = self.netlist.cells[name]
        mode = text(cell.get("parameters", {}).get("CEMUX", "1"))
        if mode in ("1", "0"):
            return int(mode)
        value = self.value(cell["connections"].get("CE", ["1"])[0], edges)
        return invert(value) if mode == "INV" else value

    def reset_value(self, name):
        return 1 if text(self.netlist.cells[name].get("parameters", {}).get("REGSET", "RESET")) == "SET" else 0

    def asynchronous(self, name):
        return text(self.netlist.cells[name].get("parameters", {}).get("SRMODE", "LSR_OVER_CE")) == "ASYNC"

    def flop(self, name, edges):
        reset_value = self.reset_value(name)
        if self.asynchronous(name) and self.lsr(name, 0) == 1:
            return reset_value
        if edges == 0:
            return X
        lsr = self.lsr(name, edges - 1)
        if lsr == 1:
            return reset_value
        if self.enable(name, edges - 1) != 1:
            return X
        data = self.value(self.netlist.cells[name]["connections"].get("DI", ["x"])[0], edges - 1)
        if data is not X and (lsr == 0 or data == reset_value):
            return data
        return X

    def forced(self, name):
        """Whether the reset sets or clears the flip-flop asynchronously."""
        return self.asynchronous(name) and self.lsr(name, 0) == 1


# ---------------------------------------------------------------------------------------------
# Analysis

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "DELAYG", "$_TBUF_"}
PLAIN, RESET, TORN = 0, 1, 2


def combinational_inputs(cell, output):
    """Input pins of a combinational cell that its output depends on."""
    kind = cell["type"]
    if kind == "LUT4":
        init = bits_value(cell.get("parameters", {}).get("INIT", "0"), "INIT")
        return [pin for index, pin in enumerate(LUT_PINS) if lut_depends(init, index)]
    if kind == "CCU2C":
        return list(CCU_FIRST) if output == "S0" else list(CCU_FIRST + CCU_SECOND)
    if kind == "PFUMX":
        return ["ALUT", "BLUT", "C0"]
    if kind == "L6MUX21":
        return ["D0", "D1", "SD"]
    if kind == "$_TBUF_":
        return ["A", "E"]
    return ["A"]


class Check:
    """We trace every reset net back through logic, and through the asynchronous resets of the
    flip-flops that drive it, to its roots: pins and PLL outputs, which change at any time, and
    flip-flop outputs, which change on their own clock. Each root is then followed forward at
    both levels. A path turns asynchronous at a flip-flop that the root sets or clears
    asynchronously, or starts so at a pin. A clocked root reaching a register of its own clock
    is an ordinary timed path, and one of another clock is a crossing, so neither is judged.

    A register reached asynchronously is fine when the root forces it to a constant within
    SETTLE_EDGES edges, when it is a synchronizer stage (async_reg), or when it is a data
    register with no reset and no feedback, which by the design's reset rule waits behind a
    valid. A stateless register passes a torn value on, and any other register, or RAM write
    port, is a hit."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.loop_memo = {}
        self.data_memo = {}
        self.hits = collections.defaultdict(dict)    # sink cell -> {(root, level): hit}
        self.stopped = collections.Counter()
        self.resets = self.reset_nets()
        self.roots = self.find_roots()

    def reset_nets(self):
        nets = set()
        for cell in self.netlist.cells.values():
            pins = cell["connections"]
            parameters = cell.get("parameters", {})
            if cell["type"] == "TRELLIS_FF" and text(parameters.get("SRMODE", "")) == "ASYNC":
                bit = pins.get("LSR", ["0"])[0]
            elif cell["type"] in IO_REGISTERS:
                bit = pins.get("RST", ["0"])[0]
            else:
                continue
            if isinstance(bit, int):
                nets.add(bit)
        return nets

    def find_roots(self):
        """Root net -> its clock net, or None for a root that changes at any time."""
        netlist = self.netlist
        roots = {}
        seen = set()
        stack = list(self.resets)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = netlist.driver.get(bit)
            if driver is None:
                roots[bit] = None
                continue
            name, port, _ = driver
            cell = netlist.cells[name]
            kind = cell["type"]
            pins = cell["connections"]
            if kind in COMBINATIONAL or (kind == "DELAYF" and port == "Z"):
                for pin in combinational_inputs(cell, port):
                    stack.extend(b for b in pins.get(pin, []) if isinstance(b, int))
            elif kind == "TRELLIS_FF":
                roots[bit] = pins["CLK"][0]
                if text(cell.get("parameters", {}).get("SRMODE", "")) == "ASYNC":
                    stack.extend(b for b in pins.get("LSR", []) if isinstance(b, int))
            elif kind in IO_REGISTERS:
                roots[bit] = pins.get("SCLK", ["x"])[0]
                stack.extend(b for b in pins.get("RST", []) if isinstance(b, int))
            elif kind == "TRELLIS_DPR16X4":
                roots[bit] = pins["WCK"][0]
                stack.extend(b for b in pins.get("RAD", []) if isinstance(b, int))
            elif kind == "DP16KD":
                roots[bit] = pins.get("CLKB" if port.startswith("DOB") else "CLKA", ["x"])[0]
            else:
                roots[bit] = None
        return roots

    def flop_is_stateless(self, name):
        """A flip-flop holds no state when it loads every edge and its own output does not reach
        its inputs through logic, or through LOOP_HOPS other flip-flops."""
        if name in self.loop_memo:
            return self.loop_memo[name]
        cell = self.netlist.cells[name]
        pins = cell["connections"]
        parameters = cell.get("parameters", {})
        mode = text(parameters.get("CEMUX", "1"))
        enable_bit = pins.get("CE", ["1"])[0]
        always = mode == "1" or (mode == "CE" and enable_bit == "1") or (mode == "INV" and enable_bit == "0")
        result = always and not self.reaches_itself(name)
        self.loop_memo[name] = result
        return result

    def reaches_itself(self, name):
        own = self.netlist.cells[name]["connections"]["Q"][0]
        start = [(bit, 0) for port in ("DI", "LSR", "CE")
                 for bit in self.netlist.cells[name]["connections"].get(port, []) if isinstance(bit, int)]
        seen = set()
        stack = list(start)
        while stack:
            bit, hops = stack.pop()
            if bit == own:
                return True
            if (bit, hops) in seen:
                continue
            seen.add((bit, hops))
            if len(seen) > LOOP_VISIT_LIMIT:
                return True
            driver = self.netlist.driver.get(bit)
            if driver is None:
                continue
            cell = self.netlist.cells[driver[0]]
            if cell["type"] == "TRELLIS_FF":
                if hops >= LOOP_HOPS:
                    continue
                hops += 1
                ports = ("DI", "LSR", "CE")
            elif cell["type"] == "DP16KD":
                continue
            else:
                ports = [p for p, d in cell.get("port_directions", {}).items() if d == "input"]
            for port in ports:
                for next_bit in cell["connections"].get(port, []):
                    if isinstance(next_bit, int):
                        stack.append((next_bit, hops))
        return False

    def is_data_register(self, name):
        """No reset of any kind, and its next value never depends on its own: a data or pipeline
        register, which by the design's reset rule sits behind a valid that a reset clears."""
        if name in self.data_memo:
            return self.data_memo[name]
        cell = self.netlist.cells[name]
        pins = cell["connections"]
        inverted = text(cell.get("parameters", {}).get("LSRMUX", "LSR")) == "INV"
        lsr = pins.get("LSR", ["0"])[0]
        result = lsr == ("1" if inverted else "0") and not self.feeds_back(name)
        self.data_memo[name] = result
        return result

    def feeds_back(self, name):
        """Whether a flip-flop's output reaches its data or enable input through logic alone."""
        pins = self.netlist.cells[name]["connections"]
        own = pins["Q"][0]
        stack = [bit for port in ("DI", "CE") for bit in pins.get(port, []) if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit == own:
                return True
            if bit in seen:
                continue
            seen.add(bit)
            if len(seen) > LOOP_VISIT_LIMIT:
                return True
            driver = self.netlist.driver.get(bit)
            if driver is None:
                continue
            cell = self.netlist.cells[driver[0]]
            if cell["type"] in COMBINATIONAL:
                for pin in combinational_inputs(cell, driver[1]):
                    stack.extend(b for b in cell["connections"].get(pin, []) if isinstance(b, int))
            elif cell["type"] == "TRELLIS_DPR16X4":
                stack.extend(b for b in cell["connections"].get("RAD", []) if isinstance(b, int))
        return False

    def run(self):
        for root in sorted(self.roots):
            for level in (1, 0):
                self.trace(root, level)

    def trace(self, root, level):
        """Follows one root at one level. A path is PLAIN from a clocked root until it passes a
        flip-flop that the root sets or clears asynchronously, RESET from there (and from a pin
        or PLL output), and TORN once it has passed a stateless register or a RAM read that took
        it asynchronously. A RESET path is asynchronous to every clock but the clocked root's
        own, and a TORN one carries a value that can be torn into any clock."""
        netlist = self.netlist
        source = Source(netlist, {root: level})
        domain = self.roots[root]
        parent = {}                     # (net, kind) -> (previous node, cell, port)
        stage = {}                      # (net, kind) -> stateless stages passed
        queue = collections.deque()
        judged = set()

        def taint(bit, previous, cell_name, port, kind, stages):
            if not isinstance(bit, int) or any((bit, k) in parent for k in range(kind, TORN + 1)):
                return
            parent[(bit, kind)] = (previous, cell_name, port)
            stage[(bit, kind)] = stages
            queue.append((bit, kind))

        taint(root, None, None, None, PLAIN if domain is not None else RESET, 0)

        def path_to(node, last_cell, last_port):
            steps = [f"{last_cell}.{last_port}"]
            while parent[node][0] is not None:
                previous, cell_name, port = parent[node]
                steps.append(f"{cell_name}.{port}")
                node = previous
            steps.append(self.root_label(root) + ("" if level else " low"))
            return list(reversed(steps))

        def hit(cell_name, kind, node, port, detail=""):
            known = self.hits[cell_name].get((root, level))
            path = path_to(node, cell_name, port)
            if known is None or len(path) < len(known["path"]):
                self.hits[cell_name][(root, level)] = {"kind": kind, "path": path, "detail": detail}

        def unclocked(kind, clock):
            """Whether a path of this kind can change inside the setup window of the clock."""
            if kind == TORN:
                return True
            if kind == RESET and (domain is None or clock != domain):
                return True
            self.stopped["clocked paths"] += 1
            return False

        while queue:
            node = queue.popleft()
            bit, flow = node
            stages = stage[node]
            for cell_name, port, index in netlist.readers.get(bit, []):
                cell = netlist.cells[cell_name]
                kind = cell["type"]
                pins = cell["connections"]

                if kind in COMBINATIONAL:
                    output = {"$_TBUF_": "Y"}.get(kind, "Z")
                    outputs = ("S0", "S1", "COUT") if kind == "CCU2C" else (output,)
                    for output in outputs:
                        if port in combinational_inputs(cell, output):
                            taint(pins.get(output, ["x"])[0], node, cell_name, port, flow, stages)
                elif kind == "DELAYF" and port == "A":
                    taint(pins["Z"][0], node, cell_name, port, flow, stages)

                elif kind == "TRELLIS_FF":
                    q = pins["Q"][0]
                    clock = pins["CLK"][0]
                    if port == "M":
                        continue
                    if port == "CLK":
                        if flow != PLAIN:
                            hit(cell_name, "clock", node, port, "a reset reaches a clock pin")
                        continue
                    if source.forced(cell_name):
                        taint(q, node, cell_name, port, max(flow, RESET), stages)
                        continue
                    if port == "LSR" and source.asynchronous(cell_name):
                        # released or asserted apart from the root, and traced from its own roots
                        self.stopped["asynchronous resets not forced"] += 1
                        continue
                    if not unclocked(flow, clock) or cell_name in judged:
                        continue
                    judged.add(cell_name)
                    if source.value(q, SETTLE_EDGES) is not X:
                        self.stopped["cleared flip-flops"] += 1
                    elif q in netlist.synchronizers and self.flop_is_stateless(cell_name):
                        # each bit is a crossing of its own, so its output is a clean clocked level
                        self.stopped["synchronizer stages"] += 1
                    elif self.flop_is_stateless(cell_name):
                        if stages + 1 > TRANSIENT_STAGES:
                            self.stopped[f"torn values past {TRANSIENT_STAGES} stateless stages"] += 1
                        else:
                            taint(q, node, cell_name, port, TORN, stages + 1)
                    elif self.is_data_register(cell_name):
                        self.stopped["data registers"] += 1
                    else:
                        hit(cell_name, "register", node, port)

                elif kind == "DP16KD":
                    write_pins, read_pins = netlist.ram_ports[cell_name]
                    side = "B" if port.endswith("B") or port[:3] in ("ADB", "DIB", "CSB") else "A"
                    clock = pins.get("CLK" + side, ["x"])[0]
                    if port in ("CLKA", "CLKB"):
                        if flow != PLAIN:
                            hit(cell_name, "clock", node, port, "a reset reaches a clock pin")
                        continue
                    if port in write_pins:
                        if port.startswith("DIB") and netlist.ram_wide[cell_name]:
                            clock = pins.get("CLKA", ["x"])[0]
                        if unclocked(flow, clock):
                            hit(cell_name, "memory", node, port)
                    if port in read_pins:
                        torn = unclocked(flow, clock)
                        if torn and stages + 1 > TRANSIENT_STAGES:
                            self.stopped[f"torn values past {TRANSIENT_STAGES} stateless stages"] += 1
                            continue
                        for output, bits in pins.items():
                            if output.startswith("DO"):
                                for out_bit in bits:
                                    taint(out_bit, node, cell_name, port, TORN if torn else flow,
                                          stages + torn)

                elif kind == "TRELLIS_DPR16X4":
                    if port.startswith("RAD"):
                        for out_bit in pins.get("DO", []):
                            taint(out_bit, node, cell_name, port, flow, stages)
                    elif port == "WCK":
                        if flow != PLAIN:
                            hit(cell_name, "clock", node, port, "a reset reaches a clock pin")
                    elif unclocked(flow, pins["WCK"][0]):
                        hit(cell_name, "memory", node, port)

                elif kind in IO_REGISTERS and port == "RST":
                    if source.value(bit, 0) == 1:
                        for output, bits in pins.items():
                            if output.startswith("Q"):
                                for out_bit in bits:
                                    taint(out_bit, node, cell_name, port, max(flow, RESET), stages)
                    else:
                        self.stopped["asynchronous resets not forced"] += 1
                elif kind in PIN_CELLS or kind in IO_REGISTERS:
                    self.stopped["pins"] += 1
                elif kind in CLOCK_CELLS or kind == "DELAYF":
                    self.stopped["clock and delay controls"] += 1
                elif kind != "$scopeinfo":
                    raise Unreadable(f"cell {cell_name} ({kind}) input {port} is not modelled")

    def root_label(self, bit):
        """A root by its declared name, or by the cell that drives it."""
        if bit in self.netlist.wires and "$" not in self.netlist.wires[bit][0] and \
                bit in self.netlist.declared:
            return self.netlist.wire_label(bit)
        driver = self.netlist.driver.get(bit)
        return driver[0] if driver else self.netlist.wire_label(bit)


# ---------------------------------------------------------------------------------------------
# Grouping and the allow list

def group_of(netlist, cell_name):
    """A register by its declared name without the bit index. Where synthesis kept no name, the
    instance and the line of the always block stand for it, and a RAM is named without its tile
    numbers."""
    cell = netlist.cells[cell_name]
    if cell["type"] != "TRELLIS_FF":
        return RAM_TILE.sub("", cell_name)
    bit = cell["connections"]["Q"][0]
    place = rtl_place(cell)
    if bit in netlist.declared:
        # a register's output can also carry the name of a port it drives elsewhere
        own = [name for name in netlist.declared[bit]
               if place and netlist.instance_file.get(name.rsplit(".", 1)[0]) == place[0]]
        return max(own, key=lambda name: (name.count("."), -len(name))) if own else netlist.names[bit][0]
    if place is None:
        return f"({cell_name})"
    return f"{netlist.instance_of(cell_name, place[0])}.({place[0]}:{place[1]})"


def glob(pattern):
    return re.compile("^" + ".*".join(re.escape(piece) for piece in pattern.split("*")) + "$")


def read_allowed(path, kind="allowed"):
    """Allow rows: a register pattern, optionally followed by 'from' and a root pattern, and a
    reason, tab-separated. A star matches any text, brackets included."""
    rows = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0].strip() or len(fields[1].split()) < 4:
            raise Unreadable(f"{path}:{number}: expected a pattern and a reason of a few words, tab-separated")
        pattern = fields[0].strip()
        group, _, root = pattern.partition(" from ")
        if " " in group.strip() or (root and not root.strip()):
            raise Unreadable(f"{path}:{number}: expected REGISTER or REGISTER from ROOT, not {pattern!r}")
        rows.append({"line": number, "pattern": pattern, "reason": fields[1].strip(), "kind": kind,
                     "group": glob(group.strip()), "root": glob(root.strip() or "*"), "used": 0})
    return rows


def folded(name):
    return INDEX.sub("[*]", name)


def report(netlist, check, rows, show_cells):
    groups = collections.defaultdict(lambda: {"cells": [], "sources": {}, "kind": None})
    for cell_name, by_source in check.hits.items():
        group = groups[group_of(netlist, cell_name)]
        group["cells"].append(cell_name)
        for (bit, level), hit in by_source.items():
            label = check.root_label(bit) + ("" if level else " low")
            known = group["sources"].get(label)
            if known is None or len(hit["path"]) < len(known["path"]):
                group["sources"][label] = hit
            group["kind"] = hit["kind"]

    # A group is allowed when a row covers each root that reaches it.
    for name, group in groups.items():
        reasons = []
        for label in group["sources"]:
            matches = [row for row in rows if row["group"].match(name) and row["root"].match(label)]
            for row in matches:
                row["used"] += 1
            reasons.append(matches[0] if matches else None)
        # a group with any root listed as open is shown as open
        open_reasons = [reason for reason in reasons if reason and reason["kind"] == "open"]
        group["allowed"] = (open_reasons or reasons)[0] if reasons and all(reasons) else None
        group["open"] = [label for label, reason in zip(group["sources"], reasons) if reason is None]

    display = collections.defaultdict(list)
    for name in sorted(groups):
        display[(folded(name), groups[name]["allowed"] is not None)].append(name)

    for (shown, allowed), names in sorted(display.items(), key=lambda item: (item[0][1], item[0][0])):
        first = groups[names[0]]
        cells = sorted(cell for name in names for cell in groups[name]["cells"])
        state = ("OPEN" if first["allowed"]["kind"] == "open" else "allowed") if allowed else "HIT"
        instances = f"{len(names)} instances, " if len(names) > 1 else ""
        print(f"{state} {shown}: {first['kind']}, {instances}{len(cells)} cells")
        if allowed:
            listing = "known open hit" if first["allowed"]["kind"] == "open" else "reason"
            print(f"    {listing} (line {first['allowed']['line']}): {first['allowed']['reason']}")
        elif len(first["open"]) < len(first["sources"]):
            print(f"    roots not allowed: {', '.join(sorted(first['open']))}")
        by_length = sorted(first["sources"].items(), key=lambda item: (len(item[1]["path"]), item[0]))
        more = f" and {len(by_length) - 4} more" if len(by_length) > 4 else ""
        print(f"    roots: {', '.join(label for label, _ in by_length[:4])}{more}")
        label, hit = by_length[0]
        if hit["detail"]:
            print(f"    note: {hit['detail']}")
        print(f"    path: {' > '.join(hit['path'])}")
        if show_cells:
            print(f"    cells: {' '.join(cells)}")
        else:
            print(f"    cells: {' '.join(cells[:4])}{' ...' if len(cells) > 4 else ''}")

    unused = [row for row in rows if not row["used"]]
    for row in unused:
        print(f"FAIL allow row at line {row['line']} matches no hit: {row['pattern']}")
    total = len(display)
    allowed_count = sum(1 for _, allowed in display if allowed)
    open_count = sum(1 for (shown, allowed), names in display.items()
                     if allowed and groups[names[0]]["allowed"]["kind"] == "open")
    print(f"{len(check.resets)} reset nets from {len(check.roots)} roots; not judged: "
          + ", ".join(f"{count} {what}" for what, count in sorted(check.stopped.items())))
    print(f"reset-as-data hits: {total} ({allowed_count - open_count} allowed, {open_count} known open)")
    return total - allowed_count, len(unused)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist", nargs="?", default="build/synth/evb_top.json")
    parser.add_argument("--allowed", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "reset_data_allowed.tsv"),
                        help="allow list, pattern and reason per line")
    parser.add_argument("--open", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "reset_data_open.tsv"),
                        help="hits not mended yet, pattern and the known issue per line")
    parser.add_argument("--cells", action="store_true", help="list every sink cell of a group")
    arguments = parser.parse_args()

    try:
        rows = read_allowed(arguments.allowed) + read_allowed(arguments.open, "open")
        netlist = Netlist(arguments.netlist)
        check = Check(netlist)
        if not check.resets:
            raise Unreadable(f"{arguments.netlist} has no asynchronously reset flip-flop")
        check.run()
    except Unreadable as error:
        print(f"reset_data_check.py: {error}", file=sys.stderr)
        return UNREADABLE
    failing, unused = report(netlist, check, rows, arguments.cells)
    return CHECK_FAILED if failing or unused else 0


if __name__ == "__main__":
    # The value recursion follows logic cones, which can be a few thousand cells deep.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    worker = threading.Thread(target=lambda: outcome.append(main()))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else UNREADABLE)
