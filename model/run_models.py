#!/usr/bin/env python3
"""Model checks"""

import argparse
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
LIMIT = 300
THREADS = 4

MAIN = {}
BYPASS = {"SETS": 2, "DEPTH": 3, "MASKS": 2, "INVALIDATIONS": "false",
          "RESETS": "false", "FAULTS": "false"}
DRAIN = {"MASKS": 1, "LIVE": "true"}
MMU = {"L2_LINK": "false"}
L2 = {"MMU_LINK": "false", "LIVE": "false"}
L2_DRAIN = {"MMU_LINK": "false", "INVALIDATIONS": "false"}

# name, model, settings, properties of which one must fail (None: no error allowed).
# A run that puts back a rejected rule must fail, which shows that its check can fail.
RUNS = [
    ("link-mmu", "link.m", MMU, None),
    ("link-l2", "link.m", L2, None),
    ("link-l2-drain", "link.m", L2_DRAIN, None),
    ("link-mmu-short-hold", "link.m", {**MMU, "HOLD": 12},
     ("old MMU response accepted", "old MMU credit accepted")),
    ("link-l2-short-hold", "link.m", {**L2, "HOLD": 3, "DROP": 2},
     "L2 invalidation credits within the reset value"),
    ("link-ungated-view", "link.m", {**L2, "CORE_VIEW_GATED": "false"}, "miss failed without an L2 reset"),
    ("link-late-gate", "link.m", {**L2, "LATE_GATE": "true"}, "fill without a miss"),
    ("pipeline", "pipeline.m", MAIN, None),
    ("pipeline-bypass", "pipeline.m", BYPASS, None),
    ("pipeline-drain", "pipeline.m", DRAIN, None),
    ("pipeline-blind-clear", "pipeline.m", {**MAIN, "VARIANT": 1}, "reverse-map coverage"),
    ("pipeline-no-new-line", "pipeline.m", {**MAIN, "VARIANT": 2}, "reverse-map coverage"),
    ("pipeline-mmu-drop", "pipeline.m", {**DRAIN, "VARIANT": 3}, "requests drain"),
    ("pipeline-one-row", "pipeline.m", {**BYPASS, "VARIANT": 4}, "reverse-map coverage"),
    ("pipeline-probe-wins", "pipeline.m", {**MAIN, "VARIANT": 5}, "hit returned data from before an invalidation"),
    ("pipeline-linked-skip", "pipeline.m", {**MAIN, "VARIANT": 6}, "reverse-map coverage"),
    ("pipeline-fault-unlinks", "pipeline.m", {**MAIN, "VARIANT": 7}, None),
]


def configure(text, settings):
    for name, value in settings.items():
        text, count = re.subn(rf"^  {name} : [^;]*;", f"  {name} : {value};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"constant {name} not found")
    return text


def failed_property(log):
    patterns = [r'invariant "([^"]+)" failed',
                r"Assertion failed: \S+: (.*)",
                r'liveness property "([^"]+)" violated',
                r"(read of undefined value|index out of range|write of out-of-range value)",
                r"(deadlock)"]
    for pattern in patterns:
        match = re.search(pattern, log)
        if match:
            return match.group(1).strip()
    return "unknown error"


def run(work, name, model, settings, expect):
    source = work / f"{name}.m"
    checker = work / name
    source.write_text(configure((HERE / model).read_text(), settings))
    subprocess.run(["rumur", "--threads", str(THREADS), "--pack-state", "off",
                    "--deadlock-detection", "off", "--output", f"{checker}.c", str(source)],
                   check=True, capture_output=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(checker), f"{checker}.c", "-lpthread"],
                   check=True, capture_output=True)

    start = time.monotonic()
    try:
        result = subprocess.run([str(checker)], capture_output=True, text=True, timeout=LIMIT)
    except subprocess.TimeoutExpired:
        return False, f"timed out after {LIMIT} s"
    seconds = time.monotonic() - start
    log = result.stdout + result.stderr
    (work / f"{name}.log").write_text(log)

    states = re.search(r"(\d+) states, (\d+) rules fired", log)
    count = f"{states.group(1)} states" if states else "no state count"
    clean = "No error found." in log and result.returncode == 0
    if expect is None:
        if clean:
            return True, f"passed, {count}, {seconds:.0f} s"
        return False, f"failed on {failed_property(log)}, {count}, {seconds:.0f} s"
    if clean:
        return False, f"expected to fail on {' or '.join(expect)} but passed, {count}, {seconds:.0f} s"
    found = failed_property(log)
    if found not in expect:
        return False, f"expected to fail on {' or '.join(expect)} but failed on {found}"
    return True, f"failed on {found} as expected, {count}, {seconds:.0f} s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", type=pathlib.Path, help="folder for generated checkers and logs")
    parser.add_argument("runs", nargs="*", help="names of the runs to do (default: all)")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    chosen = [entry for entry in RUNS if not args.runs or entry[0] in args.runs]
    if not chosen:
        raise SystemExit("no such run")
    failures = 0
    for name, model, settings, expect in chosen:
        if isinstance(expect, str):
            expect = (expect,)
        print(f"{name}: checking", flush=True)
        try:
            good, summary = run(args.work, name, model, settings, expect)
        except (OSError, subprocess.CalledProcessError) as error:
            good, summary = False, f"could not run: {error}"
        print(f"{name}: {summary}", flush=True)
        failures += not good
    print(f"{len(chosen) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
