#!/usr/bin/env python3
"""Equivalence job for eqcheck"""

import argparse
import re
import sys
from pathlib import Path


def strip_ports(source, target, top, ports):
    """Copy a flat netlist with some of its outputs turned into plain wires."""
    if not Path(source).is_file():
        sys.exit(f"eqcheck job: no netlist {source}")
    text = Path(source).read_text()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck job: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck job: {source} has no port {' '.join(missing)}")

    # Keep the nets, which still have their drivers, as wires
    body = text[header.end():]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck job: no output declaration of {port} in {source}")

    kept = [name for name in names if name not in ports]
    Path(target).write_text(text[:header.start()] + f"module {top} (" + ",\n    ".join(kept) + ");" + body)
    print(f"eqcheck job: {Path(target).name} written without {' '.join(ports)}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    """Write the job, with the inputs named relative to the folder that it runs in."""
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))

    # The RTL leaves the default arms of its unique case statements at x, which gatesyn ref lists
    # among its findings, so an x of the reference may take any value.
    # With two clocks the pulse rule cannot hold, and crossings are left to sign-off.
    lines = [
        "input_paths:",
        f"  - {quoted([args.golden, args.boxes])}",
        f"  - {quoted([args.candidate, args.boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        f"mode: {args.mode}",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"constants: {{{constants}}}",
        f"control_rule: {'off' if len(args.clock) > 1 else 'on'}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
    ]
    if args.reset:
        resets = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.reset))
        lines += [f"reset: {{{resets}}}", f"reset_cycles: {args.reset_cycles}"]
    if args.unset_registers:
        lines.append(f"unset_registers: {args.unset_registers}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    Path(args.job).write_text("\n".join(lines) + "\n")
    print(f"eqcheck job: {Path(args.job).name} written in mode {args.mode} for clocks {' '.join(args.clock)}, "
          f"held {' '.join(args.constant) or 'nothing'}, {len(args.hints)} hint folders, budget {args.budget} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    strip = commands.add_parser("strip", help="copy a netlist without some output ports")
    strip.add_argument("source")
    strip.add_argument("target")
    strip.add_argument("--top", required=True)
    strip.add_argument("--port", action="append", required=True)

    job = commands.add_parser("job", help="write the job file")
    job.add_argument("job")
    job.add_argument("--top", required=True)
    job.add_argument("--golden", required=True)
    job.add_argument("--candidate", required=True)
    job.add_argument("--boxes", required=True)
    job.add_argument("--lib", nargs="+", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    job.add_argument("--budget", type=int, required=True, help="wall time in seconds")
    job.add_argument("--threads", type=int, required=True)
    job.add_argument("--hints", action="append", default=[], help="folder of the synthesis stages")
    job.add_argument("--mode", default="replace", choices=["replace", "reset", "twoway", "strict", "settled"])
    job.add_argument("--golden-x", default="dont_care", choices=["dont_care", "free"])
    job.add_argument("--reset", action="append", default=[], help="NAME=LEVEL, held for the first ticks")
    job.add_argument("--reset-cycles", type=int, default=1)
    job.add_argument("--unset-registers", choices=["fixed", "chosen_after_reset", "coupled", "unseen"])
    job.add_argument("--report", default="report.json")
    job.add_argument("--log", default="eqcheck.log")

    args = parser.parse_args()
    if args.command == "strip":
        strip_ports(args.source, args.target, args.top, args.port)
    else:
        write_job(args)


if __name__ == "__main__":
    main()
