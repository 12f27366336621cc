#!/usr/bin/env python3
"""Origin of the hand-off views"""

import argparse
import hashlib
import shutil
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

COMMENTS = {".lef": "# ", ".sdc": "# ", ".v": "// ", ".spef": "// ", ".saif": "// ", ".rpt": "# ", ".lib": None}


def origin():
    """The commit of the working tree, and the tracked files that differ from it."""
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                                check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"views: cannot read the commit: {error}")
    changed = sorted(line[3:] for line in status)
    return commit, changed


def layout_line(fingerprint):
    """The final database's own hash, from the layout's fingerprint file."""
    for line in Path(fingerprint).read_text().splitlines():
        digest, name = line.split(maxsplit=1)
        if name.endswith(".odb"):
            written = datetime.fromtimestamp(Path(name).stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
            return f"layout {Path(name).name} sha256 {digest}, written {written}"
    sys.exit(f"views: {fingerprint} names no database")


def header_lines(notes, fingerprint):
    commit, changed = origin()
    lines = [f"Built from commit {commit}"
             + (f", with uncommitted changes to {len(changed)} files: {', '.join(changed)}" if changed else ""),
             layout_line(fingerprint)]
    return lines + notes


def stamp(args):
    """Copy a view with a header that names its origin."""
    suffix = Path(args.output).suffix
    if suffix not in COMMENTS:
        sys.exit(f"views: no comment form for {suffix} files")
    lines = header_lines(args.note, args.layout)
    with open(args.output, "w") as out:
        if COMMENTS[suffix] is None:
            out.write("/*\n" + "".join(f" * {line}\n" for line in lines) + " */\n")
        else:
            out.write("".join(f"{COMMENTS[suffix]}{line}\n" for line in lines))
        with open(args.input) as source:
            shutil.copyfileobj(source, out, 1 << 20)
    print(f"views: {Path(args.output).name} from {Path(args.input).name}", flush=True)


def manifest(args):
    """List every view with its hash and origin, after checking that the layout did not change."""
    now = subprocess.run(["sha256sum", "--check", "--quiet", args.layout], capture_output=True, text=True)
    if now.returncode != 0:
        sys.exit(f"views: the layout changed while the views were built:\n{now.stdout}{now.stderr}")
    missing = [view for view in args.views if not Path(view).is_file()]
    if missing:
        sys.exit(f"views: missing {', '.join(missing)}")
    with open(args.output, "w") as out:
        for line in header_lines(args.note, args.layout):
            out.write(f"# {line}\n")
        for view in args.views:
            digest = hashlib.sha256()
            with open(view, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            out.write(f"{digest.hexdigest()}  {Path(view).name}  {Path(view).stat().st_size}\n")
    print(f"views: {len(args.views)} views listed in {Path(args.output).name}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    stamp_parser = commands.add_parser("stamp", help="copy a view under a header")
    stamp_parser.add_argument("input")
    stamp_parser.add_argument("output")
    manifest_parser = commands.add_parser("manifest", help="list the views")
    manifest_parser.add_argument("output")
    manifest_parser.add_argument("views", nargs="+")
    for sub in (stamp_parser, manifest_parser):
        sub.add_argument("--layout", required=True, help="fingerprint of the final layout (sha256sum output)")
        sub.add_argument("--note", action="append", default=[], help="a line of the header")
    args = parser.parse_args()
    stamp(args) if args.command == "stamp" else manifest(args)


if __name__ == "__main__":
    main()
