#!/usr/bin/env python3
"""Static IR drop hot spots of a sign-off run"""

import argparse
import csv
import os
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_places import Unreadable, macro_role, read_def, read_lef_sizes, unescape  # noqa: E402

VOLTAGE_COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
LOG_FIELDS = {"supply": "Supply voltage", "worst": "Worstcase voltage", "power": "Total power"}


def say(message):
    print(f"ir: {message}", flush=True)


class Rail:
    def __init__(self, net, supply, power, nodes):
        self.net, self.supply, self.power, self.nodes = net, supply, power, nodes

    def drop(self, voltage):
        return abs(self.supply - voltage)


def read_log(path):
    """Supply, worst voltage and power from the rail's analysis log"""
    values = {}
    text = Path(path).read_text()
    for key, label in LOG_FIELDS.items():
        match = re.search(rf"^{label}\s*:\s*(\S+)\s*[VW]\s*$", text, re.M)
        if not match:
            raise Unreadable(f"{path}: no '{label}' line")
        try:
            values[key] = float(match.group(1))
        except ValueError:
            raise Unreadable(f"{path}: unparsed '{label}' line: {match.group(0)}")
    return values


def read_voltages(path):
    """Every terminal of the rail as (instance, layer, x, y, volts)"""
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise Unreadable(f"{path}: empty")
        missing = [column for column in VOLTAGE_COLUMNS if column not in header]
        if missing:
            raise Unreadable(f"{path}: no column {', '.join(missing)} in {header}")
        index = [header.index(column) for column in VOLTAGE_COLUMNS]
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise Unreadable(f"{path}:{number}: {len(row)} fields where the header has {len(header)}")
            instance, _, layer, x, y, volts = (row[position] for position in index)
            try:
                nodes.append((unescape(instance), layer, float(x), float(y), float(volts)))
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {','.join(row)}")
    if not nodes:
        raise Unreadable(f"{path}: no terminals")
    return nodes


def run_folder(path):
    """The sign-off run of a folder, given as the run or as its ir folder"""
    path = Path(path)
    if (path / "ir").is_dir():
        return path
    if path.name == "ir" and path.is_dir():
        return path.parent
    raise Unreadable(f"{path}: no ir folder of a sign-off run")


def read_rail(run, net):
    folder = run_folder(run) / "ir"
    for name in (f"{net}.voltage.csv", f"{net}.log"):
        if not (folder / name).is_file():
            raise Unreadable(f"{folder / name} is missing")
    say(f"reading {net}.voltage.csv")
    log = read_log(folder / f"{net}.log")
    nodes = read_voltages(folder / f"{net}.voltage.csv")
    rail = Rail(net, log["supply"], log["power"], nodes)

    # Check the file against the log's own worst voltage, to 1 mV
    worst_volts = max(nodes, key=lambda node: rail.drop(node[4]))[4]
    if abs(worst_volts - log["worst"]) > 1e-3:
        raise Unreadable(f"{net}: worst terminal at {worst_volts:.4f} V, the log gives {log['worst']:.4f} V")
    say(f"{net}: {len(nodes)} terminals, supply {rail.supply:.3f} V, worst {worst_volts:.4f} V")
    return rail


def hot_spots(rail, count, spacing):
    """The worst terminals, each at least spacing um from every one taken before"""
    taken = []
    for node in sorted(rail.nodes, key=lambda node: -rail.drop(node[4])):
        x, y = node[2], node[3]
        if all((x - other[2]) ** 2 + (y - other[3]) ** 2 >= spacing * spacing for other in taken):
            taken.append(node)
            if len(taken) == count:
                break
    return taken


def place_of(layout, instances, node):
    """The macro or logic cell at a terminal as (instance, cell, note); a filler's names its nearest logic cell"""
    name, _, x, y, _ = node
    instance = instances.get(name)
    if instance is None:
        raise Unreadable(f"{name} of the voltage file is not in the DEF")
    if instance.is_macro:
        return name, f"{macro_role(name)} ({instance.master})", ""
    if not instance.is_physical:
        return name, instance.master, ""
    found, distance = layout.at(x, y)
    if found is None:
        return name, instance.master, "no logic cell within 3 um"
    return found.name, found.master, f"read at {name} ({instance.master}), {distance:.1f} um away"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run with the power and ir checks, or its ir folder")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--def", dest="def_file", help="routed DEF; default: the run's own copy")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF; default: $CELL_LEFS and $MACRO_LEFS")
    parser.add_argument("--limits", help="limits file with ir_drop_pct; default: the one signoff/*.limits.toml")
    parser.add_argument("--supply", type=float, help="nominal supply in V; default: the highest rail's")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--spacing", type=float, default=10.0, help="least distance between hot spots in um")
    parser.add_argument("--rst", help="reStructuredText tables")
    parser.add_argument("--csv", help="hot spots as CSV")
    parser.add_argument("--out", help="reStructuredText tables, with the CSV beside them")
    parser.add_argument("--title", help="first line of the tables; default: names the run's folder")
    arguments = parser.parse_args()
    if arguments.out:
        arguments.rst = arguments.rst or arguments.out
        arguments.csv = arguments.csv or str(Path(arguments.out).with_suffix(".csv"))
    if not arguments.rst or not arguments.csv:
        parser.error("give --out, or --rst and --csv")

    try:
        run(arguments)
    except (Unreadable, OSError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)


def run(arguments):
    if not arguments.limits:
        found = sorted(Path("signoff").glob("*.limits.toml"))
        if len(found) != 1:
            raise Unreadable(f"{len(found)} files signoff/*.limits.toml; give --limits")
        arguments.limits = found[0]
    try:
        limits = tomllib.loads(Path(arguments.limits).read_text())
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{arguments.limits}: {error}")
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)):
        raise Unreadable(f"{arguments.limits}: no [limits] ir_drop_pct")

    rails = [read_rail(arguments.run, net) for net in arguments.nets]
    supply = arguments.supply or max(rail.supply for rail in rails)
    if supply <= 0.0:
        raise Unreadable("no rail has a positive supply; give --supply")

    # Look the hot spots up in the layout of the run
    def_file = arguments.def_file or run_folder(arguments.run) / "layout" / "final.def"
    say(f"reading {def_file}")
    lefs = arguments.lef or (os.environ.get("CELL_LEFS", "") + " " + os.environ.get("MACRO_LEFS", "")).split()
    if not lefs:
        raise Unreadable("no LEF: give --lef, or set CELL_LEFS and MACRO_LEFS")
    masters, sites = read_lef_sizes(lefs)
    layout = read_def(def_file, masters, sites, progress=say)
    instances = {instance.name: instance for instance in layout.instances}

    name = run_folder(arguments.run).resolve().name
    summary, rows = [], []
    for rail in rails:
        spots = hot_spots(rail, arguments.count, arguments.spacing)
        worst = rail.drop(spots[0][4])
        percent = 100.0 * worst / supply
        verdict = "within" if percent <= limit else f"{percent / limit:.1f} times over"
        summary.append([rail.net, f"{1000 * worst:.1f}", f"{percent:.2f}", f"{limit:g}", f"{1000 * rail.power:.1f}",
                        f"{1.25 * percent:.2f}", verdict])
        say(f"{rail.net}: worst drop {1000 * worst:.1f} mV, {percent:.2f}% of {supply:.2f} V (limit {limit:g}%), {verdict}")
        for rank, node in enumerate(spots, 1):
            instance, cell, note = place_of(layout, instances, node)
            drop = rail.drop(node[4])
            rows.append([rail.net, rank, f"{node[2]:.2f}", f"{node[3]:.2f}", node[1], instance, cell,
                         f"{1000 * drop:.1f}", f"{100 * drop / supply:.2f}", note])
            say(f"{rail.net} #{rank}: ({node[2]:.1f}, {node[3]:.1f}) {1000 * drop:.1f} mV at {instance}, {cell}"
                + (f", {note}" if note else ""))
        if len(spots) < arguments.count:
            say(f"{rail.net}: only {len(spots)} places {arguments.spacing:g} um apart")

    # Write the tables
    header = ["Rail", "Rank", "x (um)", "y (um)", "Layer", "Instance", "Cell", "Drop (mV)",
              f"Drop (% of {supply:.2f} V)", "Note"]
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    say(f"wrote {arguments.csv}")

    lines = [arguments.title or f"Static IR drop of run ``{name}`` at the workload's power.", ""]
    lines += list_table(f"Worst drop of each rail (limit {limit:g}% of {supply:.2f} V)",
                        ["Rail", "Worst drop (mV)", f"Drop (% of {supply:.2f} V)", "Limit (%)", "Power (mW)",
                         "At 1.25 times the power (%, limit 3)", "Result"],
                        summary, literal=())
    for rail in rails:
        lines += list_table(f"Hot spots of {rail.net}, at least {arguments.spacing:g} um apart",
                            header[1:], [row[1:] for row in rows if row[0] == rail.net], literal=(4,))
    Path(arguments.rst).write_text("\n".join(lines))
    say(f"wrote {arguments.rst}")


def list_table(title, header, rows, literal):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + [[f"``{cell}``" if column in literal else str(cell) for column, cell in enumerate(row)]
                           for row in rows]:
        cells = [str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return lines + [""]


if __name__ == "__main__":
    main()
