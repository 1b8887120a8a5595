#!/usr/bin/env python3
"""Small PNG of router2's congestion by coordinate, with the hottest windows and the units placed there"""
import argparse
import collections
import json
import re
import sys

from placement_png import UNITS, write_png

SCALE = 4
WINDOW = 12


def read_grid(path):
    # nextpnr writes one line per column x, one value per row y, each line ending in a comma
    grid = []
    for number, line in enumerate(open(path), 1):
        fields = line.strip().split(",")
        if fields and fields[-1] == "":
            fields.pop()
        try:
            grid.append([int(value) for value in fields])
        except ValueError:
            sys.exit(f"{path} line {number}: not a row of counts")
    if not grid or len({len(row) for row in grid}) != 1:
        sys.exit(f"{path}: no grid, or rows of different lengths")
    return grid


def unit_of(name):
    return next((unit for unit, pattern, _ in UNITS if re.search(pattern, name)), "other")


def placed_units(path):
    design = json.load(open(path))
    module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    tiles = collections.defaultdict(collections.Counter)
    for name, cell in module["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match and cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            tiles[int(match.group(1)), int(match.group(2))][unit_of(name)] += 1
    if not tiles:
        sys.exit(f"{path}: no placed logic cells")
    return tiles


def colour(value, top):
    level = min(1.0, value / top) if top else 0.0
    return (255, int(255 * (1 - level)), int(255 * (1 - level))) if value else (255, 255, 255)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv", help="router2 congestion_by_coordinate file of one iteration")
    parser.add_argument("png")
    parser.add_argument("--placed", help="placed design, to name the units in the hottest windows")
    arguments = parser.parse_args()

    grid = read_grid(arguments.csv)
    columns, rows = len(grid), len(grid[0])
    values = sorted(v for column in grid for v in column if v)
    top = values[int(0.98 * (len(values) - 1))] if values else 0
    width, height = columns * SCALE, rows * SCALE
    pixels = [(255, 255, 255)] * (width * height)
    for x in range(columns):
        for y in range(rows):
            for dy in range(SCALE):
                for dx in range(SCALE):
                    pixels[(y * SCALE + dy) * width + x * SCALE + dx] = colour(grid[x][y], top)
    write_png(arguments.png, width, height, pixels)

    total = sum(map(sum, grid))
    print(f"{total} overused wire uses in {columns} x {rows} tiles, colour full red from {top} a tile")

    # hottest windows, none overlapping another
    windows = []
    for x0 in range(0, columns - WINDOW + 1, 2):
        for y0 in range(0, rows - WINDOW + 1, 2):
            windows.append((sum(grid[x][y] for x in range(x0, x0 + WINDOW) for y in range(y0, y0 + WINDOW)), x0, y0))
    windows.sort(reverse=True)
    chosen = []
    for window in windows:
        if all(abs(window[1] - c[1]) >= WINDOW or abs(window[2] - c[2]) >= WINDOW for c in chosen):
            chosen.append(window)
        if len(chosen) == 4:
            break
    tiles = placed_units(arguments.placed) if arguments.placed else None
    for value, x0, y0 in chosen:
        line = f"window x {x0}..{x0 + WINDOW - 1}, y {y0}..{y0 + WINDOW - 1}: {value} ({100 * value / total:.1f}%)"
        if tiles is not None:
            cells = collections.Counter()
            for x in range(x0, x0 + WINDOW):
                for y in range(y0, y0 + WINDOW):
                    cells.update(tiles.get((x, y), {}))
            share = sum(cells.values())
            line += "; logic cells " + ", ".join(f"{unit} {100 * count / share:.0f}%"
                                                 for unit, count in cells.most_common(4))
        print(line)


if __name__ == "__main__":
    main()
