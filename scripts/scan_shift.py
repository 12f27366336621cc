#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist"""

import argparse
import gzip
import json
import os
import re
import signal
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

SCAN_PORTS = ("scan_in", "scan_out", "scan_en")
SPARE_PREFIX = "spare_"
EXTRA_CYCLES = 200


class Unreadable(Exception):
    pass


class Broken(Exception):
    pass


def progress(text):
    print(f"scan shift: {text}", flush=True)


# Liberty functions

def parse_function(text):
    """Parse a Liberty function into a tree of tuples."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()&*|+^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Unreadable(f"cannot parse the function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() is not None and (peek() in ("&", "*") or peek() == "!" or peek() == "(" or re.match(r"\w", peek())):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = negated()
        while peek() == "^":
            take()
            node = ("xor", node, negated())
        return node

    def negated():
        if peek() == "!":
            take()
            return ("not", negated())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if take() != ")":
                raise Unreadable(f"unbalanced '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token and re.match(r"[A-Za-z_]", token):
            return ("var", token)
        raise Unreadable(f"cannot parse the function '{text}'")

    tree = either()
    if position != len(tokens):
        raise Unreadable(f"cannot parse the function '{text}'")
    return tree


def verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {operator} {verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    return set().union(*(variables(child) for child in tree[1:] if isinstance(child, tuple)))


def read_liberty(paths, wanted):
    """Pins, functions and state of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            cells[name] = read_cell(name, body)
    return cells


def read_cell(name, body):
    cell = {"pins": {}, "functions": {}, "state": None, "clock_gate": None}
    pin_starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M)]
    for index, (start, pin) in enumerate(pin_starts):
        text = body[start:pin_starts[index + 1][0] if index + 1 < len(pin_starts) else len(body)]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", text)
        if not direction:
            raise Unreadable(f"{name}: no direction for pin {pin}")
        if direction.group(1) not in ("input", "output"):
            continue
        cell["pins"][pin] = direction.group(1)
        function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", text)
        if function and direction.group(1) == "output":
            cell["functions"][pin] = parse_function(function.group(1))
        for role in ("clock", "enable", "test", "out"):
            if re.search(rf"\bclock_gate_{role}_pin\s*:\s*true", text):
                cell.setdefault("gate_pins", {})[role] = pin
    if re.search(r"\bclock_gating_integrated_cell\s*:", body):
        cell["clock_gate"] = cell.get("gate_pins", {})
        if set(cell["clock_gate"]) != {"clock", "enable", "test", "out"}:
            raise Unreadable(f"{name}: clock gate pins not marked")
        return cell
    for kind in ("ff", "latch"):
        group = re.search(rf"^\s*{kind}\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{{([^}}]*)\}}", body, re.M)
        if not group:
            continue
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", group.group(3)))
        if set(attributes) & {"clear", "preset"}:
            raise Unreadable(f"{name}: asynchronous clear or preset is not modelled")
        trigger, data = ("clocked_on", "next_state") if kind == "ff" else ("enable", "data_in")
        if trigger not in attributes or data not in attributes:
            raise Unreadable(f"{name}: {kind} group without {trigger} or {data}")
        cell["state"] = {"kind": kind, "names": (group.group(1), group.group(2)),
                         "trigger": parse_function(attributes[trigger]), "data": parse_function(attributes[data])}
    if "statetable" in body and cell["state"] is None:
        raise Unreadable(f"{name}: a state table is not modelled")
    return cell


# Netlist

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S", re.S)


def read_netlist(path, top):
    tokens = [token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith(("//", "/*"))]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise Unreadable(f"{path}: '{expected}' expected near token {position}, found '{token}'")
        return token

    def net():
        token = take()
        if token == "{":
            parts = [net()]
            while tokens[position] == ",":
                take(",")
                parts.append(net())
            take("}")
            return parts
        if tokens[position] == "[" and not token.startswith("\\"):
            take("[")
            index = take()
            take("]")
            return f"{token}[{index}]"
        return token

    module = None
    ports, wires, instances, assigns = {}, {}, [], []
    while position < len(tokens):
        token = take()
        if token == "module":
            name = take()
            module = name
            while take() != ";":
                pass
        elif token == "endmodule":
            if module == top:
                break
            module = None
            ports, wires, instances, assigns = {}, {}, [], []
        elif module is None:
            continue
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            names = [take()]
            while take() == ",":
                names.append(take())
            for name in names:
                if token == "wire":
                    wires[name] = width
                else:
                    ports[name] = (token, width)
        elif token == "assign":
            left = net()
            take("=")
            right = net()
            take(";")
            assigns.append((left, right))
        else:
            master, name = token, take()
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = net() if tokens[position] != ")" else None
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            instances.append((master, name, pins))
    if module != top:
        raise Unreadable(f"{path}: no module {top}")
    return ports, wires, instances, assigns


class Design:
    """Connectivity of the flat netlist with each cell's role."""

    def __init__(self, ports, instances, assigns, cells):
        self.cells = cells
        self.instances = instances
        self.alias = {}
        for left, right in assigns:
            if isinstance(left, list) or isinstance(right, list):
                raise Unreadable("a concatenated assign is not supported")
            self.alias[self.find(left)] = self.find(right)
        self.port_of = defaultdict(list)
        for name, (direction, width) in ports.items():
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                self.port_of[self.find(bit)].append((direction, bit))
        self.loads = defaultdict(list)
        self.driver = {}
        for index, (master, name, pins) in enumerate(instances):
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if net is None or isinstance(net, list):
                    continue
                if pin not in cell["pins"]:
                    raise Unreadable(f"{name}: {master} has no pin {pin}")
                if cell["pins"][pin] == "output":
                    self.driver[self.find(net)] = (index, pin)
                else:
                    self.loads[self.find(net)].append((index, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def net(self, index, pin):
        value = self.instances[index][2].get(pin)
        return None if value is None or isinstance(value, list) else self.find(value)

    def role(self, master):
        return self.cells[master]["role"] if master in self.cells else "macro"

    def shift_cone(self, spares=()):
        """Instances that can change a chain with scan_en high.

        The cone runs back from every scan input, scan enable and clock pin. It leaves out each scan
        flop's data input and each clock gate's functional enable, because scan_en overrides both.
        Spare flops off the chains are left out whole.
        """
        skipped = {}
        for index, (master, _, _) in enumerate(self.instances):
            role = self.role(master)
            if index in spares:
                continue
            if role == "scan_flop":
                skipped[index] = {"D"}
            elif role == "clock_gate":
                skipped[index] = {self.cells[master]["clock_gate"]["enable"]}
        kept = set(skipped)
        nets = [self.net(index, pin) for index in skipped for pin in self.instances[index][2]
                if pin not in skipped[index] and self.cells[self.instances[index][0]]["pins"].get(pin) == "input"]
        nets += [net for net, entries in self.port_of.items()
                 if any(direction == "output" and port.startswith("scan_out") for direction, port in entries)]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                continue
            index = self.driver[net][0]
            if index in kept:
                continue
            kept.add(index)
            pins = self.cells.get(self.instances[index][0], {"pins": {}})["pins"]
            nets += [self.net(index, pin) for pin in self.instances[index][2] if pins.get(pin) == "input"]
        return kept, skipped

    def forward(self, net):
        """Loads reached from a net through buffers and inverters, with their inversion."""
        reached, stack, seen = [], [(self.find(net), 0)], set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for direction, port in self.port_of.get(net, []):
                if direction == "output":
                    reached.append(("port", port, inverted))
            for index, pin in self.loads.get(net, []):
                master = self.instances[index][0]
                role = self.role(master)
                if role in ("buffer", "inverter"):
                    output = self.net(index, self.cells[master]["output"])
                    if output is not None:
                        stack.append((output, inverted ^ (role == "inverter")))
                else:
                    reached.append((index, pin, inverted))
        return reached

    def backward(self, net):
        """Source of a net through buffers, inverters and clock gates, with its inversion."""
        inverted = 0
        for _ in range(256):
            net = self.find(net)
            inputs = [port for direction, port in self.port_of.get(net, []) if direction == "input"]
            if inputs:
                return inputs[0], inverted
            if net not in self.driver:
                return None, inverted
            index, pin = self.driver[net]
            master = self.instances[index][0]
            role = self.role(master)
            if role in ("buffer", "inverter"):
                net = self.net(index, self.cells[master]["input"])
                inverted ^= role == "inverter"
            elif role == "clock_gate":
                net = self.net(index, self.cells[master]["clock_gate"]["clock"])
            else:
                return f"{self.instances[index][1]}/{pin}", inverted
            if net is None:
                return None, inverted
        return None, inverted


def classify(cells):
    """Give each cell a role and, for scan flops, the inversion from scan in to the output."""
    for name, cell in cells.items():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        cell["role"] = "logic"
        if cell["clock_gate"]:
            cell["role"] = "clock_gate"
        elif cell["state"] is None and len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell["functions"]:
            function = cell["functions"][outputs[0]]
            table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
            if table in ([0, 1], [1, 0]):
                cell["role"] = "buffer" if table == [0, 1] else "inverter"
                cell["input"], cell["output"] = inputs[0], outputs[0]
        elif cell["state"] and cell["state"]["kind"] == "ff" and {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
            state, complement = cell["state"]["names"]
            inversions = set()
            for scan_in in (0, 1):
                for data in (0, 1):
                    values = {pin: 0 for pin in inputs}
                    values.update({"SI": scan_in, "SE": 1, "D": data})
                    stored = evaluate(cell["state"]["data"], values)
                    values.update({state: stored, complement: 1 - stored})
                    inversions.add(evaluate(cell["functions"][outputs[0]], values) ^ scan_in)
            if len(inversions) != 1:
                raise Unreadable(f"{name}: scan input does not set the output in shift")
            cell["role"] = "scan_flop"
            cell["inversion"] = inversions.pop()
            cell["output"] = outputs[0]


def trace_chains(design, chain_count):
    """Follow each chain from its scan_in port to its scan_out port.

    Spare flops, named by SPARE_PREFIX, belong to no chain. Those that no chain reaches are returned
    on their own and are not counted as unstitched.
    """
    flops = {index for index, (master, _, _) in enumerate(design.instances) if design.role(master) == "scan_flop"}
    spares = {index for index in flops if design.instances[index][1].lstrip("\\").startswith(SPARE_PREFIX)}
    chains, on_chain = [], set()
    for chain in range(chain_count):
        net = design.find(f"scan_in[{chain}]")
        inverted, members = 0, []
        while True:
            targets = [target for target in design.forward(net)
                       if target[0] == "port" and target[1].startswith("scan_out")
                       or target[0] != "port" and target[1] == "SI"
                       and design.role(design.instances[target[0]][0]) == "scan_flop"]
            if len(targets) != 1:
                where = design.instances[members[-1]][1] if members else f"scan_in[{chain}]"
                raise Broken(f"chain {chain}: {len(targets)} scan inputs or outputs follow {where}")
            index, pin, extra = targets[0]
            inverted ^= extra
            if index == "port":
                if pin != f"scan_out[{chain}]":
                    raise Broken(f"chain {chain} ends on {pin}")
                break
            if index in on_chain:
                raise Broken(f"chain {chain}: {design.instances[index][1]} is reached twice")
            on_chain.add(index)
            members.append(index)
            master = design.instances[index][0]
            inverted ^= design.cells[master]["inversion"]
            net = design.net(index, design.cells[master]["output"])
            if net is None:
                raise Broken(f"chain {chain}: {design.instances[index][1]} drives nothing")

        # Find the chain's clock
        clocks = set()
        for index in members:
            master = design.instances[index][0]
            clock_pin = design.cells[master]["state"]["trigger"]
            source, clock_inverted = design.backward(design.net(index, sorted(variables(clock_pin))[0]))
            clocks.add((source, clock_inverted))
        chains.append({"chain": chain, "length": len(members), "inverted": inverted,
                       "clocks": sorted(f"{source}{' inverted' if flip else ''}" for source, flip in clocks),
                       "first": design.instances[members[0]][1] if members else "",
                       "last": design.instances[members[-1]][1] if members else ""})
    return chains, len(flops - spares - on_chain), spares - on_chain


def check_gates(design):
    """Each clock gate's test enable must come from scan_en through buffers, without inversion."""
    gates, wrong = 0, []
    for index, (master, name, _) in enumerate(design.instances):
        if design.role(master) != "clock_gate":
            continue
        gates += 1
        source, inverted = design.backward(design.net(index, design.cells[master]["clock_gate"]["test"]))
        if source != "scan_en" or inverted:
            wrong.append(f"{name} ({'inverted ' if inverted else ''}{source or 'no port'})")
    return gates, wrong


def write_reduced(path, top, ports, wires, assigns, instances, kept, skipped):
    """Write the shift cone as a netlist, with the left-out inputs tied low."""

    def name(net):
        if isinstance(net, list):
            return "{" + ", ".join(name(part) for part in net) + "}"
        return f"{net} " if net.startswith("\\") else net

    def width(bits):
        return "" if bits is None else f"[{bits[0]}:{bits[1]}] "

    lines = [f"module {top} ({', '.join(ports)});"]
    lines += [f"  {direction} {width(bits)}{name(port)};" for port, (direction, bits) in ports.items()]
    lines += [f"  wire {width(bits)}{name(wire)};" for wire, bits in wires.items()]
    lines += [f"  assign {name(left)} = {name(right)};" for left, right in assigns]
    for index in sorted(kept):
        master, instance, pins = instances[index]
        connections = []
        for pin, net in pins.items():
            if pin in skipped.get(index, ()):
                connections.append(f".{pin}(1'b0)")
            else:
                connections.append(f".{pin}({'' if net is None else name(net)})")
        lines.append(f"  {master} {name(instance)} ({', '.join(connections)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Cell models

def write_models(path, cells, masters, gate_module):
    lines = ["// Cell models from Liberty for the scan shift simulation", ""]
    for master in sorted(masters):
        cell = cells.get(master)
        if cell is None:
            lines += [f"module {master} ();", "endmodule", ""]
            continue
        pins = sorted(cell["pins"])
        lines.append(f"module {master} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {cell['pins'][pin]} {pin};")
        if cell["clock_gate"]:
            gate = cell["clock_gate"]
            lines.append(f"  {gate_module} gate (.clock({gate['clock']}), .enable({gate['enable']}), "
                         f".test_enable({gate['test']}), .gated_clock({gate['out']}));")
        else:
            state = cell["state"]
            if state:
                value, complement = state["names"]
                lines.append(f"  reg {value};")
                lines.append(f"  wire {complement} = ~{value};")
                trigger = state["trigger"]
                if state["kind"] == "ff":
                    if trigger[0] == "var":
                        edge = f"posedge {trigger[1]}"
                    elif trigger[0] == "not" and trigger[1][0] == "var":
                        edge = f"negedge {trigger[1][1]}"
                    else:
                        raise Unreadable(f"{master}: clocked on '{verilog(trigger)}'")
                    lines.append(f"  always @({edge}) {value} <= {verilog(state['data'])};")
                else:
                    lines.append(f"  always_latch if ({verilog(trigger)}) {value} = {verilog(state['data'])};")
            for pin, function in sorted(cell["functions"].items()):
                lines.append(f"  assign {pin} = {verilog(function)};")
        lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


def run(command, log, timeout):
    """Run a command into a log, and end its whole process group if it overruns."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise


def write_netlist(definition, lefs, path, log, timeout):
    """Write a Verilog netlist from a DEF with OpenROAD."""
    script = Path(path).with_suffix(".tcl")
    lines = [f"read_lef {lef}" for lef in lefs] + [f"read_def {definition}", f"write_verilog {path}"]
    script.write_text("\n".join(lines) + "\n")
    if run(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)], log, timeout) or not Path(path).exists():
        raise Unreadable(f"cannot write a netlist from {definition}, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched Verilog netlist, or a DEF to write one from")
    parser.add_argument("--lef", nargs="*", default=[], help="technology and cell LEFs, for a DEF")
    parser.add_argument("--top", default="tl1_slice")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro-models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--bench", required=True, help="the scan testbench")
    parser.add_argument("--clock-gate", required=True, help="the clock gate model")
    parser.add_argument("--chains", type=int, default=20)
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--json", required=True, help="result file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the whole check")
    args = parser.parse_args()

    started = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    result = {"check": "scan_shift", "status": "error", "source": args.netlist, "message": "", "figures": {},
              "items": []}

    def finish(status, message):
        result["status"], result["message"] = status, message
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        Path(args.json).write_text(json.dumps(result, indent=2) + "\n")
        if message != "the check did not finish":
            progress(f"{'ERROR' if status == 'error' else status.upper()}: {message}")
        return 0 if status == "pass" else 1

    def left():
        return max(1, int(args.timeout - (time.monotonic() - started)))

    # Leave an error behind until the check ends
    finish("error", "the check did not finish")

    # Read the netlist and the cells it uses
    try:
        netlist = args.netlist
        if netlist.endswith(".def"):
            netlist = work / f"{Path(args.netlist).stem}.v"
            progress(f"writing {netlist} from {args.netlist}")
            write_netlist(args.netlist, args.lef, netlist, work / "netlist.log", left())
        progress(f"reading {netlist}")
        ports, wires, instances, assigns = read_netlist(netlist, args.top)
        masters = {master for master, _, _ in instances}
        macro_modules = set()
        for path in args.macro_models:
            macro_modules |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
        progress(f"{len(instances)} instances of {len(masters)} masters, reading Liberty")
        cells = read_liberty(args.liberty, masters - macro_modules)
        classify(cells)
        connected = {master for master, _, pins in instances if pins}
        unknown = sorted((masters & connected) - macro_modules - set(cells))
        if unknown:
            raise Unreadable(f"no model for {', '.join(unknown[:5])}")
        for port in SCAN_PORTS:
            if port not in ports:
                raise Unreadable(f"no port {port}")
        design = Design(ports, instances, assigns, cells)
    except (OSError, Unreadable, subprocess.TimeoutExpired) as error:
        return finish("error", f"cannot read the design: {error}")

    # Trace the chains and the clock gates' test enables
    progress("tracing the chains")
    try:
        chains, unstitched, spares = trace_chains(design, args.chains)
    except Broken as error:
        result["items"].append({"key": "scan_chains", "met": False, "text": str(error)})
        return finish("fail", str(error))
    gates, wrong_gates = check_gates(design)
    print(f"{'chain':>5} {'length':>7} {'inverts':>8}  clock")
    for chain in chains:
        print(f"{chain['chain']:>5} {chain['length']:>7} {'yes' if chain['inverted'] else 'no':>8}  "
              f"{', '.join(chain['clocks'])}")
    progress(f"{gates} clock gates, {len(wrong_gates)} without scan_en on their test enable")
    for gate in wrong_gates[:10]:
        print(f"  {gate}")
    mixed = [chain["chain"] for chain in chains if len(chain["clocks"]) != 1]
    result["figures"] = {"chains": len(chains), "flops": sum(chain["length"] for chain in chains),
                         "longest": max(chain["length"] for chain in chains),
                         "shortest": min(chain["length"] for chain in chains),
                         "unstitched_flops": unstitched, "spare_flops": len(spares), "clock_gates": gates}
    spare_names = sorted(design.instances[index][1] for index in spares)
    result["spares"] = spare_names
    progress(f"{len(spares)} spare flops on no chain, left out of the shift"
             f"{': ' + ', '.join(spare_names[:5]) if spare_names else ''}{' and more' if len(spare_names) > 5 else ''}")

    # Cut the netlist down to what shift can see
    # With scan_en high no data input or functional clock enable can change a chain, so the cells
    # that reach only those are left out and the inputs are tied low. A clock gate then passes edges
    # through its test enable alone.
    kept, skipped = design.shift_cone(spares)
    netlist = work / "shift_netlist.v"
    write_reduced(netlist, args.top, ports, wires, assigns, instances, kept, skipped)
    used = {instances[index][0] for index in kept}
    progress(f"simulating {len(kept)} of {len(instances)} instances, those that shift can see")
    result["figures"]["simulated_instances"] = len(kept)

    # Build the simulation
    models = work / "cells.v"
    try:
        write_models(models, cells, used, "scan_clock_gate")
    except Unreadable as error:
        return finish("error", f"cannot model the cells: {error}")
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "--top-module", "scan_tb", "--Mdir", str(build), "-o", "scan_sim",
               "--output-split", "20000", str(Path(args.clock_gate).resolve()), str(models.resolve()),
               *[str(Path(path).resolve()) for path in args.macro_models if set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)) & used], str(netlist.resolve()),
               str(Path(args.bench).resolve())]
    progress(f"building with Verilator, log in {work / 'build.log'}")
    try:
        code = run(command, work / "build.log", left())
    except subprocess.TimeoutExpired:
        return finish("error", "the Verilator build timed out")
    except OSError as error:
        return finish("error", f"cannot run Verilator: {error}")
    if code:
        return finish("error", f"the Verilator build failed, see {work / 'build.log'}")

    # Shift a random pattern through every chain
    trace = work / "trace.txt"
    if trace.exists():
        trace.unlink()
    progress(f"shifting {cycles} cycles, log in {work / 'sim.log'}")
    try:
        code = run([str(build / "scan_sim"), f"+cycles={cycles}", f"+trace={trace}", f"+seed={args.seed}",
                    "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], work / "sim.log", left())
    except subprocess.TimeoutExpired:
        return finish("error", "the simulation timed out")
    log = (work / "sim.log").read_text()
    print("\n".join(line for line in log.splitlines() if line.startswith("scan:")))
    gate_line = re.search(r"clock gates passed (\d+) edges and held (\d+)", log)
    if code or not trace.exists() or not gate_line:
        return finish("error", f"the simulation did not finish, see {work / 'sim.log'}")

    # Compare each chain's output with its input shifted by its length
    samples = []
    for line in trace.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or re.search(r"[^0-9a-fA-F]", fields[1] + fields[2]):
            return finish("error", f"unreadable trace line '{line}'")
        samples.append((int(fields[1], 16), int(fields[2], 16)))
    if len(samples) != cycles:
        return finish("error", f"{len(samples)} trace lines for {cycles} cycles")
    failures = []
    for chain in chains:
        bit = chain["chain"]
        sent = [(value >> bit) & 1 for value, _ in samples]
        seen = [(value >> bit) & 1 for _, value in samples]
        length, inverted = chain["length"], chain["inverted"]
        if all(seen[cycle + length] == sent[cycle] ^ inverted for cycle in range(cycles - length)):
            chain["shifted"] = True
            continue
        chain["shifted"] = False
        found = [(delay, flip) for delay in range(cycles - 64) for flip in (0, 1)
                 if all(seen[cycle + delay] == sent[cycle] ^ flip for cycle in range(cycles - delay))]
        failures.append(f"chain {bit} " + (f"returned the pattern after {found[0][0]} cycles"
                                           f"{' inverted' if found[0][1] else ''}" if found else "lost the pattern")
                        + f", expected {length}{' inverted' if inverted else ''}")
    held = int(gate_line.group(2))
    if held:
        failures.append(f"clock gates held {held} clock edges in shift")
    if wrong_gates:
        failures.append(f"{len(wrong_gates)} clock gates have no scan_en on their test enable")
    if unstitched:
        failures.append(f"{unstitched} scan flops are on no chain")
    if mixed:
        failures.append(f"chains {', '.join(map(str, mixed))} mix clocks")
    for failure in failures:
        print(f"  {failure}")
    result["chains"] = chains
    result["figures"]["cycles"] = cycles
    result["figures"]["gate_edges_passed"] = int(gate_line.group(1))
    result["items"].append({"key": "scan_shift", "met": not failures,
                            "text": "; ".join(failures) if failures else f"{len(chains)} chains shift"})
    shifted = sum(chain["shifted"] for chain in chains)
    summary = (f"{shifted} of {len(chains)} chains returned the pattern with their length and polarity, "
               f"{gates - len(wrong_gates)} of {gates} clock gates opened by scan_en, "
               f"{time.monotonic() - started:.0f} s")
    return finish("fail" if failures else "pass", summary)


if __name__ == "__main__":
    sys.exit(main())
