#!/usr/bin/env python3
"""Switching activity of a bench run on the routed netlist"""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

CELL = re.compile(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b")
MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^`ifdef\s+_udp_def_\w+.*?^`endif\b", re.S | re.M)


def progress(text):
    print(f"activity: {text}", flush=True)


# Cell models

def cell_models(sources, used, q_delay):
    """Models of the cells in use, for every flavour, from the platform's regular-Vt models."""
    modules = {}
    primitives = []
    for source in sources:
        text = Path(source).read_text()
        primitives += PRIMITIVE.findall(text)
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(0)

    lines = ["`timescale 1ns/1ps"] + primitives
    missing = []
    for name in sorted(used):
        regular = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", name)
        if regular.startswith(("TAPCELL", "FILLER", "DECAP")):
            lines.append(f"module {name};\nendmodule")
            continue
        if regular not in modules:
            missing.append(name)
            continue
        lines.append(functional(modules[regular], name, q_delay))
    return "\n\n".join(lines) + "\n", missing


def functional(text, name, q_delay):
    """A cell model without its timing checks, and with a small clock-to-output delay on storage.

    The timing checks drive the delayed copies of the inputs, so those become plain copies. A
    register output changes a little after its clock edge, because with zero delays a register
    behind a deeper branch of the clock tree would take the new value of its neighbour."""
    text = re.sub(r"^module\s+\w+", f"module {name}", text, count=1)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    ports = re.match(r"module\s+\w+\s*\(([^)]*)\)", text).group(1).replace(" ", "").split(",")
    assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in ports if re.search(rf"\bdelayed_{pin}\b", text))
    text = text[:text.rindex("endmodule")] + assigns + "endmodule"
    text = re.sub(r"\bbuf\s*\((QN?),\s*(int_fwire_IQN?)\)", rf"buf #({q_delay}) (\1, \2)", text)
    return text


# Simulation

def watch(process, limit_bytes, state):
    """Track the run's resident memory and end it beyond the limit."""
    while process.poll() is None:
        total = 0
        for pid in os.listdir("/proc"):
            if not pid.isdigit():
                continue
            try:
                stat = Path(f"/proc/{pid}/stat").read_text().rsplit(")", 1)[1].split()
                if int(stat[2]) != process.pid:
                    continue
                total += int(Path(f"/proc/{pid}/statm").read_text().split()[1]) * os.sysconf("SC_PAGE_SIZE")
            except (OSError, IndexError, ValueError):
                continue
        state["peak"] = max(state["peak"], total)
        if total > limit_bytes:
            state["over"] = True
            os.killpg(process.pid, signal.SIGTERM)
            return
        time.sleep(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("--design", default="design.json", help="design description with the bench")
    parser.add_argument("--cell-models", nargs="+", required=True, help="the platform's regular-Vt cell models")
    parser.add_argument("--macro-models", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--test", default="power_virus", help="bench run, given as +test=NAME")
    parser.add_argument("--top", help="testbench top, in place of the design's bench")
    parser.add_argument("--bench-files", nargs="+", help="testbench sources, in place of the design's bench")
    parser.add_argument("--plusargs", nargs="*", default=[], help="further plusargs of the run, such as +cycles=4000")
    parser.add_argument("--scope", default="dut", help="instance of the design under the bench's top")
    parser.add_argument("--saif", required=True, help="activity output (SAIF)")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--json", required=True, help="figures of the run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--q-delay", default="0.001", help="clock-to-output delay of storage cells in ns")
    parser.add_argument("--memory-gb", type=float, default=12.0, help="resident memory at which the run is ended")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for compile and run")
    args = parser.parse_args()

    result = {"check": "activity", "status": "error", "netlist": args.netlist, "test": args.test, "figures": {}}
    json_path = Path(args.json)
    json_path.parent.mkdir(parents=True, exist_ok=True)

    def finish(status, message):
        result["status"], result["message"] = status, message
        json_path.write_text(json.dumps(result, indent=2) + "\n")
        print(f"activity: {'done' if status == 'pass' else 'ERROR'}: {message}", flush=True)
        return 0 if status == "pass" else 1

    # Read the bench and the simulator's command line
    # ACTIVITY_SIM is a template with {files}, {top}, {seed}, {threads}, {saif} and {scope}, set beside
    # the tools' other commands.
    template = os.environ.get("ACTIVITY_SIM", "").strip()
    if not template:
        return finish("error", "ACTIVITY_SIM is not set")
    missing = [path for path in [args.netlist, args.design, *args.cell_models, *args.macro_models, *(args.bench_files or [])]
               if not Path(path).is_file()]
    if missing:
        return finish("error", f"cannot read {', '.join(missing)}")
    if bool(args.top) != bool(args.bench_files):
        return finish("error", "--top and --bench-files go together")
    bench = json.loads(Path(args.design).read_text())["bench"]
    if args.top:
        bench = {"top": args.top, "files": args.bench_files}
    top = bench["top"]
    result["top"] = top

    # Write models of the cells that the netlist uses
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist_text = Path(args.netlist).read_text()
    used = set(CELL.findall(netlist_text))
    models, unknown = cell_models(args.cell_models, used, args.q_delay)
    if unknown:
        return finish("error", f"{len(unknown)} cells have no model, such as {', '.join(sorted(unknown)[:5])}")
    (work / "cells.v").write_text(models)
    instances = len(re.findall(r"^\s*\w+_ASAP7_75t_(?:R|L|SL)\s+\S+\s*\(", netlist_text, re.M))
    progress(f"{instances} cell instances of {len(used)} kinds in {Path(args.netlist).name}")
    result["figures"]["cell_instances"] = instances

    # Compile and run the bench with the netlist in place of the RTL
    sources = [work / "cells.v", *map(Path, args.macro_models), Path(args.netlist), *map(Path, bench["files"])]
    files = work / "files.f"
    files.write_text("".join(f"{source.resolve()}\n" for source in sources))
    saif = Path(args.saif).resolve()
    saif.parent.mkdir(parents=True, exist_ok=True)
    fields = dict(files=files, top=top, seed=args.seed, threads=args.threads, saif=saif, scope=f"{top}.{args.scope}")
    try:
        command = [word.format(**fields) for word in shlex.split(template)] + [f"+test={args.test}", f"+seed={args.seed}",
                                                                               *args.plusargs]
    except (KeyError, IndexError, ValueError) as error:
        return finish("error", f"cannot fill in ACTIVITY_SIM '{template}': {error}")
    log = work / "sim.log"
    progress(f"{top} +test={args.test} on {len(sources)} files at {args.threads} threads, log in {log}")
    state = {"peak": 0, "over": False}
    expired = threading.Event()
    lines = []
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)

        def expire():
            expired.set()
            os.killpg(process.pid, signal.SIGTERM)

        timer = threading.Timer(args.timeout, expire)
        timer.start()
        watcher = threading.Thread(target=watch, args=(process, args.memory_gb * 2**30, state), daemon=True)
        watcher.start()
        for line in process.stdout:
            handle.write(line)
            handle.flush()
            lines.append(line.rstrip("\n"))
            if re.match(rf"(FIGURE |{re.escape(top)}|BENCH |.*ERROR|.*{re.escape(args.test)})", line):
                print(f"activity: {line}", end="", flush=True)
        code = process.wait()
        timer.cancel()
    seconds = time.monotonic() - start
    result["figures"]["wall_s"] = round(seconds, 1)
    result["figures"]["peak_memory_gb"] = round(state["peak"] / 2**30, 2)
    progress(f"simulator ended with exit {code} after {seconds:.0f} s, peak {state['peak'] / 2**30:.1f} GB")
    for line in lines:
        figure = re.match(r"FIGURE (\w+) (\S+)", line)
        if figure:
            result["figures"][figure.group(1)] = float(figure.group(2))

    # Judge the run
    if expired.is_set():
        return finish("error", f"no result within {args.timeout} s")
    if state["over"]:
        return finish("error", f"ended at {args.memory_gb:g} GB of memory")
    if code != 0:
        return finish("fail", f"the simulator exited with {code}; see {log}")
    if not any(line.strip() == "BENCH PASS" for line in lines):
        return finish("fail", f"the bench did not pass on the netlist; see {log}")
    if not saif.is_file():
        return finish("error", f"the simulator wrote no {saif}")
    # Count the design's own nets, which lie in the first net list of the file; the cells' inner
    # nets follow deeper down
    duration, nets, toggled, unknown = 0, 0, 0, 0
    depth, net_depth = 0, None
    with open(saif) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(DURATION"):
                duration = int(re.findall(r"\d+", stripped)[0])
            if stripped == "(NET" and net_depth is None:
                net_depth = depth + 1
            entry = re.match(r"\(\S+ \(T0 \d+\) \(T1 \d+\) \(TX (\d+)\).*\(TC (\d+)\)", stripped)
            if entry and depth == net_depth:
                nets += 1
                toggled += int(entry.group(2)) > 0
                unknown += int(entry.group(1))
            depth += line.count("(") - line.count(")")
    if not duration or nets == 0:
        return finish("fail", f"{saif.name} holds no activity")
    unknown_share = 100.0 * unknown / (nets * duration)
    result["figures"].update(saif_nets=nets, saif_toggled=toggled, saif_duration=duration,
                             saif_unknown_pct=round(unknown_share, 3))
    progress(f"{nets} nets of the design in {saif.name}, {toggled} of them toggled, "
             f"unknown for {unknown_share:.2f}% of net time, over {duration} time units")
    return finish("pass", f"{args.test} passed on the netlist in {seconds:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
