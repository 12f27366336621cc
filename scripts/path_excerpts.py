#!/usr/bin/env python3
"""Worst timing paths of a sign-off run"""

import argparse
import re
import sys
from pathlib import Path

CHECKS = (("setup", "SS"), ("hold", "FF"))


class Unreadable(Exception):
    pass


def say(text):
    print(f"paths: {text}", flush=True)


def read_paths(report):
    """Each path of a timing report as (group, slack, text)."""
    text = report.read_text()
    paths = []
    for block in re.split(r"(?m)^(?=Startpoint: )", text)[1:]:
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not group or not slack:
            raise Unreadable(f"{report}: a path without its group or slack")
        end = block.index(slack.group(0)) + len(slack.group(0))
        paths.append((group.group(1).strip(), float(slack.group(1)), block[:end].rstrip()))
    if not paths:
        raise Unreadable(f"{report}: no paths")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run with its timing checks")
    parser.add_argument("--title", required=True, help="first line of the excerpt, naming the run")
    parser.add_argument("--out", required=True, help="text file of the excerpts")
    arguments = parser.parse_args()

    timing = Path(arguments.run) / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    if not modes:
        raise Unreadable(f"{timing}: no modes")
    lines = [arguments.title, "Written by scripts/path_excerpts.py: the worst path of each path group, setup at the",
             "slow corner and hold at the fast corner, in ns.", ""]
    for mode in modes:
        for check, corner in CHECKS:
            report = timing / mode / corner / f"{check}.rpt"
            if not report.is_file():
                raise Unreadable(f"{report}: missing")
            worst = {}
            for group, slack, text in read_paths(report):
                if group not in worst or slack < worst[group][0]:
                    worst[group] = (slack, text)
            for group, (slack, text) in sorted(worst.items()):
                say(f"{mode} {check} {corner} {group}: {slack:+.4f} ns")
                lines += [f"===== {mode}, {check} at {corner}, path group {group}: slack {slack:+.4f} ns", "", text, ""]
    Path(arguments.out).write_text("\n".join(lines))
    say(f"wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError) as error:
        print(f"paths: error: {error}", file=sys.stderr)
        sys.exit(1)
