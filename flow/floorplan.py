# nextpnr-ecp5 --pre-place script: constrain cells to the regions of the map in $FLOORPLAN
import collections
import os
import re

CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "WCK")
SITE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
FLIP_FLOPS_PER_TILE = 8


def read_map(path):
    boxes, rules = collections.defaultdict(list), []
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "region" and len(fields) == 6:
            boxes[fields[1]].append(tuple(int(value) for value in fields[2:]))
        elif fields[0] == "cells" and len(fields) in (3, 4):
            clock = re.compile(fields[3]) if len(fields) == 4 else None
            rules.append((fields[1], re.compile(fields[2]), clock))
        else:
            raise SystemExit(f"floorplan: {path}:{number}: cannot read '{line.strip()}'")
    for region, _, _ in rules:
        if region not in boxes:
            raise SystemExit(f"floorplan: {path}: rule for undefined region {region}")
    return boxes, rules


# The port map answers membership and lookup, but cannot be iterated inside a comprehension.
def clock_nets(cell):
    nets = []
    for port in CLOCK_PORTS:
        if port in cell.ports and cell.ports[port].net is not None:
            nets.append(cell.ports[port].net.name)
    return nets


def rule_of(name, cell, rules):
    for index, (_, pattern, clock) in enumerate(rules):
        if not pattern.search(name):
            continue
        if clock is None:
            return index
        nets = clock_nets(cell)
        if nets and all(clock.search(net) for net in nets):
            return index
    return None


# Cells that share a slice through its own wires: a flip-flop and the LUT on its DI input, the
# LUTs of a carry chain, the LUTs of a distributed RAM and its write port. The packer places
# each such group as one cluster, and HeAP never legalises a cluster whose cells are held in
# different regions, so every group takes one region.
SLICE_INPUTS = {"DI", "FCI", "WD0", "WD1", "WAD0", "WAD1", "WAD2", "WAD3", "WCK", "WRE"}
SLICE_OUTPUTS = {"F", "FCO", "WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3", "WCKO", "WREO"}


def slice_groups():
    parent = {}

    def find(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name, cell in ctx.cells:
        if cell.type not in SITE_TYPES:
            continue
        for port, info in cell.ports:
            if port not in SLICE_INPUTS or info.net is None:
                continue
            driver = info.net.driver
            if driver.cell is not None and driver.cell.type in SITE_TYPES and driver.port in SLICE_OUTPUTS:
                parent[find(name)] = find(driver.cell.name)
    groups = collections.defaultdict(list)
    for name in parent:
        groups[find(name)].append(name)
    return groups


# The eight flip-flops of a logic tile share one clock and one LSR net, with the same inversion of
# each and the same LSR mode, so every such control set takes whole tiles of its own, however
# few flip-flops it has.
def control_set(cell):
    def net(port):
        if port in cell.ports and cell.ports[port].net is not None:
            return cell.ports[port].net.name
        return None

    def param(key, default):
        return str(cell.params[key]).strip() if key in cell.params else default

    return (net("CLK"), net("LSR"), param("CLKMUX", "CLK") in ("INV", "0"), param("LSRMUX", "LSR") == "INV",
            param("SRMODE", "LSR_OVER_CE") == "ASYNC")


def control_set_tiles(cells):
    counts = collections.Counter(control_set(cell) for cell in cells)
    return len(counts), sum(-(-count // FLIP_FLOPS_PER_TILE) for count in counts.values())


path = os.environ.get("FLOORPLAN", "flow/floorplan.txt")
boxes, rules = read_map(path)

# Each region is created as its first box, and the bels of its other boxes are added to it.
for region, region_boxes in boxes.items():
    ctx.createRectangularRegion(region, *region_boxes[0])

sites = collections.defaultdict(collections.Counter)
tile_regions = {}
device_sites = collections.Counter()
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    kind = str(ctx.getBelType(bel))
    device_sites[kind] += 1
    for region, region_boxes in boxes.items():
        inside = [x0 <= location.x <= x1 and y0 <= location.y <= y1 for x0, y0, x1, y1 in region_boxes]
        if not any(inside):
            continue
        if kind in SITE_TYPES:
            sites[region][kind] += 1
            tile_regions.setdefault((location.x, location.y), set()).add(region)
        if not inside[0]:
            ctx.addBelToRegion(region, bel)

# Cells placed by the pin file or the clock plan keep their bels. A group takes the region of
# its member with the first rule.
choice = {}
for name, cell in ctx.cells:
    if cell.bel is None and cell.type in SITE_TYPES:
        rule = rule_of(name, cell, rules)
        if rule is not None:
            choice[name] = rule
joined = 0
for members in slice_groups().values():
    rules_found = [choice[member] for member in members if member in choice]
    if rules_found:
        joined += len({rules[rule][0] for rule in rules_found}) > 1 or len(rules_found) < len(members)
        for member in members:
            choice[member] = min(rules_found)

used = collections.defaultdict(collections.Counter)
flip_flops = collections.defaultdict(list)
for name, rule in choice.items():
    cell = ctx.cells[name]
    if cell.bel is not None:
        continue
    region = rules[rule][0]
    ctx.constrainCellToRegion(name, region)
    used[region][cell.type] += 1
    if cell.type == "TRELLIS_FF":
        flip_flops[region].append(cell)

# Tiles taken by control sets, counted as a site type of its own
for region in boxes:
    sites[region]["tiles"] = sites[region]["TRELLIS_FF"] // FLIP_FLOPS_PER_TILE
    used[region]["tiles"] = control_set_tiles(flip_flops[region])[1]

cell_count, all_flip_flops = 0, []
for _, cell in ctx.cells:
    cell_count += 1
    if cell.type == "TRELLIS_FF":
        all_flip_flops.append(cell)
device_sets, device_tiles = control_set_tiles(all_flip_flops)
logic_tiles = device_sites["TRELLIS_FF"] // FLIP_FLOPS_PER_TILE
report = [f"floorplan {path}: {sum(used[region][kind] for region in used for kind in SITE_TYPES)} cells in "
          f"{len(used)} regions, {joined} slice groups moved whole into one region",
          f"  device       {cell_count} cells, {len(all_flip_flops)} flip-flops in {device_sets} control sets, "
          f"which take at least {device_tiles} of {logic_tiles} logic tiles"]
overfull = []
for region in boxes:
    parts = []
    for kind in SITE_TYPES + ("tiles",):
        if used[region][kind]:
            parts.append(f"{kind} {used[region][kind]}/{sites[region][kind]}")
            if used[region][kind] > (1.0 if kind == "DP16KD" else 0.6) * sites[region][kind]:
                overfull.append(f"{region} {kind}")
    report.append(f"  {region:12s} " + (", ".join(parts) if parts else "no cells"))
# Overlapping regions share their sites. Each region's cells are taken as spread evenly over its
# boxes, and the shares of every region over a tile are summed, so that the overlap of several
# regions is held to the same limit as one region.
for kind in ("TRELLIS_COMB", "TRELLIS_FF", "tiles"):
    worst, worst_tile = 0.0, None
    for tile, regions in tile_regions.items():
        share = sum(used[region][kind] / sites[region][kind] for region in regions if sites[region][kind])
        if share > worst:
            worst, worst_tile = share, tile
    if worst_tile is not None:
        names = " ".join(sorted(region for region in tile_regions[worst_tile] if used[region][kind]))
        report.append(f"  overlap      {kind} {100 * worst:.0f}% at {worst_tile} ({names})")
        if worst > 0.6:
            overfull.append(f"overlap {kind} at {worst_tile}")
print("\n".join(report), flush=True)
if os.environ.get("FLOORPLAN_REPORT"):
    open(os.environ["FLOORPLAN_REPORT"], "w").write("\n".join(report) + "\n")
if overfull:
    raise SystemExit("floorplan: regions too full for HeAP (logic or control-set tiles above 60%, "
                     "block RAM above 100%): " +
                     ", ".join(overfull))
