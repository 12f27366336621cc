#!/usr/bin/env python3
"""Functional ECO planning on spare cells"""

import argparse
import gzip
import json
import random
import re
import sys
from itertools import combinations, permutations

FLOP_PREFIXES = ("DFFHQN", "SDFH")
GATE_PREFIXES = ("ICG",)
TIE_CELLS = {"TIELO": 0, "TIEHI": 1}


# Liberty functions of the combinational cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = function = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"inputs": [], "outputs": {}})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    if match.group(1) == "input" and pin not in cells[cell]["inputs"]:
                        cells[cell]["inputs"].append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return "(" + " ^ ".join(terms) + ")"

    def both():
        terms = [unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return "(" + " & ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return f"(M ^ {unary()})"
        term = primary()
        while peek() == "'":
            take()
            term = f"(M ^ {term})"
        return term

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return f"v['{token}']"

    expression = either()
    if position != len(tokens):
        raise ValueError(f"unread tokens in '{text}'")
    return eval(f"lambda v, M: {expression}")


# Structural Verilog of cells
def read_netlist(path, top):
    text = open(path).read()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        sys.exit(f"eco: no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    body = re.sub(r"//[^\n]*", "", body)
    ports = {"input": [], "output": []}
    instances = {}
    assigns = []
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            if words[0] in ports:
                ports[words[0]].extend(expand_declaration(statement))
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            if net.strip():
                pins[pin] = net_name(net)
        instances[net_name(name)] = (cell, pins)
    return ports, instances, assigns


def split_statements(body):
    statement = []
    escaped = False
    for character in body:
        if character == "\\":
            escaped = True
        elif escaped and character.isspace():
            escaped = False
        if character == ";" and not escaped:
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(character)


def expand_declaration(statement):
    match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
    names = [net_name(name) for name in match.group(4).split(",") if name.strip()]
    if not match.group(1):
        return names
    high, low = int(match.group(2)), int(match.group(3))
    bits = range(min(high, low), max(high, low) + 1)
    return [f"{name}[{bit}]" for name in names for bit in bits]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def register_key(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# Bit-parallel evaluation of every net as a function of registers, ports and macro outputs
class Design:
    def __init__(self, path, top, cells, width, seed_values):
        self.ports, self.instances, self.assigns = read_netlist(path, top)
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.values = seed_values
        self.driver = {}
        self.registers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            kind = self.kind(cell)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
            if kind == "flop":
                self.registers[register_key(name)] = name
                if "QN" in pins:
                    self.driver[pins["QN"]] = (name, "QN")
            elif kind in ("logic", "tie"):
                for pin in cells[cell]["outputs"] if kind == "logic" else pins:
                    if pin in pins and kind == "logic":
                        self.driver[pins[pin]] = (name, pin)
                if kind == "tie":
                    for pin, net in pins.items():
                        self.driver[net] = (name, pin)
            elif kind == "macro":
                for pin, net in pins.items():
                    if pin not in self.cells.get(cell, {}).get("inputs", []):
                        self.driver.setdefault(net, (name, pin))
        for left, right in self.assigns:
            self.driver[left] = ("=", right)
        self.functions = {}
        self.cache = {}

    def kind(self, cell):
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        if base.startswith(FLOP_PREFIXES):
            return "flop"
        if base.startswith(GATE_PREFIXES):
            return "gate"
        for tie in TIE_CELLS:
            if base.startswith(tie):
                return "tie"
        if cell in self.cells and self.cells[cell]["outputs"]:
            return "logic"
        if base.startswith(("TAPCELL", "FILLER", "DECAP")):
            return "empty"
        return "macro"

    def variable(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(self.width)
        return self.values[key]

    def value(self, net):
        if net in self.cache:
            return self.cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            needed = self.inputs_of(current)
            missing = [item for item in needed if item not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            self.cache[current] = self.evaluate(current)
            stack.pop()
        return self.cache[net]

    def inputs_of(self, net):
        if net in ("1'b0", "1'b1") or net not in self.driver:
            return []
        name, pin = self.driver[net]
        if name == "=":
            return [pin]
        cell, pins = self.instances[name]
        if self.kind(cell) != "logic":
            return []
        return [pins[p] for p in self.cells[cell]["inputs"] if p in pins]

    def evaluate(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        if net not in self.driver:
            return self.variable(f"port:{net}")
        name, pin = self.driver[net]
        if name == "=":
            return self.cache[pin]
        cell, pins = self.instances[name]
        kind = self.kind(cell)
        if kind == "flop":
            return self.mask ^ self.variable(f"reg:{register_key(name)}")
        if kind == "tie":
            return self.mask if cell.startswith("TIEHI") else 0
        if kind == "macro":
            return self.variable(f"macro:{name}/{pin}")
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[cell]["outputs"][pin])
        inputs = {p: self.cache[pins[p]] for p in self.cells[cell]["inputs"] if p in pins}
        return self.functions[key](inputs, self.mask) & self.mask

    def next_state(self, key):
        name = self.registers[key]
        cell, pins = self.instances[name]
        return self.value(pins["D"])

    def cone(self, net, depth):
        nets = {net: 0}
        frontier = [net]
        for level in range(1, depth + 1):
            following = []
            for current in frontier:
                for item in self.inputs_of(current):
                    if item not in nets:
                        nets[item] = level
                        following.append(item)
            frontier = following
        return nets


# DEF placement of components
def read_def_places(path):
    places = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


# Candidate patches, cheapest first
# A spare group offers a NAND2, a NOR2, an inverter, a buffer, an AO22 (an AND2 with one pair low)
# and an XOR2. Each form lists its cells and the inputs it takes.
def candidate_forms():
    forms = []
    forms.append(("wire", [], 1))
    forms.append(("inv", ["inv"], 1))
    for gate in ("nand", "nor", "and", "xor"):
        forms.append((gate, [gate if gate != "and" else "ao"], 2))
    for gate in ("nand", "nor", "and", "xor"):
        forms.append((f"{gate}_inv_a", ["inv", gate if gate != "and" else "ao"], 2))
        forms.append((f"inv_{gate}", [gate if gate != "and" else "ao", "inv"], 2))
    return forms


def apply_form(form, a, b, mask):
    name = form[0]
    na = mask ^ a
    table = {
        "wire": lambda: a, "inv": lambda: na,
        "nand": lambda: mask ^ (a & b), "nor": lambda: mask ^ (a | b), "and": lambda: a & b, "xor": lambda: a ^ b,
        "nand_inv_a": lambda: mask ^ (na & b), "nor_inv_a": lambda: mask ^ (na | b),
        "and_inv_a": lambda: na & b, "xor_inv_a": lambda: na ^ b,
        "inv_nand": lambda: a & b, "inv_nor": lambda: a | b, "inv_and": lambda: mask ^ (a & b),
        "inv_xor": lambda: mask ^ (a ^ b),
    }
    return table[name]()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old-synth", required=True, help="netlist of the released RTL's synthesis")
    parser.add_argument("--new-synth", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--routed", required=True, help="routed netlist of the released layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the released layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--depth", type=int, default=6, help="levels of the old cone searched for inputs")
    parser.add_argument("--width", type=int, default=4096, help="random patterns evaluated at once")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", required=True, help="JSON plan to write")
    parser.add_argument("--tcl", required=True, help="layout commands to write")
    args = parser.parse_args()

    random.seed(args.seed)
    cells = read_liberty(args.liberty)
    print(f"eco: {len(cells)} cells read from {len(args.liberty)} Liberty files")

    # Evaluate both syntheses and the routed netlist on the same random patterns
    values = {}
    old = Design(args.old_synth, args.top, cells, args.width, values)
    new = Design(args.new_synth, args.top, cells, args.width, values)
    routed = Design(args.routed, args.top, cells, args.width, values)
    print(f"eco: {len(old.registers)} registers released, {len(new.registers)} patched, {len(routed.registers)} routed "
          f"with spares")
    missing = sorted(set(old.registers) ^ set(new.registers))
    if missing:
        sys.exit(f"eco: registers in one synthesis only: {' '.join(missing[:20])}")
    spare_flops = {key for key in routed.registers if key.startswith(args.spare_prefix)}
    if set(old.registers) != set(routed.registers) - spare_flops:
        sys.exit("eco: the routed netlist's registers, spares aside, differ from its synthesis")

    # Check the evaluation: the routed netlist must give every register the next state of its synthesis
    differing = [key for key in old.registers if old.next_state(key) != routed.next_state(key)]
    if differing:
        sys.exit(f"eco: the routed netlist and its synthesis differ at {len(differing)} registers, "
                 f"first {differing[0]}: the evaluation is not to be trusted")
    print(f"eco: routed netlist agrees with its synthesis at all {len(old.registers)} registers")

    # Find the registers whose next state the patch changes
    changed = sorted(key for key in old.registers if old.next_state(key) != new.next_state(key))
    outputs = [port for port in old.ports["output"] if port in new.ports["output"]]
    changed_outputs = [port for port in outputs if old.value(port) != new.value(port)]
    print(f"eco: {len(changed)} registers change their next state: {' '.join(changed)}")
    if changed_outputs:
        sys.exit(f"eco: outputs change without a register: {' '.join(changed_outputs)}")
    if not changed:
        sys.exit("eco: the patch changes no register")

    # Place the spare groups
    places = read_def_places(args.def_file)
    groups = {}
    for name, (master, x, y) in places.items():
        match = re.match(rf"{re.escape(args.spare_prefix)}(\d+)_(\w+)$", name)
        if match and name in routed.instances:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = (name, x, y)
    print(f"eco: {len(groups)} spare groups found")

    plan = {"changed_registers": changed, "patches": []}
    used = set()
    commands = []
    for key in changed:
        target = new.next_state(key)
        register = routed.registers[key]
        old_input = routed.instances[register][1]["D"]
        cone = routed.cone(old_input, args.depth)
        nets = [net for net in cone if net not in ("1'b0", "1'b1")]
        vectors = {net: routed.value(net) for net in nets}
        print(f"eco: {key}: old next state on {old_input}, {len(nets)} nets within {args.depth} levels")

        # Try the forms in order of cells, and inputs by depth in the old cone
        found = None
        ordered = sorted(nets, key=lambda net: cone[net])
        for form in candidate_forms():
            if form[2] == 1:
                pairs = ((net, None) for net in ordered)
            else:
                pairs = permutations(ordered, 2) if form[0] != "xor" else combinations(ordered, 2)
            for a, b in pairs:
                result = apply_form(form, vectors[a], vectors[b] if b else 0, routed.mask)
                if result == target:
                    found = (form, a, b)
                    break
            if found:
                break
        if not found:
            sys.exit(f"eco: no patch of at most two spare cells gives the next state of {key}")
        form, a, b = found
        print(f"eco: {key}: next state = {form[0]}({a}{', ' + b if b else ''}), {len(form[1])} spare cells")

        # Take the free group nearest the register and the inputs' drivers
        anchors = [places[register][1:]]
        for net in (a, b):
            if net and net in routed.driver and routed.driver[net][0] in places:
                anchors.append(places[routed.driver[net][0]][1:])
        best = None
        for index, group in sorted(groups.items()):
            if any(group[kind][0] in used for kind in form[1] if kind in group) or not all(kind in group for kind in form[1]):
                continue
            x, y = group[form[1][0]][1:]
            distance = sum(abs(x - ax) + abs(y - ay) for ax, ay in anchors)
            if best is None or distance < best[0]:
                best = (distance, index)
        if best is None:
            sys.exit(f"eco: no free spare group for {key}")
        group = groups[best[1]]
        register_x, register_y = places[register][1:]
        spare_x, spare_y = group[form[1][0]][1:]
        print(f"eco: {key}: spare group {best[1]}, {abs(spare_x - register_x) / 1000:.1f} um and "
              f"{abs(spare_y - register_y) / 1000:.1f} um from the register")

        # Write the connections
        connections = []
        stem = re.sub(r"[^\w]", "_", key)
        output = f"eco_{stem}_next"
        cells_used = [group[kind][0] for kind in form[1]]
        used.update(cells_used)
        if form[0] == "wire":
            connections.append((register, "D", a))
        elif len(cells_used) == 1:
            gate = cells_used[0]
            connections += gate_connections(routed, gate, form[0], a, b, output)
            connections.append((register, "D", output))
        else:
            first, second = cells_used
            middle = f"eco_{stem}_inverted"
            if form[0].startswith("inv_"):
                connections += gate_connections(routed, first, form[0][4:], a, b, middle)
                connections += gate_connections(routed, second, "inv", middle, None, output)
            else:
                connections += gate_connections(routed, first, "inv", a, None, middle)
                connections += gate_connections(routed, second, form[0].split("_")[0], middle, b, output)
            connections.append((register, "D", output))
        plan["patches"].append({
            "register": key, "instance": register, "old_input": old_input, "form": form[0],
            "inputs": [net for net in (a, b) if net], "spare_group": best[1], "cells": cells_used,
            "connections": connections})
        for instance, pin, net in connections:
            commands.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")

    # Check the plan on the routed netlist before it is written
    check_plan(routed, new, plan)
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=2)
    with open(args.tcl, "w") as handle:
        handle.write("# Connections of the functional ECO, written by eco/find_patch.py\n")
        handle.write("\n".join(commands) + "\n")
    print(f"eco: plan of {sum(len(p['cells']) for p in plan['patches'])} spare cells written")


def gate_connections(design, instance, kind, a, b, output):
    cell, pins = design.instances[instance]
    inputs = design.cells[cell]["inputs"]
    out_pin = list(design.cells[cell]["outputs"])[0]
    connections = []
    if kind == "inv":
        connections.append((instance, inputs[0], a))
    elif kind == "and":
        # AO22: A1 and A2 carry the AND, B1 and B2 stay on the low tie
        connections += [(instance, "A1", a), (instance, "A2", b)]
    else:
        connections += [(instance, inputs[0], a), (instance, inputs[1], b)]
    connections.append((instance, out_pin, output))
    return connections


def check_plan(routed, new, plan):
    mask = routed.mask
    for patch in plan["patches"]:
        values = {}
        nets = dict((net, routed.value(net)) for net in patch["inputs"])
        for instance, pin, net in patch["connections"]:
            if instance == patch["instance"]:
                continue
            cell, pins = routed.instances[instance]
            if pin in routed.cells[cell]["outputs"]:
                inputs = {p: nets.get(n, 0) for (i, p, n) in patch["connections"] if i == instance and p != pin}
                for p in routed.cells[cell]["inputs"]:
                    inputs.setdefault(p, 0)
                nets[net] = compile_function(routed.cells[cell]["outputs"][pin])(inputs, mask) & mask
        final = [net for (i, p, net) in patch["connections"] if i == patch["instance"]][0]
        if nets.get(final, routed.value(final)) != new.next_state(patch["register"]):
            sys.exit(f"eco: the planned cells do not give the next state of {patch['register']}")
        print(f"eco: {patch['register']}: planned cells give the patched next state on every pattern")


if __name__ == "__main__":
    main()
