#!/usr/bin/env python3
"""Four-state simulation of the reset"""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="RTL, macro models and the testbench, in compile order")
    parser.add_argument("--top", default="xprop_tb")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--json", required=True, help="result file")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for the simulation")
    parser.add_argument("--define", action="append", default=[], help="a macro for the RTL, such as TL1_WIDE_BANKS")
    args = parser.parse_args()

    result = {"check": "xprop", "status": "error", "source": " ".join(args.sources),
              "message": "the check did not finish", "figures": {}, "items": []}

    def finish(status, message):
        result["status"], result["message"] = status, message
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        Path(args.json).write_text(json.dumps(result, indent=2) + "\n")
        return 0 if status == "pass" else 1

    def give_up(message):
        print(f"xprop: ERROR: {message}", flush=True)
        return finish("error", message)

    finish("error", result["message"])

    # Find the simulator's command line
    # SIM4 is a template with {files}, {top} and {seed}, set beside the tools' other commands.
    template = os.environ.get("SIM4", "").strip()
    if not template:
        return give_up("SIM4 is not set")
    missing = [source for source in args.sources if not Path(source).is_file()]
    if missing:
        return give_up(f"cannot read {', '.join(missing)}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = work / "files.f"
    files.write_text("".join(f"+define+{name}\n" for name in args.define)
                     + "".join(f"{Path(source).resolve()}\n" for source in args.sources))
    try:
        command = [word.format(files=files, top=args.top, seed=args.seed) for word in shlex.split(template)]
    except (KeyError, IndexError, ValueError) as error:
        return give_up(f"cannot fill in SIM4 '{template}': {error}")

    # Run the simulation, passing on its own progress lines
    log = work / "sim.log"
    print(f"xprop: simulating {len(args.sources)} files from an unknown start, log in {log}", flush=True)
    lines = []
    expired = threading.Event()
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True)

            # End the whole run if it overruns, also while it prints nothing
            def expire():
                expired.set()
                os.killpg(process.pid, signal.SIGTERM)

            timer = threading.Timer(args.timeout, expire)
            timer.start()
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith("xprop:"):
                    print(line, end="", flush=True)
            code = process.wait()
            timer.cancel()
    except OSError as error:
        return give_up(f"cannot run '{command[0]}': {error}")
    if expired.is_set():
        return give_up(f"the simulation ran past {args.timeout} s")

    # Read the testbench's summary
    text = "\n".join(lines)
    summary = re.search(r"^xprop: (\d+) core and (\d+) L2 cycles checked, (\d+) unknown outputs", text, re.M)
    traffic = re.search(r"^xprop: (\d+) responses, (\d+) MMU requests, (\d+) L2 requests, (\d+) invalidations",
                        text, re.M)
    taken = re.search(r"^xprop: (\d+) reads and (\d+) packets taken, (\d+) refused", text, re.M)
    if not summary or not traffic or not taken:
        return give_up(f"the simulation ended without its summary (exit {code}), see {log}")
    core_cycles, l2_cycles, unknowns = map(int, summary.groups())
    responses, mmu_requests, l2_requests, invalidations = map(int, traffic.groups())
    reads, packets, refused = map(int, taken.groups())
    result["figures"] = {"core_cycles_checked": core_cycles, "l2_cycles_checked": l2_cycles,
                         "unknown_outputs": unknowns, "reads": reads, "packets": packets, "refused": refused,
                         "responses": responses,
                         "mmu_requests": mmu_requests, "l2_requests": l2_requests, "invalidations": invalidations}
    first = re.findall(r"^xprop: (\w+) is \S+ at (\d+) ps, (\w+)", text, re.M)
    problems = []
    if unknowns:
        names = sorted({name for name, _, _ in first})
        problems.append(f"{unknowns} unknown control outputs after reset, first {first[0][0]} at {first[0][1]} ps "
                        f"({first[0][2]}), among {', '.join(names)}" if first else f"{unknowns} unknown outputs")
    if refused:
        problems.append(f"{refused} requests refused")
    if responses != reads:
        problems.append(f"{responses} of {reads} reads answered")
    if code != 0 and not problems:
        problems.append(f"the simulator exited with {code}")
    if not problems and "xprop: no control output unknown after reset" not in text:
        return give_up(f"the simulation ended without its verdict, see {log}")
    result["items"].append({"key": "xprop", "met": not problems,
                            "text": "; ".join(problems) if problems else "no control output unknown after reset"})
    message = (f"{core_cycles} core and {l2_cycles} L2 cycles checked, {unknowns} unknown outputs, "
               f"{responses} of {reads} reads answered")
    status = "fail" if problems else "pass"
    print(f"xprop: {status.upper()} ({message})", flush=True)
    return finish(status, message)


if __name__ == "__main__":
    sys.exit(main())
