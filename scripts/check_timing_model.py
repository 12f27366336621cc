#!/usr/bin/env python3
"""Timing model of a corner against the routed design's port paths"""

import argparse
import bisect
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Unreadable(Exception):
    pass


# Liberty

def parse_liberty(text):
    """The Liberty file as nested groups: (name, arguments, attributes, children)."""
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def arguments():
        nonlocal position
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group()
                    position += 1
                    children.append((name, values, inner_attributes, inner_children))
                else:
                    attributes.setdefault(name, values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise Unreadable(f"unexpected '{tokens[position]}' after '{name}'")
        return attributes, children

    try:
        attributes, children = group()
    except IndexError:
        raise Unreadable("the file ends inside a group")
    if len(children) != 1 or children[0][0] != "library":
        raise Unreadable("no single library group")
    return children[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear interpolation along one axis, extrapolated at the ends."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def lookup(table, templates, point):
    """A table's value at named variables, such as {'input_net_transition': 0}."""
    name, arguments, attributes, children = table
    template = templates.get(arguments[0], {}) if arguments else {}
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        index = attributes.get(f"index_{number}", template.get(f"index_{number}"))
        if variable is None:
            break
        axes.append((variable, numbers(index[0] if isinstance(index, list) else index)))
    rows = [numbers(row) for row in attributes["values"]]
    for variable, _ in axes:
        if variable not in point:
            raise Unreadable(f"{name}: no value given for {variable}")
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0] if len(rows) == 1 else [row[0] for row in rows], point[axes[0][0]])
    column = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], column, point[axes[0][0]])


def model_arcs(library):
    """{(port, clock pin, figure): {'rise': ps, 'fall': ps}} at an ideal clock edge, and pin loads."""
    _, _, _, groups = library
    templates = {arguments[0]: attributes for name, arguments, attributes, _ in groups if name == "lu_table_template"}
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{len(cells)} cells in the library, one expected")
    pins = []

    def collect(children):
        for child in children:
            if child[0] == "pin":
                pins.append(child)
            collect(child[3])

    collect(cells[0][3])
    arcs, loads = {}, {}
    for _, arguments, attributes, children in pins:
        port = arguments[0]
        loads[port] = float(attributes.get("capacitance", 0))
        for name, _, timing, tables in children:
            if name != "timing":
                continue
            kind = timing.get("timing_type", "combinational")
            clock = timing.get("related_pin", "")
            if kind in ("setup_rising", "hold_rising"):
                figure = kind.split("_")[0]
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                names = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                # Early times stand in the groups with an sdf_cond, late times in the others
                figure = "early" if "sdf_cond" in timing else "late"
                point = None
                names = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            found = {}
            for edge, table_name in names.items():
                table = next((table for table in tables if table[0] == table_name), None)
                if table is not None:
                    found[edge] = (table, point)
            arcs[(port, clock, figure)] = found
    return arcs, loads, templates


# Check

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="timing model of one corner")
    parser.add_argument("ports", help="port figures of the flat design at the same corner (TSV)")
    parser.add_argument("--load", type=float, required=True, help="outside load of every output in fF")
    parser.add_argument("--tolerance-ps", type=float, default=3.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--report", help="write every comparison here")
    parser.add_argument("--known", action="append", default=[], metavar="PORT:FIGURE:EDGE:PS",
                        help="a figure where the model is known to be pessimistic: it may exceed the tolerance "
                             "on the safe side by up to PS, and is listed as a known difference")
    args = parser.parse_args()

    def progress(text):
        print(f"timing model: {text}", flush=True)

    # Read both sides
    try:
        library = parse_liberty(Path(args.liberty).read_text())
        arcs, loads, templates = model_arcs(library)
    except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
        progress(f"ERROR: cannot read {args.liberty}: {error}")
        return 2
    flat = {}
    try:
        for line in Path(args.ports).read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            port, direction, clock, figure, rise, fall, register, kind = line.split("\t")
            flat[(port, clock, figure)] = {"rise": rise, "fall": fall, "register": register,
                                                                    "kind": kind, "direction": direction}
    except (OSError, ValueError) as error:
        progress(f"ERROR: cannot read {args.ports}: {error}")
        return 2
    if not flat:
        progress(f"ERROR: {args.ports} holds no port figures")
        return 2
    progress(f"{library[1][0]}: {len(arcs)} arcs; flat design: {len(flat)} port figures")

    # Known pessimistic figures: the model may be later than flat for setup, hold and late output
    # delays, and earlier for early output delays, never the other way
    known = {}
    for entry in args.known:
        try:
            port, figure, edge, limit = entry.split(":")
            known[(port, figure, edge)] = float(limit)
        except ValueError:
            progress(f"ERROR: --known {entry} is not PORT:FIGURE:EDGE:PS")
            return 2
    seen_known, seen_keys, compared_keys = [], set(), set()

    # Compare each flat figure with the model's at an ideal clock edge, ideal data and the outside load
    lines, faults, compared, macros = [], [], 0, 0
    for key in sorted(flat):
        port, clock, figure = key
        entry = flat[key]
        model = arcs.get(key)
        if entry["kind"] == "macro":
            macros += 1
        for edge in ("rise", "fall"):
            if entry[edge] == "-":
                continue
            expected = float(entry[edge])
            if not model or edge not in model:
                faults.append(f"{port} {figure} {edge}: no arc in the model, flat {expected:.1f} ps")
                continue
            table, point = model[edge]
            if point is None:
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": args.load + loads.get(port, 0)}
            try:
                value = lookup(table, templates, point)
            except (Unreadable, KeyError, ValueError, IndexError) as error:
                faults.append(f"{port} {figure} {edge}: unreadable table ({error})")
                continue
            allowed = max(args.tolerance_ps, abs(expected) * args.tolerance_pct / 100)
            compared += 1
            compared_keys.add((port, figure, edge))
            line = f"{port}\t{figure}\t{edge}\tflat {expected:.2f}\tmodel {value:.2f}\t{value - expected:+.2f}"
            lines.append(line)
            if abs(value - expected) > allowed:
                limit = known.get((port, figure, edge))
                safe = value - expected if figure != "early" else expected - value
                if limit is not None and 0 < safe <= limit:
                    seen_keys.add((port, figure, edge))
                    seen_known.append(f"{port} {figure} {edge}: model {value:.2f} ps, flat {expected:.2f} ps, "
                                      f"{safe:.2f} ps on the safe side (known, up to {limit:g} ps)")
                else:
                    faults.append(f"{port} {figure} {edge}: model {value:.1f} ps, flat {expected:.1f} ps")

    # Arcs of compared ports that the flat design does not have
    flat_ports = {key[0] for key in flat}
    for port, clock, figure in sorted(arcs):
        if port in flat_ports and (port, clock, figure) not in flat and arcs[(port, clock, figure)]:
            faults.append(f"{port} {figure} to {clock}: arc in the model with no such path in the flat design")

    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    worst = max((abs(float(line.split("\t")[-1])) for line in lines), default=0.0)
    progress(f"{compared} figures of {len(flat_ports)} ports compared, largest difference {worst:.2f} ps, "
             f"{macros} with a macro as their register")
    for key in sorted(set(known) - seen_keys):
        if key in compared_keys:
            progress(f"  known difference {':'.join(key)} within the tolerance at this corner")
        else:
            faults.append(f"{':'.join(key)}: listed as known, but no such figure was compared")
    for fault in faults[:10]:
        progress(f"  {fault}")
    for figure in seen_known:
        progress(f"  known: {figure}")
    if faults:
        progress(f"FAIL: {len(faults)} figures differ by more than {args.tolerance_ps:g} ps or "
                 f"{args.tolerance_pct:g}%, or have no counterpart")
        return 1
    progress("pass" + (f", {len(seen_known)} known difference listed" if seen_known else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
