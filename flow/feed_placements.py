#!/usr/bin/env python3
"""Feed points of every allowed bump placement against the kept files"""

import argparse
import sys
from pathlib import Path


def feed_points(path):
    # Comments name the writer and the placement, so only the tables count
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"feeds: FAIL: cannot read {path}: {error}")
    points = [line.strip() for line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not any(line.startswith("sources.VDD") for line in points) or not any(line.startswith("sources.VSS") for line in points):
        sys.exit(f"feeds: FAIL: {path} lacks the VDD or VSS sources")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder with PLACEMENT.toml for each placement")
    parser.add_argument("placements", nargs="+")
    parser.add_argument("--kept", nargs="+", required=True, metavar="PLACEMENT=FILE",
                        help="the placements whose files the sign-off runs read, and those files")
    args = parser.parse_args()

    # Compare each kept file with the one just written for its placement
    failed = False
    kept = {}
    for entry in args.kept:
        placement, _, path = entry.partition("=")
        kept[placement] = feed_points(args.folder / f"{placement}.toml")
        if feed_points(path) == kept[placement]:
            print(f"feeds: {path} holds the feed points of {placement}")
        else:
            print(f"feeds: FAIL: {path} differs from the feed points of {placement}, run make power-sources")
            failed = True

    # Find the kept file that serves each placement
    for placement in args.placements:
        points = feed_points(args.folder / f"{placement}.toml")
        same = [name for name, table in kept.items() if table == points]
        if same:
            print(f"feeds: {placement:12s} {len(points):4d} lines, the same feed as {same[0]}")
        else:
            print(f"feeds: FAIL: {placement} matches no kept placement and needs its own IR run")
            failed = True

    if failed:
        return 1
    print(f"feeds: every one of {len(args.placements)} placements is served by the {len(kept)} kept files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
