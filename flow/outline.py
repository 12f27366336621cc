#!/usr/bin/env python3
"""Outline sizing of tl1_slice from the synthesized cell area"""

import argparse
import math
import re
import sys
from pathlib import Path

# Macro footprints from the platform LEF, in um2
MACRO_AREA = {
    "fakeram_256x128": 16.72 * 84.0,
    "fakeram7_256x256": 33.25 * 84.0,
    "fakeram7_64x256": 33.25 * 46.8,
    "fakeregfile_128x64": 8.36 * 33.6,
    "fakeram7_256x32": 8.36 * 42.0,
}

# Each SDFH is 0.0729 um2 larger than the DFFHQN of the same size that it replaces
SCAN_GROWTH = 0.0729

UTILIZATION = 0.52
ASPECT = 1.4          # height over width, long edges east and west
GRID_X = 0.432
GRID_Y = 2.16


def read_cells(path):
    """Count and area of each cell from the flat cell usage report."""
    cells = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match and (match.group(3) in MACRO_AREA or "_ASAP7_" in match.group(3)):
            count, area, name = match.groups()
            cells[name] = (int(count), float(area))
    if not cells:
        sys.exit(f"outline: no cells in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=Path, help="synthesis reports folder")
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the outline in use, to report its utilization")
    parser.add_argument("--macros", type=int, default=12, help="macros expected, of four kinds")
    args = parser.parse_args()
    cells = read_cells(args.reports / "cells.txt")

    # Sum standard cells, flops and macros
    macros = {name: count for name, (count, _) in cells.items() if name in MACRO_AREA}
    macro_area = sum(MACRO_AREA[name] * count for name, count in macros.items())
    standard = {name: value for name, value in cells.items() if name not in MACRO_AREA}
    cell_count = sum(count for count, _ in standard.values())
    cell_area = sum(area for _, area in standard.values())
    flops = sum(count for name, (count, _) in standard.items() if name.startswith("DFFHQN"))
    scan_area = flops * SCAN_GROWTH
    slvt = sum(count for name, (count, _) in standard.items() if name.endswith("_SL"))
    total = cell_area + scan_area + macro_area

    # Size the core at the starting utilization and aspect
    core_area = total / UTILIZATION
    height = math.sqrt(core_area * ASPECT)
    width = core_area / height
    width = math.ceil(width / GRID_X) * GRID_X
    height = math.ceil(height / GRID_Y) * GRID_Y

    print(f"outline: {cell_count} standard cells, {cell_area:.1f} um2")
    print(f"outline: {flops} flops, {scan_area:.1f} um2 more as scan flops")
    print(f"outline: {sum(macros.values())} macros, {macro_area:.1f} um2")
    print(f"outline: {slvt} SLVT cells, {100.0 * slvt / cell_count:.1f}% of standard cells")
    print(f"outline: {total:.1f} um2 at {100 * UTILIZATION:.0f}% gives a core of {width:.3f} x {height:.3f} um")
    if args.core:
        used_width, used_height = args.core
        print(f"outline: the core in use, {used_width:.3f} x {used_height:.3f} um, is at "
              f"{100.0 * total / (used_width * used_height):.1f}%")
    if len(macros) != 4 or sum(macros.values()) != args.macros:
        sys.exit(f"outline: expected {args.macros} macros of 4 kinds, found {macros}")


if __name__ == "__main__":
    main()
