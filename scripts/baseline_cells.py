#!/usr/bin/env python3
"""Cells without function in a layout"""

import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import bare, read_verilog  # noqa: E402
from size_breakdown import SPARE, Unreadable, read_def, read_lefs, shown  # noqa: E402

# Instance names that the flow gives the cells it adds
HOLD = re.compile(r"^hold\d+$")
REBUFFER = re.compile(r"^rebuffer\d+$")
LOAD_SLEW = re.compile(r"^load_slew\d+$")
INPUT_BUFFER = re.compile(r"^input\d+$")
OUTPUT_BUFFER = re.compile(r"^output\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew)\d+$")

# Register kinds that synthesis writes into the names
REGISTER_KIND = re.compile(r"^(?P<name>.*)\$_(?P<kind>[A-Z0-9_]+?)_$")
ENABLE_KINDS = ("DFFE_PP", "SDFFE_PP0P", "SDFFE_PP1P", "SDFFCE_PP0P", "SDFFCE_PP1P")

HOLD_CLASSES = (
    ("scan", "scan shift into SI"),
    ("scan_port", "scan shift from scan_in into SI"),
    ("same_leaf", "register to register, same clock leaf"),
    ("across_leaves", "register to register, across leaves"),
    ("from_macro", "from macro outputs"),
    ("to_macro", "into macro inputs"),
    ("input_port", "from input ports"),
    ("output_port", "to output ports"),
)
REPAIR_REASONS = ("capacitance", "slew", "fanout", "wire length", "timing")

# Longest chain of buffers followed
HOLD_DEPTH = 64


def say(message):
    print(f"baseline: {message}", flush=True)


def write_request(path, lines):
    """Write a request file only when its content changes, so that make reruns no timing for a new trace alone"""
    text = "".join(line + "\n" for line in lines)
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def kind_of(master):
    name = master.name
    if master.is_macro:
        return "macro"
    if name.startswith("SDFH") or name.startswith("DFF"):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
        return "other"
    return "logic"


def design_flops(netlist):
    """Flops of the design in netlist order; the spare flops have no function and are counted apart"""
    return [name for name, master in netlist.masters.items() if kind_of(master) == "flop" and not SPARE.match(name)]


def is_buffer(master):
    return master.name.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.name.startswith(("INV", "CKINV"))


def output_nets(netlist, instance):
    master = netlist.masters[instance]
    return [net for pin, net in netlist.pins[instance].items() if pin in master.outputs]


def input_nets(netlist, instance):
    master = netlist.masters[instance]
    return [net for pin, net in netlist.pins[instance].items() if pin not in master.outputs]


def group_of(register):
    """RTL register name: the last indices go, inner indices become [*]"""
    match = REGISTER_KIND.match(register)
    name = match.group("name") if match else register
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def register_kind(register):
    match = REGISTER_KIND.match(register)
    return match.group("kind") if match else ""


def median(values):
    return statistics.median(values) if values else None


# Clock structure

def clock_source(netlist, net):
    """The leaf driver of a clock net, and whether an ICG lies between it and its port"""
    leaf = netlist.driver.get(net)
    gated = False
    for _ in range(HOLD_DEPTH):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PORT":
            break
        master = netlist.masters[driver[0]]
        if master.name.startswith("ICG"):
            gated = True
            net = netlist.pins[driver[0]].get("CLK")
        elif is_buffer(master) or is_inverter(master):
            net = netlist.pins[driver[0]].get("A")
        else:
            break
    return leaf, gated


# Hold buffers

def hold_tails(netlist, name):
    """The last hold buffers of the chains that start at a hold buffer, and the pins that they drive"""
    tails, pending, seen = {}, [name], set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        net = output_nets(netlist, current)[0]
        loads = netlist.loads.get(net, [])
        following = [instance for instance, _ in loads if HOLD.match(instance)]
        pending.extend(following)
        ends = [f"{instance}/{pin}" for instance, pin in loads if not HOLD.match(instance)]
        if netlist.ports.get(net) == "output":
            ends.append(net)
        if ends:
            tails[current] = ends
    return tails


def hold_source(netlist, net):
    """The driver before a chain of hold buffers, and the hold buffers passed"""
    chain = []
    for _ in range(HOLD_DEPTH):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PORT" or not HOLD.match(driver[0]):
            return driver, chain
        chain.append(driver[0])
        net = netlist.pins[driver[0]].get("A")
    raise Unreadable(f"a chain of more than {HOLD_DEPTH} hold buffers ends at {net}")


def classify_hold(netlist):
    """Each hold buffer with the chain tails after it; the class follows from their timed paths"""
    say("tracing the hold buffers")
    buffers = sorted(name for name in netlist.masters if HOLD.match(name))
    if not buffers:
        raise Unreadable(f"{netlist.path}: no hold buffer (hold*) in the netlist")
    records, tails = [], {}
    for name in buffers:
        found = hold_tails(netlist, name)
        if not found:
            raise Unreadable(f"{netlist.path}: hold buffer {name} drives nothing")
        tails.update(found)
        source, chain = hold_source(netlist, netlist.pins[name].get("A"))
        records.append({"buffer": name, "tails": sorted(found), "chain_before": len(chain),
                        "source": "/".join(source) if source and source[0] != "PORT" else (source[1] if source else "")})
    say(f"{len(records)} hold buffers in chains that end in {len(tails)} buffers")
    return records, tails


def hold_requests(netlist, tails, work):
    """One timing request a chain tail: through its output, to its single end pin where it has one"""
    requests = {"func": [], "shift": []}
    for tail, ends in sorted(tails.items()):
        single = ends[0] if len(ends) == 1 else "-"
        instance = single.rsplit("/", 1)[0] if "/" in single else None
        if instance and kind_of(netlist.masters[instance]) == "logic":
            single = "-"

        # Every chain is timed in the functional mode, where scan_en is held low and the SI checks
        # still stand; scan chains are timed in the shift mode too, where only ungated clocks reach
        requests["func"].append(f"{tail}\t{tail}/Y\t{single}")
        if all(end.endswith("/SI") for end in ends):
            requests["shift"].append(f"{tail}\t{tail}/Y\t{single}")
    for mode, lines in requests.items():
        path = Path(work) / f"hold_{mode}.txt"
        write_request(path, lines)
        say(f"{len(lines)} hold chains for the {mode} mode in {shown(path)}")


# QN inverters

def qn_inverters(netlist):
    say("following the inverters behind QN")
    flops = design_flops(netlist)
    rows = []
    for flop in flops:
        net = netlist.pins[flop].get("QN")
        if net is None:
            continue
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.masters[instance]
            if not is_inverter(master) or pin != "A":
                continue
            drives = Counter()
            pending, seen = list(output_nets(netlist, instance)), set()
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                if netlist.ports.get(current) == "output":
                    drives["output port"] += 1
                for load, load_pin in netlist.loads.get(current, []):
                    load_master = netlist.masters[load]
                    kind = kind_of(load_master)
                    if is_buffer(load_master) and kind == "logic":
                        pending.extend(output_nets(netlist, load))
                    elif kind == "flop":
                        drives["register " + ("SI" if load_pin == "SI" else "D" if load_pin == "D" else load_pin)] += 1
                    elif kind == "macro":
                        drives["macro pin"] += 1
                    elif kind == "gate":
                        drives["clock gate"] += 1
                    else:
                        drives["logic"] += 1
            kinds = sorted(drives)
            if not kinds:
                summary = "nothing"
            elif kinds == ["logic"]:
                summary = "logic only"
            elif len(kinds) == 1:
                summary = kinds[0] + " only"
            else:
                summary = "mix: " + " + ".join(kinds)
            origin = "synthesis" if instance.startswith("_") else re.sub(r"\d+$", "", instance)
            rows.append({"inverter": instance, "flop": flop, "origin": origin, "drives": summary,
                         "loads": sum(drives.values())})
    say(f"{len(rows)} inverters read a flop's QN")
    return rows


# Register groups and their enables

def register_groups(netlist):
    say("grouping the registers")
    flops = sorted(design_flops(netlist))
    groups = defaultdict(list)
    leaves = {}
    for flop in flops:
        groups[group_of(flop)].append(flop)
        leaves[flop] = clock_source(netlist, netlist.pins[flop].get("CLK"))

    def root(net):
        for _ in range(HOLD_DEPTH):
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PORT":
                return net
            master = netlist.masters[driver[0]]
            if not (is_buffer(master) or is_inverter(master)) or kind_of(master) != "logic":
                return net
            net = netlist.pins[driver[0]].get("A")
        return net

    result = {}
    for group, members in groups.items():
        kinds = Counter(register_kind(flop) for flop in members)
        gated = sum(1 for flop in members if leaves[flop][1])
        mux_cells, controls = {}, {}
        for flop in members:

            # Nets that carry the flop's own state: QN and the buffers and inverters behind it
            own = set()
            pending = [netlist.pins[flop].get("QN")]
            while pending:
                net = pending.pop()
                if net is None or net in own:
                    continue
                own.add(net)
                for load, _ in netlist.loads.get(net, []):
                    master = netlist.masters[load]
                    if (is_buffer(master) or is_inverter(master)) and kind_of(master) == "logic":
                        pending.extend(output_nets(netlist, load))

            # Cells of the D cone that read the own state
            cone, pending, found = set(), [netlist.driver.get(netlist.pins[flop].get("D"))], set()
            while pending and len(cone) < 200:
                driver = pending.pop()
                if driver is None or driver[0] == "PORT" or driver[0] in cone:
                    continue
                instance = driver[0]
                master = netlist.masters[instance]
                if kind_of(master) != "logic":
                    continue
                cone.add(instance)
                inputs = input_nets(netlist, instance)
                if is_buffer(master) or is_inverter(master):
                    pending.extend(netlist.driver.get(net) for net in inputs)
                    continue
                if any(net in own for net in inputs):
                    found.add(instance)
                    continue
                pending.extend(netlist.driver.get(net) for net in inputs)
            mux_cells[flop] = found
            controls[flop] = {root(net) for instance in found for net in input_nets(netlist, instance)
                              if net not in own}

        # Controls that reach flops of several bit positions are enables or resets. A write data
        # bit is shared too, by the entries of one position, so it is told apart by that.
        positions = defaultdict(set)
        for flop, nets in controls.items():
            bit = re.findall(r"\[(\d+)\]", REGISTER_KIND.match(flop).group("name") if REGISTER_KIND.match(flop) else flop)
            for net in nets:
                positions[net].add(bit[-1] if bit else flop)
        enables = {net for net, bits in positions.items() if len(bits) > 1}
        signatures = {frozenset(nets & enables) for nets in controls.values() if nets & enables}

        # Time each leaf from its clock input, which is CLK where a clock gate drives the registers itself.
        # A leaf without that pin stops the trace here rather than the slow-corner run after both hold runs.
        leaf_inputs = {}
        for flop in members:
            leaf = leaves[flop][0]
            if not leaf or leaf[0] == "PORT":
                continue
            pin = "CLK" if kind_of(netlist.masters[leaf[0]]) == "gate" else "A"
            if pin not in netlist.pins[leaf[0]]:
                raise Unreadable(f"register {flop}: its clock leaf {leaf[0]} has no input {pin}")
            leaf_inputs[flop] = f"{leaf[0]}/{pin}"
        result[group] = {
            "flops": len(members), "kinds": dict(kinds), "gated": gated,
            "enable_kind": sum(count for kind, count in kinds.items() if kind in ENABLE_KINDS),
            "mux_cells": len(set().union(*mux_cells.values())),
            "flops_with_mux": sum(1 for cells in mux_cells.values() if cells),
            "shared_controls": len(enables), "control_sets": len(signatures),
            "members": members,
            "leaf_inputs": leaf_inputs,
        }
    return result


def register_requests(groups, work):
    path = Path(work) / "registers.txt"
    write_request(path, [f"{flop}\t{groups[group]['leaf_inputs'].get(flop, '-')}"
                         for group in sorted(groups) for flop in groups[group]["members"]])
    say(f"{sum(group['flops'] for group in groups.values())} registers for the slow corner in {shown(path)}")


# Placement repair

def read_positions(path):
    """Places of the components and ports of a DEF, in microns"""
    places, scale, section = {}, None, None
    with open(path) as handle:
        statement = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS") and section is None:
                section = words[0]
            elif section and words[:2] == ["END", section]:
                section = None
            elif section:
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", " ".join(statement))
                if statement[0] == "-" and match and scale:
                    places[bare(statement[1])] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
                statement = []
    if scale is None or not places:
        raise Unreadable(f"{path}: no placed components read")
    return places


def repair_trees(design, places, liberty):
    """Each repaired net: its first driver, the repair cells on it and its loads beyond them"""
    say("tracing the repair buffers of placement")
    pins_of, drivers, loads = design.pins_of, design.drivers, design.loads

    def out_net(instance):
        master = design.components[instance]
        return next((net for pin, net in pins_of[instance].items() if pin in master.outputs), None)

    trees = {}
    for instance in design.components:
        if not REPAIR.match(instance):
            continue
        net = pins_of[instance].get("A")
        for _ in range(HOLD_DEPTH):
            driver = drivers.get(net)
            if driver is None or not REPAIR.match(driver[0]):
                break
            net = pins_of[driver[0]].get("A")
        trees.setdefault(net, None)

    rows = []
    for net in sorted(trees):
        cells, leaves, pending, depth = [], [], [(net, 0)], 0
        while pending:
            current, level = pending.pop()
            depth = max(depth, level)
            if current in design.port_nets:
                leaves.append(("PORT", current))
            for instance, pin in loads.get(current, []):
                if REPAIR.match(instance):
                    cells.append(instance)
                    pending.append((out_net(instance), level + 1))
                else:
                    leaves.append((instance, pin))
        driver = drivers.get(net)
        if driver is None:
            source, source_kind = net, "input port" if net in design.port_nets else "undriven"
        else:
            master = design.components[driver[0]]
            source = f"{driver[0]}/{driver[1]}"
            source_kind = ("register QN" if master.name.startswith("SDFH") else "macro output" if master.is_macro
                           else "tie cell" if master.name.startswith("TIE")
                           else "port buffer" if INPUT_BUFFER.match(driver[0]) else "clock gate" if master.name.startswith("ICG")
                           else "logic")
        points = [places.get(bare(driver[0])) if driver else places.get(bare(net))]
        points += [places.get(bare(instance if instance != "PORT" else pin)) for instance, pin in leaves]
        points = [point for point in points if point]
        span = (max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points)
                - min(y for _, y in points)) if points else 0.0
        load_cap = sum(liberty[0].get((design.components[instance].name, pin), 0.0)
                       for instance, pin in leaves if instance != "PORT")
        cap_limit = liberty[1].get((design.components[driver[0]].name, driver[1])) if driver else None
        rows.append({"net": net, "driver": source, "driver_kind": source_kind, "fanout": len(leaves),
                     "pin_capacitance": round(load_cap, 3), "capacitance_limit": cap_limit,
                     "cells": sorted(cells), "levels": depth, "hpwl": round(span, 2),
                     "rebuffer": sum(1 for cell in cells if REBUFFER.match(cell)),
                     "load_slew": sum(1 for cell in cells if LOAD_SLEW.match(cell)),
                     "inverters": sum(1 for cell in cells if design.components[cell].name.startswith("INV"))})
    say(f"{len(rows)} nets hold {sum(len(row['cells']) for row in rows)} repair cells at placement")
    return rows


def repair_requests(rows, work):
    path = Path(work) / "repair_nets.txt"
    write_request(path, [bare(row["net"]) + "\t" + " ".join(bare(cell) for cell in row["cells"]) for row in rows])
    say(f"{len(rows)} repaired nets for the unbuffered timing run in {shown(path)}")


def port_buffers(design, places):
    rows = []
    for instance in sorted(design.components):
        if not (INPUT_BUFFER.match(instance) or OUTPUT_BUFFER.match(instance)):
            continue
        master = design.components[instance]
        input_net = design.pins_of[instance].get("A")
        output_net = next((net for pin, net in design.pins_of[instance].items() if pin in master.outputs), None)
        inner = output_net if instance.startswith("input") else input_net
        port = input_net if instance.startswith("input") else output_net
        ends = design.loads.get(inner, []) if instance.startswith("input") else [design.drivers.get(inner)]
        ends = [end for end in ends if end]
        kinds = Counter()
        for end_instance, _ in ends:
            end_master = design.components[end_instance]
            kinds["register" if end_master.name.startswith("SDFH") else "macro" if end_master.is_macro
                  else "repair buffer" if REPAIR.match(end_instance) else "logic"] += 1
        wire = 0.0
        if bare(port) in places and bare(instance) in places:
            wire = (abs(places[bare(port)][0] - places[bare(instance)][0])
                    + abs(places[bare(port)][1] - places[bare(instance)][1]))
        rows.append({"buffer": instance, "direction": "input" if instance.startswith("input") else "output",
                     "port": port, "inner": "+".join(sorted(kinds)) or "nothing", "port_wire": round(wire, 2)})
    return rows


# Limits of the cell views

def read_liberty(paths):
    """Input pin capacitance and output capacitance limit of every cell, and the tightest slew limit"""
    import gzip
    caps, limits, slew_limits = {}, {}, []
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"{path}: no such Liberty file")
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("cell ("):
                    cell, pin = line[6:].split(")")[0].strip('" '), None
                elif line.startswith("pin (") and cell:
                    pin = line[5:].split(")")[0].strip('" ')
                elif line.startswith("default_max_transition"):
                    slew_limits.append(float(line.split(":")[1].strip(" ;")))
                elif pin and line.startswith("capacitance :"):
                    caps[(cell, pin)] = float(line.split(":")[1].strip(" ;"))
                elif pin and line.startswith("max_capacitance :"):
                    limits[(cell, pin)] = float(line.split(":")[1].strip(" ;"))
                elif pin and line.startswith("max_transition :"):
                    slew_limits.append(float(line.split(":")[1].strip(" ;")))
    if not caps or not slew_limits:
        raise Unreadable("no pin capacitance or slew limit in the Liberty files given")
    return caps, limits, min(slew_limits)


def wire_capacitance(path):
    """Signal wire capacitance in fF/um from the platform's RC settings"""
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such RC file")
    match = re.search(r"set_wire_rc\s+-signal\s+.*-capacitance\s+([\d.Ee+-]+)", Path(path).read_text())
    if not match:
        raise Unreadable(f"{path}: no set_wire_rc -signal capacitance")
    return float(match.group(1))


# Tables

def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    lines = [title, "", "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines) + "\n"


def figure(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def read_tsv(path, fields):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such timing table; run the timing step first")
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: the timing table does not end with its end line, so the run was cut short")
    for number, line in enumerate(lines[:-1], 1):
        words = line.split("\t")
        if len(words) > 1 and set(words[1:]) == {"-"}:
            words = [words[0]] + ["-"] * (len(fields) - 1)
        if len(words) != len(fields):
            raise Unreadable(f"{path}:{number}: {len(words)} fields, {len(fields)} expected")
        rows[words[0]] = dict(zip(fields, words))
    return rows


def number_or_none(text):
    try:
        return float(text)
    except ValueError:
        return None


HOLD_FIELDS = ("tail", "slack", "slack_nominal", "launch", "capture_delay", "hold_time", "required", "buffer_delay",
               "buffers", "start", "end", "capture_clock", "launch_nominal", "capture_nominal", "required_nominal")


def hold_uncertainty(path):
    """The hold uncertainty of the constraints, which the CRPR credit is counted against"""
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such constraints file")
    values = {float(value) for value in re.findall(r"set_clock_uncertainty\s+-hold\s+([\d.]+)", Path(path).read_text())}
    if len(values) != 1:
        raise Unreadable(f"{path}: {len(values)} hold uncertainties, one expected")
    return values.pop()
DERIVED = ("crpr", "skew", "data_delay", "skew_nominal", "skew_derate", "without", "derate_cost")
REGISTER_FIELDS = ("register", "setup_slack", "clock_arrival", "leaf_arrival")
REPAIR_FIELDS = ("net", "slew", "fanout", "wire", "setup_slack", "setup_slack_buffered")


def trace(arguments):
    lefs = arguments.lef
    say(f"reading {len(lefs)} LEFs")
    masters, sites = read_lefs(lefs)
    say(f"reading {shown(arguments.netlist)}")

    # Take the bits of a macro's output bus as loads, which leaves those nets undriven in the trace
    netlist = read_verilog(arguments.netlist, masters, bus_bits=False)
    say(f"{len(netlist.masters)} instances, {len(netlist.ports)} port bits")
    spares = [name for name in netlist.masters if SPARE.match(name)]
    say(f"{len(spares)} spare cells, counted apart and left out of the registers and the placed count")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    holds, tails = classify_hold(netlist)
    hold_requests(netlist, tails, work)
    inverters = qn_inverters(netlist)
    groups = register_groups(netlist)
    register_requests(groups, work)

    say(f"reading {shown(arguments.placement)}")
    design = read_def(arguments.placement, masters, sites)
    places = read_positions(arguments.placement)
    say(f"reading {len(arguments.liberty)} Liberty files")
    liberty = read_liberty(arguments.liberty)
    repairs = repair_trees(design, places, liberty)
    repair_requests(repairs, work)
    ports = port_buffers(design, places)

    # Count the flow's cells by name, and the spare cells apart from the placed ones
    counts = Counter()
    for name in netlist.masters:
        for label, pattern in (("hold", HOLD), ("rebuffer", REBUFFER), ("load_slew", LOAD_SLEW),
                               ("input", INPUT_BUFFER), ("output", OUTPUT_BUFFER)):
            if pattern.match(name):
                counts[label] += 1
    counts["spares"] = len(spares)
    counts["spare_flops"] = sum(1 for name in spares if kind_of(netlist.masters[name]) == "flop")
    placed = sum(1 for name, master in netlist.masters.items()
                 if not master.name.startswith(("TAPCELL", "FILLER", "DECAP")) and not SPARE.match(name))
    trace_file = work / "trace.json"
    trace_file.write_text(json.dumps({"netlist": shown(arguments.netlist), "placement": shown(arguments.placement),
                                      "placed": placed, "counts": counts, "hold": holds, "slew_limit": liberty[2],
                                      "wire_capacitance": wire_capacitance(arguments.rc),
                                      "flop_clocks": {name: netlist.pins[name].get("CLK") for name in design_flops(netlist)},
                                      "macros": sorted(name for name, master in netlist.masters.items() if master.is_macro),
                                      "ports": netlist.ports, "qn_inverters": inverters,
                                      "groups": groups, "repair": repairs, "port_buffers": ports}))
    say(f"{placed:,} placed instances; trace in {shown(trace_file)}")


def report(arguments):
    work = Path(arguments.work)
    trace_file = work / "trace.json"
    if not trace_file.is_file():
        raise Unreadable(f"{trace_file}: no trace; run the trace step first")
    data = json.loads(trace_file.read_text())
    hold_modes = {mode: read_tsv(work / f"hold_{mode}.tsv", HOLD_FIELDS) for mode in ("func", "shift")}
    registers = read_tsv(work / "registers.tsv", REGISTER_FIELDS)
    unbuffered = read_tsv(work / "repair_nets.tsv", REPAIR_FIELDS)
    out = []
    summary = {"layout": {"netlist": data["netlist"], "placement": data["placement"]},
               "placed_instances": data["placed"], "counts": data["counts"]}

    # Hold buffers by class of their worst timed path
    say("tabling the hold buffers")
    uncertainty = hold_uncertainty(arguments.sdc)
    flop_clocks, macros = data["flop_clocks"], set(data["macros"])
    inputs = {port for port, direction in data["ports"].items() if direction == "input"}
    outputs = {port for port, direction in data["ports"].items() if direction == "output"}
    paths = {}
    for tail, row in hold_modes["func"].items():

        # Take the worse of the two modes where the shift mode times the chain
        shift = hold_modes["shift"].get(tail)
        mode = "func"
        if shift and shift["slack"] != "-" and (row["slack"] == "-" or float(shift["slack"]) < float(row["slack"])):
            row, mode = shift, "shift"
        if row["slack"] == "-":
            paths[tail] = {"class": "untimed", "mode": "-", "end": tail, "start": "-",
                           **{field: None for field in HOLD_FIELDS[1:9] + HOLD_FIELDS[12:] + DERIVED}}
            continue
        start, finish = row["start"], row["end"]
        start_cell, end_cell = start.rsplit("/", 1)[0], finish.rsplit("/", 1)[0]
        if finish.endswith("/SI"):
            group = "scan_port" if start in inputs else "scan"
        elif finish in outputs:
            group = "output_port"
        elif start in inputs:
            group = "input_port"
        elif start_cell in macros:
            group = "from_macro"
        elif end_cell in macros:
            group = "to_macro"
        elif start_cell in flop_clocks and end_cell in flop_clocks:
            group = "same_leaf" if flop_clocks[start_cell] == flop_clocks[end_cell] else "across_leaves"
        else:
            group = "other"
        values = {field: number_or_none(row[field]) for field in HOLD_FIELDS[1:9] + HOLD_FIELDS[12:]}

        # Slack = data delay - skew - uncertainty - hold time, where the skew is the capture clock's
        # late arrival less the launch clock's early one and the CRPR credit
        values["crpr"] = values["capture_delay"] + uncertainty + values["hold_time"] - values["required"]
        values["skew"] = values["data_delay"] = values["skew_nominal"] = None
        if values["launch"] is not None:
            values["skew"] = values["capture_delay"] - values["launch"] - values["crpr"]
            values["data_delay"] = values["required"] + values["slack"] - values["launch"] - values["buffer_delay"]
        if None not in (values["launch_nominal"], values["capture_nominal"], values["required_nominal"]):
            crpr = values["capture_nominal"] + uncertainty + values["hold_time"] - values["required_nominal"]
            values["skew_nominal"] = values["capture_nominal"] - values["launch_nominal"] - crpr
        values["skew_derate"] = (values["skew"] - values["skew_nominal"]
                                 if None not in (values["skew"], values["skew_nominal"]) else None)
        values["without"] = values["slack"] - values["buffer_delay"]
        values["derate_cost"] = values["slack_nominal"] - values["slack"] if values["slack_nominal"] is not None else None
        paths[tail] = {"class": group, "mode": mode, "end": finish, "start": start, **values}
    buffer_class, buffer_without = {}, {}
    for record in data["hold"]:
        timed = [paths[tail] for tail in record["tails"] if tail in paths]
        if not timed:
            raise Unreadable(f"hold buffer {record['buffer']} has no timed chain")
        worst = min(timed, key=lambda path: path["slack"] if path["slack"] is not None else float("inf"))
        buffer_class[record["buffer"]] = worst["class"]
        buffer_without[record["buffer"]] = worst["without"]
    rows, hold_summary = [], {}
    for key, label in HOLD_CLASSES + (("other", "other ends"), ("untimed", "no timed hold path")):
        members = [path for path in paths.values() if path["class"] == key]
        buffers = sum(1 for group in buffer_class.values() if group == key)
        margin_only = sum(1 for name, group in buffer_class.items()
                          if group == key and buffer_without[name] is not None and buffer_without[name] >= 0)
        if not members and not buffers:
            continue

        def middle(field):
            return median([path[field] for path in members if path[field] is not None])
        entry = {"buffers": buffers, "margin_only": margin_only, "chains": len(members), "endpoints": len({path["end"] for path in members}),
                 **{f"median_{field}": middle(field) for field in ("skew", "skew_derate", "crpr", "derate_cost",
                                                                   "hold_time", "data_delay", "buffer_delay", "slack",
                                                                   "without")},
                 "worst_without": min((path["without"] for path in members if path["without"] is not None),
                                      default=None)}
        hold_summary[key] = entry
        rows.append([label, buffers, margin_only, entry["endpoints"], figure(entry["median_skew"]), figure(entry["median_skew_derate"]),
                     figure(entry["median_derate_cost"]), figure(entry["median_hold_time"]),
                     figure(entry["median_data_delay"]), figure(entry["median_buffer_delay"]),
                     figure(entry["median_slack"]), figure(entry["median_without"]), figure(entry["worst_without"])])
    total = sum(entry["buffers"] for entry in hold_summary.values())
    if total != len(data["hold"]):
        raise Unreadable(f"hold classes hold {total} buffers of {len(data['hold'])}")
    margin_total = sum(entry["margin_only"] for entry in hold_summary.values())
    rows.append(["all", total, margin_total, len({path["end"] for path in paths.values()}),
                 "", "", "", "", "", "", "", "", ""])
    out.append(table(f"Hold buffers by path, fast corner, hold uncertainty {uncertainty:g} ps (ps, medians over the chains)",
                     ["class", "buffers", "at slack without >= 0", "endpoints", "skew", "of it derate", "derate cost", "hold time",
                      "data delay", "buffer delay", "slack", "slack without", "worst without"], rows))
    summary["hold"] = {"uncertainty": uncertainty, "classes": hold_summary}
    (Path(arguments.out) / "hold_paths.json").parent.mkdir(parents=True, exist_ok=True)
    (Path(arguments.out) / "hold_paths.json").write_text(json.dumps(paths, indent=0) + "\n")

    # Repair buffers of placement by reason
    say("tabling the repair buffers")
    reasons = Counter()
    reason_rows = defaultdict(lambda: Counter())
    nets = []
    for row in data["repair"]:
        timing = unbuffered.get(row["net"])
        if timing is None:
            raise Unreadable(f"repaired net {row['net']} has no row in the unbuffered timing run")
        values = {field: number_or_none(timing[field]) for field in REPAIR_FIELDS[1:]}
        values["capacitance"] = row["pin_capacitance"] + data["wire_capacitance"] * (values["wire"] or 0.0)

        # The first limit broken names the reason. The views set no fanout limit and the flow no
        # wire length limit, so those two apply only when given.
        if row["capacitance_limit"] and values["capacitance"] > row["capacitance_limit"]:
            reason = "capacitance"
        elif values["slew"] is not None and values["slew"] > data["slew_limit"]:
            reason = "slew"
        elif arguments.max_fanout and values["fanout"] is not None and values["fanout"] > arguments.max_fanout:
            reason = "fanout"
        elif arguments.max_wire and values["wire"] is not None and values["wire"] > arguments.max_wire:
            reason = "wire length"
        else:
            reason = "timing"
        row.update(reason=reason, **{f"unbuffered_{key}": value for key, value in values.items()})
        nets.append(row)
        reasons[reason] += len(row["cells"])
        reason_rows[reason]["nets"] += 1
        reason_rows[reason]["rebuffer"] += row["rebuffer"]
        reason_rows[reason]["load_slew"] += row["load_slew"]
        reason_rows[reason]["inverters"] += row["inverters"]
    rows = []
    for reason in REPAIR_REASONS:
        members = [row for row in nets if row["reason"] == reason]
        rows.append([reason, reason_rows[reason]["nets"], reason_rows[reason]["rebuffer"], reason_rows[reason]["load_slew"],
                     reason_rows[reason]["inverters"], figure(median([row["fanout"] for row in members]), 0),
                     figure(median([row["hpwl"] for row in members])),
                     figure(median([row["unbuffered_slew"] for row in members if row["unbuffered_slew"] is not None]))])
    out.append(table("Repair buffers of placement by reason (placement DEF, slow corner, unbuffered nets)",
                     ["reason", "nets", "rebuffer", "load_slew", "of them inverters", "median fanout",
                      "median length um", "median slew ps"], rows))
    by_driver = defaultdict(Counter)
    for row in nets:
        by_driver[row["driver_kind"]]["nets"] += 1
        by_driver[row["driver_kind"]]["cells"] += len(row["cells"])
    out.append(table("Repaired nets by driver", ["driver", "nets", "repair cells"],
                     [[kind, counter["nets"], counter["cells"]] for kind, counter in sorted(by_driver.items())]))
    bands = [(1, 4), (5, 16), (17, 64), (65, 256), (257, 100000)]
    rows = []
    for low, high in bands:
        members = [row for row in nets if low <= row["fanout"] <= high]
        rows.append([f"{low} to {high}" if high < 100000 else f"over {low - 1}", len(members),
                     sum(len(row["cells"]) for row in members), figure(median([row["hpwl"] for row in members]))])
    out.append(table("Repaired nets by original fanout", ["fanout", "nets", "repair cells", "median length um"], rows))
    top = sorted(nets, key=lambda row: -len(row["cells"]))[:15]
    out.append(table("Nets with the most repair cells", ["net", "driver", "fanout", "length um", "cells", "reason"],
                     [[row["net"], row["driver"], row["fanout"], row["hpwl"], len(row["cells"]), row["reason"]]
                      for row in top]))
    summary["repair"] = {"reasons": {reason: {"cells": reasons[reason], **reason_rows[reason]} for reason in REPAIR_REASONS},
                         "drivers": {kind: dict(counter) for kind, counter in by_driver.items()},
                         "nets": len(nets), "cells": sum(len(row["cells"]) for row in nets)}
    port_rows = defaultdict(Counter)
    wires = defaultdict(list)
    for row in data["port_buffers"]:
        port_rows[row["direction"]][row["inner"]] += 1
        wires[row["direction"]].append(row["port_wire"])
    out.append(table("Port buffers", ["direction", "buffers", "inner side", "median port wire um"],
                     [[direction, sum(kinds.values()), ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()),
                       figure(median(wires[direction]))] for direction, kinds in sorted(port_rows.items())]))
    summary["port_buffers"] = {direction: dict(kinds) for direction, kinds in port_rows.items()}

    # QN inverters
    say("tabling the QN inverters")
    drives = Counter(row["drives"] for row in data["qn_inverters"])
    origins = sorted({row["origin"] for row in data["qn_inverters"]},
                     key=lambda origin: (origin != "synthesis", origin))
    cross = Counter((row["drives"], row["origin"]) for row in data["qn_inverters"])
    foldable = {origin: cross[("logic only", origin)] for origin in origins}
    out.append(table("Inverters on a flop's QN, by what they drive (through buffers) and by origin",
                     ["drives"] + origins + ["all"],
                     [[kind] + [cross[(kind, origin)] for origin in origins] + [count]
                      for kind, count in drives.most_common()]
                     + [["all"] + [sum(cross[(kind, origin)] for kind in drives) for origin in origins]
                        + [sum(drives.values())]]))
    summary["qn_inverters"] = {"count": sum(drives.values()), "drives": dict(drives),
                               "by_origin": {f"{kind} / {origin}": count for (kind, origin), count in cross.items()},
                               "foldable": foldable}

    # Register groups
    say("tabling the register groups")
    rows, group_summary = [], {}
    total = gated = 0
    for group, entry in sorted(data["groups"].items(), key=lambda item: -item[1]["flops"]):
        total += entry["flops"]
        gated += entry["gated"]
        slacks = [number_or_none(registers[flop]["setup_slack"]) for flop in entry["members"] if flop in registers]
        slacks = [value for value in slacks if value is not None]
        losses = []
        for flop in entry["members"]:
            row = registers.get(flop)
            if row is None:
                raise Unreadable(f"register {flop} has no row in the slow-corner run")
            clock, leaf = number_or_none(row["clock_arrival"]), number_or_none(row["leaf_arrival"])
            if clock is not None and leaf is not None:
                losses.append(clock - leaf)
        item = {"flops": entry["flops"], "kinds": entry["kinds"], "gated": entry["gated"],
                "enable_flops": entry["enable_kind"], "mux_cells": entry["mux_cells"],
                "flops_with_mux": entry["flops_with_mux"], "shared_controls": entry["shared_controls"],
                "control_sets": entry["control_sets"], "worst_setup_slack": min(slacks) if slacks else None,
                "leaf_to_register": median(losses), "leaf_to_register_max": max(losses) if losses else None}
        group_summary[group] = item
        if entry["enable_kind"] and not entry["gated"]:
            rows.append([group, entry["flops"], entry["enable_kind"], entry["control_sets"], entry["shared_controls"],
                         entry["mux_cells"], figure(item["worst_setup_slack"]), figure(item["leaf_to_register"]),
                         figure(item["leaf_to_register_max"])])
    out.append(table("Registers loaded under an enable without a clock gate (slow corner, func, ps)",
                     ["group", "flops", "enable flops", "load conditions", "shared controls", "hold-mux cells",
                      "worst setup slack", "leaf to CLK median", "leaf to CLK max"], rows))
    held = [[group, item["flops"], ", ".join(sorted(item["kinds"])), item["mux_cells"], figure(item["worst_setup_slack"]),
             figure(item["leaf_to_register"])]
            for group, item in sorted(group_summary.items(), key=lambda pair: -pair[1]["flops"])
            if not item["enable_flops"] and not item["gated"] and item["mux_cells"]]
    out.append(table("Registers of a kind without enable whose D cone still reads their own QN",
                     ["group", "flops", "kind", "hold-mux cells", "worst setup slack", "leaf to CLK median"], held))
    gated_rows = [[group, item["flops"], item["gated"]] for group, item in sorted(group_summary.items()) if item["gated"]]
    out.append(table("Registers behind a clock gate today", ["group", "flops", "gated"], gated_rows))
    enable_total = sum(item["enable_flops"] for item in group_summary.values())
    enable_ungated = sum(item["enable_flops"] for item in group_summary.values() if not item["gated"])
    mux_total = sum(item["mux_cells"] for group, item in group_summary.items()
                    if item["enable_flops"] and not item["gated"])
    out.append(f"Flops {total:,}, behind a clock gate {gated:,} ({100.0 * gated / total:.1f}%), "
               f"enable kind {enable_total:,}, of them ungated {enable_ungated:,} with {mux_total:,} hold-mux cells.\n")
    out.append(f"Placed instances {data['placed']:,}. Spare cells {data['counts']['spares']:,}, "
               f"{data['counts']['spare_flops']:,} of them flops, are counted in neither.\n")
    summary["registers"] = {"flops": total, "gated": gated, "gated_share": gated / total, "enable_flops": enable_total,
                            "enable_ungated": enable_ungated, "hold_mux_cells": mux_total, "groups": group_summary}

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "baseline.json").write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")
    (folder / "baseline.txt").write_text("\n".join(out))
    (folder / "repair_nets.json").write_text(json.dumps(nets, indent=0) + "\n")
    print("\n".join(out))
    say(f"wrote {shown(folder / 'baseline.json')} and {shown(folder / 'baseline.txt')}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("trace", help="trace the netlist and write the timing requests")
    step.add_argument("--netlist", required=True, help="routed Verilog netlist")
    step.add_argument("--placement", required=True, help="DEF of the placement stage")
    step.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    step.add_argument("--liberty", nargs="+", required=True, help="slow-corner Liberty files of the cells")
    step.add_argument("--rc", required=True, help="the platform's RC settings, for the signal wire capacitance")
    step.add_argument("--work", required=True, help="folder for the requests and the trace")
    step = steps.add_parser("report", help="join the trace and the timing tables")
    step.add_argument("--work", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--sdc", required=True, help="functional constraints, for the hold uncertainty")
    step.add_argument("--max-wire", type=float, default=0.0, help="wire length limit of repair in um, 0 for none")
    step.add_argument("--max-fanout", type=int, default=0, help="fanout limit of repair, 0 for none")
    arguments = parser.parse_args()
    try:
        trace(arguments) if arguments.step == "trace" else report(arguments)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
