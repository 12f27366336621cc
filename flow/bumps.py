#!/usr/bin/env python3
"""Power bump array of tl1_slice"""

import argparse
import math


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="bump list (CSV)")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch in um")
    parser.add_argument("--orientation", choices=["R0", "MX", "MY", "R180"], default="R0",
                        help="orientation of the slice on the chip, MX mirrors y and MY mirrors x")
    parser.add_argument("--swap", action="store_true", help="the other phase of the checkerboard")
    args = parser.parse_args()
    width, height = args.die

    # Centre the array on the die, with as many columns and rows as the pitch rounds to
    columns = max(1, math.floor(width / args.pitch + 0.5))
    rows = max(1, math.floor(height / args.pitch + 0.5))
    x0 = (width - (columns - 1) * args.pitch) / 2
    y0 = (height - (rows - 1) * args.pitch) / 2

    # Alternate VDD and VSS in a checkerboard, so that every column and every row alternates
    # A mirrored copy meets the chip's checkerboard from its other edge, so its rails are counted from
    # there. The sites stay the same because the array is centred.
    phase = 1 if args.swap else 0
    bumps = []
    for row in range(rows):
        for column in range(columns):
            chip_row = rows - 1 - row if args.orientation in ("MX", "R180") else row
            chip_column = columns - 1 - column if args.orientation in ("MY", "R180") else column
            net = "VDD" if (chip_row + chip_column + phase) % 2 == 0 else "VSS"
            bumps.append((f"B{row}_{column}", net, x0 + column * args.pitch, y0 + row * args.pitch))

    with open(args.output, "w") as out:
        out.write("bump,net,x,y\n")
        for name, net, x, y in bumps:
            out.write(f"{name},{net},{x:.3f},{y:.3f}\n")
    print(f"bumps: {len(bumps)} bumps in {rows} rows and {columns} columns at {args.pitch:g} um, "
          f"{args.orientation}{', swapped' if args.swap else ''}")


if __name__ == "__main__":
    main()
