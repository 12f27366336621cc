#!/usr/bin/env python3
"""Macro sites and pin plan of tl1_slice"""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pins  # noqa: E402

# Macro sizes from the platform LEF (width, height)
DATA = (16.72, 84.0)
WIDE_DATA = (33.25, 84.0)
TAG = (33.25, 46.8)
MISS = (8.36, 33.6)
RMAP = (8.36, 42.0)

# Macros sit on rows and on M4 tracks (2.16 um), and on a grid of eight sites
GRID_X = 0.432
GRID_Y = 2.16


def snap(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("plan", help="Tcl file of macro sites")
    parser.add_argument("pins", help="Tcl file of pin places")
    parser.add_argument("--core", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--margin", type=float, required=True, help="die edge to core edge")
    parser.add_argument("--halo", type=float, required=True, help="keep-out around each macro")
    parser.add_argument("--bank-channel", type=float, required=True, help="pin channel between two banks")
    parser.add_argument("--east-strip", type=float, required=True, help="crossbar and response strip")
    parser.add_argument("--north-strip", type=float, required=True, help="L2 fill storage strip")
    parser.add_argument("--probe-strip", type=float, required=True, help="probe logic west of the tag macro")
    parser.add_argument("--miss-channel", type=float, required=True, help="miss-issue channel in the north-west")
    parser.add_argument("--core-chains", type=int, required=True, help="scan chains on core_clk, numbered first")
    parser.add_argument("--wide-channel", type=float,
                        help="pin channel between the two columns of 256-bit data macros, which replace the 128-bit pairs")
    args = parser.parse_args()
    width, height = args.core
    margin, halo = args.margin, args.halo
    sites = {}

    def put(role, x, y, orientation):
        """Record a site given in core coordinates, snapped onto the macro grid."""
        sites[role] = (snap(x + margin, GRID_X), snap(y + margin, GRID_Y), orientation)

    # Data array, east half: banks 0 to 3 from west to east, low halves south, high halves north.
    # Banks 0 and 1 face each other across one pin channel, banks 2 and 3 across the other,
    # and banks 1 and 2 stand back to back.
    data_w, data_h = DATA
    east = width - args.east_strip
    columns = {3: east - data_w}
    columns[2] = columns[3] - args.bank_channel - data_w
    columns[1] = columns[2] - 2 * halo - data_w
    columns[0] = columns[1] - args.bank_channel - data_w
    north_row = height - args.north_strip - data_h
    south_row = north_row - 2 * halo - data_h
    if columns[0] < args.probe_strip + TAG[0] + 2 * halo or south_row < halo:
        sys.exit("floorplan: the data array does not fit the core")
    if args.wide_channel is None:
        for bank, x in columns.items():
            orientation = "MY" if bank % 2 == 0 else "R0"
            put(f"data_{bank}_low", x, south_row, orientation)
            put(f"data_{bank}_high", x, north_row, orientation)
    else:
        # Place two rows of two wide macros, each row's pair facing one pin channel, banks 0 and 1
        # south and 2 and 3 north, with the array's east edge and rows where the 128-bit array has
        # them. The pins keep the plan of the 128-bit array.
        wide_w, wide_h = WIDE_DATA
        wide_columns = {1: east - wide_w}
        wide_columns[0] = wide_columns[1] - args.wide_channel - wide_w
        if wide_columns[0] < args.probe_strip + TAG[0] + 2 * halo or wide_h != data_h:
            sys.exit("floorplan: the wide data array does not fit the core")
        for bank in range(4):
            column = bank % 2
            orientation = "MY" if column == 0 else "R0"
            put(f"data_{bank}", wide_columns[column], south_row if bank < 2 else north_row, orientation)

    # North-west cluster: miss FIFO facing the two reverse-map macros across the miss-issue channel
    miss_w, miss_h = MISS
    rmap_w, rmap_h = RMAP
    top = height - halo
    put("miss_fifo", halo, top - miss_h, "MY")
    rmap_x = halo + miss_w + args.miss_channel
    put("rmap_0", rmap_x, top - rmap_h, "R0")
    put("rmap_1", rmap_x, top - 2 * rmap_h - 2 * halo, "R0")

    # Tag macro west of centre at mid-height, pins west toward the probe logic and request port
    tag_w, tag_h = TAG
    tag_y = (height - tag_h) / 2
    if tag_y + tag_h + 2 * halo > top - 2 * rmap_h - 2 * halo:
        sys.exit("floorplan: the tag macro runs into the north-west cluster")
    put("tag", args.probe_strip, tag_y, "R0")

    # Write the macro sites
    with open(args.plan, "w") as out:
        out.write("# Macro sites in microns: x y orientation\n")
        for role, (x, y, orientation) in sites.items():
            out.write(f"dict set macro_site {role} {{{x:.4f} {y:.4f} {orientation}}}\n")
    west = columns[0] if args.wide_channel is None else wide_columns[0]
    print(f"floorplan: {len(sites)} macro sites, data array from x {west + margin:.1f} "
          f"to {east + margin:.1f} um, tag at y {tag_y + margin:.1f} um")

    # Pins follow the macros
    die = (width + 2 * margin, height + 2 * margin)
    tag_middle = tag_y + margin + tag_h / 2
    spans = {
        "request": (tag_middle - 40.0, tag_middle + 40.0),
        "mmu": (margin + 2.0, rmap_x + rmap_w + margin + 4.0),
        "fill": (columns[0] + margin, east + margin),
    }
    pins.write(pins.read_ports(args.netlist), die, spans, args.core_chains, args.pins)


if __name__ == "__main__":
    main()
