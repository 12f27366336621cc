#!/usr/bin/env python3
"""Power of the routed slice at several workloads, split into its parts"""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# Parts of the split, with the timer's groups that each takes its dynamic power from
PARTS = [
    ("clock", "clock network", "Clock"),
    ("registers", "registers", "Sequential"),
    ("combinational", "combinational", "Combinational"),
    ("macros", "macros", "Macro"),
    ("leakage", "leakage", None),
]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
DEFAULTED = {"input", "propagated", "unknown", "defaulted", "global"}
CLOCK_TOLERANCE = 0.05


def progress(text):
    print(f"power: {text}", flush=True)


class Failure(Exception):
    def __init__(self, status, message):
        super().__init__(message)
        self.status = status


# Activity file

def read_saif(path, scope):
    """Duration in seconds and the toggle count and unknown time of each net of the scope."""
    timescale = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
    duration, unit = 0, None
    nets = {}
    path_stack, depth, net_depth = [], 0, None
    target = scope.split("/")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(TIMESCALE"):
                number, name = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", stripped).groups()
                unit = int(number) * timescale[name]
            elif stripped.startswith("(DURATION"):
                duration = int(re.findall(r"\d+", stripped)[0])
            elif stripped.startswith("(INSTANCE"):
                path_stack.append((stripped.split()[1].strip(")"), depth + 1))
            elif stripped == "(NET" and net_depth is None and [name for name, _ in path_stack] == target:
                net_depth = depth + 1
            if net_depth is not None and depth == net_depth:
                entry = re.match(r"\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX (\d+)\).*\(TC (\d+)\)", stripped)
                if entry:
                    nets[entry.group(1).replace("\\", "")] = (int(entry.group(3)), int(entry.group(2)))
            depth += line.count("(") - line.count(")")
            while path_stack and depth < path_stack[-1][1]:
                path_stack.pop()
            if net_depth is not None and depth < net_depth:
                break
    if unit is None or not duration:
        raise Failure("fail", f"{path} has no timescale or duration")
    return duration * unit, duration, nets


# One workload

def simulate(name, spec, args, work):
    """Run the workload on the routed netlist through the activity script."""
    saif = work / f"{name}.saif"
    command = [sys.executable, str(Path(__file__).with_name("activity.py")), args.netlist, "--design", args.design,
               "--cell-models", *args.cell_models, "--macro-models", *args.macro_models, "--test", spec["test"],
               "--seed", str(args.seed), "--threads", str(args.threads), "--memory-gb", str(args.memory_gb),
               "--saif", str(saif), "--work", str(work / "sim"), "--json", str(work / "activity.json")]
    if "top" in spec:
        command += ["--top", spec["top"], "--bench-files", *spec["files"]]
    if spec.get("plusargs"):
        command += ["--plusargs", *spec["plusargs"]]
    code = subprocess.call(command)
    if code != 0:
        summary = json.loads((work / "activity.json").read_text()) if (work / "activity.json").is_file() else {}
        raise Failure("fail", f"activity run failed: {summary.get('message', f'exit {code}')}")
    return saif


def run_timer(name, saif, scope, args, work):
    """Annotate the activity and report power in the timer."""
    log = work / "timer.log"
    for stale in ["annotation.txt", "power.json", "origins.tsv", "clock_pins.tsv"]:
        (work / stale).unlink(missing_ok=True)
    command = args.timer.replace("{script}", args.tcl).replace("{log}", str(log))
    environment = dict(POWER_LIBS=" ".join(args.libs), POWER_ODB=args.odb, POWER_SDC=args.sdc, POWER_SPEF=args.spef,
                       POWER_SAIF=str(saif), POWER_SAIF_SCOPE=scope, POWER_OUT=str(work))
    progress(f"{name}: timer at the typical corner, log in {log}")
    code = subprocess.call(["bash", "-o", "pipefail", "-c", command], env={**os.environ, **environment})
    if code != 0:
        raise Failure("error", f"the timer exited with {code}; see {log}")
    for output in ["annotation.txt", "power.json", "origins.tsv", "clock_pins.tsv"]:
        if not (work / output).is_file():
            raise Failure("error", f"the timer wrote no {output}; see {log}")


def judge(name, saif, scope, args, work, record):
    """Check the annotation and split the power."""
    seconds, duration, nets = read_saif(saif, scope)
    if not nets:
        raise Failure("fail", f"{saif} holds no nets under {scope}")
    toggled = sum(1 for count, _ in nets.values() if count > 0)
    unknown = 100.0 * sum(unknown for _, unknown in nets.values()) / (len(nets) * duration)
    record.update(saif=str(saif), scope=scope, duration_ns=round(seconds * 1e9, 1), saif_nets=len(nets),
                  saif_toggled=toggled, saif_unknown_pct=round(unknown, 3))
    progress(f"{name}: {len(nets)} nets over {seconds * 1e9:.1f} ns, {toggled} toggled, unknown {unknown:.3f}% of net time")
    if unknown > args.max_unknown_pct:
        raise Failure("fail", f"nets unknown for {unknown:.3f}% of their time (at most {args.max_unknown_pct})")

    # Share of pins annotated from the file
    counts = {}
    for line in (work / "annotation.txt").read_text().splitlines():
        if line.strip():
            match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
            if not match:
                raise Failure("error", f"unparsed annotation line '{line.strip()}'")
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        raise Failure("error", "the annotation report has no unannotated count")
    pins = sum(counts.values())
    annotated = 100.0 * counts.get("saif", 0) / pins if pins else 0.0
    record.update(annotated_pct=round(annotated, 2), annotated_pins=counts.get("saif", 0), pins=pins)
    progress(f"{name}: {counts.get('saif', 0)} of {pins} pins annotated ({annotated:.2f}%)")
    if annotated < args.min_annotated:
        raise Failure("fail", f"the activity annotates {annotated:.2f}% of the pins (at least {args.min_annotated})")

    # Pins whose power was taken with a default activity
    origins = {}
    for row in (work / "origins.tsv").read_text().splitlines()[1:]:
        origin, count = row.split("\t")
        origins[origin] = int(count)
    defaulted = sum(count for origin, count in origins.items() if origin in DEFAULTED)
    total_pins = sum(origins.values())
    record["activity_origins"] = origins
    if not total_pins or 100.0 * defaulted / total_pins > 100.0 - args.min_annotated:
        raise Failure("fail", f"{defaulted} of {total_pins} pins take a default activity")

    # Clock pins that the timer gave their clock's rate must toggle at that rate in the file
    wrong = []
    rows = (work / "clock_pins.tsv").read_text().splitlines()[1:]
    for row in rows:
        pin, net, density = row.split("\t")
        count = nets.get(net.replace("\\", ""), (None, 0))[0]
        if count is None or abs(count / seconds - float(density)) > CLOCK_TOLERANCE * float(density):
            wrong.append(f"{pin} ({'not in the file' if count is None else f'{count / seconds / 1e9:.3f} against {float(density) / 1e9:.3f} per ns'})")
    record.update(clock_rate_pins=len(rows), clock_rate_wrong=len(wrong))
    progress(f"{name}: {len(rows)} clock pins at their clock's rate, {len(wrong)} of them off the file's rate")
    if wrong:
        raise Failure("fail", f"{len(wrong)} clock pins take a rate that the file does not show, such as {', '.join(wrong[:3])}")

    # Split the power
    report = json.loads((work / "power.json").read_text())
    missing = [group for group in GROUPS if group not in report]
    if missing:
        raise Failure("error", f"the power report has no {', '.join(missing)} group")
    parts = {}
    for key, _, group in PARTS:
        if group:
            parts[key] = 1e3 * (report[group]["internal"] + report[group]["switching"])
        else:
            parts[key] = 1e3 * report["Total"]["leakage"]
    parts["combinational"] += 1e3 * (report["Pad"]["internal"] + report["Pad"]["switching"])
    total = 1e3 * report["Total"]["total"]
    if abs(sum(parts.values()) - total) > 1e-3 * max(total, 1e-9):
        raise Failure("error", f"the parts add up to {sum(parts.values()):.4f} mW against a total of {total:.4f} mW")
    record["parts_mw"] = {key: round(value, 4) for key, value in parts.items()}
    record["total_mw"] = round(total, 4)
    record["groups_mw"] = {group: {kind: round(1e3 * value, 4) for kind, value in report[group].items()} for group in GROUPS}
    progress(f"{name}: {total:.2f} mW, " + ", ".join(f"{label} {parts[key]:.2f}" for key, label, _ in PARTS))


# Comparison with sign-off

def macro_counts(netlist, names):
    text = Path(netlist).read_text()
    return {name: len(re.findall(rf"^\s*{re.escape(name)}\s+\S+\s*\(", text, re.M)) for name in names}


def compare_signoff(args, results):
    """Sign-off's power-virus figure against this run's, with the macro power that sign-off adds."""
    report_path = Path(args.signoff_run) / "report.json"
    if not report_path.is_file():
        progress(f"ERROR: no sign-off run in {args.signoff_run} to compare with")
        return {"run": args.signoff_run, "status": "error", "message": f"no {report_path}"}
    figures = json.loads(report_path.read_text())["figures"]
    limits = tomllib.loads(Path(args.limits).read_text())
    power_limits = limits.get("power", {})
    workload = re.sub(r"^test=", "", power_limits.get("workload", ""))
    ours = next((record for record in results if record["name"] == workload and "total_mw" in record), None)
    if ours is None:
        progress(f"ERROR: no result for sign-off's workload '{workload}'")
        return {"run": args.signoff_run, "status": "error", "message": f"no result for sign-off's workload '{workload}'"}
    added = power_limits.get("macro_mw", {})
    counts = macro_counts(args.netlist, added)
    added_mw = sum(added[name] * counts[name] for name in added)
    theirs = {key: figures.get(f"{key}_power_mw") for key in ["clock", "sequential", "combinational", "macro", "leakage"]}
    theirs["total"] = figures.get("power_mw")
    if None in theirs.values():
        progress("ERROR: the sign-off report lacks a power figure")
        return {"run": args.signoff_run, "status": "error", "message": "the sign-off report lacks a power figure"}
    groups = ours["groups_mw"]
    mine = {"clock": groups["Clock"]["total"], "sequential": groups["Sequential"]["total"],
            "combinational": groups["Combinational"]["total"] + groups["Pad"]["total"],
            "macro": groups["Macro"]["total"] + added_mw, "leakage": groups["Total"]["leakage"],
            "total": ours["total_mw"] + added_mw}
    gap = mine["total"] - theirs["total"]
    comparison = {"run": args.signoff_run, "workload": workload, "macro_added_mw": round(added_mw, 3),
                  "macro_counts": counts, "signoff_mw": {key: round(value, 3) for key, value in theirs.items()},
                  "here_with_added_mw": {key: round(value, 3) for key, value in mine.items()},
                  "gap_mw": round(gap, 3), "gap_pct": round(100.0 * gap / theirs["total"], 2)}
    comparison["status"] = "agrees" if abs(comparison["gap_pct"]) <= args.signoff_tolerance_pct else "differs"
    progress(f"sign-off: {theirs['total']:.2f} mW on {workload}, of which {added_mw:.1f} mW added to the macros; "
             f"here {ours['total_mw']:.2f} mW, {mine['total']:.2f} mW with the same addition "
             f"({gap:+.2f} mW, {comparison['gap_pct']:+.2f}%): {comparison['status']}")
    return comparison


# Table

def write_table(path, results, comparison):
    header = ["workload", *[label for _, label, _ in PARTS], "total"]
    rows = []
    for record in results:
        if "parts_mw" in record:
            rows.append([record["name"], *[f"{record['parts_mw'][key]:.2f}" for key, _, _ in PARTS], f"{record['total_mw']:.2f}"])
        else:
            rows.append([record["name"], *["-"] * (len(PARTS) + 1)])
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    lines += ["", "Power in mW at the typical corner. The four dynamic parts hold internal and switching power,",
              "and leakage holds the leakage of every part."]
    if comparison.get("status") in ("agrees", "differs"):
        lines += ["", f"Sign-off reports {comparison['signoff_mw']['total']:.2f} mW on {comparison['workload']}, "
                  f"including {comparison['macro_added_mw']:.1f} mW that it adds to the macros; "
                  f"this run with the same addition gives {comparison['here_with_added_mw']['total']:.2f} mW "
                  f"({comparison['gap_pct']:+.2f}%)."]
    path.write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="parasitics of the typical corner")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the typical corner, macros last")
    parser.add_argument("--design", default="design.json", help="design description with the bench")
    parser.add_argument("--cell-models", nargs="+", required=True, help="the platform's regular-Vt cell models")
    parser.add_argument("--macro-models", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--tests", nargs="*", default=["power_virus", "workload"], help="bench runs, each a workload")
    parser.add_argument("--idle-bench", nargs="*", default=[], help="sources of the idle testbench")
    parser.add_argument("--idle-top", default="tl1_idle_tb")
    parser.add_argument("--idle-cycles", type=int, default=4000)
    parser.add_argument("--idle-plusargs", nargs="*", default=[], help="further plusargs of the idle run")
    parser.add_argument("--saif", nargs="*", default=[], help="NAME=FILE: take this activity for a workload, unsimulated")
    parser.add_argument("--timer", default=os.environ.get("POWER_TIMER", ""), help="timer command with {script} and {log}")
    parser.add_argument("--tcl", default=str(Path(__file__).with_suffix(".tcl")))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--memory-gb", type=float, default=12.0)
    parser.add_argument("--min-annotated", type=float, default=95.0, help="share of pins annotated, percent")
    parser.add_argument("--max-unknown-pct", type=float, default=1.0, help="share of net time unknown, percent")
    parser.add_argument("--signoff-run", help="sign-off run folder to compare with, none for no comparison")
    parser.add_argument("--limits", default="signoff/tl1_slice.limits.toml")
    parser.add_argument("--signoff-tolerance-pct", type=float, default=3.0)
    parser.add_argument("--out", required=True, help="folder of the results")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if "{script}" not in args.timer:
        progress("ERROR: no timer command with {script}, set POWER_TIMER or --timer")
        return 1
    missing = [path for path in [args.netlist, args.odb, args.spef, args.sdc, args.design, args.tcl, *args.libs,
                                 *args.cell_models, *args.macro_models, *args.idle_bench] if not Path(path).is_file()]
    if missing:
        progress(f"ERROR: cannot read {', '.join(missing)}")
        return 1

    # Workloads in order, each with its bench and activity
    workloads = {test: {"test": test} for test in args.tests}
    if args.idle_bench:
        workloads["idle"] = {"test": "idle", "top": args.idle_top, "files": args.idle_bench,
                             "plusargs": [f"+cycles={args.idle_cycles}", *args.idle_plusargs]}
    given = {}
    for item in args.saif:
        name, _, path = item.partition("=")
        if name not in workloads or not path:
            progress(f"ERROR: --saif {item} names no workload of this run")
            return 1
        given[name] = Path(path)

    results = []
    for name, spec in workloads.items():
        work = out / "work" / name
        work.mkdir(parents=True, exist_ok=True)
        top = spec.get("top") or json.loads(Path(args.design).read_text())["bench"]["top"]
        record = {"name": name, "test": spec["test"], "top": top, "status": "error"}
        results.append(record)
        try:
            if name in given:
                saif = given[name]
                progress(f"{name}: activity taken from {saif}")
                if not saif.is_file():
                    raise Failure("error", f"no activity file {saif}")
            else:
                progress(f"{name}: simulating {top} +test={spec['test']} on the routed netlist")
                saif = simulate(name, spec, args, work)
            run_timer(name, saif, f"{top}/dut", args, work)
            judge(name, saif, f"{top}/dut", args, work, record)
            record["status"] = "pass"
        except Failure as failure:
            record["status"], record["message"] = failure.status, str(failure)
            progress(f"{name}: {failure.status.upper()}: {failure}")

    comparison = compare_signoff(args, results) if args.signoff_run else {"status": "not compared"}
    passed = all(record["status"] == "pass" for record in results) and comparison["status"] in ("agrees", "not compared")
    summary = {"check": "power_workloads", "status": "pass" if passed else "fail", "netlist": args.netlist,
               "spef": args.spef, "corner": "typical", "workloads": results, "signoff": comparison}
    (out / "power_workloads.json").write_text(json.dumps(summary, indent=2) + "\n")
    for line in write_table(out / "power_workloads.rst", results, comparison):
        print(line)
    progress(f"{'done' if passed else 'FAIL'}: {sum(record['status'] == 'pass' for record in results)} of {len(results)} "
             f"workloads reported, results in {out}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
