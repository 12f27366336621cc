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
UTILIZATION_TOLERANCE = 1.0
# From release 1.1 the outline is the frozen one, the chip's slot for the slice, and utilization at
# placement may fall below the plan's 52% as cells are recovered. The outline is judged, and the
# utilization is held only under the target's upper bound and reported beside release 1.0.1's.
FROZEN_CORE_UM2 = 179.712 * 252.72
RELEASE_1_0_1_UTILIZATION = 52.5
# The planned count is that of the routed release 2.0 layout (run 31), with the reverse map's set
# copy; release 1.1 placed 60,873 (run 17, trial 8) and release 1.0.1 70,986. The
# first estimate of 48,000 left out the inverters behind QN-only flops and the cells that placement,
# the clock trees and hold repair add, and nothing is added or removed to meet it.
PLACED_TARGET = 59603
# Two routed runs of the same RTL, with different clock slew aims, differed by 1,400 instances
PLACED_TOLERANCE = 1500
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
# Spare cells for metal-only changes are named by the flow, and the planned count leaves them out
SPARE_PREFIX = "spare_"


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

    # Call the design routed when a signal net has wires
    # The power nets are left out, because they have wires from the floorplan on.
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not nets:
        raise Unreadable(f"{path}: no NETS")
    routed = re.search(r"\+\s*ROUTED\b", nets.group(1)) is not None
    return components, (right - left) * (top - bottom), routed


def read_netlist(path):
    text = Path(path).read_text()
    instances = []
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            instances.append((name, master, True))
    if not instances:
        raise Unreadable(f"{path}: no instance")
    return instances


def sort_instances(components, masters):
    """Count and area of logic, spare cells, physical-only cells and macros."""
    kinds, area = Counter(), Counter()
    unplaced = placed_count = slvt = 0
    for name, master, placed in components:
        entry = masters[master]
        if name.lstrip("\\").startswith(SPARE_PREFIX):
            kind = "spares"
        elif entry["class"].startswith("BLOCK"):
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
    return kinds, area, slvt, unplaced, placed_count


def utilization_of(area, core_area):
    """Standard cells, spare cells and macros over the core, fill and decap left out."""
    return 100.0 * (area["cells"] + area["spares"] + area["taps"] + area["macros"]) / core_area


def read_design(path, masters, sites):
    is_def = Path(path).suffix.lower() == ".def"
    if is_def:
        components, core_area, routed = read_def(path, sites)
    else:
        components, core_area, routed = read_netlist(path), None, False
    unknown = sorted({master for _, master, _ in components if master not in masters})
    if unknown:
        raise Unreadable(f"{path}: no LEF for {len(unknown)} masters, such as {', '.join(unknown[:5])}")
    return components, core_area, routed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="routed DEF, or another DEF or Verilog netlist")
    parser.add_argument("--placement", help="DEF of the placement stage, whose utilization is judged")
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
        components, core_area, routed = read_design(args.design, masters, sites)
        placement = None
        if args.placement:
            print(f"slvt share: reading the placement {args.placement}")
            placement = read_design(args.placement, masters, sites)
            if placement[1] is None:
                raise Unreadable(f"{args.placement}: a placement must be a DEF")
    except (OSError, Unreadable) as error:
        result["message"] = f"cannot read the design: {error}"
        print(f"slvt share: ERROR: {result['message']}")
        write_result(args.json, result)
        return 1

    # Sort the instances into logic, physical-only cells and macros
    kinds, area, slvt, unplaced, placed_count = sort_instances(components, masters)
    if not kinds["cells"]:
        result["message"] = "no standard cell found"
        print(f"slvt share: ERROR: {result['message']}")
        write_result(args.json, result)
        return 1

    # Work out the figures
    share = 100.0 * slvt / kinds["cells"]
    figures = {"cells": kinds["cells"], "slvt_cells": slvt, "slvt_share_pct": round(share, 2), "taps": kinds["taps"],
               "fill_and_decap": kinds["fill"], "macros": kinds["macros"], "spare_cells": kinds["spares"],
               "placed_instances": placed_count,
               "routed": routed, "cell_area_um2": round(area["cells"] + area["spares"] + area["taps"], 1),
               "macro_area_um2": round(area["macros"], 1)}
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
    print(f"{'spare cells':<22} {kinds['spares']:>12}  not in the cells or the placed count")
    if unplaced:
        print(f"slvt share: {unplaced} instances are not placed")
        figures["unplaced"] = unplaced

    # Hold the routed count to the planned one
    if PLACED_TARGET is None:
        print(f"{'placed instances':<22} {placed_count:>12}  no planned count yet")
        items.append({"key": "placed_instances", "value": placed_count, "met": False,
                      "text": f"{placed_count:,} placed cells and macros, and no planned count of the routed design "
                              f"is set to judge them by"})
    elif not routed:
        print(f"{'placed instances':<22} {placed_count:>12}  not judged, the design is not routed")
        items.append({"key": "placed_instances", "value": placed_count, "target": PLACED_TARGET, "met": False,
                      "text": f"{placed_count:,} placed cells and macros in a design that is not routed, while the "
                              f"planned {PLACED_TARGET:,} is the routed count"})
    else:
        print(f"{'placed instances':<22} {placed_count:>12}  {PLACED_TARGET} within {PLACED_TOLERANCE}")
        met = abs(placed_count - PLACED_TARGET) <= PLACED_TOLERANCE
        items.append({"key": "placed_instances", "value": placed_count, "target": PLACED_TARGET, "met": met,
                      "text": f"{placed_count:,} placed cells and macros against the planned {PLACED_TARGET:,} "
                              f"within {PLACED_TOLERANCE:,}"})

    # Judge utilization at placement, before the clock trees and repair
    if placement is None:
        print(f"{'utilization, placed':<22} {'none':>12}  no placement given")
        items.append({"key": "utilization", "met": False,
                      "text": f"no placement given, so utilization against {UTILIZATION_TARGET:.0f}% is not judged"})
    else:
        placed_components, placed_core, placed_routed = placement
        _, placed_area, _, _, _ = sort_instances(placed_components, masters)
        utilization = utilization_of(placed_area, placed_core)
        figures["placement"] = args.placement
        figures["core_area_um2"] = round(placed_core, 1)
        figures["utilization_pct"] = round(utilization, 2)
        print(f"{'core area':<22} {placed_core:>9.0f} um2")
        print(f"{'utilization, placed':<22} {utilization:>11.1f}%  at most "
              f"{UTILIZATION_TARGET + UTILIZATION_TOLERANCE:.0f}%, release 1.0.1 {RELEASE_1_0_1_UTILIZATION:.1f}%")
        frozen = abs(placed_core - FROZEN_CORE_UM2) < 0.1
        met = frozen and utilization <= UTILIZATION_TARGET + UTILIZATION_TOLERANCE and not placed_routed
        text = f"{utilization:.1f}% of the core at placement (release 1.0.1: {RELEASE_1_0_1_UTILIZATION:.1f}%), " \
               f"at most {UTILIZATION_TARGET + UTILIZATION_TOLERANCE:.0f}%, in the frozen core of " \
               f"{FROZEN_CORE_UM2:,.1f} um2" + ("" if frozen else f", but the core is {placed_core:,.1f} um2")
        if placed_routed:
            text = f"the placement given is routed, so it is not the stage that utilization is judged at ({text})"
        items.append({"key": "utilization", "value": round(utilization, 1), "unit": "%",
                      "target": UTILIZATION_TARGET, "met": met, "text": text})

    # Report the design's own utilization beside it, not judged
    if core_area:
        design_utilization = utilization_of(area, core_area)
        figures["design_utilization_pct"] = round(design_utilization, 2)
        stage = "routed" if routed else "design"
        print(f"{'utilization, ' + stage:<22} {design_utilization:>11.1f}%  reported only")
    else:
        print("slvt share: a netlist has no core, so its utilization is not measured")

    # Pass only when every judged item is met
    result["figures"] = figures
    result["items"] = items
    missed = [item["key"] for item in items if not item["met"]]
    result["status"] = "fail" if missed else "pass"
    result["message"] = f"SLVT {share:.1f}% of {kinds['cells']} cells" + (f", missed: {', '.join(missed)}" if missed else "")
    write_result(args.json, result)
    print(f"slvt share: {result['status'].upper()} ({result['message']})")
    return 0 if result["status"] == "pass" else 1


def write_result(path, result):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(json.dumps(result, indent=2) + "\n")


if __name__ == "__main__":
    sys.exit(main())
