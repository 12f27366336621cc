#!/usr/bin/env python3
"""Pending rows from the project's own checks"""

import argparse
import json
import sys
from pathlib import Path

CHECKS = ("clock_tree", "slvt_share", "scan_shift", "xprop", "recovery")
# Keys that these checks can give, so that a pending list may hold other rows of its own
KEY_PREFIXES = CHECKS + ("clock_insertion_", "clock_skew_", "port_skew_", "early_sram_", "placed_instances", "utilization", "scan_",
                         "hold_buffers", "placement_repair_buffers", "gated_flops", "idle_power", "workload_power",
                         "setup_slack")


def rows_of(name, path):
    """The rows that a result asks for, and whether it could be read."""
    if not path.exists():
        return [(name, "no result, the check has not run")], False
    try:
        result = json.loads(path.read_text())
        status = result["status"]
        items = result["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return [(name, f"unreadable result {path.name}: {error}")], False
    if status == "error":
        return [(name, f"could not run: {result.get('message', 'no message')}")], True
    rows = [(item["key"], item["text"]) for item in items if not item.get("met", False)]
    if status == "fail" and not rows:
        rows.append((name, result.get("message", "failed")))
    return rows, True


def own_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", help="folder of the checks' result files")
    parser.add_argument("--pending", help="a pending list whose own rows must match")
    parser.add_argument("--prefix", default="", help="start of the rows of one product, such as tl1_slice_wide.")
    args = parser.parse_args()

    # Gather the rows of every check
    folder = Path(args.results)
    rows, readable = [], True
    for name in CHECKS:
        found, ok = rows_of(name, folder / f"{name}.json")
        readable &= ok
        print(f"pending: {name}: {len(found)} rows", file=sys.stderr)
        rows += found
    rows = [(args.prefix + key, text) for key, text in rows]
    width = max((len(key) for key, _ in rows), default=0) + 3
    for key, text in rows:
        print(f"{key:<{width}}{text}")

    # Compare with the pending list
    matched = True
    if args.pending:
        try:
            listed = {key for key in own_keys(args.pending)
                      if key.startswith(args.prefix) and key[len(args.prefix):].startswith(KEY_PREFIXES)}
        except OSError as error:
            print(f"pending: cannot read {args.pending}: {error}", file=sys.stderr)
            return 1
        wanted = {key for key, _ in rows}
        for key in sorted(wanted - listed):
            print(f"pending: {args.pending} lacks {key}", file=sys.stderr)
        for key in sorted(listed - wanted):
            print(f"pending: {args.pending} lists {key}, which no check asks for", file=sys.stderr)
        matched = wanted == listed
    return 0 if readable and matched else 1


if __name__ == "__main__":
    sys.exit(main())
