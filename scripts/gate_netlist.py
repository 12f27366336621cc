"""Flat gate-level netlist"""

import re
from collections import defaultdict
from pathlib import Path

from size_breakdown import Unreadable

# A plain or an escaped Verilog name
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"


def bare(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}


def read_verilog(path, masters, bus_bits=True, port_loads=False):
    """Ports, instances and connections of a flat Verilog netlist

    With bus_bits, a bit of a bus pin given as a concatenation takes its direction from its own pin name
    (rd_out[3]), as the macro LEFs give it. Without, it takes it from the bus name, which no LEF holds,
    so every such bit is a load. With port_loads, each output and inout port is a load of its net.
    """
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such netlist")
    text = Path(path).read_text()
    if not re.search(r"\bendmodule\b", text):
        raise Unreadable(f"{path}: no endmodule, the netlist is cut")
    netlist = Netlist(path)
    modules = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head == "module":
            modules += 1
            continue
        if head in ("endmodule", "wire"):
            continue
        if head in ("input", "output", "inout"):
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*" + NAME + r"\s*$", statement)
            if not match:
                raise Unreadable(f"{path}: unparsed declaration: {statement.strip()[:80]}")
            name = bare(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = match.group(1)
            else:
                netlist.ports[name] = match.group(1)
            continue
        if head == "assign":
            raise Unreadable(f"{path}: assign statements are not read: {statement.strip()[:80]}")
        match = re.match(r"\s*([A-Za-z_]\w*)\s+" + NAME + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unparsed statement: {statement.strip()[:80]}")
        master_name, instance = match.group(1), bare(match.group(2))
        master = masters.get(master_name)
        if master is None:
            raise Unreadable(f"{path}: {instance} is a {master_name}, which no LEF given holds")
        netlist.masters[instance] = master
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)", match.group(3)):
            if not nets:
                continue

            # Split a bus pin's concatenation, most significant bit first
            if nets.startswith("{"):
                bits = [bit.strip() for bit in nets[1:-1].split(",")]
                connections = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                connections = [(pin, nets)]
            for bit_pin, net in connections:
                if re.match(r"^\d+'[bh]", net):
                    continue
                net = bare(net)
                netlist.pins[instance][bit_pin] = net
                if (bit_pin if bus_bits else pin) in master.outputs:
                    netlist.driver[net] = (instance, bit_pin)
                else:
                    netlist.loads[net].append((instance, bit_pin))

    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules, a flat netlist has one")
    if not netlist.masters:
        raise Unreadable(f"{path}: no instance read")
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[port] = ("PORT", port)
        elif port_loads:
            netlist.loads[port].append(("PORT", port))
    return netlist
