#!/usr/bin/env python3
"""Tools and Python packages of a long make target"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

# Roles of the commands, for the message about a missing one
ROLES = {
    "signoff": "the sign-off command",
    "gatesyn": "synthesis, a team tool",
    "laypnr": "place and route, a team tool",
    "poppy": "four-state simulation, a team tool",
    "eqcheck": "equivalence, a team tool",
    "verilator": "two-state simulation, run by the sign-off command",
    "openroad": "timing checks, pictures and scan netlists",
    "klayout": "DRC and LVS, run by the sign-off command",
    "yosys": "netlist reading, run by the sign-off command",
}

# Package names where the module's name is not the one to install
PACKAGES = {"PIL": "pillow"}

# Modules of Python's standard library, with where to find them
STANDARD = {
    "tomllib": "which is in Python 3.11 and newer",
    "venv": "which Debian gives its system Python in the package python3-venv",
    "ensurepip": "which Debian gives its system Python in the package python3-venv",
}


def check_commands(names):
    missing = []
    for name in names:
        if shutil.which(name) is None:
            role = ROLES.get(name, "a command of this target")
            missing.append(f"command {name} ({role}) is not on PATH; tools/README.rst gives its version")
    return missing


def install_line(interpreter, package):
    # A Debian system interpreter refuses pip without this flag
    command = subprocess.run([interpreter, "-c", "import sysconfig; print(sysconfig.get_path('stdlib'))"],
                             capture_output=True, text=True)
    managed = Path(command.stdout.strip(), "EXTERNALLY-MANAGED").exists()
    flag = " --break-system-packages" if managed else ""
    return f"{interpreter} -m pip install{flag} {package}"


def check_modules(entries):
    # Group the modules by interpreter, so that each one starts once
    wanted = {}
    for entry in entries:
        interpreter, _, module = entry.rpartition(":")
        if not interpreter or not module:
            sys.exit(f"prereqs: cannot read module entry '{entry}', expected INTERPRETER:MODULE")
        wanted.setdefault(interpreter, []).append(module)

    missing = []
    for interpreter, modules in wanted.items():
        if shutil.which(interpreter) is None:
            missing.append(f"interpreter {interpreter} is not found, and it must hold {', '.join(modules)}")
            continue
        for module in modules:
            result = subprocess.run([interpreter, "-c", f"import {module}"], capture_output=True, text=True)
            if result.returncode == 0:
                continue
            package = PACKAGES.get(module, module)
            if module in STANDARD:
                missing.append(f"{interpreter} has no {module}, {STANDARD[module]}")
            else:
                missing.append(f"{interpreter} has no {module}: {install_line(interpreter, package)}")
    return missing


def check_folders(folders):
    return [f"folder {folder} is missing (set FLOW_HOME to the flow scripts' flow folder)"
            for folder in folders if not os.path.isdir(folder)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--target", required=True, help="make target, for the messages")
    parser.add_argument("--command", action="append", default=[], help="command that must be on PATH")
    parser.add_argument("--module", action="append", default=[], help="INTERPRETER:MODULE that must import")
    parser.add_argument("--folder", action="append", default=[], help="folder that must exist")
    args = parser.parse_args()

    print(f"prereqs: {args.target} needs {len(args.command)} commands, {len(args.module)} Python modules "
          f"and {len(args.folder)} folders")
    missing = check_commands(args.command) + check_modules(args.module) + check_folders(args.folder)
    for line in missing:
        print(f"prereqs: {line}")
    if missing:
        print(f"prereqs: {args.target} cannot run, {len(missing)} missing")
        return 1
    print(f"prereqs: {args.target} has everything it needs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
