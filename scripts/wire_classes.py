#!/usr/bin/env python3
"""Routed wire length by net class"""

import argparse
import csv
import json
import re
import statistics
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import bare, read_verilog  # noqa: E402
from size_breakdown import Unreadable  # noqa: E402

LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")

# Names that the flow gives the cells it adds, with the class of wire they stand for
CLOCK_CELL = re.compile(r"^(clkbuf|clkload|sram_clock_leaf)_")
SCAN_ENABLE_CELL = re.compile(r"^scan_enable_l\d+_\d+$")
REPAIR_CELL = re.compile(r"^(hold|rebuffer|load_slew|split|wire|max_cap|max_length|fanout|input|output)\d+$")
LOGIC_CELL = re.compile(r"^remap\d+$")
SPARE_CELL = re.compile(r"^spare_\d+_")
SYNTHESIZED_CELL = re.compile(r"^_\d+_$")
TOOL_MADE = re.compile(r"^([A-Za-z]+(?:_[A-Za-z]+)*?)_?\d+$")

CLASSES = (
    ("clock", "clock nets"),
    ("gate_enable", "clock-gate enables"),
    ("scan", "scan chains, scan-only nets"),
    ("scan_enable", "scan enable tree"),
    ("repair", "repair and hold buffer nets"),
    ("data", "data nets"),
    ("other", "other"),
)

# Depth of the walk that finds a unit for a net whose driver has no unit in its name
UNIT_WALK_DEPTH = 6

# Largest distance in um between a pin and the routed point taken as its access
ACCESS_REACH = 1.0


def say(message):
    print(f"wire: {message}", flush=True)


def shown(path):
    return Path(path).name


# Library views

class Master:
    __slots__ = ("name", "kind", "width", "height", "outputs", "pins")

    def __init__(self, name, kind, width, height, outputs, pins):
        self.name, self.kind, self.width, self.height = name, kind, width, height
        self.outputs, self.pins = outputs, pins

    @property
    def role(self):
        if self.kind.startswith("BLOCK"):
            return "macro"
        if self.name.startswith(("SDFH", "DFF", "SDF")):
            return "flop"
        if self.name.startswith("ICG"):
            return "gate"
        if self.name.startswith(("BUF", "INV", "CKINV", "HB")):
            return "buffer"
        if self.name.startswith(("TIEHI", "TIELO")):
            return "tie"
        return "logic"


def read_lefs(paths):
    """Masters with their size, output pins and each pin's box (um, by layer)"""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"{path}: no such LEF")
        name = pin = layer = kind = size = None
        outputs, pins = set(), {}
        in_port = False
        skip = False
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or skip:
                skip = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if name is None:
                if words[0] == "MACRO" and len(words) > 1:
                    name, pin, kind, size, outputs, pins = words[1], None, None, None, set(), {}
                continue
            if words[0] == "PIN" and pin is None and len(words) > 1:
                pin, in_port = words[1], False
            elif pin is not None and words[:2] == ["END", pin]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                if words[1] == "OUTPUT":
                    outputs.add(pin)
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif pin is not None and in_port and words[0] == "END":
                in_port = False
            elif pin is not None and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and in_port and words[0] == "RECT":
                try:
                    left, bottom, right, top = (float(word) for word in words[1:5])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: unparsed RECT: {line.strip()}")
                if layer in LAYERS:
                    box = pins.setdefault(pin, {}).get(layer)
                    if box:
                        box = (min(box[0], left), min(box[1], bottom), max(box[2], right), max(box[3], top))
                    else:
                        box = (left, bottom, right, top)
                    pins[pin][layer] = box
            elif pin is None and words[0] == "CLASS" and kind is None:
                kind = " ".join(words[1:words.index(";")] if ";" in words else words[1:])
            elif pin is None and words[0] == "SIZE" and size is None:
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: unparsed SIZE: {line.strip()}")
            elif pin is None and words[:2] == ["END", name]:
                if size is None or kind is None:
                    raise Unreadable(f"{path}: no SIZE or CLASS for {name}")
                masters[name] = Master(name, kind, size[0], size[1], frozenset(outputs), pins)
                name = None
        if name is not None:
            raise Unreadable(f"{path}: ends inside {name}")
    if not masters:
        raise Unreadable("no LEF macro read")
    return masters


# Layout

class Net:
    __slots__ = ("name", "use", "pins", "length", "vias", "segments")

    def __init__(self, name):
        self.name, self.use, self.pins = name, "SIGNAL", []
        self.length = Counter()
        self.vias = 0
        self.segments = None


class Layout:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.special = []


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, keep=None, routed=True):
    """Components, ports and nets of a DEF, with each net's wire length by layer and its vias

    keep names the nets whose segments and via points are kept for tracing their branches.
    """
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such DEF")
    layout = Layout(path)
    keep = keep or set()
    declared = {}
    counted = Counter()
    section = None
    statement = []
    net = None
    in_wiring = False
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.scale = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) > 2:
                    section = words[0]
                    if section in declared:
                        raise Unreadable(f"{path}:{number}: a second {section} section")
                    declared[section] = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
                continue
            if words[:2] == ["END", section]:
                if statement or net is not None:
                    raise Unreadable(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            # Components and ports, one statement to each semicolon
            if section in ("COMPONENTS", "PINS", "SPECIALNETS"):
                if section == "SPECIALNETS":
                    if words[0] == "-":
                        layout.special.append(bare(words[1]))
                        counted[section] += 1
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise Unreadable(f"{path}:{number}: unparsed {section} statement: {' '.join(statement)[:80]}")
                counted[section] += 1
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(statement))
                if section == "COMPONENTS":
                    name = bare(statement[1])
                    layout.components[name] = (statement[2], int(place.group(2)), int(place.group(3)),
                                               place.group(4)) if place else (statement[2], None, None, None)
                else:
                    layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(statement))
                    if place and layer:
                        x, y = int(place.group(2)), int(place.group(3))
                        centre = ((int(layer.group(2)) + int(layer.group(4))) // 2,
                                  (int(layer.group(3)) + int(layer.group(5))) // 2)
                        layout.ports[bare(statement[1])] = (layer.group(1), x + centre[0], y + centre[1])
                statement = []
                continue

            # Nets: the connections up to the first '+', then the wiring
            if words[0] == "-":
                if net is not None:
                    raise Unreadable(f"{path}:{number}: net {net.name} has no closing semicolon")
                net = Net(bare(words[1]))
                counted["NETS"] += 1
                if net.name in layout.nets:
                    raise Unreadable(f"{path}:{number}: net {net.name} given twice")
                layout.nets[net.name] = net
                if net.name in keep:
                    net.segments = []
                in_wiring = False
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            elif net is None:
                raise Unreadable(f"{path}:{number}: unparsed NETS line: {line.strip()[:80]}")
            if not in_wiring:
                head, plus, tail = line.partition("+")
                for instance, pin in CONNECTION.findall(head):
                    net.pins.append((bare(instance), bare(pin)))
                if plus:
                    in_wiring = True
                    line = plus + tail
                else:
                    line = ""
            if in_wiring and line.strip():
                wiring(net, line, path, number)
            if words[-1] == ";" or words[-1].endswith(";"):
                net, in_wiring = None, False
                if counted["NETS"] % 20000 == 0:
                    say(f"{shown(path)}: {counted['NETS']} nets read")

    # Stop on a missing or cut section
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN, the file is cut")
    if layout.scale is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "NETS") + (("SPECIALNETS",) if routed else ()):
        if section not in declared:
            raise Unreadable(f"{path}: no {section} section")
    for section, count in declared.items():
        if counted[section] != count:
            raise Unreadable(f"{path}: {counted[section]} of the {count} declared {section} read")
    if routed and not any(net.length for net in layout.nets.values()):
        raise Unreadable(f"{path}: no routed wire, the DEF is not routed")
    return layout


def wiring(net, line, path, number):
    """Add one line of a net's wiring to its length and vias"""
    for part in re.split(r"\bNEW\b", line):
        part = part.strip().rstrip(";").strip()
        if not part:
            continue
        words = part.split()
        while words and words[0] == "+":
            if len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                words = words[2:]
            elif len(words) > 1 and words[1] == "USE":
                net.use = words[2]
                words = words[3:]
            elif len(words) > 1 and words[1] in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "NONDEFAULTRULE"):
                words = words[3:]
            else:
                raise Unreadable(f"{path}:{number}: unparsed net option in {net.name}: {' '.join(words)[:60]}")
        if not words:
            continue
        layer = words[0]
        if layer not in LAYERS:
            raise Unreadable(f"{path}:{number}: unparsed wiring in {net.name}: {part[:80]}")
        rest = " ".join(words[1:])
        rest = re.sub(r"\b(MASK \d+|TAPERRULE \S+|TAPER|STYLE \d+)\b", "", rest)
        if "RECT" in rest:
            continue
        points = []
        x = y = None
        for px, py, _ in POINT.findall(rest):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            if x is None or y is None:
                raise Unreadable(f"{path}:{number}: a wiring point of {net.name} repeats no earlier point")
            points.append((x, y))
        tail = POINT.sub("", rest).split()
        if not points or len(tail) > 1:
            raise Unreadable(f"{path}:{number}: unparsed wiring in {net.name}: {part[:80]}")
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise Unreadable(f"{path}:{number}: a diagonal wire in {net.name}")
            net.length[layer] += abs(x1 - x0) + abs(y1 - y0)
            if net.segments is not None:
                net.segments.append((layer, x0, y0, x1, y1))
        if tail:
            via = re.match(r"^VIA(\d)(\d)", tail[0])
            if not via:
                raise Unreadable(f"{path}:{number}: via {tail[0]} of {net.name} names no layer pair")
            net.vias += 1
            if net.segments is not None:
                x, y = points[-1]
                net.segments.append((f"M{via.group(1)}", x, y, f"M{via.group(2)}"))


def pin_boxes(layout, masters, instance, pin):
    """The pin's box on each of its layers, in DEF units"""
    master_name, x, y, orient = layout.components[instance]
    master = masters[master_name]
    shapes = master.pins.get(pin)
    if not shapes or x is None:
        return {}
    boxes = {}
    for layer, (left, bottom, right, top) in shapes.items():
        corners = [transform(px, py, master.width, master.height, orient) for px, py in ((left, bottom), (right, top))]
        xs = sorted(x + round(cx * layout.scale) for cx, _ in corners)
        ys = sorted(y + round(cy * layout.scale) for _, cy in corners)
        boxes[layer] = (xs[0], ys[0], xs[1], ys[1])
    return boxes


def transform(px, py, width, height, orient):
    return {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]


def pin_point(layout, masters, terminal):
    """A pin's centre in DEF units"""
    instance, pin = terminal
    if instance == "PIN":
        port = layout.ports.get(pin)
        return (port[1], port[2]) if port else None
    boxes = pin_boxes(layout, masters, instance, pin)
    if boxes:
        box = boxes[min(boxes, key=LAYERS.index)]
        return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
    master_name, x, y, orient = layout.components.get(instance, (None, None, None, None))
    if x is None:
        return None
    master = masters[master_name]
    return (x + round(master.width * layout.scale / 2), y + round(master.height * layout.scale / 2))


def half_perimeter(points):
    points = [point for point in points if point]
    if len(points) < 2:
        return 0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Branches of a routed tree

def branch_lengths(layout, masters, net, terminals, wanted):
    """Routed length that serves only the wanted terminals, or None when the tree cannot be traced

    terminals[0] is the driver. A wire belongs to the branch when every terminal behind it, seen from
    the driver, is a wanted one.
    """
    wires = [segment for segment in net.segments if len(segment) == 5]
    vias = [segment for segment in net.segments if len(segment) == 4]

    # Split each wire at every point of the tree that lies on it
    points = defaultdict(set)
    for layer, x0, y0, x1, y1 in wires:
        points[layer].update(((x0, y0), (x1, y1)))
    for bottom, x, y, top in vias:
        points[bottom].add((x, y))
        points[top].add((x, y))
    edges = defaultdict(list)
    for layer, x0, y0, x1, y1 in wires:
        if x0 == x1:
            low, high = sorted((y0, y1))
            stops = sorted(y for px, y in points[layer] if px == x0 and low <= y <= high)
            nodes = [(layer, x0, y) for y in stops]
        else:
            low, high = sorted((x0, x1))
            stops = sorted(x for x, py in points[layer] if py == y0 and low <= x <= high)
            nodes = [(layer, x, y0) for x in stops]
        for first, second in zip(nodes, nodes[1:]):
            length = abs(first[1] - second[1]) + abs(first[2] - second[2])
            edges[first].append((second, length))
            edges[second].append((first, length))
    for bottom, x, y, top in vias:
        edges[(bottom, x, y)].append(((top, x, y), 0))
        edges[(top, x, y)].append(((bottom, x, y), 0))

    # Take the routed point nearest each pin as its access
    access = []
    for terminal in terminals:
        if terminal[0] == "PIN":
            port = layout.ports.get(terminal[1])
            boxes = {port[0]: (port[1], port[2], port[1], port[2])} if port else {}
        else:
            boxes = pin_boxes(layout, masters, terminal[0], terminal[1])
        if not boxes:
            return None
        best = None
        for node in edges:
            box = boxes.get(node[0])
            if box is None:
                continue
            distance = max(box[0] - node[1], 0, node[1] - box[2]) + max(box[1] - node[2], 0, node[2] - box[3])
            if best is None or distance < best[0]:
                best = (distance, node)
        if best is None or best[0] > ACCESS_REACH * layout.scale:
            return None
        access.append(best[1])

    # Walk the tree from the driver, then count each wire's terminals behind it
    root = access[0]
    parent = {root: (None, 0)}
    order = []
    queue = deque([root])
    while queue:
        node = queue.popleft()
        order.append(node)
        for neighbour, length in edges[node]:
            if neighbour not in parent:
                parent[neighbour] = (node, length)
                queue.append(neighbour)
    if any(node not in parent for node in access):
        return None
    behind = defaultdict(Counter)
    for index, node in enumerate(access[1:], 1):
        behind[node]["wanted" if index in wanted else "other"] += 1
    branch = 0
    for node in reversed(order):
        up, length = parent[node]
        if up is None:
            continue
        if behind[node]["wanted"] and not behind[node]["other"]:
            branch += length
        behind[up].update(behind[node])
    return branch


# Classes

def trace_forward(netlist, start_nets, through):
    """Nets reached from the start nets through the cells that through() lets pass, and the sinks met"""
    nets = set(start_nets)
    sinks = Counter()
    queue = deque(start_nets)
    while queue:
        net = queue.popleft()
        for instance, pin in netlist.loads.get(net, ()):
            if instance == "PORT":
                sinks["port"] += 1
                continue
            master = netlist.masters[instance]
            outputs = through(instance, master, pin)
            if outputs is None:
                sinks[f"{master.role} {pin}"] += 1
                continue
            for output in outputs:
                child = netlist.pins[instance].get(output)
                if child and child not in nets:
                    nets.add(child)
                    queue.append(child)
    return nets, sinks


def unit_of(name):
    return name.split(".", 1)[0] if name.startswith("u_") and "." in name else None


def walk_unit(netlist, net):
    """The unit most of the nearest named cells belong to, found forward and then backward"""
    for forward in (True, False):
        seen = {net}
        frontier = [net]
        for _ in range(UNIT_WALK_DEPTH):
            units = Counter()
            following = []
            for current in frontier:
                if forward:
                    cells = [instance for instance, _ in netlist.loads.get(current, ()) if instance != "PORT"]
                else:
                    driver = netlist.driver.get(current)
                    cells = [driver[0]] if driver and driver[0] != "PORT" else []
                for instance in cells:
                    unit = unit_of(instance)
                    if unit:
                        units[unit] += 1
                        continue
                    master = netlist.masters[instance]
                    if master.role in ("flop", "macro", "gate"):
                        continue
                    for pin, other in netlist.pins[instance].items():
                        if (pin in master.outputs) == forward and other not in seen:
                            seen.add(other)
                            following.append(other)
            if units:
                top = max(units.values())
                return min(unit for unit, count in units.items() if count == top)
            frontier = following
            if not frontier:
                break
    return None


def classify(netlist, layout, clock_ports, scan_enable_port, scan_ports):
    """Each routed net's class and subclass"""
    classes = {}
    notes = {}

    # Clock trees, from the ports through buffers, inverters and gates
    def clock_through(instance, master, pin):
        if master.role == "buffer" and pin not in master.outputs:
            return [output for output in master.outputs]
        if master.role == "gate" and pin == "CLK":
            return ["GCLK"]
        return None

    missing = [port for port in clock_ports + [scan_enable_port] if port not in netlist.ports]
    if missing:
        raise Unreadable(f"{netlist.path}: no port {', '.join(missing)}")
    clock_nets = {}
    for port in clock_ports:
        nets, sinks = trace_forward(netlist, [port], clock_through)
        for name in nets:
            clock_nets.setdefault(name, port)
        notes[f"clock {port}"] = sinks

    # Scan enable tree, from its port through buffers and inverters
    def enable_through(instance, master, pin):
        if master.role == "buffer" and pin not in master.outputs:
            return list(master.outputs)
        return None

    scan_enable_nets, sinks = trace_forward(netlist, [scan_enable_port], enable_through)
    notes["scan enable"] = sinks

    # Scan-only nets: every load is an SI pin, a scan-out port or a buffer whose output is scan-only
    scan_outputs = {port for port in netlist.ports if port.split("[")[0] in scan_ports and netlist.ports[port] == "output"}
    scan_only = {}

    def is_scan_only(net, depth=0):
        if net in scan_only:
            return scan_only[net]
        scan_only[net] = False
        loads = netlist.loads.get(net, ())
        result = bool(loads) and depth < 64
        for instance, pin in loads:
            if not result:
                break
            if instance == "PORT":
                result = pin in scan_outputs
                continue
            master = netlist.masters[instance]
            if master.role == "flop" and pin == "SI":
                continue
            if master.role == "buffer" and pin not in master.outputs:
                result = all(is_scan_only(netlist.pins[instance][output], depth + 1)
                             for output in master.outputs if output in netlist.pins[instance])
                continue
            result = False
        scan_only[net] = result
        return result

    for name, net in layout.nets.items():
        driver = netlist.driver.get(name)
        loads = netlist.loads.get(name, [])
        load_cells = [instance for instance, _ in loads if instance != "PORT"]
        driver_name = driver[0] if driver else None
        if net.use in ("POWER", "GROUND"):
            classes[name] = ("power", net.use.lower())
        elif name in clock_nets:
            classes[name] = ("clock", clock_nets[name])
        elif name in scan_enable_nets:
            classes[name] = ("scan_enable", "tree")
        elif any(pin == "ENA" and netlist.masters[instance].role == "gate" for instance, pin in loads if instance != "PORT"):
            unit = unit_of(driver_name) if driver_name and driver_name != "PORT" else None
            classes[name] = ("gate_enable", unit or walk_unit(netlist, name) or "no unit")
        elif driver is None and not loads:
            classes[name] = ("other", "no driver and no load")
        elif driver is None:
            classes[name] = ("other", "no driver")
        elif not loads:
            classes[name] = ("other", "no load")
        elif is_scan_only(name):
            prefix = repair_prefix(driver_name)
            classes[name] = ("scan", f"driven by {prefix} buffers" if prefix else "driven by flops or ports")
        elif driver_name != "PORT" and netlist.masters[driver_name].role == "tie":
            classes[name] = ("other", "tie cells")
        elif SPARE_CELL.match(driver_name) or (load_cells and all(SPARE_CELL.match(cell) for cell in load_cells)):
            classes[name] = ("other", "spare cells")
        elif repair_prefix(driver_name):
            classes[name] = ("repair", repair_prefix(driver_name))
        elif load_cells and len(load_cells) == len(loads) and all(repair_prefix(cell) for cell in load_cells):
            classes[name] = ("repair", repair_prefix(load_cells[0]))
        else:
            unit = unit_of(driver_name) if driver_name != "PORT" else None
            how = "driver"
            if unit is None:
                unit, how = walk_unit(netlist, name), "walk"
            classes[name] = ("data", unit or "no unit") if unit else ("data", "no unit")
            if unit:
                notes.setdefault("data unit by", Counter())[how] += 1
            else:
                notes.setdefault("data unit by", Counter())["none"] += 1
    return classes, notes


def repair_prefix(instance):
    if instance and instance != "PORT":
        match = REPAIR_CELL.match(instance)
        if match:
            return match.group(1)
    return None


def flow_prefixes(netlist):
    """Prefixes of the instance names that the flow made, by count, with any that no rule knows"""
    found = Counter()
    unknown = Counter()
    for instance in netlist.masters:
        if instance.startswith("u_") or SYNTHESIZED_CELL.match(instance):
            continue
        match = TOOL_MADE.match(instance)
        prefix = match.group(1) if match else instance.split("_")[0]
        if CLOCK_CELL.match(instance):
            prefix = CLOCK_CELL.match(instance).group(1)
        elif SCAN_ENABLE_CELL.match(instance):
            prefix = "scan_enable"
        elif SPARE_CELL.match(instance):
            prefix = "spare"
        elif instance.startswith(("TAP_", "FILL", "PHY_")):
            continue
        elif not (REPAIR_CELL.match(instance) or LOGIC_CELL.match(instance)):
            unknown[instance] += 1
        found[prefix] += 1
    return found, unknown


def signoff_length(given):
    """The sign-off wire length in um, from a figure or a sign-off run's report.json; None for none"""
    if given in ("", "none"):
        return None
    try:
        return float(given)
    except ValueError:
        pass
    if not Path(given).is_file():
        raise Unreadable(f"{given}: no such sign-off report")
    try:
        return float(json.loads(Path(given).read_text())["figures"]["wire_length_um"])
    except (ValueError, KeyError, TypeError):
        raise Unreadable(f"{given}: no figures.wire_length_um in the sign-off report")


def scan_hops(netlist, layouts, masters):
    """Each scan flop's distance from the flop before it on the chain, in um, at each layout given"""
    hops = []
    for instance, pins in netlist.pins.items():
        master = netlist.masters[instance]
        if master.role != "flop" or "SI" not in pins or SPARE_CELL.match(instance):
            continue

        # Walk back through buffers and inverters to the flop or port before
        net = pins["SI"]
        buffers = 0
        source = None
        while net in netlist.driver and buffers < 64:
            driver = netlist.driver[net]
            if driver[0] == "PORT" or netlist.masters[driver[0]].role != "buffer":
                source = driver
                break
            net = netlist.pins[driver[0]].get("A")
            buffers += 1
        if source is None or source[0] == "PORT" or netlist.masters[source[0]].role != "flop":
            continue
        distances = []
        for layout in layouts:
            ends = [pin_point(layout, masters, (source[0], source[1])) if source[0] in layout.components else None,
                    pin_point(layout, masters, (instance, "SI")) if instance in layout.components else None]
            distances.append(half_perimeter(ends) / layout.scale if all(ends) else None)
        same_gate = pins.get("CLK") == netlist.pins[source[0]].get("CLK")
        hops.append((instance, distances, same_gate, buffers))
    return hops


# One layout

def measure(args, index, masters):
    name = args.name[index]
    expected = signoff_length(args.signoff[index]) if args.signoff else None
    say(f"{name}: reading {shown(args.netlist[index])}")
    netlist = read_verilog(args.netlist[index], masters, port_loads=True)
    say(f"{name}: {len(netlist.masters)} instances, {len(netlist.ports)} port bits")
    prefixes, unknown = flow_prefixes(netlist)
    if unknown:
        raise Unreadable(f"{args.netlist[index]}: {len(unknown)} instances named by the flow with no class rule, "
                         f"such as {next(iter(unknown))}")
    say(f"{name}: flow prefixes " + ", ".join(f"{prefix} {count}" for prefix, count in prefixes.most_common()))

    # Nets that carry an SI load beside other loads, whose SI branch is traced
    shared = set()
    for net, loads in netlist.loads.items():
        pins = [(instance, pin) for instance, pin in loads]
        if any(instance != "PORT" and pin == "SI" and netlist.masters[instance].role == "flop" for instance, pin in pins) \
                and len(pins) > 1:
            shared.add(net)

    say(f"{name}: reading {shown(args.routed[index])}")
    layout = read_def(args.routed[index], keep=shared)
    signal = {key: net for key, net in layout.nets.items()}
    say(f"{name}: {len(layout.components)} components, {len(signal)} nets, {len(layout.special)} special nets")

    # Hold the routed connections to the netlist's
    mismatched = []
    for key, net in signal.items():
        if net.use in ("POWER", "GROUND"):
            continue
        theirs = sorted(net.pins)
        driver = netlist.driver.get(key)
        ours = [("PIN", driver[1]) if driver[0] == "PORT" else driver] if driver else []
        ours = sorted(ours + [("PIN", pin) if instance == "PORT" else (instance, pin)
                              for instance, pin in netlist.loads.get(key, ())])
        if theirs != ours:
            mismatched.append(key)
    if mismatched:
        raise Unreadable(f"{args.routed[index]}: {len(mismatched)} nets connect other pins than in "
                         f"{shown(args.netlist[index])}, such as {mismatched[0]}, so the netlist is not this layout's")
    missing = [key for key in set(netlist.driver) | set(netlist.loads) if key not in signal]
    if missing:
        raise Unreadable(f"{args.routed[index]}: {len(missing)} nets of the netlist are not in the DEF, "
                         f"such as {missing[0]}")

    # Total against sign-off
    scale = layout.scale
    total = sum(sum(net.length.values()) for net in signal.values()) / scale
    vias = sum(net.vias for net in signal.values())
    say(f"{name}: routed wire {total:,.3f} um, {vias:,} vias")
    if expected is not None:
        off = (total - expected) / expected
        if abs(off) > 0.001:
            raise Unreadable(f"{name}: routed wire {total:,.1f} um is {100 * off:+.3f}% off the sign-off "
                             f"figure {expected:,.1f} um, beyond 0.1%")
        say(f"{name}: within {100 * off:+.4f}% of the sign-off figure {expected:,.1f} um")

    classes, notes = classify(netlist, layout, args.clocks, args.scan_enable, args.scan_ports)
    for key, counts in notes.items():
        say(f"{name}: {key}: " + ", ".join(f"{kind} {count}" for kind, count in counts.most_common()))

    # Placement: half-perimeter at this layout's placement and at the placement stage
    placed = None
    if args.placed:
        say(f"{name}: reading {shown(args.placed[index])}")
        placed = read_def(args.placed[index], routed=False)
        say(f"{name}: {len(placed.components)} components, {len(placed.nets)} nets at placement")

    rows = []
    unresolved = 0
    for key, net in signal.items():
        group, detail = classes[key]
        pins = [("PIN", pin) if instance == "PIN" else (instance, pin) for instance, pin in net.pins]
        row = {
            "net": key, "class": group, "detail": detail, "pins": len(pins),
            "length": sum(net.length.values()) / scale, "vias": net.vias,
            "layers": {layer: net.length[layer] / scale for layer in LAYERS},
            "hpwl": half_perimeter([pin_point(layout, masters, pin) for pin in pins]) / scale,
            "placed_hpwl": None, "si_branch": None, "si_loads": 0,
        }
        # Spread at placement, for the nets that connect the same pins there
        if placed is not None and key in placed.nets and sorted(placed.nets[key].pins) == sorted(net.pins):
            row["placed_hpwl"] = half_perimeter([pin_point(placed, masters, pin) for pin in pins]) / placed.scale

        # Trace the SI branch of a net shared with functional loads
        if key in shared and group not in ("scan", "power"):
            driver = netlist.driver[key]
            terminals = [("PIN", driver[1]) if driver[0] == "PORT" else driver]
            terminals += [("PIN", pin) if instance == "PORT" else (instance, pin) for instance, pin in netlist.loads[key]]
            wanted = {position for position, (instance, pin) in enumerate(terminals)
                      if position and instance != "PIN" and pin == "SI"}
            row["si_loads"] = len(wanted)
            branch = branch_lengths(layout, masters, net, terminals, wanted) if net.segments else None
            if branch is None:
                unresolved += 1
            else:
                row["si_branch"] = branch / scale
        rows.append(row)
    say(f"{name}: {len(shared)} nets carry an SI load beside others, {unresolved} of them not traced")

    hops = scan_hops(netlist, [layout] + ([placed] if placed is not None else []), masters)
    final = [hop[1][0] for hop in hops if hop[1][0] is not None]
    say(f"{name}: {len(hops)} scan hops from flop to flop, {sum(final):,.0f} um apart in all")
    return {"hops": hops, "name": name, "rows": rows, "total": total, "vias": vias, "special": layout.special,
            "prefixes": prefixes, "unresolved": unresolved, "notes": notes, "placed": placed is not None}


# Tables

def summarize(result):
    """Figures by class and subclass"""
    groups = defaultdict(list)
    for row in result["rows"]:
        groups[(row["class"], row["detail"])].append(row)
        groups[(row["class"], "")].append(row)
    summary = {}
    for key, rows in groups.items():
        matched = [row for row in rows if row["placed_hpwl"] is not None]
        lengths = [row["length"] for row in rows]
        summary[key] = {
            "nets": len(rows),
            "length": sum(lengths),
            "layers": {layer: sum(row["layers"][layer] for row in rows) for layer in LAYERS},
            "vias": sum(row["vias"] for row in rows),
            "mean": sum(lengths) / len(rows),
            "median": statistics.median(lengths),
            "pins": sum(row["pins"] for row in rows),
            "hpwl": sum(row["hpwl"] for row in rows),
            "placed_nets": len(matched),
            "placed_hpwl": sum(row["placed_hpwl"] for row in matched),
            "placed_routed": sum(row["length"] for row in matched),
            "si_nets": sum(1 for row in rows if row["si_loads"]),
            "si_branch": sum(row["si_branch"] or 0 for row in rows),
        }
    return summary


def ordered_keys(summaries):
    keys = set()
    for summary in summaries:
        keys |= set(summary)
    order = []
    for group, _ in CLASSES:
        if (group, "") not in keys:
            continue
        order.append((group, ""))
        details = sorted({detail for kind, detail in keys if kind == group and detail},
                         key=lambda detail: -max(summary.get((group, detail), {"length": 0})["length"]
                                                 for summary in summaries))
        order += [(group, detail) for detail in details]
    return order


def label(key):
    group, detail = key
    if not detail:
        return dict(CLASSES)[group]
    if group in ("data", "gate_enable"):
        return f"unit {detail}" if detail != "no unit" else "no unit found"
    if group == "clock":
        return f"tree of {detail}"
    if group == "repair":
        return f"driven by or feeding {detail}* cells"
    return detail


def rst_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def single_tables(result, summary):
    layers = [layer for layer in LAYERS if any(summary[key]["layers"][layer] for key in summary)]
    header = ["Class", "Nets", "Wire (um)", "Share", "Mean (um)"] + [f"{layer} (um)" for layer in layers] + ["Vias", "HPWL (um)"]
    if result["placed"]:
        header += ["Nets unchanged since placement", "Their HPWL at placement (um)", "Their routed / placed HPWL"]
    rows = []
    total = result["total"]
    for key in ordered_keys([summary]):
        if key[0] == "power":
            continue
        figures = summary[key]
        name = label(key)
        if not key[1]:
            name = f"**{name}**"
        row = [name, number(figures["nets"]), number(figures["length"]), f"{100 * figures['length'] / total:.1f}%",
               number(figures["mean"], 1)] + [number(figures["layers"][layer]) for layer in layers] + \
            [number(figures["vias"]), number(figures["hpwl"])]
        if result["placed"]:
            row += [number(figures["placed_nets"]), number(figures["placed_hpwl"]),
                    f"{figures['placed_routed'] / figures['placed_hpwl']:.2f}" if figures["placed_hpwl"] else "none"]
        rows.append(row)
    rows.append(["**total**", number(sum(summary[(group, '')]["nets"] for group, _ in CLASSES if (group, '') in summary)),
                 number(total), "100.0%", ""] + [number(sum(summary[(group, '')]["layers"][layer]
                                                             for group, _ in CLASSES if (group, '') in summary))
                                                  for layer in layers] + [number(result["vias"]), ""] +
                (["", "", ""] if result["placed"] else []))
    return rst_table(f"Routed wire by net class, release {result['name']}", header, rows)


def comparison_tables(results, summaries):
    base, new = results
    old_summary, new_summary = summaries
    growth = new["total"] - base["total"]
    empty = {"nets": 0, "length": 0.0, "mean": 0.0, "layers": Counter(), "vias": 0, "placed_hpwl": 0.0,
             "placed_routed": 0.0, "placed_nets": 0, "hpwl": 0.0, "si_branch": 0.0, "si_nets": 0}
    header = ["Class", f"Nets {base['name']}", f"Nets {new['name']}", f"Wire {base['name']} (um)",
              f"Wire {new['name']} (um)", "Change (um)", "Share of growth", f"Mean {base['name']} (um)",
              f"Mean {new['name']} (um)"]
    rows = []
    keys = [key for key in ordered_keys(summaries) if key[0] != "power"]
    for key in keys:
        old, now = old_summary.get(key, empty), new_summary.get(key, empty)
        name = label(key) if key[1] else f"**{label(key)}**"
        change = now["length"] - old["length"]
        rows.append([name, number(old["nets"]), number(now["nets"]), number(old["length"]), number(now["length"]),
                     f"{change:+,.0f}", f"{100 * change / growth:+.1f}%", number(old["mean"], 1), number(now["mean"], 1)])
    old_nets = sum(old_summary[(group, '')]["nets"] for group, _ in CLASSES if (group, '') in old_summary)
    new_nets = sum(new_summary[(group, '')]["nets"] for group, _ in CLASSES if (group, '') in new_summary)
    rows.append(["**total**", number(old_nets), number(new_nets), number(base["total"]), number(new["total"]),
                 f"{growth:+,.0f}", "100.0%", "", ""])
    text = rst_table(f"Routed wire by net class, release {base['name']} against {new['name']}", header, rows)

    # Change by layer
    layers = [layer for layer in LAYERS if any(summary[key]["layers"][layer] for summary in summaries for key in summary)]
    header = ["Class"] + [f"{layer} (um)" for layer in layers] + ["Vias"]
    rows = []
    for group, _ in CLASSES:
        key = (group, "")
        old, now = old_summary.get(key, empty), new_summary.get(key, empty)
        rows.append([dict(CLASSES)[group]] + [f"{now['layers'][layer] - old['layers'][layer]:+,.0f}" for layer in layers]
                    + [f"{now['vias'] - old['vias']:+,}"])
    rows.append(["**total**"] + [f"{sum(new_summary[(g, '')]['layers'][layer] for g, _ in CLASSES if (g, '') in new_summary) - sum(old_summary[(g, '')]['layers'][layer] for g, _ in CLASSES if (g, '') in old_summary):+,.0f}" for layer in layers]
                + [f"{new['vias'] - base['vias']:+,}"])
    text += "\n" + rst_table(f"Change of routed wire by layer, release {base['name']} to {new['name']}", header, rows)

    # Placement against routing, over the nets that connect the same pins at placement
    if base["placed"] and new["placed"]:
        header = ["Class"] + [f"{title} {result['name']}" for title in ("Nets", "HPWL at placement (um)", "Routed (um)")
                              for result in results] + [f"Routed / HPWL {result['name']}" for result in results]
        rows = []
        for group, _ in CLASSES:
            key = (group, "")
            pair = [old_summary.get(key, empty), new_summary.get(key, empty)]
            rows.append([dict(CLASSES)[group]] + [number(figures["placed_nets"]) for figures in pair]
                        + [number(figures["placed_hpwl"]) for figures in pair]
                        + [number(figures["placed_routed"]) for figures in pair]
                        + [f"{figures['placed_routed'] / figures['placed_hpwl']:.3f}" if figures["placed_hpwl"] else "none"
                           for figures in pair])
        text += "\n" + rst_table("Placement spread and routing detour of the nets that connect the same pins at placement",
                                  header, rows)
    return text


def si_table(results, summaries):
    header = ["Release", "Scan-only nets", "Their wire (um)", "Shared nets with an SI load",
              "SI branches traced in them (um)", "Shared nets not traced", "Scan wire, both (um)"]
    rows = []
    for result, summary in zip(results, summaries):
        scan = summary.get(("scan", ""), {"nets": 0, "length": 0.0})
        branch = sum(figures["si_branch"] for key, figures in summary.items() if not key[1])
        shared = sum(figures["si_nets"] for key, figures in summary.items() if not key[1])
        rows.append([result["name"], number(scan["nets"]), number(scan["length"]), number(shared), number(branch),
                     number(result["unresolved"]), number(scan["length"] + branch)])
    return rst_table("Scan wire: scan-only nets and the SI branches of shared nets", header, rows)


def hop_table(results):
    header = ["Release", "Hops", "Sum at placement (um)", "Sum routed layout (um)", "Mean (um)", "Median (um)",
              "Hops over 20 um", "Their sum (um)", "Hops within one clock net"]
    rows = []
    for result in results:
        hops = result["hops"]
        final = [hop[1][0] for hop in hops if hop[1][0] is not None]
        placed = [hop[1][1] for hop in hops if len(hop[1]) > 1 and hop[1][1] is not None]
        far = [distance for distance in final if distance > 20]
        rows.append([result["name"], number(len(hops)), number(sum(placed)) if placed else "not given", number(sum(final)),
                     number(statistics.mean(final), 2), number(statistics.median(final), 2), number(len(far)),
                     number(sum(far)), number(sum(1 for hop in hops if hop[2]))])
    text = rst_table("Scan hops: distance from each flop's QN to the next flop's SI", header, rows)

    # By unit of the flop at the SI end
    units = sorted({unit_of(hop[0]) or "none" for result in results for hop in result["hops"]})
    header = ["Unit"] + [f"Sum {result['name']} (um)" for result in results]
    rows = []
    for unit in units:
        sums = [sum(hop[1][0] or 0 for hop in result["hops"] if (unit_of(hop[0]) or "none") == unit) for result in results]
        rows.append([unit] + [number(value) for value in sums])
    rows.sort(key=lambda row: -float(row[-1].replace(",", "")))
    return text + "\n" + rst_table("Scan hop distance by unit, routed layout", header, rows)


def write_outputs(args, results):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summaries = [summarize(result) for result in results]
    stem = "wire_classes" if len(results) == 1 else f"wire_classes_{results[0]['name']}_{results[1]['name']}"

    # Tables
    text = [f"Wire by net class\n{'=' * 17}\n"]
    for result, summary in zip(results, summaries):
        text.append(single_tables(result, summary))
    if len(results) == 2:
        text.append(comparison_tables(results, summaries))
    text.append(si_table(results, summaries))
    text.append(hop_table(results))
    (out / f"{stem}.rst").write_text("\n".join(text))

    # Figures by class, one row per layout and class
    with open(out / f"{stem}.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layout", "class", "detail", "nets", "wire_um", "mean_um", "median_um"]
                        + [f"{layer}_um" for layer in LAYERS] + ["vias", "pins", "hpwl_um", "placed_nets",
                                                                 "placed_hpwl_um", "placed_routed_um",
                                                                 "si_shared_nets", "si_branch_um"])
        for result, summary in zip(results, summaries):
            for key in ordered_keys([summary]):
                figures = summary[key]
                writer.writerow([result["name"], key[0], key[1], figures["nets"], f"{figures['length']:.3f}",
                                 f"{figures['mean']:.3f}", f"{figures['median']:.3f}"]
                                + [f"{figures['layers'][layer]:.3f}" for layer in LAYERS]
                                + [figures["vias"], figures["pins"], f"{figures['hpwl']:.3f}", figures["placed_nets"],
                                   f"{figures['placed_hpwl']:.3f}", f"{figures['placed_routed']:.3f}",
                                   figures["si_nets"], f"{figures['si_branch']:.3f}"])

    # Every net, for tracing further
    for result in results:
        with open(out / f"nets_{result['name']}.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["net", "class", "detail", "pins", "wire_um", "vias"] + [f"{layer}_um" for layer in LAYERS[1:7]]
                            + ["hpwl_um", "placed_hpwl_um", "si_loads", "si_branch_um"])
            for row in result["rows"]:
                writer.writerow([row["net"], row["class"], row["detail"], row["pins"], f"{row['length']:.3f}", row["vias"]]
                                + [f"{row['layers'][layer]:.3f}" for layer in LAYERS[1:7]]
                                + [f"{row['hpwl']:.3f}",
                                   "" if row["placed_hpwl"] is None else f"{row['placed_hpwl']:.3f}",
                                   row["si_loads"], "" if row["si_branch"] is None else f"{row['si_branch']:.3f}"])
    say(f"wrote {out / (stem + '.rst')}, {out / (stem + '.csv')} and the nets of each layout")
    return summaries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", action="append", required=True, help="name of a layout, once or twice")
    parser.add_argument("--routed", action="append", required=True, help="routed DEF of each layout")
    parser.add_argument("--netlist", action="append", required=True, help="routed netlist of each layout")
    parser.add_argument("--placed", action="append", help="placement DEF of each layout")
    parser.add_argument("--signoff", action="append",
                        help="sign-off wire length of each layout: um, a sign-off report.json, or none; checked within 0.1%%")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "l2_clk"])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-ports", nargs="+", default=["scan_in", "scan_out"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    count = len(args.name)
    given = {"--routed": args.routed, "--netlist": args.netlist, "--placed": args.placed, "--signoff": args.signoff}
    wrong = [option for option, values in given.items() if values is not None and len(values) != count]
    if count not in (1, 2) or wrong:
        parser.error(f"give one or two layouts, each with the same options ({', '.join(wrong) or '--name'})")

    try:
        masters = read_lefs(args.lef)
        say(f"{len(masters)} masters from {len(args.lef)} LEFs")
        results = [measure(args, index, masters) for index in range(count)]
        write_outputs(args, results)
    except Unreadable as error:
        say(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
