#!/usr/bin/env python3
"""Placed instances by group"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Groups in the order of the table
GROUPS = (
    ("flops", "flops (``SDFH``)"),
    ("qn_inverters", "inverters driven by a flop's QN"),
    ("clock_gates", "clock gates (``ICG``)"),
    ("port_buffers", "input and output port buffers"),
    ("placement_repair", "buffers and inverters of placement repair"),
    ("scan_enable", "buffers of the scan enable tree"),
    ("clock_tree", "clock-tree buffers and inverters"),
    ("hold", "hold buffers"),
    ("late_repair", "buffers of timing repair after the trees"),
    ("logic", "other logic"),
    ("macros", "macros"),
)
UNCOUNTED = (("spares", "spare cells, not counted"), ("taps", "taps, not counted"),
             ("fill", "fill and decap, not counted"))
NOTES = (("behind_buffers", "of QN inverters, behind a flow buffer"), ("remapped", "of other logic, remapped by repair"))

# Instance names that the flow gives the cells it adds
SPARE = re.compile(r"^spare_\d+_")
PORT_BUFFER = re.compile(r"^(input|output)(\d+)$")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|sram_clock_leaf)_")
SCAN_ENABLE = re.compile(r"^scan_enable_l\d+_\d+$")
HOLD = re.compile(r"^hold(\d+)$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length|fanout)(\d+)$")
REMAPPED_GATE = re.compile(r"^remap(\d+)$")
TOOL_MADE = re.compile(r"^([A-Za-z]+(?:_[A-Za-z]+)*)(\d+)$")

BUFFER_MASTERS = ("BUF", "INV", "CKINV", "HB")
ADDED_BUFFERS = ("port_buffers", "placement_repair", "scan_enable", "clock_tree", "hold", "late_repair")

# The macro LEFs mark their clock pins as signals
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")


class Unreadable(Exception):
    pass


def say(message):
    print(f"size: {message}", flush=True)


def shown(path):
    """A path relative to the working folder, else the file's name, so that no machine path is written"""
    path = Path(os.path.normpath(path))
    if not path.is_absolute():
        return str(path)
    try:
        return str(path.relative_to(Path.cwd()))
    except ValueError:
        return path.name


def named_path(text):
    """An argument NAME=PATH, as the pair of its name and path"""
    name, equals, path = text.partition("=")
    if not (name and equals and path):
        raise argparse.ArgumentTypeError(f"{text}: give NAME=PATH")
    return name, path


class Master:
    __slots__ = ("name", "kind", "width", "height", "outputs", "clock_pins")

    def __init__(self, name, kind, width, height, outputs, clock_pins):
        self.name, self.kind, self.width, self.height = name, kind, width, height
        self.outputs, self.clock_pins = outputs, clock_pins

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_macro(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_buffer(self):
        return self.name.startswith(BUFFER_MASTERS)


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"{path}: no such LEF")
        group = name = kind = size = pin = None
        outputs, clock_pins = set(), set()
        properties = False
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1 and name is None:
                group, name, kind, size, pin = words[0], words[1], None, None, None
                outputs, clock_pins = set(), set()
            elif name is None:
                continue
            elif words[0] == "PIN" and len(words) > 1 and pin is None:
                pin = words[1]
            elif pin is not None and words[:2] == ["END", pin]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                if words[1] == "OUTPUT":
                    outputs.add(pin)
            elif pin is not None and words[:2] == ["USE", "CLOCK"]:
                clock_pins.add(pin)
            elif pin is None and words[0] == "CLASS" and kind is None:
                kind = " ".join(words[1:words.index(";")] if ";" in words else words[1:])
            elif pin is None and words[0] == "SIZE" and size is None:
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: unparsed SIZE: {line.strip()}")
            elif pin is None and words[:2] == ["END", name]:
                if size is None or (group == "MACRO" and kind is None):
                    raise Unreadable(f"{path}: no SIZE or CLASS for {name}")
                if group == "SITE":
                    sites[name] = size
                else:
                    if kind.startswith("BLOCK"):
                        clock_pins |= set(MACRO_CLOCK_PINS)
                    masters[name] = Master(name, kind, size[0], size[1], frozenset(outputs), frozenset(clock_pins))
                name = None
        if name is not None:
            raise Unreadable(f"{path}: ends inside {name}")
    if not masters:
        raise Unreadable("no LEF macro read")
    return masters, sites


class Design:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.unplaced = []
        self.drivers = {}
        self.loads = defaultdict(list)
        self.pins_of = defaultdict(dict)
        self.port_nets = set()
        self.clock_nets = set()
        self.core = None


def read_def(path, masters, sites):
    """COMPONENTS, NETS and the rows of a DEF, with every master looked up in the LEFs"""
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such DEF")
    design = Design(path)
    scale = None
    rows = []
    section = None
    declared = {}
    statement = []
    net = None
    connecting = False
    net_count = 0
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue

            # Header and rows
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] == "ROW":
                    rows.append((words, number))
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
                    if words[0] in declared:
                        raise Unreadable(f"{path}:{number}: a second {words[0]} section")
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                if section == "COMPONENTS" and statement:
                    raise Unreadable(f"{path}:{number}: COMPONENTS ends inside a statement")
                if section == "NETS":
                    finished = True
                    break
                section = None
                continue

            # Components
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                add_component(design, statement, masters, path, number)
                statement = []
                if len(design.components) % 50000 == 0:
                    say(f"{len(design.components)} components read")
                continue

            # Net connections, before the first '+' of a net
            if section == "NETS":
                if words[0] == "-":
                    net, connecting = words[1], True
                    net_count += 1
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                if net is None:
                    raise Unreadable(f"{path}:{number}: unparsed NETS line: {line.strip()[:80]}")
                if connecting:
                    head, plus, tail = line.partition("+")
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        connect(design, net, instance, pin, masters, path, number)
                    if plus:
                        connecting = False
                        if re.search(r"\+\s*USE\s+CLOCK\b", "+" + tail):
                            design.clock_nets.add(net)
                elif "USE" in words and re.search(r"\+\s*USE\s+CLOCK\b", line):
                    design.clock_nets.add(net)
                if words[-1] == ";":
                    net, connecting = None, False

    # Stop on a missing or cut section
    missing = [name for name, seen in (("UNITS", scale), ("ROW", rows), ("COMPONENTS", "COMPONENTS" in declared),
                                       ("NETS", "NETS" in declared)) if not seen]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    if not finished:
        raise Unreadable(f"{path}: ends inside {section}")
    if len(design.components) != declared["COMPONENTS"]:
        raise Unreadable(f"{path}: {len(design.components)} components read of the {declared['COMPONENTS']} declared")
    if net_count != declared["NETS"]:
        raise Unreadable(f"{path}: {net_count} nets read of the {declared['NETS']} declared")
    design.core = core_of(rows, sites, scale, path)
    return design


def add_component(design, words, masters, path, number):
    if words[0] != "-" or len(words) < 3:
        raise Unreadable(f"{path}:{number}: unparsed component: {' '.join(words)[:80]}")
    name, master = words[1], words[2]
    if master not in masters:
        raise Unreadable(f"{path}:{number}: {name} is a {master}, which no LEF given holds")
    if name in design.components:
        raise Unreadable(f"{path}:{number}: {name} placed twice")
    if not any(status in words for status in ("PLACED", "FIXED", "COVER")):
        design.unplaced.append(name)
    design.components[name] = masters[master]


def connect(design, net, instance, pin, masters, path, number):
    if instance == "PIN":
        design.port_nets.add(net)
        return
    master = design.components.get(instance)
    if master is None:
        raise Unreadable(f"{path}:{number}: net {net} reaches {instance}, which is not a component")
    design.pins_of[instance][pin] = net
    if pin in master.outputs:
        design.drivers[net] = (instance, pin)
    else:
        design.loads[net].append((instance, pin))


def core_of(rows, sites, scale, path):
    """The rows' extent, as the floorplan check takes the core"""
    left = bottom = float("inf")
    right = top = float("-inf")
    for words, number in rows:
        try:
            site, x, y = words[2], int(words[3]) / scale, int(words[4]) / scale
            columns, lines = int(words[7]), int(words[9])
            step_x, step_y = int(words[11]) / scale, int(words[12]) / scale
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: unparsed ROW: {' '.join(words)}")
        if site not in sites:
            raise Unreadable(f"{path}:{number}: no LEF for site {site}")
        width, height = sites[site]
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + (columns - 1) * step_x + width)
        top = max(top, y + (lines - 1) * step_y + height)
    return left, bottom, right, top


def find_clock_nets(design):
    """Nets on a clock pin, USE CLOCK nets, and the inputs of the buffers and inverters that drive them"""
    clock_nets = set(design.clock_nets)
    for instance, pins in design.pins_of.items():
        master = design.components[instance]
        clock_nets |= {net for pin, net in pins.items() if pin in master.clock_pins}
    pending = list(clock_nets)
    while pending:
        driver = design.drivers.get(pending.pop())
        if driver is None:
            continue
        master = design.components[driver[0]]
        if master.is_buffer or master.name.startswith("ICG"):
            source = design.pins_of[driver[0]].get("A" if master.is_buffer else "CLK")
            if source and source not in clock_nets:
                clock_nets.add(source)
                pending.append(source)
    return clock_nets


def placement_numbers(reference):
    """Names that the flow numbered up to the end of placement, and the highest number"""
    names = {name for name in reference.components if TOOL_MADE.match(name)}
    highest = max((int(TOOL_MADE.match(name).group(2)) for name in names), default=0)
    return names, highest


def group_instances(design, placement):
    """Every instance's group; placement is None for the placement DEF itself"""
    clock_nets = find_clock_nets(design)
    groups = {}
    for name, master in design.components.items():
        output_nets = [net for pin, net in design.pins_of[name].items() if pin in master.outputs]

        # Spare cells by name, then physical-only cells, flops, clock gates and macros by master
        if SPARE.match(name):
            group = "spares"
        elif master.name.startswith("TAPCELL"):
            group = "taps"
        elif master.name.startswith(("FILLER", "DECAP")):
            group = "fill"
        elif master.is_macro:
            group = "macros"
        elif master.name.startswith("SDFH"):
            group = "flops"
        elif master.name.startswith("ICG"):
            group = "clock_gates"

        # Cells that the flow adds, by name
        elif PORT_BUFFER.match(name):
            group = "port_buffers"
        elif SCAN_ENABLE.match(name):
            group = "scan_enable"
        elif CLOCK_TREE.match(name) or (master.is_buffer and any(net in clock_nets for net in output_nets)):
            group = "clock_tree"
        elif HOLD.match(name):
            group = "hold"
        elif REPAIR_BUFFER.match(name):
            group = "placement_repair" if placement is None or name in placement[0] else "late_repair"
        elif REMAPPED_GATE.match(name) or not TOOL_MADE.match(name):
            group = "logic"
        else:
            raise Unreadable(f"{design.path}: {name} ({master.name}) has a name of the flow's that no group holds")
        groups[name] = group

    # Inverters behind a flop's QN, among the synthesized cells
    # Hold and repair buffers that the flow put in front of such an inverter are looked through, so
    # that the inverter keeps its group from stage to stage.
    behind_buffers = 0
    for name, group in groups.items():
        master = design.components[name]
        if group != "logic" or not master.name.startswith("INV"):
            continue
        driver = design.drivers.get(design.pins_of[name].get("A"))
        steps = 0
        while driver and groups[driver[0]] in ADDED_BUFFERS and design.components[driver[0]].name.startswith(("BUF", "HB")):
            driver = design.drivers.get(design.pins_of[driver[0]].get("A"))
            steps += 1
        if driver and driver[1] == "QN" and design.components[driver[0]].name.startswith("SDFH"):
            groups[name] = "qn_inverters"
            behind_buffers += steps > 0
    return groups, behind_buffers


def on_port(design, name):
    """Whether a port buffer's input comes from its port, or its output goes to it, through buffers only"""
    master = design.components[name]
    if name.startswith("input"):
        net = design.pins_of[name].get("A")
        for _ in range(16):
            if net in design.port_nets:
                return True
            driver = design.drivers.get(net)
            if driver is None or not design.components[driver[0]].is_buffer:
                return False
            net = design.pins_of[driver[0]].get("A")
        return False
    nets = [net for pin, net in design.pins_of[name].items() if pin in master.outputs]
    for _ in range(16):
        if any(net in design.port_nets for net in nets):
            return True
        nets = [net for current in nets for instance, pin in design.loads[current] if pin == "A"
                and design.components[instance].is_buffer
                for output, net in design.pins_of[instance].items() if output in design.components[instance].outputs]
    return False


def check_groups(design, groups, placement):
    """Stop on a group whose members are not what its name says"""
    problems = defaultdict(list)
    for name, group in groups.items():
        master = design.components[name]
        if group in ADDED_BUFFERS and not master.is_buffer:
            problems["cells of the flow's buffer groups that are not buffers or inverters"].append(f"{name} ({master.name})")
        if group == "port_buffers" and not on_port(design, name):
            problems["port buffers that reach no port"].append(name)

        # Tell a placement of another run
        # The flow numbers every cell that it adds from one counter, so a repair cell numbered
        # within the placement's range must be one of the placement's own.
        if group == "late_repair" and int(TOOL_MADE.match(name).group(2)) <= placement[1]:
            problems[f"repair cells numbered up to the placement's {placement[1]} but not in it, "
                     f"so the placement given is not this run's"].append(name)
    if problems:
        raise Unreadable(f"{design.path}: " + "; ".join(f"{len(names)} {kind}, such as {names[0]}"
                                                        for kind, names in problems.items()))


def breakdown(design, placement):
    groups, behind_buffers = group_instances(design, placement)
    check_groups(design, groups, placement)
    counts = Counter(groups.values())
    placed = sum(counts[key] for key, _ in GROUPS)
    uncounted = sum(counts[key] for key, _ in UNCOUNTED)

    # Add the groups up against the components read
    if placed + uncounted != len(design.components) or set(counts) - {key for key, _ in GROUPS + UNCOUNTED}:
        raise Unreadable(f"{design.path}: groups hold {placed + uncounted} instances of {len(design.components)}")
    if design.unplaced:
        raise Unreadable(f"{design.path}: {len(design.unplaced)} instances are not placed, such as {design.unplaced[0]}")
    remapped = sum(1 for name in groups if REMAPPED_GATE.match(name))

    # Utilization of standard cells with taps, and macros, over the core
    left, bottom, right, top = design.core
    core_area = (right - left) * (top - bottom)
    used = sum(master.area for name, master in design.components.items() if groups[name] != "fill")
    return {"counts": counts, "placed": placed, "remapped": remapped, "behind_buffers": behind_buffers,
            "core": (right - left, top - bottom), "utilization": 100.0 * used / core_area}


def number(value):
    return f"{value:,}" if value else "none"


def write_rst(path, columns, results, sources):
    width = 54 // len(columns)
    quoted = [f"``{source}``" for source in sources]
    listed = quoted[0] if len(quoted) == 1 else f"{', '.join(quoted[:-1])} and {quoted[-1]}"
    lines = [f"Written by scripts/size_breakdown.py from {listed}.", "",
             ".. list-table::", "   :header-rows: 1", f"   :widths: {100 - width * len(columns)} "
             + " ".join([str(width)] * len(columns)), "", "   * - Group"]
    lines += [f"     - {column}" for column in columns]
    for key, label in GROUPS:
        lines.append(f"   * - {label}")
        lines += [f"     - {number(result['counts'][key])}" for result in results]
    lines.append("   * - **placed instances**")
    lines += [f"     - **{result['placed']:,}**" for result in results]
    for key, label in UNCOUNTED:
        lines.append(f"   * - {label}")
        lines += [f"     - {number(result['counts'][key])}" for result in results]
    lines.append("   * - utilization")
    lines += [f"     - {result['utilization']:.1f}%" for result in results]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placement", help="DEF of the placement stage, which tells the stages' repair cells apart")
    parser.add_argument("--def", dest="stages", action="append", default=[], help="DEF of a stage between, repeatable")
    parser.add_argument("--routed", help="routed DEF")
    parser.add_argument("--names", nargs="+", help="column headers, one for each DEF in the order placement, "
                                                   "--def, routed")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs; default: $CELL_LEFS and $MACRO_LEFS")
    parser.add_argument("--rst", help="reStructuredText table")
    arguments = parser.parse_args()

    files = ([arguments.placement] if arguments.placement else []) + arguments.stages \
        + ([arguments.routed] if arguments.routed else [])
    if not files:
        parser.error("give --placement, --def or --routed")
    names = arguments.names or ((["Placement"] if arguments.placement else [])
                                + [Path(stage).stem for stage in arguments.stages]
                                + (["Routed"] if arguments.routed else []))
    if len(names) != len(files):
        parser.error(f"{len(names)} names for {len(files)} DEFs")

    try:
        results = run(arguments, files, names)
    except (Unreadable, OSError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    if arguments.rst:
        write_rst(arguments.rst, names, results, [shown(path) for path in files])
        say(f"wrote {arguments.rst}")


def run(arguments, files, names):
    lefs = arguments.lef or (os.environ.get("CELL_LEFS", "") + " " + os.environ.get("MACRO_LEFS", "")).split()
    if not lefs:
        raise Unreadable("no LEF: give --lef, or set CELL_LEFS and MACRO_LEFS")
    for path in files:
        if not Path(path).is_file():
            raise Unreadable(f"{path}: no such DEF")
    say(f"reading {len(lefs)} LEFs")
    masters, sites = read_lefs(lefs)
    say(f"{len(masters)} masters and {len(sites)} sites")

    # Read the placement first, as the reference of the later stages
    placement = None
    results = []
    for index, path in enumerate(files):
        say(f"reading {path}")
        design = read_def(path, masters, sites)
        say(f"{len(design.components)} components, {len(design.port_nets)} port nets, "
            f"{len(design.drivers)} driven nets")
        is_placement = index == 0 and arguments.placement
        later = any(CLOCK_TREE.match(name) or HOLD.match(name) for name in design.components)
        if later and placement is None and not is_placement:
            raise Unreadable(f"{path} has clock trees or hold buffers, and its repair cells cannot be told from "
                             f"placement's without --placement")
        result = breakdown(design, None if is_placement else placement)
        if is_placement:
            placement = placement_numbers(design)
        results.append(result)
        say(f"{names[index]}: {result['placed']:,} placed instances, utilization {result['utilization']:.1f}% "
            f"of a {result['core'][0]:.3f} x {result['core'][1]:.3f} um core")

    # Summary
    labels = [label.replace("``", "") for _, label in GROUPS] + ["placed instances"] \
        + [label for _, label in UNCOUNTED] + ["utilization", NOTES[0][1], NOTES[1][1]]
    width = max(map(len, labels))
    print(f"{'group':<{width}}  " + "  ".join(f"{name:>12}" for name in names))
    for key, label in GROUPS:
        print(f"{label.replace('``', ''):<{width}}  " + "  ".join(f"{result['counts'][key]:>12,}" for result in results))
    print(f"{'placed instances':<{width}}  " + "  ".join(f"{result['placed']:>12,}" for result in results))
    for key, label in UNCOUNTED:
        print(f"{label:<{width}}  " + "  ".join(f"{result['counts'][key]:>12,}" for result in results))
    print(f"{'utilization':<{width}}  " + "  ".join(f"{result['utilization']:>11.1f}%" for result in results))
    for key, label in NOTES:
        print(f"{label:<{width}}  " + "  ".join(f"{result[key]:>12,}" for result in results))
    return results


if __name__ == "__main__":
    main()
