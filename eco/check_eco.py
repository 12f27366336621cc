#!/usr/bin/env python3
"""Targets of the functional ECO"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


# DEF statements of one section, as lists of words
def def_section(path, section):
    statements = []
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                break
            words = line.split()
            if not words:
                continue
            current.extend(words)
            if words[-1] == ";":
                statements.append(current)
                current = []
    if not inside:
        sys.exit(f"eco-check: no {section} section in {path}")
    return statements


def components(path):
    places = {}
    for words in def_section(path, "COMPONENTS"):
        name, master = words[1], words[2]
        text = " ".join(words[3:])
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        places[name] = (master, match.groups() if match else None)
    return places


def routed_nets(path):
    nets = {}
    for words in def_section(path, "NETS"):
        name = words[1]
        text = " ".join(words)
        start = text.find("+ ROUTED")
        routing = text[start:] if start >= 0 else ""
        nets[name] = routing
    return nets


def box_of(routing):
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", routing)]
    if not points:
        return None
    xs, ys = zip(*points)
    return min(xs), min(ys), max(xs), max(ys)


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def figure(report, name):
    # A report's own figures are plain numbers, a check's carry their value in a table
    try:
        value = report["figures"][name]
    except (KeyError, TypeError):
        return None
    return value.get("value") if isinstance(value, dict) else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True, help="routed DEF of the release the ECO starts from")
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--touched", required=True, help="nets whose pins the ECO changed")
    parser.add_argument("--signoff-report", required=True, help="report.json of the ECO's sign-off run")
    parser.add_argument("--swapped-report", required=True, help="report.json of its run at the other bump phase")
    parser.add_argument("--scan", required=True, help="scan shift result of the ECO netlist")
    parser.add_argument("--release-scan", required=True, help="scan shift result of the release's netlist")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--setup-target-ps", type=float, default=50.0)
    parser.add_argument("--neighbour-um", type=float, default=10.0, help="reach of the router's moves around a patch net")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--pending")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    items = []
    figures = {}

    def target(key, met, text):
        items.append({"key": key, "met": bool(met), "text": text})
        print(f"eco-check: {key}: {'met' if met else 'MISSED'}, {text}")

    # Cells: none added, removed, moved, turned or resized, fill included
    print("eco-check: reading the components of both layouts")
    before, after = components(args.start_def), components(args.eco_def)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    figures.update(cells_added=len(added), cells_removed=len(removed), cells_changed=len(changed),
                   instances=len(after))
    target("eco_cells", not (added or removed or changed),
           f"{len(added)} added, {len(removed)} removed, {len(changed)} moved or resized of {len(before)} instances"
           + (f"; first {(added + removed + changed)[0]}" if added or removed or changed else ""))

    # Spares taken into use
    plan = json.loads(Path(args.plan).read_text())
    spare_cells = [name for name in after if name.startswith(args.spare_prefix)]
    used = [cell for patch in plan["patches"] for cell in patch["cells"]]
    figures.update(spare_cells=len(spare_cells), spares_used=len(used), spares_left=len(spare_cells) - len(used))
    print(f"eco-check: spares used {' '.join(used)}, {len(spare_cells) - len(used)} of {len(spare_cells)} left")

    # Nets rerouted: the patch's and the neighbours that the router moved near them
    print("eco-check: reading the nets of both layouts")
    old_nets, new_nets = routed_nets(args.start_def), routed_nets(args.eco_def)
    touched = set(Path(args.touched).read_text().split())
    rerouted = sorted(name for name in set(old_nets) | set(new_nets) if old_nets.get(name) != new_nets.get(name))
    margin = int(args.neighbour_um * 2000)
    patch_boxes = [box for name in touched for box in (box_of(new_nets.get(name, "")), box_of(old_nets.get(name, ""))) if box]
    area = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in patch_boxes]
    neighbours, far = [], []
    for name in rerouted:
        if name in touched:
            continue
        boxes = [box for box in (box_of(new_nets.get(name, "")), box_of(old_nets.get(name, ""))) if box]
        (neighbours if any(overlaps(box, region) for box in boxes for region in area) else far).append(name)
    unrouted = sorted(name for name in touched if not new_nets.get(name))
    figures.update(nets_rerouted=len(rerouted), patch_nets=len(touched), neighbour_nets=len(neighbours))
    report = Path(args.json).with_name("eco_rerouted_nets.txt")
    report.write_text("".join(f"{name} {'patch' if name in touched else 'neighbour' if name in neighbours else 'far'}\n"
                              for name in rerouted))
    target("eco_nets_rerouted", not far and not unrouted,
           f"{len(rerouted)} nets rerouted: {len(touched)} of the patch ({' '.join(sorted(touched))}), "
           f"{len(neighbours)} neighbours within {args.neighbour_um:g} um ({' '.join(neighbours) or 'none'}), "
           f"{len(far)} farther" + (f", unrouted {' '.join(unrouted)}" if unrouted else ""))

    # Timing from the ECO's sign-off run
    signoff = json.loads(Path(args.signoff_report).read_text()) if Path(args.signoff_report).exists() else None
    if signoff is None:
        target("eco_setup_slack", False, f"no sign-off report {args.signoff_report}")
        target("eco_hold_slack", False, f"no sign-off report {args.signoff_report}")
    else:
        setup = figure(signoff, "setup_slack_func_SS_ns")
        holds = {mode: figure(signoff, f"hold_slack_{mode}_FF_ns") for mode in ("func", "shift")}
        if setup is None:
            target("eco_setup_slack", False, "the sign-off report has no setup slack at SS in func")
        else:
            figures["setup_slack_func_SS_ps"] = round(setup * 1000, 1)
            target("eco_setup_slack", setup * 1000 >= args.setup_target_ps,
                   f"{setup * 1000:+.1f} ps at SS in func against at least {args.setup_target_ps:+.0f} ps")
        if None in holds.values():
            target("eco_hold_slack", False, "the sign-off report lacks hold slack at FF in a mode")
        else:
            figures.update({f"hold_slack_{mode}_FF_ps": round(value * 1000, 1) for mode, value in holds.items()})
            target("eco_hold_slack", min(holds.values()) >= 0,
                   ", ".join(f"{value * 1000:+.1f} ps in {mode}" for mode, value in holds.items()) + " at FF")

    # Static drop at both bump phases, against the specification's limit
    limits = tomllib.loads(Path(args.limits).read_text())
    limit = limits.get("limits", {}).get("ir_drop_pct")
    phases = []
    for phase, path in (("even", args.signoff_report), ("swapped", args.swapped_report)):
        run = json.loads(Path(path).read_text()) if Path(path).exists() else None
        check = (run or {}).get("checks", {}).get("ir", {})
        drop = figure(check, "ir_drop_pct")
        phases.append((phase, check.get("status"), drop))
        if drop is not None:
            figures[f"ir_drop_{phase}_pct"] = round(drop, 3)
    missing = [phase for phase, status, drop in phases if status is None or drop is None]
    if missing:
        target("eco_ir_drop", False, f"no IR result at the {' and '.join(missing)} phase")
    else:
        met = all(status == "pass" for _, status, _ in phases) and (limit is None or all(drop <= limit for _, _, drop in phases))
        target("eco_ir_drop", met, ", ".join(f"{drop:.2f}% at the {phase} phase ({status})" for phase, status, drop in phases)
               + (f" against {limit}%" if limit is not None else " against the command's limit"))

    # Scan: every chain shifts, as in the release
    try:
        scan = json.loads(Path(args.scan).read_text())
        release = json.loads(Path(args.release_scan).read_text())
        fields = ("chain", "length", "inverted", "first", "last")
        chains = [tuple(chain[field] for field in fields) for chain in scan["chains"]]
        released = [tuple(chain[field] for field in fields) for chain in release["chains"]]
        same = chains == released
        target("eco_scan_chains", scan["status"] == "pass" and same,
               f"{scan['message']}; chains {'as in' if same else 'differ from'} the release's")
    except (OSError, ValueError, KeyError, TypeError) as error:
        target("eco_scan_chains", False, f"no scan result to compare: {error}")

    status = "pass" if all(item["met"] for item in items) else "fail"
    result = {"check": "eco", "status": status, "message": f"{sum(item['met'] for item in items)} of {len(items)} targets met",
              "figures": figures, "items": items, "spares_used": used, "rerouted_nets": rerouted}
    Path(args.json).write_text(json.dumps(result, indent=2) + "\n")
    print(f"eco-check: {result['message']}")

    # Compare the missed targets with the pending list
    matched = True
    if args.pending:
        listed = set()
        if Path(args.pending).exists():
            for line in Path(args.pending).read_text().splitlines():
                words = line.split()
                if words and words[0].startswith("eco_"):
                    listed.add(words[0])
        wanted = {item["key"] for item in items if not item["met"]}
        for key in sorted(wanted - listed):
            print(f"eco-check: {args.pending} lacks {key}")
        for key in sorted(listed - wanted):
            print(f"eco-check: {args.pending} lists {key}, which is met")
        matched = wanted == listed
    # Without a pending list only a pass passes; with one, every miss must stand in it
    return 0 if matched and (status == "pass" or args.pending) else 1


if __name__ == "__main__":
    sys.exit(main())
