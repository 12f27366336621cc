#!/usr/bin/env python3
"""Port registers by bus: clock offsets from the mean arrival, and port slack at SS in sign-off runs

The offsets come from the project's clock check (its *_ports.tsv beside clock_tree.json), and the
slack of each port bit from a sign-off run's functional timing at SS (timing/func/SS/sta.tsv), the
worst setup path that starts or ends at the bit. A bus is a port name without its bit index.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from size_breakdown import named_path  # noqa: E402

BIT = re.compile(r"\[\d+\]$")


def fail(message):
    print(f"port registers: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def bus_of(port):
    return BIT.sub("", port)


def read_offsets(path):
    """Offsets by bus: {bus: (clock, [offset_ps])}"""
    if not path.is_file():
        fail(f"{path} is missing; run make check-clock-tree")
    buses = defaultdict(lambda: [set(), []])
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["register", "clock", "offset_ps", "ports"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 4:
                fail(f"{path}:{number}: {len(row)} fields, 4 expected")
            register, clock, offset, ports = row
            try:
                value = float(offset)
            except ValueError:
                fail(f"{path}:{number}: offset {offset!r} is not a number")
            for bus in {bus_of(port) for port in ports.split()}:
                buses[bus][0].add(clock)
                buses[bus][1].append(value)
    if not buses:
        fail(f"{path}: no port register")
    return buses


def read_slack(run):
    """Worst setup slack in ps of each bus, from a sign-off run's functional timing at SS"""
    path = Path(run) / "timing" / "func" / "SS" / "sta.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    worst = {}
    rows = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7 or fields[1] != "max":
                continue
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack {fields[4]!r} is not a number")
            rows += 1
            for point in (fields[5], fields[6]):
                if "/" in point:
                    continue
                bus = bus_of(point)
                if bus not in worst or slack < worst[bus]:
                    worst[bus] = slack
    if not rows:
        fail(f"{path}: no setup slack row")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--offsets", required=True, help="the clock check's *_ports.tsv")
    parser.add_argument("--run", action="append", default=[], required=True, type=named_path,
                        help="NAME=FOLDER of a sign-off run, repeatable")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    buses = read_offsets(Path(args.offsets))
    runs = [(name, read_slack(folder)) for name, folder in args.run]

    rows = []
    for bus in sorted(buses):
        clocks, offsets = buses[bus]
        row = {"bus": bus, "clock": " ".join(sorted(clocks)), "registers": len(offsets),
               "earliest_ps": min(offsets), "latest_ps": max(offsets)}
        for name, worst in runs:
            if bus not in worst:
                fail(f"run {name} times no setup path at a bit of {bus}")
            row[f"slack_{name}_ps"] = worst[bus]
        rows.append(row)

    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    header = ["Bus", "Clock", "Registers", "Offset from the mean (ps)"] + \
             [f"Worst setup slack, {name} (ps)" for name, _ in runs]
    lines = [".. list-table:: Port registers by bus: clock offset from the mean arrival at SS, and port slack",
             "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(header))
    for row in rows:
        cells = [f"``{row['bus']}``", row["clock"], str(row["registers"]),
                 f"{row['earliest_ps']:+.1f} to {row['latest_ps']:+.1f}"]
        cells += [f"{row[f'slack_{name}_ps']:+.1f}" for name, _ in runs]
        lines.append("   * - " + "\n     - ".join(cells))
    Path(args.rst).write_text("\n".join(lines) + "\n")
    print(f"port registers: {len(rows)} buses, wrote {args.rst} and {args.csv}")


if __name__ == "__main__":
    main()
