#!/usr/bin/env python3
"""Power bump array of tl1_slice"""

import argparse
import math


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="bump list (CSV)")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch in um")
    parser.add_argument("--strap-pair", type=float, required=True,
                        help="centre distance of the VDD and VSS straps under a bump column")
    parser.add_argument("--sources", help="also write the feed points as sign-off power sources (TOML)")
    args = parser.parse_args()
    width, height = args.die

    # Centre the array on the die, with as many columns and rows as the pitch rounds to
    columns = max(1, math.floor(width / args.pitch + 0.5))
    rows = max(1, math.floor(height / args.pitch + 0.5))
    x0 = (width - (columns - 1) * args.pitch) / 2
    y0 = (height - (rows - 1) * args.pitch) / 2

    # VDD and VSS alternate in a checkerboard. A VDD bump lands on the strap west of its column
    # centre and a VSS bump on the strap east of it.
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            x = x0 + column * args.pitch
            y = y0 + row * args.pitch
            strap_x = x - args.strap_pair / 2 if net == "VDD" else x + args.strap_pair / 2
            bumps.append((f"B{row}_{column}", net, x, y, strap_x))

    with open(args.output, "w") as out:
        out.write("bump,net,x,y,strap_x\n")
        for name, net, x, y, strap_x in bumps:
            out.write(f"{name},{net},{x:.3f},{y:.3f},{strap_x:.3f}\n")

    if args.sources:
        with open(args.sources, "w") as out:
            for net in ("VDD", "VSS"):
                points = ", ".join(f'["M9", {strap_x:.3f}, {y:.3f}]' for _, own, _, y, strap_x in bumps if own == net)
                out.write(f"sources.{net} = [{points}]\n")
    print(f"bumps: {len(bumps)} bumps in {rows} rows and {columns} columns at {args.pitch:g} um")


if __name__ == "__main__":
    main()
