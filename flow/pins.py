#!/usr/bin/env python3
"""Pin placement of tl1_slice"""

import argparse
import re
import sys

# Pin layers: horizontal M4 on the east and west edges, vertical M5 on the north and south edges
EDGE_LAYER = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}


def read_ports(netlist):
    """Port bits of the top module, in declaration order."""
    with open(netlist) as text:
        head = text.read(400_000)
    top = re.search(r"module\s+tl1_slice\b(.*?)(?=\bendmodule|^\s*wire\b)", head, re.S | re.M)
    if not top:
        sys.exit(f"pins: no module tl1_slice in {netlist}")
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", top.group(1), re.M):
        if msb:
            step = 1 if int(lsb) <= int(msb) else -1
            ports += [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + step, step)]
        else:
            ports.append(name)
    listed = re.match(r"\s*\(([^)]*)\)", top.group(1))
    names = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if not ports or not listed or names != {name.strip() for name in listed.group(1).split(",")}:
        sys.exit(f"pins: the port declarations of {netlist} do not match its port list")
    return ports


def spread(names, start, end):
    """Positions evenly spread over [start, end], one per name."""
    if len(names) == 1:
        return {names[0]: (start + end) / 2}
    step = (end - start) / (len(names) - 1)
    return {name: start + index * step for index, name in enumerate(names)}


def spread_around(names, start, end, hole):
    """Positions evenly spread over [start, end] less the span hole, in order."""
    low, high = max(start, hole[0]), min(end, hole[1])
    if low >= high:
        return spread(names, start, end)
    west, east = low - start, end - high
    count = round(len(names) * west / (west + east))
    placed = spread(names[:count], start, low) if count else {}
    if count < len(names):
        placed.update(spread(names[count:], high, end))
    return placed


def assign(ports, die, spans, core_chains):
    """Edge and position along it for every port."""
    width, height = die
    margin = 1.0
    middle_x = width / 2
    edges = {"west": {}, "east": {}, "north": {}, "south": {}}

    def group(*patterns):
        return [port for port in ports if any(re.fullmatch(pattern, port) for pattern in patterns)]

    # Request port beside the tag macro
    edges["west"].update(spread(group(r"req_.*"), *spans["request"]))

    # Hit data over the full height in sector order, with the handshake in the middle
    data = group(r"rsp_data\[\d+\]")
    control = group(r"rsp_(valid|ready|mask\[\d+\]|error)")
    half = len(data) // 2
    gap = 2.0
    edges["east"].update(spread(data[:half], margin, height / 2 - gap))
    edges["east"].update(spread(data[half:], height / 2 + gap, height - margin))
    edges["east"].update(spread(control, height / 2 - gap / 2, height / 2 + gap / 2))

    # MMU link over the north-west cluster
    edges["north"].update(spread(group(r"mmu_.*"), *spans["mmu"]))

    # L2 clock in the middle of the north edge, its reset beside it, and the L2 chains' scan ports
    # on both sides of them
    def scan_ports(chains):
        return [name for chain in chains for name in (f"scan_in[{chain}]", f"scan_out[{chain}]") if name in ports]

    chains = sorted({int(bit) for bit in re.findall(r"scan_in\[(\d+)\]", " ".join(ports))})
    l2_scan = scan_ports(chain for chain in chains if chain >= core_chains)
    half = len(l2_scan) // 2
    edges["north"].update({"l2_clk": middle_x, "l2_rst_n": middle_x + 1.0})
    edges["north"].update(spread(l2_scan[:half], middle_x - 2.0 * half - 1.0, middle_x - 3.0))
    edges["north"].update(spread(l2_scan[half:], middle_x + 3.0, middle_x + 2.0 * (len(l2_scan) - half) + 1.0))
    hole = (middle_x - 2.0 * half - 3.0, middle_x + 2.0 * (len(l2_scan) - half) + 3.0)

    # L2 requests, invalidations and link state between the MMU pins and the clock
    link = group(r"l2_link_up", r"l2_req_.*", r"l2_inv_.*")
    edges["north"].update(spread(link, spans["mmu"][1] + margin, hole[0]))

    # L2 fills above the data array, clear of the clock and scan ports
    edges["north"].update(spread_around(group(r"l2_fill_.*"), *spans["fill"], hole))

    # Core clock in the middle of the south edge, reset and scan enable beside it
    edges["south"].update({"core_clk": middle_x, "core_rst_n": middle_x - 1.0, "scan_en": middle_x + 1.0})

    # The core chains' scan ports on the south edge, on both sides of the clock
    core_scan = scan_ports(chain for chain in chains if chain < core_chains)
    half = len(core_scan) // 2
    edges["south"].update(spread(core_scan[:half], margin + 4.0, middle_x - 4.0))
    edges["south"].update(spread(core_scan[half:], middle_x + 4.0, width - margin - 4.0))

    placed = {name for pins in edges.values() for name in pins}
    missing = [port for port in ports if port not in placed]
    if missing:
        sys.exit(f"pins: no edge for {len(missing)} ports, such as {', '.join(missing[:5])}")
    return edges


def write(ports, die, spans, core_chains, output):
    """One place_pin command a port."""
    width, height = die
    edges = assign(ports, die, spans, core_chains)
    with open(output, "w") as out:
        for edge, pins in edges.items():
            for name, along in sorted(pins.items(), key=lambda item: item[1]):
                x, y = {"west": (0.0, along), "east": (width, along),
                        "north": (along, height), "south": (along, 0.0)}[edge]
                out.write(f"place_pin -pin_name {{{name}}} -layer {EDGE_LAYER[edge]} "
                          f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")
    counts = ", ".join(f"{edge} {len(pins)}" for edge, pins in edges.items())
    print(f"pins: {len(ports)} ports placed ({counts})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--request", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--mmu", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--fill", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--core-chains", type=int, required=True,
                        help="scan chains on core_clk; chains from this number on are on l2_clk")
    args = parser.parse_args()
    spans = {"request": args.request, "mmu": args.mmu, "fill": args.fill}
    write(read_ports(args.netlist), args.die, spans, args.core_chains, args.output)


if __name__ == "__main__":
    main()
