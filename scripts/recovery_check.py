#!/usr/bin/env python3
"""Power and area recovery targets of release 1.1"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

BUFFER_NAMES = re.compile(r"^(rebuffer|load_slew)\d")
HOLD_NAMES = re.compile(r"^hold\d")


def progress(text):
    print(f"recovery: {text}", flush=True)


def read_def(path):
    """Instances with their masters, and for each net the (instance, pin) pairs on it."""
    text = Path(path).read_text()
    try:
        components = text.split("\nCOMPONENTS ", 1)[1].split("END COMPONENTS", 1)[0]
        nets = text.split("\nNETS ", 1)[1].split("END NETS", 1)[0]
    except IndexError:
        raise SystemExit(f"recovery: {path} has no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M))
    pins = {}
    for block in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", block, re.S)
        if match:
            pins[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    if not masters or not pins:
        raise SystemExit(f"recovery: {path} lists no instances or nets")
    return masters, pins


def register_group(name):
    """The RTL register that a flop belongs to, without bit and generate indices."""
    name = name.replace("\\", "").split("$", 1)[0]
    return re.sub(r"\[\d+\]", "[]", name).removesuffix("[]")


def gating(masters, pins):
    """Flops behind a clock gate, traced back through the tree's buffers, and the groups of those that are not."""
    driver = {}
    clock_net = {}
    input_net = {}
    for net, members in pins.items():
        for inst, pin in members:
            master = masters.get(inst, "")
            if pin in ("Y", "GCLK"):
                driver[net] = (inst, master)
            elif pin == "A" and master.startswith(("BUF", "INV", "CKINV")):
                input_net[inst] = net
            elif master.startswith("SDFH") and pin == "CLK":
                clock_net[inst] = net

    # Walk up from a clock net through buffers and inverters to a gate or a root
    behind_gate = {}
    def gated(net):
        seen = []
        while net not in behind_gate:
            seen.append(net)
            inst, master = driver.get(net, ("", ""))
            if master.startswith("ICG"):
                result = True
                break
            if inst not in input_net or len(seen) > 64:
                result = False
                break
            net = input_net[inst]
        else:
            result = behind_gate[net]
        for name in seen:
            behind_gate[name] = result
        return result

    flops = [inst for inst, master in masters.items() if master.startswith("SDFH") and not inst.startswith("spare_")]
    missing = [inst for inst in flops if inst not in clock_net]
    if missing:
        raise SystemExit(f"recovery: {len(missing)} flops have no clock net, such as {missing[0]}")
    ungated = collections.Counter(register_group(inst) for inst in flops if not gated(clock_net[inst]))
    return len(flops), len(flops) - sum(ungated.values()), ungated


def standard_cell_mw(parts):
    """Power of the standard cells: every part but the macros, less the macros' leakage."""
    return parts["clock"] + parts["registers"] + parts["combinational"] + parts["leakage"] - parts["macro_leakage"]


def power_parts(path):
    result = json.loads(Path(path).read_text())
    if result.get("status") != "pass":
        raise SystemExit(f"recovery: {path} did not pass")
    parts = {}
    for workload in result["workloads"]:
        split = dict(workload["parts_mw"])
        split["macro_leakage"] = workload["groups_mw"]["Macro"]["leakage"]
        split["total"] = workload["total_mw"]
        parts[workload["name"]] = split
    for name in ("power_virus", "workload", "idle"):
        if name not in parts:
            raise SystemExit(f"recovery: {path} has no {name} workload")
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--routed", required=True, help="DEF of the routed layout")
    parser.add_argument("--power", required=True, help="result of the power at three workloads")
    parser.add_argument("--signoff-report", required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--baseline", required=True, help="JSON of release 1.0.1's figures")
    parser.add_argument("--max-hold-buffers", type=int, default=1500)
    parser.add_argument("--max-repair-buffers", type=int, default=3000)
    parser.add_argument("--min-gated-pct", type=float, default=80.0)
    parser.add_argument("--max-idle-share", type=float, default=0.5)
    parser.add_argument("--min-setup-ps", type=float, default=50.0)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    # Count buffers by the stage that made them
    progress(f"reading {args.placed} and {args.routed}")
    placed, _ = read_def(args.placed)
    masters, pins = read_def(args.routed)
    hold = sum(1 for inst in masters if HOLD_NAMES.match(inst))
    placement_repair = sum(1 for inst in masters if BUFFER_NAMES.match(inst) and inst in placed)
    timing_repair = sum(1 for inst in masters if BUFFER_NAMES.match(inst) and inst not in placed)
    spares = sum(1 for inst in masters if inst.startswith("spare_"))
    progress(f"{hold} hold buffers, {placement_repair} placement repair buffers, {timing_repair} timing repair buffers, {spares} spare cells")

    # Count the flops behind clock gates
    flops, gated, ungated = gating(masters, pins)
    gated_pct = 100.0 * gated / flops
    progress(f"{gated} of {flops} flops behind a clock gate ({gated_pct:.1f}%)")

    # Read the power and the sign-off figures
    baseline = json.loads(Path(args.baseline).read_text())
    parts = power_parts(args.power)
    idle = standard_cell_mw(parts["idle"])
    workload = parts["workload"]["total"]
    virus = parts["power_virus"]["total"]
    report = json.loads(Path(args.signoff_report).read_text())
    try:
        setup_ps = 1000.0 * report["figures"]["setup_slack_func_SS_ns"]
    except KeyError:
        raise SystemExit(f"recovery: {args.signoff_report} has no setup slack at SS in func")
    progress(f"idle standard cells {idle:.2f} mW, workload {workload:.2f} mW, power virus {virus:.2f} mW, setup {setup_ps:+.1f} ps")

    # Judge the targets
    idle_limit = args.max_idle_share * baseline["idle_standard_cell_mw"]
    items = [
        {"key": "hold_buffers", "value": hold, "met": hold <= args.max_hold_buffers,
         "text": f"{hold} hold buffers against at most {args.max_hold_buffers}"},
        {"key": "placement_repair_buffers", "value": placement_repair, "met": placement_repair <= args.max_repair_buffers,
         "text": f"{placement_repair} placement repair buffers against at most {args.max_repair_buffers}"
                 f" ({timing_repair} more from timing repair after the trees)"},
        {"key": "gated_flops", "value": round(gated_pct, 1), "met": gated_pct >= args.min_gated_pct,
         "text": f"{gated_pct:.1f}% of flops behind a clock gate against at least {args.min_gated_pct:.0f}%"},
        {"key": "idle_power", "value": round(idle, 2), "met": idle <= idle_limit,
         "text": f"idle standard-cell power {idle:.2f} mW against at most {idle_limit:.2f} mW"
                 f" (half of release 1.0.1's {baseline['idle_standard_cell_mw']:.2f} mW)"},
        {"key": "workload_power", "value": round(workload, 2), "met": workload < baseline["workload_mw"],
         "text": f"sustained-hit power {workload:.2f} mW against release 1.0.1's {baseline['workload_mw']:.2f} mW"},
        {"key": "setup_slack", "value": round(setup_ps, 1), "met": setup_ps >= args.min_setup_ps,
         "text": f"setup slack at SS in func {setup_ps:+.1f} ps against at least {args.min_setup_ps:+.0f} ps"},
    ]
    for item in items:
        progress(f"{'met' if item['met'] else 'MISSED'}: {item['text']}")
    result = {
        "check": "recovery",
        "status": "pass" if all(item["met"] for item in items) else "fail",
        "items": items,
        "counts": {"hold": hold, "placement_repair": placement_repair, "timing_repair": timing_repair,
                   "spares": spares, "flops": flops, "gated_flops": gated},
        "ungated_groups": dict(ungated.most_common()),
        "power_mw": {name: split for name, split in parts.items()},
        "power_virus_mw": virus,
    }
    Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    return 0 if result["status"] == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
