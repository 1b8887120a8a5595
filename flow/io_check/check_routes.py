#!/usr/bin/env python3
"""Check the clock placement and routes of the routed pin legality design."""

import json
import re
import sys

# PLL sites and the source each one must take its input from
PLL_PLAN = {
    "clocks.pll_upper_left": ("X1/Y4/EHXPLL_UL", "dedicated", "reference_clock"),
    "clocks.pll_upper_right": ("X125/Y4/EHXPLL_UR", "general", "reference_clock"),
    "clocks.pll_lower_left": ("X2/Y94/EHXPLL_LL", "primary", "$gbuf$detector_clock"),
    "clocks.pll_lower_right": ("X124/Y94/EHXPLL_LR", "primary", "$gbuf$detector_clock"),
}
EDGE_PLAN = {
    "clocks.g_link[0].edge_sync": "_BK6",
    "clocks.g_link[1].edge_sync": "_BK3",
    "clocks.g_link[0].divider": "X0/",
    "clocks.g_link[1].divider": "X126/",
}
# general routing wires, as opposed to dedicated clock paths
GENERAL = re.compile(r"^(H0[0-9]|V0[0-9]|JF[0-7]|JD[0-7]|JA[0-7]|JB[0-7]|JC[0-7]|JM[0-7]|JQ[0-7])")


def fail(messages, text):
    messages.append(text)


def net_tree(net):
    """Map each wire of a routed net to the wire that drives it."""
    fields = net["attributes"].get("ROUTING", "").split(";")
    driver = {}
    for index in range(0, len(fields) - 2, 3):
        wire, pip = fields[index], fields[index + 1]
        if not pip:
            driver[wire] = None
            continue
        base, arc = pip.split("/", 2)[:2], pip.split("/", 2)[2]
        x, y = int(base[0][1:]), int(base[1][1:])
        source = arc.split("->")[0]
        dx, dy, name = source.split("_", 2)
        driver[wire] = f"X{x + int(dx)}/Y{y + int(dy)}/{name}"
    return driver


def path_to(driver, wire):
    path = [wire]
    while driver.get(path[-1]) is not None:
        path.append(driver[path[-1]])
        if len(path) > 1000:
            break
    return list(reversed(path))


def main():
    routed_path, log_path = sys.argv[1], sys.argv[2]
    messages = []
    design = json.load(open(routed_path))
    module = design["modules"]["top"]
    cells = module["cells"]
    nets = module["netnames"]
    log = open(log_path).read()

    if "Program finished normally" not in log:
        fail(messages, "nextpnr did not finish normally")
    for line in log.splitlines():
        if line.startswith("Warning") or line.startswith("ERROR"):
            fail(messages, f"nextpnr said: {line}")

    # placement of the clock cells
    def bel(name):
        return cells.get(name, {}).get("attributes", {}).get("NEXTPNR_BEL", "")

    for name, (site, _, _) in PLL_PLAN.items():
        if bel(name) != site:
            fail(messages, f"{name} at '{bel(name)}', planned {site}")
    for name, mark in EDGE_PLAN.items():
        if mark not in bel(name):
            fail(messages, f"{name} at '{bel(name)}', planned on the {'bank' if '_BK' in mark else 'side'} {mark}")

    # source net of every PLL input
    def driving_cell(net_name):
        bits = nets[net_name]["bits"]
        for cell_name, cell in cells.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output" and cell["connections"].get(port) == bits:
                    return cell_name
        return None

    for name, (site, kind, source) in PLL_PLAN.items():
        x_y = site.rsplit("/", 1)[0]
        sink = f"{x_y}/CLKI_PLL"
        holder = [net_name for net_name, net in nets.items() if sink in net_tree(net)]
        if len(holder) != 1:
            fail(messages, f"{name}: CLKI route not found")
            continue
        path = path_to(net_tree(nets[holder[0]]), sink)
        general = [wire for wire in path if GENERAL.match(wire.split("/")[-1])]
        owner = driving_cell(holder[0]) or ""
        if kind == "dedicated":
            if general or not owner.startswith(source):
                fail(messages, f"{name}: input not on the dedicated pin path ({' '.join(path)})")
        elif kind == "general":
            if not owner.startswith(source) or any("/G_" in wire for wire in path):
                fail(messages, f"{name}: input not routed from {source} in the fabric ({' '.join(path)})")
        else:
            if not owner.startswith(source) or not any("/G_" in wire for wire in path):
                fail(messages, f"{name}: input not from {source} over the primary network ({' '.join(path)})")
        print(f"{name}: {kind} input from {owner}, {len(path)} wires")

    # RXC from the PCLK pins into the primary network
    for port in range(6):
        net_name = f"rgmii_rxc[{port}]$TRELLIS_IO_IN"
        if net_name not in nets:
            fail(messages, f"{net_name} not found")
            continue
        driver = net_tree(nets[net_name])
        entries = [wire for wire in driver if "G_JPCLKT" in wire]
        general = [wire for wire in driver if GENERAL.match(wire.split("/")[-1])]
        if not entries or general:
            fail(messages, f"rgmii_rxc[{port}] does not enter the primary network on its PCLK path")
        else:
            print(f"rgmii_rxc[{port}]: PCLK entry {entries[0]}")

    for text in messages:
        print(f"FAIL {text}")
    if messages:
        print(f"check_routes: {len(messages)} failures")
        return 1
    print("check_routes: clock placement and routes as planned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
