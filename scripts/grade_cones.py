#!/usr/bin/env python3
"""Failing cones of the speed grade."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from size_breakdown import named_path  # noqa: E402

SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")
INDEX = re.compile(r"\[\d+\]")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
VT_SUFFIX = re.compile(r"_(SL|L|R)$")
BUFFERS = re.compile(r"^(BUF|INV|HB)")
TOP_TEN = 10


def fail(message):
    sys.exit(f"grade cones: ERROR: {message}")


class TimingPath:
    def __init__(self, fields, line_number):
        (self.kind, self.key, slack, self.start, self.end, self.launch_clock, self.capture_clock,
         capture, period, self.type, arrival, required) = fields
        self.launch = None
        try:
            self.slack = float(slack)
            self.capture = float(capture)
            self.arrival = float(arrival)
            self.required = float(required)
            self.period = None if period == "-" else float(period)
        except ValueError:
            fail(f"line {line_number}: a figure of the path does not parse")
        self.points = []


class Dump:
    """One timing session's dump: its figures and paths."""

    def __init__(self, path):
        path = Path(path)
        if not path.is_file():
            fail(f"no dump {path}")
        self.name = path.name
        self.summary = {}
        self.paths = []
        self.missing = []
        self.clocks = {}
        self.ports = {}
        self.unconnected = []
        self.no_path = {}
        self.stage = None
        closed = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if closed is not None:
                fail(f"{path.name} line {number}: text after the end line")
            if fields[0] == "design" and len(fields) == 4 and self.stage is None:
                self.stage = fields[1]
                self.sdc = fields[3]
            elif fields[0] == "summary" and len(fields) == 3:
                try:
                    self.summary[fields[1]] = float(fields[2])
                except ValueError:
                    fail(f"{path.name} line {number}: summary {fields[1]} does not parse")
            elif fields[0] == "path" and len(fields) == 13:
                self.paths.append(TimingPath(fields[1:], number))
            elif fields[0] == "point" and len(fields) == 5 and self.paths:
                try:
                    arrival = float(fields[4])
                except ValueError:
                    fail(f"{path.name} line {number}: arrival does not parse")
                self.paths[-1].points.append((fields[1], fields[2], fields[3], arrival))
            elif fields[0] == "clock" and len(fields) == 3:
                try:
                    self.clocks[fields[1]] = float(fields[2])
                except ValueError:
                    fail(f"{path.name} line {number}: clock arrival does not parse")
            elif fields[0] == "port" and len(fields) == 4:
                try:
                    self.ports[fields[1]] = (fields[2], float(fields[3]))
                except ValueError:
                    fail(f"{path.name} line {number}: port slack does not parse")
            elif fields[0] == "nopath" and len(fields) == 3:
                self.no_path[fields[1]] = fields[2]
            elif fields[0] == "unconnected" and len(fields) == 2:
                self.unconnected.append(fields[1])
            elif fields[0] == "missing" and len(fields) == 5:
                self.missing.append(fields[2])
            elif fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
                closed = int(fields[1])
            else:
                fail(f"{path.name} line {number}: cannot parse {line[:80]!r}")
        if self.stage is None:
            fail(f"{path.name}: no design line")
        if closed is None:
            fail(f"{path.name}: no end line, the dump is cut")
        if closed != len(self.paths):
            fail(f"{path.name}: the end line counts {closed} paths, the dump holds {len(self.paths)}")
        for key in ("setup_wns", "setup_tns", "setup_failing", "hold_wns"):
            if key not in self.summary:
                fail(f"{path.name}: no summary {key}")
        for item in self.paths:
            if not item.points:
                fail(f"{path.name}: path to {item.end} has no points")
            start = instance_of(item.start)
            if start is not None:
                if start not in self.clocks:
                    fail(f"{path.name}: no launch clock arrival for {start}")
                item.launch = self.clocks[start]
        if not self.ports:
            fail(f"{path.name}: no port slacks")
        port_paths = {item.key: item for item in self.paths if item.kind == "port"}
        for bus, (direction, slack, count, failing) in self.buses().items():
            if bus not in port_paths:
                fail(f"{path.name}: no path for the port bus {bus}")
            if abs(port_paths[bus].slack - slack) > 0.1:
                fail(f"{path.name}: the path of {bus} has {port_paths[bus].slack} ps, its worst port {slack} ps")
        print(f"grade cones: {path.name}: {len(self.paths)} paths, WNS {self.summary['setup_wns']:.2f} ps")

    def buses(self):
        """Direction, worst slack, ports and failing ports of each port bus."""
        buses = {}
        for name, (direction, slack) in self.ports.items():
            bus = TRAILING_INDEX.sub("", name)
            if bus in self.no_path:
                continue
            worst = buses.get(bus, (direction, slack, 0, 0))
            buses[bus] = (direction, min(worst[1], slack), worst[2] + 1, worst[3] + (slack < 0))
        return buses

    def port_paths(self):
        return {item.key: item for item in self.paths if item.kind == "port"}

    def failing(self):
        return [item for item in self.paths if item.kind == "failing" and item.slack < 0]

    def cones(self):
        return {item.key: item for item in self.paths if item.kind == "cone"}


# Register groups
def instance_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else None


def group_of(name):
    """Group of a start or end point, with the regular expression that finds its members."""
    instance = instance_of(name)
    if instance is None:
        base = TRAILING_INDEX.sub("", name)
        return ("port", base), "^" + re.escape(base) + r"(\[\d+\])*$"
    instance = SUFFIX.sub("", instance)
    unit, _, rest = instance.partition(".")
    if not unit.startswith("u_") or not rest:
        unit, rest = "top", instance
    base = INDEX.sub("[*]", TRAILING_INDEX.sub("", rest))
    prefix = "" if unit == "top" else re.escape(unit) + r"\."
    pattern = re.escape(base).replace(re.escape("[*]"), r"\[\d+\]")
    return (unit, base), "^" + prefix + pattern + r"(\[\d+\])*(\$_[A-Za-z0-9_]*)?$"


def group_name(group):
    unit, base = group
    return f"{base}" if unit == "port" else f"{unit}.{base}"


def is_port(group):
    return group[0] == "port"


# Path figures
def figures(item):
    """Depth, delay split, Vt mix and skew of one path."""
    points = item.points
    first = points[0]
    start_instance = instance_of(item.start)
    if first[1] == "port":
        start_time = first[3]
    else:
        start_time = 0.0 if item.type == "path_delay" else item.launch
    cell = 0.0
    wire = 0.0
    previous = None
    cells = []
    for name, ref, direction, arrival in points:
        instance = instance_of(name)
        if previous is None:
            # The first point is the launch register's output or the input port.
            if ref != "port":
                if not 0 < arrival - start_time < 400:
                    fail(f"path to {item.end}: {arrival - start_time:.1f} ps from the launch clock to {name}")
                cell += arrival - start_time
                cells.append((instance, ref))
        else:
            step = arrival - previous[3]
            same_cell = instance is not None and instance == instance_of(previous[0])
            if same_cell and previous[2] == "input" and direction == "output":
                cell += step
                if not cells or cells[-1][0] != instance:
                    cells.append((instance, ref))
            else:
                wire += step
        previous = (name, ref, direction, arrival)
    total = points[-1][3] - start_time
    if abs(total - cell - wire) > 0.05:
        fail(f"path to {item.end}: cell and wire delays do not add up")
    logic = [entry for entry in cells if entry[0] != start_instance]
    mix = {"SL": 0, "L": 0, "R": 0}
    for _, ref in cells:
        match = VT_SUFFIX.search(ref)
        if match:
            mix[match.group(1)] += 1
    skew = None if item.type == "path_delay" or first[1] == "port" or item.type == "output_delay" \
        else item.capture - item.launch
    return {
        "depth": len(logic),
        "buffers": sum(1 for _, ref in logic if BUFFERS.match(ref)),
        "delay": total,
        "cell": cell,
        "wire": wire,
        "cell_share": cell / total if total > 0 else 0.0,
        "wire_share": wire / total if total > 0 else 0.0,
        "vt": f"{mix['SL']}/{mix['L']}/{mix['R']}",
        "skew": skew,
    }


class Cone:
    def __init__(self, start, end, pattern_start, pattern_end):
        self.start = start
        self.end = end
        self.patterns = (pattern_start, pattern_end)
        self.paths = []

    @property
    def key(self):
        return f"{group_name(self.start)} -> {group_name(self.end)}"

    @property
    def worst(self):
        return min(self.paths, key=lambda item: item.slack)

    @property
    def ports(self):
        return is_port(self.start) or is_port(self.end)


def group_cones(paths):
    cones = {}
    for item in paths:
        start, start_pattern = group_of(item.start)
        end, end_pattern = group_of(item.end)
        cone = cones.setdefault((start, end), Cone(start, end, start_pattern, end_pattern))
        cone.paths.append(item)
    for cone in cones.values():
        for item in cone.paths:
            for name, pattern in ((item.start, cone.patterns[0]), (item.end, cone.patterns[1])):
                member = instance_of(name) or name
                if not re.match(pattern, member):
                    fail(f"{member} does not match its own group's expression {pattern}")
    return sorted(cones.values(), key=lambda cone: cone.worst.slack)


# Limit of a cone
# A cone that fails with ideal clocks and no wires is held by its logic. For the others, the slack
# lost from synthesis to the routed design is split into the skew and the growth of the data path,
# and the larger part names the limit.
def limit(skew, synth_slack, growth):
    if synth_slack is None:
        return "not timed in synthesis"
    if synth_slack < 0:
        return "RTL depth"
    skew_loss = 0.0 if skew is None else -skew
    return "skew" if skew_loss >= growth else "wires and placement"


def fmt(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def rst_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule,
             " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


CONE_HEADER = ["Cone", "Failing", "Slack (ps)", "Depth", "Buf/inv", "Data path (ps)", "Cell %", "Wire %", "SL/L/R",
               "Skew (ps)", "Synth slack (ps)", "Synth depth", "Synth data path (ps)", "Limit"]


def cone_row(cone, synth_cones):
    worst = cone.worst
    routed = figures(worst)
    synth = synth_cones.get(cone.key)
    synth_figures = figures(synth) if synth is not None else None
    synth_slack = synth.slack if synth is not None else None
    growth = routed["delay"] - synth_figures["delay"] if synth is not None else None
    return {
        "cone": cone.key,
        "start_unit": cone.start[0],
        "start_group": cone.start[1],
        "end_unit": cone.end[0],
        "end_group": cone.end[1],
        "failing": len(cone.paths),
        "slack_ps": round(worst.slack, 2),
        "depth": routed["depth"],
        "buffers": routed["buffers"],
        "delay_ps": round(routed["delay"], 2),
        "cell_ps": round(routed["cell"], 2),
        "wire_ps": round(routed["wire"], 2),
        "cell_share": round(routed["cell_share"], 3),
        "wire_share": round(routed["wire_share"], 3),
        "vt_sl_l_r": routed["vt"],
        "skew_ps": None if routed["skew"] is None else round(routed["skew"], 2),
        "synth_slack_ps": None if synth_slack is None else round(synth_slack, 2),
        "synth_depth": None if synth is None else synth_figures["depth"],
        "synth_delay_ps": None if synth is None else round(synth_figures["delay"], 2),
        "limit": limit(routed["skew"], synth_slack, growth) if synth_cones else "-",
        "worst_start": worst.start,
        "worst_end": worst.end,
        "synth_worst_start": None if synth is None else synth.start,
        "synth_worst_end": None if synth is None else synth.end,
    }


def row_cells(row):
    return [row["cone"], row["failing"], fmt(row["slack_ps"]), row["depth"], row["buffers"], fmt(row["delay_ps"]),
            f"{100 * row['cell_share']:.0f}", f"{100 * row['wire_share']:.0f}", row["vt_sl_l_r"],
            fmt(row["skew_ps"]), fmt(row["synth_slack_ps"]), "-" if row["synth_depth"] is None else row["synth_depth"],
            fmt(row["synth_delay_ps"]), row["limit"]]


PORT_HEADER = ["Port bus", "Direction", "Ports", "Failing", "Slack (ps)", "Other end", "Type", "Data path (ps)",
               "Depth", "Cell %", "Wire %", "SL/L/R", "Synth slack (ps)"]


def port_table(routed, synth):
    synth_buses = synth.buses() if synth else {}
    paths = routed.port_paths()
    rows = []
    for bus, (direction, slack, count, failing) in sorted(routed.buses().items(), key=lambda entry: entry[1][1]):
        item = paths[bus]
        other = item.end if direction == "input" else item.start
        path_figures = figures(item)
        rows.append({
            "bus": bus,
            "direction": direction,
            "ports": count,
            "failing": failing,
            "slack_ps": round(slack, 2),
            "other_end": group_name(group_of(other)[0]),
            "type": item.type,
            "delay_ps": round(path_figures["delay"], 2),
            "depth": path_figures["depth"],
            "cell_share": round(path_figures["cell_share"], 3),
            "wire_share": round(path_figures["wire_share"], 3),
            "vt_sl_l_r": path_figures["vt"],
            "synth_slack_ps": round(synth_buses[bus][1], 2) if bus in synth_buses else None,
        })
    return rows


def bus_cells(row):
    return [row["bus"], row["direction"], row["ports"], row["failing"], fmt(row["slack_ps"]), row["other_end"],
            row["type"], fmt(row["delay_ps"]), row["depth"], f"{100 * row['cell_share']:.0f}",
            f"{100 * row['wire_share']:.0f}", row["vt_sl_l_r"], fmt(row["synth_slack_ps"])]


def requests(args):
    routed = Dump(args.routed)
    cones = group_cones(routed.failing())
    with open(args.out, "w") as out:
        for cone in cones:
            out.write(f"{cone.key}\t{cone.patterns[0]}\t{cone.patterns[1]}\n")
    print(f"grade cones: {len(cones)} cones of {len(routed.failing())} failing endpoints written to {args.out}")


def report(args):
    routed = Dump(args.routed)
    check = Dump(args.check)
    synth = Dump(args.synth) if args.synth else None
    report_path = Path(args.signoff_report)
    if not report_path.is_file():
        fail(f"no sign-off report {report_path}")
    try:
        figures_json = json.loads(report_path.read_text())["figures"]
        signoff_ns = figures_json["setup_slack_func_SS_ns"]
    except (KeyError, ValueError):
        fail(f"{report_path.name} holds no setup_slack_func_SS_ns")
    difference = check.summary["setup_wns"] - 1000 * signoff_ns
    if abs(difference) > args.tolerance_ps:
        fail(f"the check at the release's period gives {check.summary['setup_wns']:.2f} ps against sign-off's "
             f"{1000 * signoff_ns:.2f} ps")
    print(f"grade cones: check at the release's period {check.summary['setup_wns']:.2f} ps, "
          f"sign-off {1000 * signoff_ns:.2f} ps")

    failing = routed.failing()
    if len(failing) != int(routed.summary["setup_failing"]):
        fail(f"{len(failing)} failing paths dumped against {int(routed.summary['setup_failing'])} failing endpoints")
    cones = group_cones(failing)
    synth_cones = synth.cones() if synth else {}
    if synth:
        unmatched = [cone.key for cone in cones if cone.key not in synth_cones]
        print(f"grade cones: {len(cones) - len(unmatched)} of {len(cones)} cones timed in synthesis; "
              f"{len(unmatched)} have no path there")
    rows = [cone_row(cone, synth_cones) for cone in cones]
    print(f"grade cones: {len(failing)} failing endpoints in {len(cones)} cones, "
          f"{sum(1 for cone in cones if cone.ports)} of them with a port")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "cones.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()) if rows else ["cone"])
        writer.writeheader()
        for row in rows:
            writer.writerow({key: "" if value is None else value for key, value in row.items()})

    sections = []
    summary = [["Routed, grade SDC", args.period_ps, fmt(routed.summary["setup_wns"], 2),
                fmt(routed.summary["setup_tns"], 1), int(routed.summary["setup_failing"]),
                fmt(routed.summary["hold_wns"], 2)],
               ["Routed, release SDC", 1000, fmt(check.summary["setup_wns"], 2), fmt(check.summary["setup_tns"], 1),
                int(check.summary["setup_failing"]), fmt(check.summary["hold_wns"], 2)]]
    if synth:
        summary.append(["Synthesis alone, grade SDC", args.period_ps, fmt(synth.summary["setup_wns"], 2),
                        fmt(synth.summary["setup_tns"], 1), int(synth.summary["setup_failing"]), "-"])
    sections.append(rst_table("Slow corner, functional mode",
                              ["Design", "Core period (ps)", "WNS (ps)", "TNS (ps)", "Failing", "Hold WNS (ps)"],
                              summary))
    sections.append(f"Sign-off's setup slack at 1000 ps is {1000 * signoff_ns:.2f} ps, and this timing gives "
                    f"{check.summary['setup_wns']:.2f} ps ({difference:+.2f} ps).\n")
    hold_slow = figures_json.get("hold_slack_func_SS_ns")
    hold_fast = figures_json.get("hold_slack_func_FF_ns")
    sections.append(f"Hold does not depend on the core period. The routed design reads a hold WNS of "
                    f"{routed.summary['hold_wns']:.2f} ps at the slow corner, against sign-off's "
                    f"{fmt(None if hold_slow is None else 1000 * hold_slow, 2)} ps there; sign-off's hold figure is "
                    f"that of the fast corner, {fmt(None if hold_fast is None else 1000 * hold_fast, 2)} ps.\n")
    if synth:
        sections.append(f"The synthesis alone is timed with ideal clocks and pin loads only. It reads "
                        f"{synth.summary.get('setup_wns_unrepaired', float('nan')):.2f} ps as written, because "
                        f"synthesis leaves the buffering of its many-pin nets to layout, and "
                        f"{synth.summary['setup_wns']:.2f} ps once the drivers that break the libraries' slew and "
                        f"capacitance limits are repaired. The tables use the repaired figures.\n")
    sections.append(
        "A cone holds the failing endpoints whose worst paths start in one register group and end in another. "
        "A group is one register, macro or clock gate of a unit, with its bit and generate indices dropped. "
        "Slack, depth and the delay split are those of the cone's worst path. Depth counts the logic cells "
        "between the launch register and the capture pin. The data path runs from the launch clock pin to the "
        "capture pin. Its cell part sums the arcs through cells, clock to output of the launch register "
        "included, and its wire part sums the arcs from each driver to its loads on the extracted parasitics, so "
        "that the load of a wire on its driver counts as cell delay. SL/L/R counts the path's cells by threshold "
        "flavour, launch register included. Skew is the capture clock arrival less the launch clock arrival, "
        "with the path's derates and without the reconvergence credit. The synthesis columns give the worst path "
        "between the same two groups in the grade's synthesis.\n")
    register_rows = [row for row, cone in zip(rows, cones) if not cone.ports]
    port_rows = [row for row, cone in zip(rows, cones) if cone.ports]
    sections.append(rst_table("Worst register cones, routed", CONE_HEADER,
                              [row_cells(row) for row in register_rows[:TOP_TEN]]))
    left_out = ", ".join(routed.unconnected) or "none"
    held = ", ".join(sorted(routed.no_path)) or "none"
    sections.append(f"Ports that reach no cell are left out ({left_out}), and so are ports with a slack but no "
                    f"timed path ({held}).\n")
    if port_rows:
        sections.append(rst_table("Failing port cones, routed", CONE_HEADER, [row_cells(row) for row in port_rows]))
    else:
        sections.append("No port path fails at the grade's period.\n")
    bus_rows = port_table(routed, synth)
    sections.append(rst_table("Port buses, routed", PORT_HEADER, [bus_cells(row) for row in bus_rows]))
    if synth:
        synth_rows = [cone_row(cone, {}) for cone in group_cones(synth.failing()) if not cone.ports]
        header = CONE_HEADER[:10]
        sections.append(rst_table("Worst register cones, synthesis alone", header,
                                  [row_cells(row)[:10] for row in synth_rows[:TOP_TEN]]))
    with open(out / "ports.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(bus_rows[0].keys()))
        writer.writeheader()
        for row in bus_rows:
            writer.writerow({key: "" if value is None else value for key, value in row.items()})
    (out / "cones.rst").write_text("\n".join(sections))
    print(f"grade cones: wrote {out / 'cones.rst'} and {out / 'cones.csv'}")


def stages(args):
    dumps = [(name, Dump(path)) for name, path in args.dump]
    keys = [line.split("\t")[0] for line in Path(args.cones).read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    if not keys:
        fail(f"no cone in {args.cones}")

    # One row a cone: its worst path's slack and skew at each stage
    rows = []
    for key in keys:
        row = {"cone": key}
        for name, dump in dumps:
            found = dump.cones().get(key)
            if found is None and key not in dump.missing:
                fail(f"{dump.name}: cone {key} is neither timed nor listed as missing")
            details = figures(found) if found else None
            row[f"{name}_slack_ps"] = None if found is None else found.slack
            row[f"{name}_skew_ps"] = None if details is None else details["skew"]
            row[f"{name}_depth"] = None if details is None else details["depth"]
        rows.append(row)
    print(f"grade cones: {len(rows)} cones over {len(dumps)} stages")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stages.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: "" if value is None else value for key, value in row.items()})
    summary = [[name, dump.sdc, fmt(dump.summary["setup_wns"], 2), fmt(dump.summary["setup_tns"], 1),
                int(dump.summary["setup_failing"]),
                fmt(dump.summary["hold_wns"], 2) if name != "synth" else "-"] for name, dump in dumps]
    sections = [rst_table("Slow corner, functional mode, by stage",
                          ["Stage", "Constraints", "WNS (ps)", "TNS (ps)", "Failing", "Hold WNS (ps)"], summary)]
    header = ["Cone"] + [f"{name} slack (ps)" for name, _ in dumps] + [f"{name} skew (ps)" for name, _ in dumps]
    cells = [[f"``{row['cone']}``"] + [fmt(row[f"{name}_slack_ps"]) for name, _ in dumps]
             + [fmt(row[f"{name}_skew_ps"]) for name, _ in dumps] for row in rows]
    sections.append(rst_table("Cones, worst path at each stage", header, cells))
    sections.append("A cone that a stage does not time is shown as -, where its start or end registers are "
                    "gone from the design. Skew is the capture clock arrival less the launch clock arrival on "
                    "the cone's worst path, zero with ideal clocks.\n")
    (out / "stages.rst").write_text("\n".join(sections))
    print(f"grade cones: wrote {out / 'stages.rst'} and {out / 'stages.csv'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    request = commands.add_parser("requests", help="write the cones for the synthesis session")
    request.add_argument("--routed", required=True, help="path dump of the routed design")
    request.add_argument("--out", required=True)
    tables = commands.add_parser("report", help="write the tables")
    tables.add_argument("--routed", required=True, help="path dump of the routed design at the grade's period")
    tables.add_argument("--check", required=True, help="path dump of the routed design at the release's period")
    tables.add_argument("--synth", help="path dump of the grade's synthesis")
    tables.add_argument("--signoff-report", required=True)
    tables.add_argument("--period-ps", type=int, required=True)
    tables.add_argument("--tolerance-ps", type=float, default=3.0)
    tables.add_argument("--out", required=True)
    by_stage = commands.add_parser("stages", help="write each cone's slack at each stage")
    by_stage.add_argument("--dump", nargs="+", required=True, type=named_path,
                          help="NAME=PATH of each stage's dump, in order")
    by_stage.add_argument("--cones", required=True, help="the cone requests that the dumps timed")
    by_stage.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "requests":
        requests(args)
    elif args.command == "stages":
        stages(args)
    else:
        report(args)


if __name__ == "__main__":
    main()
