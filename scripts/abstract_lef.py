#!/usr/bin/env python3
"""Abstract LEF of tl1_slice for the top level"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def progress(text):
    print(f"abstract: {text}", flush=True)


def read_pins(lines):
    """{pin: {'direction', 'use', 'shapes': [(layer, x1, y1, x2, y2)]}} of a LEF macro."""
    pins = {}
    current = layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            current = words[1]
            pins[current] = {"direction": "", "use": "SIGNAL", "shapes": []}
        elif current and words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif current and words[0] == "DIRECTION":
            pins[current]["direction"] = words[1]
        elif current and words[0] == "USE":
            pins[current]["use"] = words[1]
        elif current and words[0] == "LAYER":
            layer = words[1]
        elif current and words[0] == "RECT":
            pins[current]["shapes"].append((layer, *map(float, words[1:5])))
    return pins


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    sides = [name for name, touches in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0),
                                        ("north", y2 >= height)) if touches]
    return sides[0] if len(sides) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="abstract written by the router, every occupied layer blocked")
    parser.add_argument("output", help="abstract for the top level")
    parser.add_argument("--obstruct", nargs="+", required=True, help="layers blocked over the whole block")
    parser.add_argument("--supply-layer", required=True, help="layer of the supply pins")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--edge-layers", nargs="+", required=True, metavar="EDGE=LAYER,LAYER",
                        help="layers that the signal pins of each edge may use")
    parser.add_argument("--pins", help="write the pin map here (CSV)")
    args = parser.parse_args()
    allowed = {edge: set(layers.split(",")) for edge, layers in (item.split("=") for item in args.edge_layers)}

    # Read the macro
    lines = Path(args.raw).read_text().splitlines()
    macro = next((line.split()[1] for line in lines if line.startswith("MACRO ")), None)
    size = next((re.findall(r"[\d.]+", line) for line in lines if line.strip().startswith("SIZE ")), None)
    if not macro or not size:
        progress(f"ERROR: {args.raw} has no macro with a size")
        return 1
    width, height = map(float, size[:2])
    pins = read_pins(lines)
    progress(f"{macro}, {width:g} x {height:g} um, {len(pins)} pins")

    # Check the pins: signals on their edge's layers, supplies on the supply layer alone
    faults = []
    rows = []
    counts = Counter()
    spans = defaultdict(list)
    for name, pin in pins.items():
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
            continue
        if name in args.supplies:
            layers = {shape[0] for shape in pin["shapes"]}
            if layers != {args.supply_layer}:
                faults.append(f"{name} on {', '.join(sorted(layers))}, not {args.supply_layer} alone")
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                rows.append((name, pin["direction"], pin["use"], "top", layer, (x1 + x2) / 2, (y1 + y2) / 2,
                             round(x2 - x1, 3), round(y2 - y1, 3)))
            counts[(name, "top", args.supply_layer)] += len(pin["shapes"])
            continue
        for shape in pin["shapes"]:
            edge = edge_of(shape, width, height)
            layer, x1, y1, x2, y2 = shape
            if edge is None:
                faults.append(f"{name} has a shape off the block's edge at ({x1:g}, {y1:g})")
                continue
            if layer not in allowed.get(edge, set()):
                faults.append(f"{name} on {layer} at the {edge} edge")
            group = re.sub(r"\[\d+\]$", "", name)
            counts[(group, edge, layer)] += 1
            spans[(group, edge)].append((y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2)
            rows.append((name, pin["direction"], pin["use"], edge, layer, (x1 + x2) / 2, (y1 + y2) / 2,
                         round(x2 - x1, 3), round(y2 - y1, 3)))
    for supply in args.supplies:
        if supply not in pins:
            faults.append(f"no supply pin {supply}")

    # Replace the obstructions by full blocks on the named layers
    # The raw abstract also blocks the implant layers and the supply layer, which would hide the
    # supply pins from the top's grid.
    output = []
    skipping = False
    for line in lines:
        if line.strip() == "OBS":
            skipping = True
            output.append("  OBS")
            for layer in args.obstruct:
                output.append(f"    LAYER {layer} ;")
                output.append(f"      RECT 0 0 {width:g} {height:g} ;")
            continue
        if skipping:
            if line.strip() == "END":
                skipping = False
                output.append("  END")
            continue
        output.append(line)
    if "  OBS" not in output:
        faults.append("the raw abstract has no obstruction block")
    Path(args.output).write_text("\n".join(output) + "\n")

    # Report the pin map
    for (group, edge), positions in sorted(spans.items()):
        layers = ", ".join(sorted({layer for (name, side, layer) in counts if name == group and side == edge}))
        progress(f"{group}: {len(positions)} on the {edge} edge, {layers}, from {min(positions):.2f} to {max(positions):.2f} um")
    for supply in args.supplies:
        progress(f"{supply}: {counts[(supply, 'top', args.supply_layer)]} straps on {args.supply_layer}")
    if args.pins:
        with open(args.pins, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["pin", "direction", "use", "edge", "layer", "x_um", "y_um", "width_um", "height_um"])
            for row in sorted(rows, key=lambda row: (row[3], row[0])):
                writer.writerow([*row[:5], f"{row[5]:.3f}", f"{row[6]:.3f}", row[7], row[8]])
    for fault in faults[:10]:
        progress(f"  {fault}")
    if faults:
        progress(f"FAIL: {len(faults)} faults in the abstract")
        return 1
    progress(f"written {args.output}, {', '.join(args.obstruct)} blocked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
