#!/usr/bin/env python3
"""Floorplan and scan check of the placed tl1_slice"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
RELEASE_1_0_1_UTILIZATION = 0.525
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
SLVT_SHARE_MAX = 0.35
CHAIN_RATIO_MAX = 1.10
SPARE_REACH_MAX = 25.0
SPARE_LATTICE = 1.0
CLOCKS = ("core_clk", "l2_clk")
ASYNCHRONOUS_PINS = ("core_rst_n", "l2_rst_n")
TOP_SIGNAL_LAYER = 7
SUPPLY_ONLY_LAYERS = ("M8", "M9")
PIN_EDGES = [
    (r"req_.*", "west"),
    (r"rsp_.*", "east"),
    (r"mmu_.*", "north"),
    (r"l2_.*", "north"),
    (r"scan_en", "south"),
    (r"core_clk|core_rst_n", "south"),
]
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Unreadable(Exception):
    pass


def read_lef(paths):
    """Size, class, pin directions and the west-edge pins of each master."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if not size or not kind:
                raise Unreadable(f"{path}: no SIZE or CLASS for {name}")
            pins, west = {}, 0
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
                first = re.search(r"RECT\s+([-\d.]+)", pin_body)
                if pins[pin] != "INOUT" and first and float(first.group(1)) < 0.1:
                    west += 1
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "class": kind.group(1),
                             "pins": pins, "west_pins": west}
    if not masters:
        raise Unreadable("no LEF macros read")
    return masters


def read_def(path):
    """Die, rows, components, pins, nets and supply layers of a DEF."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups())}

    rows = [(int(x) / scale, int(y) / scale, int(count), float(step) / scale)
            for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
    if not rows:
        raise Unreadable(f"{path}: no rows")
    design["rows"] = rows

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not match:
            raise Unreadable(f"{path}: no {name} section")
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]

    components = {}
    for entry in section("COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        components[words[1]] = {"master": words[2], "status": place.group(1) if place else "UNPLACED",
                                "x": int(place.group(2)) / scale if place else None,
                                "y": int(place.group(3)) / scale if place else None,
                                "orient": ORIENTATIONS.get(place.group(4), place.group(4)) if place else None}
    design["components"] = components

    pins = {}
    for entry in section("PINS"):
        words = entry.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        pins[words[1]] = {"layer": layer.group(1) if layer else None, "net": net.group(1) if net else None,
                          "x": int(place.group(1)) / scale if place else None,
                          "y": int(place.group(2)) / scale if place else None}
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for entry in section("NETS"):
        name = entry.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        routed_layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    supply = defaultdict(set)
    for entry in section("SPECIALNETS"):
        supply[entry.split()[1]] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    design["supply_layers"] = supply
    return design


class Check:
    """Collects failures and prints each check as it runs."""

    def __init__(self):
        self.failures = 0

    def __call__(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}: {text}")
        self.failures += not passed


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else 99


def macro_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_outline(check, design, core_size):
    rows = design["rows"]
    row_height = 0.27
    left = min(x for x, _, _, _ in rows)
    bottom = min(y for _, y, _, _ in rows)
    right = max(x + count * step for x, _, count, step in rows)
    top = max(y for _, y, _, _ in rows) + row_height
    width, height = right - left, top - bottom
    check(abs(width - core_size[0]) < 0.6 and abs(height - core_size[1]) < 0.6,
          f"core {width:.2f} x {height:.2f} um against the setting {core_size[0]:.2f} x {core_size[1]:.2f} um")
    check(abs(core_size[1] / core_size[0] - ASPECT) <= ASPECT_TOLERANCE,
          f"aspect {core_size[1] / core_size[0]:.3f}, tall with the long edges east and west (target {ASPECT})")
    return (left, bottom, left + core_size[0], bottom + core_size[1])


def cell_area(design, masters, skip_taps):
    standard = macros = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']}")
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macros += width * height
        elif not (skip_taps and "WELLTAP" in master["class"]):
            standard += width * height
    return standard, macros


def check_utilization(check, floorplan, placed, masters, core):
    # Judge the placed design, before the trees and timing repair; the synthesized estimate is shown
    area = (core[2] - core[0]) * (core[3] - core[1])
    standard, macros = cell_area(floorplan, masters, skip_taps=True)
    start = (standard + macros) / area
    print(f"note: synthesized cells with scan flops and macros fill {100 * start:.1f}% of the core "
          f"(cells {standard:.0f} um2, macros {macros:.0f} um2)")
    standard, macros = cell_area(placed, masters, skip_taps=False)
    now = (standard + macros) / area
    check(now <= UTILIZATION + UTILIZATION_TOLERANCE,
          f"utilization at placement {100 * now:.1f}% with taps and placement repair, at most "
          f"{100 * (UTILIZATION + UTILIZATION_TOLERANCE):.0f}% in the frozen outline "
          f"(release 1.0.1: {100 * RELEASE_1_0_1_UTILIZATION:.1f}%)")


def check_macros(check, design, masters, core, halo, wide):
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    kinds = Counter(component["master"] for component in macros.values())
    data_master, data_count = ("fakeram7_256x256", 4) if wide else ("fakeram_256x128", 8)
    check(kinds == Counter({data_master: data_count, "fakeram7_64x256": 1, "fakeregfile_128x64": 1, "fakeram7_256x32": 2}),
          f"{data_count + 4} macros of the four masters ({dict(kinds)})")
    boxes = {name: macro_box(component, masters) for name, component in macros.items()}
    middle_x, middle_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2

    check(all(component["status"] == "FIXED" for component in macros.values()), "every macro is fixed")
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    check(not outside, f"every macro inside the core{': not ' + ', '.join(outside) if outside else ''}")
    close = [(one, other) for one in boxes for other in boxes if one < other
             and boxes[one][0] < boxes[other][2] + halo - 1e-3 and boxes[other][0] < boxes[one][2] + halo - 1e-3
             and boxes[one][1] < boxes[other][3] + halo - 1e-3 and boxes[other][1] < boxes[one][3] + halo - 1e-3]
    check(not close, f"macros at least one halo apart{': not ' + str(close[:3]) if close else ''}")
    turned = [name for name, component in macros.items() if component["orient"] not in ("R0", "MY")]
    check(not turned, f"macros are upright, R0 or MY{': not ' + ', '.join(turned) if turned else ''}")

    def pins_face(name):
        """The edge that holds a macro's signal pins."""
        west = masters[macros[name]["master"]]["west_pins"] > 0
        return "west" if west == (macros[name]["orient"] == "R0") else "east"

    if wide:
        check_wide_array(check, macros, boxes, pins_face, middle_x)
    else:
        check_array(check, macros, boxes, pins_face, middle_x)
    tag = [name for name, component in macros.items() if component["master"] == "fakeram7_64x256"]
    if tag:
        box = boxes[tag[0]]
        check((box[0] + box[2]) / 2 < middle_x and pins_face(tag[0]) == "west",
              "tag macro west of centre, pins west toward the probe logic and request port")
    cluster = [name for name, component in macros.items() if component["master"] in ("fakeregfile_128x64", "fakeram7_256x32")]
    check(all((boxes[name][0] + boxes[name][2]) / 2 < middle_x and (boxes[name][1] + boxes[name][3]) / 2 > middle_y
              for name in cluster), "miss FIFO and reverse-map macros in the north-west")
    return boxes


def check_wide_array(check, macros, boxes, pins_face, middle_x):
    """Four 256-bit banks in two rows, each row's pair facing the one pin channel."""
    banks = {}
    for name, component in macros.items():
        bank = re.search(r"\\?\[(\d+)\\?\]", name)
        if component["master"] == "fakeram7_256x256" and bank:
            banks[int(bank.group(1))] = name
    complete = sorted(banks) == [0, 1, 2, 3]
    check(complete, "data macros found as four banks of one macro")
    if not complete:
        return
    array = [boxes[name] for name in banks.values()]
    west_edge = min(box[0] for box in array)
    others = [name for name, box in boxes.items() if macros[name]["master"] != "fakeram7_256x256" and box[2] > west_edge]
    check((west_edge + max(box[2] for box in array)) / 2 > middle_x and not others,
          "data array centred in the east half, with no other macro east of its west edge")
    check(all(boxes[banks[bank]][3] <= boxes[banks[bank + 2]][1] and abs(boxes[banks[bank]][0] - boxes[banks[bank + 2]][0]) < 1e-3
              for bank in (0, 1)), "banks 0 and 1 south of banks 2 and 3, in two columns")
    check(all(boxes[banks[bank]][2] < boxes[banks[bank + 1]][0] and abs(boxes[banks[bank]][1] - boxes[banks[bank + 1]][1]) < 1e-3
              for bank in (0, 2)), "even banks west of odd banks in each row")
    faces = [pins_face(banks[bank]) for bank in range(4)]
    check(faces == ["east", "west", "east", "west"], f"each row's pair faces the pin channel (pins {faces})")


def check_array(check, macros, boxes, pins_face, middle_x):
    """Four banks of two 128-bit macros in columns, pairs of columns facing a pin channel."""
    banks = defaultdict(dict)
    for name, component in macros.items():
        if component["master"] != "fakeram_256x128":
            continue
        bank = re.search(r"\\?\[(\d+)\\?\]", name)
        half = "high" if bank and re.search(r"hi", name[bank.end():]) else "low"
        if bank:
            banks[int(bank.group(1))][half] = name
    complete = sorted(banks) == [0, 1, 2, 3] and all(len(halves) == 2 for halves in banks.values())
    check(complete, "data macros found as four banks of a low and a high half")
    if complete:
        columns = [banks[bank]["low"] for bank in range(4)]
        array = [boxes[name] for bank in banks.values() for name in bank.values()]
        west_edge = min(box[0] for box in array)
        others = [name for name, box in boxes.items() if macros[name]["master"] != "fakeram_256x128" and box[2] > west_edge]
        check((west_edge + max(box[2] for box in array)) / 2 > middle_x and not others,
              "data array centred in the east half, with no other macro east of its west edge")
        check(all(abs(boxes[banks[bank]["low"]][0] - boxes[banks[bank]["high"]][0]) < 1e-3
                  and boxes[banks[bank]["low"]][3] <= boxes[banks[bank]["high"]][1] for bank in range(4)),
              "one column a bank, low half south of high half")
        check(all(boxes[columns[index]][0] < boxes[columns[index + 1]][0] for index in range(3)),
              "bank columns 0 to 3 from west to east")
        faces = [pins_face(name) for name in columns]
        check(faces == ["east", "west", "east", "west"] and all(pins_face(banks[bank]["high"]) == faces[bank] for bank in range(4)),
              f"bank pairs face one shared pin channel (pins {faces})")


def check_keepouts(check, design, masters, boxes, halo):
    zones = [(box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3) for box in boxes.values()]
    inside = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        width, height = master["size"]
        x0, y0 = component["x"], component["y"]
        if any(x0 < zone[2] and x0 + width > zone[0] and y0 < zone[3] and y0 + height > zone[1] for zone in zones):
            inside.append(name)
    check(not inside, f"no standard cell within {halo} um of a macro"
                      f"{f' ({len(inside)}, such as {inside[0]})' if inside else ''}")
    unplaced = [name for name, component in design["components"].items() if component["x"] is None]
    check(not unplaced, f"every instance placed{f' ({len(unplaced)} not)' if unplaced else ''}")


def check_pins(check, design):
    die = design["die"]
    middle_x = (die[0] + die[2]) / 2

    def edge(pin):
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        return min(distances, key=distances.get)

    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin["x"] is None or name in ("VDD", "VSS")]
    signal = {name: pin for name, pin in pins.items() if name not in ("VDD", "VSS") and pin["x"] is not None}
    check(len(unplaced) <= 2 and len(signal) > 1000, f"{len(signal)} signal pins placed")
    wrong = []
    for name, pin in signal.items():
        plain = name.replace("\\", "")
        wanted = next((side for pattern, side in PIN_EDGES if re.fullmatch(pattern, plain)), None)
        if wanted and edge(pin) != wanted:
            wrong.append(f"{plain} on the {edge(pin)} edge")
    check(not wrong, f"pins on their interface's edge{': ' + ', '.join(wrong[:4]) if wrong else ''}")
    high = [name for name, pin in signal.items() if layer_number(pin["layer"]) > TOP_SIGNAL_LAYER]
    check(not high, f"no pin above M{TOP_SIGNAL_LAYER}")

    for clock, side in (("core_clk", "south"), ("l2_clk", "north")):
        pin = signal.get(clock)
        check(pin is not None and edge(pin) == side and abs(pin["x"] - middle_x) < 2.0,
              f"{clock} in the middle of the {side} edge")
    data = sorted(((int(re.search(r"(\d+)", name.split("[")[-1]).group(1)), pin["y"])
                   for name, pin in signal.items() if name.replace("\\", "").startswith("rsp_data[")))
    heights = [y for _, y in data]
    spread = (max(heights) - min(heights)) / (die[3] - die[1]) if heights else 0
    check(len(data) == 1024 and heights == sorted(heights) and spread > 0.9,
          f"rsp_data over {100 * spread:.0f}% of the east edge in sector order")


def check_layers(check, design, signal_layers, clock_layers):
    for name, span in (("signal", signal_layers), ("clock", clock_layers)):
        low, high = (layer_number(layer) for layer in span.split("-"))
        check(1 <= low <= high <= TOP_SIGNAL_LAYER, f"{name} routing on {span}, nothing above M{TOP_SIGNAL_LAYER}")
    for net in ("VDD", "VSS"):
        check(set(SUPPLY_ONLY_LAYERS) <= design["supply_layers"].get(net, set()),
              f"{net} has straps on {' and '.join(SUPPLY_ONLY_LAYERS)}")
    others = [net for net, layers in design["supply_layers"].items() if net not in ("VDD", "VSS") and layers & set(SUPPLY_ONLY_LAYERS)]
    check(not others and not design["routed_layers"] & set(SUPPLY_ONLY_LAYERS),
          f"{' and '.join(SUPPLY_ONLY_LAYERS)} carry power only")


def check_scan(check, design, masters, crossing_ends=None):
    components, nets = design["components"], design["nets"]
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    driver = {}
    port_of = defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_of[net].append(pin)
                continue
            pins_of[inst][pin] = net
            direction = masters[components[inst]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master(inst):
        return components[inst]["master"]

    spares = {inst for inst in components if master(inst).startswith("SDFH") and inst.startswith("spare_")}
    flops = {inst for inst in components if master(inst).startswith("SDFH")} - spares
    plain = [inst for inst in components if master(inst).startswith("DFFHQN")]
    check(not plain and flops, f"{len(flops)} scan flops and no plain DFFHQN")

    clock_of = {}

    def clock_root(inst):
        if inst in clock_of:
            return clock_of[inst]
        seen, net, root = 0, pins_of[inst].get("CLK"), None
        while net and seen < 64:
            ports = [port for port in port_of[net] if port in CLOCKS]
            if ports:
                root = ports[0]
                break
            source = driver.get(net)
            if not source:
                break
            net = pins_of[source[0]].get("CLK") or pins_of[source[0]].get("A")
            seen += 1
        clock_of[inst] = root
        return root

    def through_buffers(net):
        """Loads of a net, seen through buffers and inverter pairs."""
        found, stack = [], [net]
        while stack:
            current = stack.pop()
            for inst, pin in loads[current]:
                if master(inst).startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                    stack.append(pins_of[inst].get("Y"))
                else:
                    found.append((inst, pin))
            found += [("PIN", port) for port in port_of[current]]
        return found

    def crosses(inst, clock):
        current = [pins_of[inst].get("D")]
        for _ in range(3):
            following = []
            for net in current:
                if net is None:
                    continue
                if any(port in ASYNCHRONOUS_PINS for port in port_of[net]):
                    return True
                source = driver.get(net)
                if not source:
                    continue
                if "CLK" in pins_of[source[0]] and source[1] == "QN":
                    if clock_root(source[0]) != clock:
                        return True
                    continue
                following += [other for pin, other in pins_of[source[0]].items()
                              if masters[master(source[0])]["pins"].get(pin) == "INPUT"]
            current = following
        return False

    # Trace each chain from its scan input to its scan output
    CHAINS = sum(1 for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name.replace("\\", "")))
    check(CHAINS > 1, f"{CHAINS} scan_in ports")
    chains, seen, broken = {}, set(), []
    for index in range(CHAINS):
        start = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        members, net, end = [], start, None
        while net and len(members) <= len(flops):
            reached = through_buffers(net)
            following = [inst for inst, pin in reached if inst != "PIN" and pin == "SI" and inst in flops]
            if members and any(inst == "PIN" and pin == f"scan_out[{index}]" for inst, pin in reached):
                end = members[-1]
            if len(following) != 1:
                break
            members.append(following[0])
            net = pins_of[following[0]].get("QN")
        if end is None or end != members[-1]:
            broken.append(index)
        chains[index] = members
        seen |= set(members)
    check(not broken, f"{CHAINS} chains run from scan_in to scan_out{f' (broken: {broken})' if broken else ''}")
    check(seen == flops and sum(map(len, chains.values())) == len(flops),
          f"every scan flop on exactly one chain ({len(seen)} of {len(flops)})")

    domains = {}
    for index, members in chains.items():
        clocks = {clock_root(inst) for inst in members}
        domains[index] = clocks.pop() if len(clocks) == 1 else None
    mixed = [index for index, clock in domains.items() if clock not in CLOCKS]
    check(not mixed, f"each chain within one clock domain{f' (not {mixed})' if mixed else ''}")
    lengths = {index: len(members) for index, members in chains.items()}
    if lengths and min(lengths.values()):
        for clock in CLOCKS:
            own = [lengths[index] for index, own_clock in domains.items() if own_clock == clock]
            check(own and max(own) - min(own) <= 1, f"{len(own)} chains on {clock}, lengths {min(own, default=0)} to {max(own, default=0)}")
        ratio = max(lengths.values()) / min(lengths.values())
        check(ratio <= CHAIN_RATIO_MAX, f"longest chain {ratio:.3f} times the shortest (at most {CHAIN_RATIO_MAX})")
        counts = Counter(clock_root(inst) for inst in flops)
        share = CHAINS * counts["core_clk"] / len(flops)
        core_chains = sum(1 for clock in domains.values() if clock == "core_clk")
        check(abs(core_chains - share) < 1.0, f"chains split by flops: {core_chains} on core_clk for a share of {share:.2f}")
    # A chain's ports lie on the edge of its clock's pin: core chains south, L2 chains north
    die = design["die"]
    side_of = {"core_clk": "south", "l2_clk": "north"}
    astray = []
    for index, clock in domains.items():
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            pin = design["pins"].get(port, {})
            if clock not in side_of or pin.get("y") is None:
                astray.append(port)
                continue
            near = "south" if pin["y"] - die[1] < die[3] - pin["y"] else "north"
            if near != side_of[clock] or min(pin["x"] - die[0], die[2] - pin["x"]) < min(pin["y"] - die[1], die[3] - pin["y"]):
                astray.append(f"{port} ({clock})")
    check(not astray, f"scan ports on their chain's clock edge, core south and L2 north{f' (not {astray[:4]})' if astray else ''}")
    ends = [index for index, members in chains.items() if members and crosses(members[-1], domains[index])]
    check(not ends, f"no chain ends on a synchronizer's first stage{f' (chains {ends})' if ends else ''}")

    # Every L2 chain ends on a register that the crossing entry for scan_out names
    if crossing_ends is not None:
        patterns = [re.compile(re.escape(name).replace(r"\[\*\]", r"\[\d+\]") + r"(\[\d+\])?\$")
                    for name in crossing_ends]
        unnamed = [f"{index}: {members[-1]}" for index, members in chains.items()
                   if members and domains[index] == "l2_clk"
                   and not any(pattern.match(members[-1].replace("\\", "")) for pattern in patterns)]
        check(not unnamed, f"every L2 chain ends on a register of the scan_out crossing entry"
              f"{f' (not {unnamed[:3]})' if unnamed else ''}")

    # Scan enable reaches every scan flop and clock gate through a buffer tree
    enable = design["pins"].get("scan_en", {}).get("net")
    reached = {inst for inst, pin in through_buffers(enable) if pin == "SE"} if enable else set()
    gates = {inst for inst in components if master(inst).startswith("ICG")}
    check(flops | gates <= reached, f"scan_en reaches {len(reached)} of {len(flops | gates)} scan flops and clock gates")
    direct = len(loads[enable]) if enable else 0
    check(direct <= 64, f"scan_en is buffered ({direct} loads on the port net)")

    # Spare flops are left off the chains and out of the counts above
    clocked = sorted(inst for inst in spares if clock_root(inst))
    print(f"note: {len(spares)} spare flops off the chains, {len(clocked)} of them clocked"
          f"{f' (such as {clocked[0]})' if clocked else ''}")


def crossing_ends(config):
    """The registers that the sign-off configuration's crossing entry to scan_out names."""
    import tomllib
    with open(config, "rb") as handle:
        entries = [entry for entry in tomllib.load(handle).get("crossing", []) if "scan_out*" in entry.get("to", [])]
    if len(entries) != 1:
        raise Unreadable(f"{config}: {len(entries)} crossing entries to scan_out*, one expected")
    return entries[0]["from"]


def check_spares(check, design, masters, core, boxes, limit):
    """Spare groups, and the distance from every core point outside the macros to the nearest one."""
    groups = defaultdict(list)
    for name, component in design["components"].items():
        if name.startswith("spare_"):
            group = re.match(r"spare_(\d+)_", name)
            if not group:
                raise Unreadable(f"spare cell {name} names no group")
            groups[int(group.group(1))].append(component)
    if not groups:
        check(False, "spare groups placed (none found, named spare_<group>_<cell>)")
        return
    makeups = Counter(tuple(sorted(component["master"] for component in members)) for members in groups.values())
    cells = sum(len(members) for members in groups.values())
    check(len(makeups) == 1, f"{len(groups)} spare groups of {cells} cells, "
                             f"{'all of one make-up' if len(makeups) == 1 else f'{len(makeups)} make-ups'}")

    # Each group's box, and the core points outside the macros on a lattice
    areas = []
    for members in groups.values():
        corners = [(component["x"], component["y"], component["x"] + masters[component["master"]]["size"][0],
                    component["y"] + masters[component["master"]]["size"][1]) for component in members]
        areas.append((min(corner[0] for corner in corners), min(corner[1] for corner in corners),
                      max(corner[2] for corner in corners), max(corner[3] for corner in corners)))
    columns = max(1, round((core[2] - core[0]) / SPARE_LATTICE))
    lines = max(1, round((core[3] - core[1]) / SPARE_LATTICE))
    worst = (-1.0, None, None)
    for line in range(lines + 1):
        y = core[1] + line * (core[3] - core[1]) / lines
        for column in range(columns + 1):
            x = core[0] + column * (core[2] - core[0]) / columns
            if any(box[0] < x < box[2] and box[1] < y < box[3] for box in boxes.values()):
                continue
            nearest = min(max(area[0] - x, 0.0, x - area[2]) ** 2 + max(area[1] - y, 0.0, y - area[3]) ** 2
                          for area in areas)
            if nearest > worst[0]:
                worst = (nearest, x, y)
    if worst[1] is None:
        raise Unreadable("no core point outside the macros")
    reach = worst[0] ** 0.5
    check(reach <= limit, f"every core point outside the macros within {reach:.1f} um of a spare group, "
                          f"farthest at ({worst[1]:.1f}, {worst[2]:.1f}) (at most {limit:.0f} um)")


def check_flavours(check, design, masters):
    cells = [component["master"] for component in design["components"].values()
             if not masters[component["master"]]["class"].startswith("BLOCK") and "WELLTAP" not in masters[component["master"]]["class"]]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    check(cells and slvt / len(cells) <= SLVT_SHARE_MAX,
          f"SLVT {slvt} of {len(cells)} cells, {100 * slvt / max(len(cells), 1):.1f}% (at most {100 * SLVT_SHARE_MAX:.0f}%)")


def pin_entries(path):
    """Each pin's DEF entry, with spacing made uniform."""
    text = Path(path).read_text()
    match = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no PINS section")
    entries = [" ".join(entry.split()) for entry in match.group(1).split(";") if entry.strip().startswith("-")]
    return {entry.split()[1]: entry for entry in entries}


def check_same_pins(check, floorplan_path, base_path):
    own, base = pin_entries(floorplan_path), pin_entries(base_path)
    missing = sorted(set(base) - set(own))
    extra = sorted(set(own) - set(base))
    moved = sorted(name for name in set(own) & set(base) if own[name] != base[name])
    check(not missing and not extra and not moved and base,
          f"{len(own)} pins equal to release 2.0's in name, layer, shape and place"
          f"{f' (missing {missing[:3]}, extra {extra[:3]}, changed {moved[:3]} of {len(moved)})' if missing or extra or moved else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before placement")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF")
    parser.add_argument("--core", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--signal-layers", required=True)
    parser.add_argument("--clock-layers", required=True)
    parser.add_argument("--config", help="sign-off configuration whose crossing entry names the L2 chain ends")
    parser.add_argument("--wide-banks", action="store_true", help="data banks of one 256-bit macro each")
    parser.add_argument("--base-floorplan", help="DEF of release 2.0's floorplan, whose pins the design must keep")
    parser.add_argument("--spare-reach", type=float, default=SPARE_REACH_MAX,
                        help="largest distance in um from a core point to a spare group")
    args = parser.parse_args()

    check = Check()
    try:
        masters = read_lef(args.lef)
        print(f"check: read {len(masters)} LEF masters")
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        print(f"check: read {len(placed['components'])} instances and {len(placed['nets'])} nets")
        core = check_outline(check, placed, args.core)
        check_utilization(check, floorplan, placed, masters, core)
        boxes = check_macros(check, placed, masters, core, args.halo, args.wide_banks)
        check_keepouts(check, placed, masters, boxes, args.halo)
        check_spares(check, placed, masters, core, boxes, args.spare_reach)
        check_pins(check, placed)
        if args.base_floorplan:
            check_same_pins(check, args.floorplan, args.base_floorplan)
        check_layers(check, placed, args.signal_layers, args.clock_layers)
        check_scan(check, placed, masters, crossing_ends(args.config) if args.config else None)
        check_flavours(check, placed, masters)
    except (OSError, Unreadable, KeyError, ValueError, AttributeError, TypeError) as error:
        print(f"FAIL: cannot read the design: {type(error).__name__}: {error}")
        sys.exit(1)
    if check.failures:
        print(f"check: {check.failures} checks failed")
        sys.exit(1)
    print("check: all floorplan and scan targets met")


if __name__ == "__main__":
    main()
