#!/usr/bin/env python3
# Formal results against expectations

import argparse
import csv
import io
import re
import subprocess
import sys
from pathlib import Path

DONE_LINE = re.compile(r"\] DONE \((\w+), rc=(\d+)\)")
ENGINE_LINE = re.compile(r"\] summary: (engine_\d+) \((.*)\) returned (\w+)")
ELAPSED_LINE = re.compile(r"\] summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)")
MODE_LINE = re.compile(r"^mode\s+(\w+)", re.MULTILINE)


def read_expectations(path):
    expected = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3 or words[2] not in ("proven", "reached", "unreached"):
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        expected.append(tuple(words))
    return expected


def read_task(workdir):
    log = workdir / "logfile.txt"
    config = workdir / "config.sby"
    if not log.is_file() or not config.is_file():
        return None
    task = {"status": None, "engines": {}, "seconds": None}
    mode = MODE_LINE.search(config.read_text())
    task["mode"] = mode.group(1) if mode else None
    for line in log.read_text(errors="replace").splitlines():
        if match := DONE_LINE.search(line):
            task["status"] = match.group(1)
        elif match := ENGINE_LINE.search(line):
            task["engines"][match.group(1)] = match.group(2)
        elif match := ELAPSED_LINE.search(line):
            task["seconds"] = int(match.group(1))
    return task


def read_statuses(workdirs):
    # Read the status database, which every task of the run shares
    result = subprocess.run(["sby", "--status", "--statusfmt", "csv", "--latest", str(workdirs[0])],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(f"formal: no property status, {result.stderr.strip()}")
        return {}
    text = result.stdout[result.stdout.find("time,task_name,"):]
    statuses = {}
    for row in csv.DictReader(io.StringIO(text)):
        name = row["name"].rsplit(".", 1)[-1]
        statuses[(row["task_name"], name)] = row
    return statuses


def judge(task, row):
    if task is None or task["status"] is None:
        return "not run"
    if row is None:
        return "undecided"
    if task["mode"] == "prove" and row["kind"] == "ASSERT":
        if row["status"] == "PASS" and task["status"] == "PASS":
            return "proven"
        if row["status"] == "FAIL" and row["trace"]:
            return "reached"
    if task["mode"] == "cover" and row["kind"] == "COVER":
        if row["status"] == "PASS" and row["trace"]:
            return "reached"
        if row["status"] == "FAIL" and task["status"] in ("PASS", "FAIL"):
            return "unreached"
    return "undecided"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("expect", type=Path)
    parser.add_argument("prefix", type=Path, help="workdir prefix given to sby")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    expected = read_expectations(args.expect)
    task_names = sorted({task for task, _, _ in expected})
    workdirs = [Path(f"{args.prefix}_{name}") for name in task_names]
    tasks = {name: read_task(workdir) for name, workdir in zip(task_names, workdirs)}
    present = [workdir for workdir in workdirs if workdir.is_dir()]
    statuses = read_statuses(present) if present else {}

    # Compare each property with its expectation
    lines = [f"{'task':<12} {'property':<17} {'result':<10} {'expected':<10} {'engine':<14} "
             f"{'seconds':>7}  trace"]
    failures = 0
    for task_name, prop, want in expected:
        task = tasks[task_name]
        row = statuses.get((task_name, prop))
        got = judge(task, row)
        engine = ""
        seconds = ""
        trace = ""
        if task is not None:
            engine = task["engines"].get(row["engine"], row["engine"]) if row else ""
            seconds = "" if task["seconds"] is None else str(task["seconds"])
        if row and row["trace"]:
            trace = f"{row['trace']} step {row['depth']}"
        elif row and got == "unreached":
            trace = f"to step {row['depth']}"
        verdict = "ok" if got == want else "MISMATCH"
        failures += got != want
        lines.append(f"{task_name:<12} {prop:<17} {got:<10} {want:<10} {engine:<14} "
                     f"{seconds:>7}  {trace}  {verdict}")

    # Catch properties that have no expectation
    known = {(task, prop) for task, prop, _ in expected}
    for key in sorted(statuses):
        if key not in known:
            lines.append(f"{key[0]:<12} {key[1]:<17} has no expectation  MISMATCH")
            failures += 1

    summary = f"formal: {len(expected) - failures} of {len(expected)} results as expected"
    lines.append(summary)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
