#!/usr/bin/env python3
"""SLVT share, utilization and instance count"""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_SUFFIX = "_ASAP7_75t_SL"
SLVT_SHARE_MAX = 35.0
UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 2.0
PLACED_TARGET = 48000
# TLB_ENTRIES can move the placed count by 8 entries of about 145 instances either way
PLACED_TOLERANCE = 8 * 145
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


class Unreadable(Exception):
    pass


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        kind = name = size = group = None
        properties = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1 and name is None:
                group, name, kind, size = words[0], words[1], None, None
            elif name is None:
                continue
            elif words[0] == "CLASS" and kind is None:
                kind = " ".join(words[1:words.index(";")])
            elif words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if size is None or (group == "MACRO" and kind is None):
                    raise Unreadable(f"{path}: no SIZE or CLASS for {name}")
                if group == "SITE":
                    sites[name] = size
                else:
                    masters[name] = {"area": size[0] * size[1], "class": kind}
                name = None
    if not masters:
        raise Unreadable("no LEF macro read")
    return masters, sites


def read_def(path, sites):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    scale = float(units.group(1))

    # Take the core from the rows' extent
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise Unreadable(f"{path}: no rows")
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            raise Unreadable(f"{path}: no LEF for site {site}")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + (int(columns) - 1) * int(step_x) / scale + width)
        top = max(top, y + (int(lines) - 1) * int(step_y) / scale + height)

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS")
    components = []
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            if entry.strip():
                raise Unreadable(f"{path}: cannot parse component '{entry.strip()[:60]}'")
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\b", match.group(3)) is not None
        components.append((match.group(1), match.group(2), placed))
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(components)} components read of {section.group(1)}")
    return components, (right - left) * (top - bottom)


def read_netlist(path):
    text = Path(path).read_text()
    instances = []
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            instances.append((name, master, True))
    if not instances:
        raise Unreadable(f"{path}: no instance")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs (the technology LEF for sites)")
    parser.add_argument("--json", required=True, help="result file")
    args = parser.parse_args()

    result = {"check": "slvt_share", "status": "error", "source": args.design, "message": "the check did not finish",
              "figures": {}, "items": []}
    write_result(args.json, result)
    try:
        print(f"slvt share: reading {len(args.lef)} LEFs")
        masters, sites = read_lefs(args.lef)
        print(f"slvt share: reading {args.design}")
        is_def = Path(args.design).suffix.lower() == ".def"
        if is_def:
            components, core_area = read_def(args.design, sites)
        else:
            components, core_area = read_netlist(args.design), None
        unknown = sorted({master for _, master, _ in components if master not in masters})
        if unknown:
            raise Unreadable(f"no LEF for {len(unknown)} masters, such as {', '.join(unknown[:5])}")
    except (OSError, Unreadable) as error:
        result["message"] = f"cannot read the design: {error}"
        print(f"slvt share: ERROR: {result['message']}")
        write_result(args.json, result)
        return 1

    # Sort the instances into logic, physical-only cells and macros
    kinds = Counter()
    area = Counter()
    unplaced = 0
    placed_count = 0
    slvt = 0
    for _, master, placed in components:
        entry = masters[master]
        if entry["class"].startswith("BLOCK"):
            kind = "macros"
        elif entry["class"].startswith("CORE WELLTAP"):
            kind = "taps"
        elif any(entry["class"].startswith(name) for name in PHYSICAL_CLASSES) or master.startswith("DECAP"):
            kind = "fill"
        else:
            kind = "cells"
            slvt += master.endswith(SLVT_SUFFIX)
        kinds[kind] += 1
        area[kind] += entry["area"]
        unplaced += not placed
        placed_count += placed and kind in ("cells", "macros")
    if not kinds["cells"]:
        result["message"] = "no standard cell found"
        print(f"slvt share: ERROR: {result['message']}")
        write_result(args.json, result)
        return 1

    # Work out the figures
    share = 100.0 * slvt / kinds["cells"]
    figures = {"cells": kinds["cells"], "slvt_cells": slvt, "slvt_share_pct": round(share, 2), "taps": kinds["taps"],
               "fill_and_decap": kinds["fill"], "macros": kinds["macros"], "placed_instances": placed_count,
               "cell_area_um2": round(area["cells"] + area["taps"], 1), "macro_area_um2": round(area["macros"], 1)}
    items = [{"key": "slvt_share", "value": round(share, 1), "unit": "%", "cap": SLVT_SHARE_MAX,
              "met": share <= SLVT_SHARE_MAX,
              "text": f"{share:.1f}% of {kinds['cells']:,} cells against a cap of {SLVT_SHARE_MAX:.0f}%"}]
    print(f"{'figure':<22} {'value':>12}  target")
    print(f"{'standard cells':<22} {kinds['cells']:>12}")
    print(f"{'SLVT cells':<22} {slvt:>12}")
    print(f"{'SLVT share':<22} {share:>11.1f}%  at most {SLVT_SHARE_MAX:.0f}%")
    print(f"{'taps':<22} {kinds['taps']:>12}")
    print(f"{'fill and decap':<22} {kinds['fill']:>12}")
    print(f"{'macros':<22} {kinds['macros']:>12}")
    print(f"{'placed instances':<22} {placed_count:>12}  about {PLACED_TARGET}")
    missed = abs(placed_count - PLACED_TARGET) > PLACED_TOLERANCE
    items.append({"key": "placed_instances", "value": placed_count, "target": PLACED_TARGET, "met": not missed,
                  "text": f"{placed_count:,} placed cells and macros against about {PLACED_TARGET:,}"})
    if unplaced:
        print(f"slvt share: {unplaced} instances are not placed")
        figures["unplaced"] = unplaced

    # Utilization counts standard cells and macros over the core, fill and decap left out
    if core_area:
        utilization = 100.0 * (area["cells"] + area["taps"] + area["macros"]) / core_area
        figures["core_area_um2"] = round(core_area, 1)
        figures["utilization_pct"] = round(utilization, 2)
        print(f"{'core area':<22} {core_area:>9.0f} um2")
        print(f"{'utilization':<22} {utilization:>11.1f}%  {UTILIZATION_TARGET:.0f}%")
        missed = abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE
        items.append({"key": "utilization", "value": round(utilization, 1), "unit": "%", "target": UTILIZATION_TARGET,
                      "met": not missed,
                      "text": f"{utilization:.1f}% of the core against the planned {UTILIZATION_TARGET:.0f}%"})
    else:
        print("slvt share: a netlist has no core, so utilization is not measured")

    # Judge the share alone, the other figures are recorded
    result["figures"] = figures
    result["items"] = items
    result["status"] = "pass" if share <= SLVT_SHARE_MAX else "fail"
    result["message"] = f"SLVT {share:.1f}% of {kinds['cells']} cells"
    write_result(args.json, result)
    print(f"slvt share: {result['status'].upper()} ({result['message']}, at most {SLVT_SHARE_MAX:.0f}%)")
    return 0 if result["status"] == "pass" else 1


def write_result(path, result):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(json.dumps(result, indent=2) + "\n")


if __name__ == "__main__":
    sys.exit(main())
