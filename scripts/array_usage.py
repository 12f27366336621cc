#!/usr/bin/env python3
"""Fullest routing windows over the data array"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

DATA_MASTERS = ("fakeram_256x128", "fakeram7_256x256")
REPORTED_LAYERS = ("M4", "M5", "M6", "M7")


class Unreadable(Exception):
    pass


def read_pitches(path):
    """Preferred direction and pitch in um of each routing layer of the technology LEF."""
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", Path(path).read_text(), re.S | re.M):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        pitch = re.search(r"PITCH\s+([\d.]+)(?:\s+([\d.]+))?", body)
        if not direction or not pitch:
            raise Unreadable(f"{path}: layer {name} has no direction or pitch")
        horizontal = direction.group(1) == "HORIZONTAL"
        values = [float(value) for value in pitch.groups() if value]
        layers[name] = (horizontal, values[-1] if horizontal else values[0])
    return layers


def read_design(path, height):
    """Scale, the box of the data macros and the strip east of them, and the NETS section."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not units or not die or not nets:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or NETS")
    scale = float(units.group(1))
    places = re.findall(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    corners = [(int(x) / scale, int(y) / scale) for master, x, y in places if master in DATA_MASTERS]
    if not corners:
        raise Unreadable(f"{path}: no data macros")
    box = (min(x for x, _ in corners), min(y for _, y in corners), int(die.group(3)) / scale,
           max(y for _, y in corners) + height)
    return scale, box, corners, nets.group(1)


def segments(nets, scale):
    """Routed wire segments (layer, x0, y0, x1, y1) in um, vias and patches left out."""
    for path in re.split(r"\+\s+ROUTED|\bNEW\b", nets):
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        point = None
        index = 1
        while index < len(words):
            if words[index] == "RECT":
                index += 7
                continue
            if words[index] != "(":
                if words[index] in (";", "+", "-") or words[index].startswith("+"):
                    break
                index += 1
                continue
            x, y = words[index + 1], words[index + 2]
            index += 3
            while index < len(words) and words[index] != ")":
                index += 1
            index += 1
            if not re.fullmatch(r"-?\d+|\*", x) or not re.fullmatch(r"-?\d+|\*", y):
                break
            new = (point[0] if x == "*" else int(x) / scale, point[1] if y == "*" else int(y) / scale) if point else \
                (int(x) / scale, int(y) / scale)
            if point and new != point:
                yield layer, min(point[0], new[0]), min(point[1], new[1]), max(point[0], new[0]), max(point[1], new[1])
            point = new


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--height", type=float, required=True, help="height of a data macro in um")
    parser.add_argument("--macro-lef", required=True, help="LEF of the data macro, for its width")
    parser.add_argument("--window", type=float, default=5.4, help="side of a window in um")
    parser.add_argument("--count", type=int, default=10, help="windows listed per layer")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    try:
        pitches = read_pitches(args.tech_lef)
        scale, (west, south, east, north), corners, nets = read_design(args.design, args.height)
        width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", Path(args.macro_lef).read_text()).group(1))
        missing = [layer for layer in REPORTED_LAYERS if layer not in pitches]
        if missing:
            raise Unreadable(f"no routing layer {', '.join(missing)} in the technology LEF")
    except (OSError, ValueError, AttributeError, Unreadable) as error:
        print(f"array usage: ERROR: {error}")
        return 1
    print(f"array usage: array {west:.1f} {south:.1f} to {east:.1f} {north:.1f} um, windows of {args.window} um")

    # Add up each layer's wire length in each window along its preferred direction
    used = {layer: defaultdict(float) for layer in REPORTED_LAYERS}
    count = 0
    window = args.window
    for layer, x0, y0, x1, y1 in segments(nets, scale):
        if layer not in used:
            continue
        count += 1
        horizontal = pitches[layer][0]
        if horizontal != (y0 == y1) or (x0 == x1 and y0 == y1):
            continue
        low, high, across = (x0, x1, y0) if horizontal else (y0, y1, x0)
        cell = int(across // window)
        for step in range(int(low // window), int(high // window) + 1):
            length = min(high, (step + 1) * window) - max(low, step * window)
            if length > 0:
                used[layer][(step, cell) if horizontal else (cell, step)] += length
    if not count:
        print("array usage: ERROR: no routed wires on M4 to M7")
        return 1

    # List the fullest windows whose centre lies over the array
    lines = [f"Fullest {window} um windows of the routed wires over the data array, "
             f"({west:.1f}, {south:.1f}) to ({east:.1f}, {north:.1f}) um, from {Path(args.design).name}",
             "Usage is the wire length on a layer's own direction against its tracks through the window; the",
             "power grid's straps and landings are counted as free tracks, so the figures are low by their share.", ""]
    def over_macro(x, y):
        return any(left <= x <= left + width and bottom <= y <= bottom + args.height for left, bottom in corners)

    for layer in REPORTED_LAYERS:
        horizontal, pitch = pitches[layer]
        capacity = window * window / pitch
        inside = sorted(((length / capacity, cell) for cell, length in used[layer].items()
                         if west <= (cell[0] + 0.5) * window <= east and south <= (cell[1] + 0.5) * window <= north),
                        reverse=True)
        macros = [(share, cell) for share, cell in inside if over_macro((cell[0] + 0.5) * window, (cell[1] + 0.5) * window)]
        lines.append(f"{layer} ({'horizontal' if horizontal else 'vertical'}, pitch {pitch:.3f} um, "
                     f"{window / pitch:.0f} tracks a window)")
        lines.append(f"  {'x um':>8} {'y um':>8} {'usage':>6}")
        for share, (column, row) in inside[:args.count]:
            lines.append(f"  {column * window:8.1f} {row * window:8.1f} {100 * share:5.0f}%")
        if not inside:
            lines.append("  no wires over the array")
        for share, (column, row) in macros[:3]:
            lines.append(f"  {column * window:8.1f} {row * window:8.1f} {100 * share:5.0f}%  over a data macro")
        lines.append("")
        top = f"{100 * inside[0][0]:.0f}% at ({inside[0][1][0] * window:.1f}, {inside[0][1][1] * window:.1f}) um" \
            if inside else "none"
        over = f"{100 * macros[0][0]:.0f}%" if macros else "none"
        print(f"array usage: {layer} fullest window over the array {top}, over a data macro {over}")
    Path(args.out).write_text("\n".join(lines))
    print(f"array usage: written {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
