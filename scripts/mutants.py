#!/usr/bin/env python3
"""Mutant check of the bench"""

import argparse
import csv
import hashlib
import json
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import FIRST_COMPLETED, ThreadPoolExecutor, as_completed, wait
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ALL_COUNT, ALL_BAR = 30, 26
CONTROL_COUNT, CONTROL_BAR = 20, 14
RUN_SECONDS = 60
LINT_SECONDS = 300
BUILD_SECONDS = 1200
SELECT = "mutant_selected"

DECLARATION = re.compile(r"^\s*(?:(?:input|output|inout)\s+)?(?:logic|wire|reg|bit|(\w+_t))\s+((?:\[[^\]]*\]\s*)*)(.*)$")
SKIPPED_LINE = re.compile(r"^\s*(?:parameter|localparam|typedef|function|module|import|package|for|case|assert)\b|\bassert\b")
ASSIGNMENT = re.compile(r"^(\s*(?:assign\s+)?)([A-Za-z_]\w*(?:\s*\[[^\]]*\])*)\s*(<=|\|=|&=|=)(?!=)\s*")
PORT = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(|[A-Za-z_]\w*\s*\()")
TOKEN = re.compile(r"(?P<literal>\d+'[sS]?[bBdDhH][0-9a-fA-F_]+)|(?P<fill>'[01])"
                   r"|(?P<op>==|!=|&&|\|\||<=|>=|<<|>>|[-+<>&|^!~?:])|(?P<name>\$?[A-Za-z_]\w*)|(?P<number>\d+)|(?P<punct>\S)")
RESET_NAME = re.compile(r"^\w*(rst|reset)\w*$")
SWAP = {"==": "!=", "!=": "==", "&&": "||", "||": "&&", "<": ">=", ">=": "<", ">": "<=", "<=": ">",
        "+": "-", "-": "+", "&": "|", "|": "&", "^": "~^"}


@dataclass
class Place:
    module: str
    file: str
    line: int
    start: int
    end: int
    kind: str
    original: str
    changes: list
    control: bool
    key: str = ""
    number: int = 0
    replacement: str = ""
    region: tuple = ()


PRINTING = threading.Lock()
STARTED = time.monotonic()


def progress(text):
    with PRINTING:
        sys.stdout.write(f"mutants: {text}\n")
        sys.stdout.flush()


def elapsed():
    return f"{time.monotonic() - STARTED:.0f} s"


def digest(*parts):
    return hashlib.sha256("|".join(str(part) for part in parts).encode()).hexdigest()


def matching(text, start, opening="(", closing=")"):
    depth = 0
    for index in range(start, len(text)):
        depth += (text[index] == opening) - (text[index] == closing)
        if depth == 0:
            return index
    return len(text)


# Declarations

def declarations(code):
    """Packed and unpacked dimensions, and the enum type, of every name declared in a module."""
    names = {}
    for line in code:
        found = DECLARATION.match(line)
        if not found:
            continue
        packed = found.group(2).count("[")
        for name, unpacked in re.findall(r"([A-Za-z_]\w*)\s*((?:\[[^\]]*\]\s*)*)", found.group(3)):
            names[name] = (packed + unpacked.count("["), bool(found.group(1)))
    return names


def one_bit(lhs, names):
    base = re.match(r"\w+", lhs).group(0)
    selects = re.findall(r"\[([^\]]*)\]", lhs)
    dimensions, typed = names.get(base, (-1, True))
    return not typed and len(selects) == dimensions and not any(":" in select for select in selects)


# Places of one expression

def mask(region):
    """Blank out bit selects, cast widths, replication counts and system calls."""
    chars = list(region)

    def blank(start, end):
        chars[start:end] = " " * (end - start)

    for index, char in enumerate(region):
        if char == "[":
            blank(index + 1, matching(region, index, "[", "]"))
    for found in re.finditer(r"(\w+|\([^()]*\))'\(", region):
        blank(found.start(1), found.end(1))
    for found in re.finditer(r"\{([^{}]*)\{", region):
        blank(found.start(1), found.end(1))
    for found in re.finditer(r"\$\w+\s*\(", region):
        blank(found.start(), matching(region, found.end() - 1) + 1)
    return "".join(chars)


def constant(token):
    return token is not None and (token.lastgroup in ("literal", "fill", "number")
                                  or (token.lastgroup == "name" and token.group().isupper()))


def operand(token):
    return token is not None and (token.lastgroup in ("literal", "fill", "name", "number") or token.group() in ")]}")


def expression_places(region, offset, continued=False):
    """Operators, ternary conditions and constants of an expression, as (start, end, kind, changes)."""
    tokens = list(TOKEN.finditer(mask(region)))
    places = []
    for index, token in enumerate(tokens):
        text, kind = token.group(), token.lastgroup
        before = tokens[index - 1] if index else None
        follows = operand(before) or (continued and not index)
        after = tokens[index + 1] if index + 1 < len(tokens) else None
        start, end = token.start() + offset, token.end() + offset
        if kind == "literal":
            width, base, digits = re.match(r"(\d+)'[sS]?([bBdDhH])(.*)", text).groups()
            value = int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base.lower()])
            changes = []
            for bit in range(min(int(width), 64)):
                flipped = value ^ (1 << bit)
                changes.append(f"{width}'{base}" + {"b": f"{flipped:0{width}b}", "d": f"{flipped}", "h": f"{flipped:x}"}[base.lower()])
            places.append((start, end, "constant bit", changes))
        elif kind == "fill" and text == "'0":
            places.append((start, end, "constant bit", ["1'b1"]))
        elif kind != "op":
            continue
        elif text in ("!", "~"):
            places.append((start, end, "operator", [""]))
        elif text in ("&", "|", "^") and not follows:
            places.append((start, end, "operator", ["~" + text]))
        elif text in SWAP and follows and not (constant(before) and constant(after)):
            places.append((start, end, "operator", [SWAP[text]]))
        elif text == "?":
            depth, first = 0, 0
            for back in range(index - 1, -1, -1):
                symbol = tokens[back].group()
                depth += (symbol in ")}") - (symbol in "({")
                if depth < 0 or (depth == 0 and symbol in (",", "?", ":")):
                    first = back + 1
                    break
            if first < index:
                places.append((tokens[first].start() + offset, tokens[index - 1].end() + offset,
                               "condition stuck", ["1'b0", "1'b1"]))
    return places


# Places of the RTL

def module_places(path, relative, modules):
    """Candidate places of one file, none in a package or in a module with no logic of its own."""
    code = [line.split("//")[0] for line in path.read_text().splitlines()]
    joined = "\n".join(code)
    module = re.search(r"^\s*module\s+(\w+)", joined, re.M)
    if not module or not re.search(r"\b(assign|always\w*)\b", joined):
        return []
    module = module.group(1)
    names = modules[module]

    # Find counters and what steps them
    counters, steps = set(), set()
    for line in code:
        found = ASSIGNMENT.match(line)
        if found and re.search(r"[^+\-]\s*[+-]\s*[^+\-:]", line[found.end():]):
            base = re.match(r"\w+", found.group(2)).group(0)
            if base.endswith("_next") or re.search(rf"\b{base}\b", line[found.end():]):
                counters.add(base)
                steps |= set(re.findall(r"[A-Za-z_]\w*", mask(line[found.end():])))
    for line in code:
        found = ASSIGNMENT.match(line)
        if found and line[found.end():].strip(" ;") in counters:
            counters.add(re.match(r"\w+", found.group(2)).group(0))

    # Find signals that nothing reads
    words = re.findall(r"\w+", "\n".join(line for line in code if not DECLARATION.match(line)))
    ports = set(re.findall(r"^\s*(?:input|output)\s+\w+\s*(?:\[[^\]]*\]\s*)*(\w+)", joined, re.M))

    def targets(index, column):
        """Left-hand sides that an if statement assigns, its else branches included."""
        found, depth, row = [], 0, index
        while row < len(code):
            line = code[row][column:] if row == index else code[row]
            assigned = ASSIGNMENT.match(line)
            if assigned:
                found.append(assigned.group(2))
            if re.match(r"\s*return\b", line):
                found.append("return")
            depth += len(re.findall(r"\bbegin\b", line)) - len(re.findall(r"\bend\b", line))
            following = code[row + 1].strip() if row + 1 < len(code) else ""
            if depth <= 0 and row > index and not following.startswith("else"):
                break
            row += 1
        return found

    # Find enables, one-bit flops with a reset and one-bit outputs
    states = {name for name, (_, typed) in names.items() if typed}
    flags = steps | set(re.findall(r"^\s*output\s+logic\s+(\w+)", joined, re.M))
    for number, line in enumerate(code):
        condition = re.search(r"\bif\s*\(", line)
        if condition:
            region = line[condition.end():matching(line, condition.end() - 1)]
            flags |= set(re.findall(r"[A-Za-z_]\w*", mask(region)))
            if RESET_NAME.match(region.strip()):
                flags |= {re.match(r"\w+", target).group(0) for target in targets(number, condition.start())}

    def control(lhs):
        base = re.match(r"\w+", lhs).group(0)
        return base in states or base in counters or (base in flags and one_bit(lhs, names))

    places = []

    def add(number, start, end, kind, changes, is_control, region=()):
        original = code[number][start:end]
        if original.strip():
            places.append(Place(module, relative, number + 1, start, end, kind, original.strip(), changes, is_control,
                                region=region))

    # Every place also keeps the whole expression around it, as (first line, column, last line, column),
    # which the bench build wraps in a run-time choice
    lhs, child, statement, opened = None, None, [], 0
    for number, line in enumerate(code):
        if not line.strip() or DECLARATION.match(line) or SKIPPED_LINE.search(line):
            continue
        instance = INSTANCE.match(line)
        if instance and instance.group(1) in modules:
            child = instance.group(1)
        condition = re.search(r"\bif\s*\(", line)
        assigned = ASSIGNMENT.match(line)
        port = PORT.match(line)
        returned = re.match(r"\s*return\s+(.*);", line)

        # Conditions of if statements
        if condition:
            opening = condition.end() - 1
            closing = matching(line, opening)
            region = line[opening + 1:closing]
            body = targets(number, condition.start())
            if not body:
                continue
            is_control = any(control(target) for target in body)
            whole = (number, opening + 1, number, closing)
            if RESET_NAME.match(region.strip()):
                add(number, opening + 1, closing, "reset removed", ["1'b0"], True, whole)
                continue
            add(number, opening + 1, closing, "condition stuck", ["1'b0", "1'b1"], is_control, whole)
            for start, end, kind, changes in expression_places(region, opening + 1):
                add(number, start, end, kind, changes, is_control, whole)

        # Right-hand sides of assignments, continued lines included
        elif assigned or lhs:
            start = assigned.end() if assigned else len(line) - len(line.lstrip())
            if assigned:
                lhs = assigned.group(2)
                statement, opened = [], (number, start)
            base = re.match(r"\w+", lhs).group(0)
            if words.count(base) <= 1 and base not in ports:
                lhs = None if ";" in line else lhs
                continue
            region = line[start:line.rindex(";")] if ";" in line else line[start:]
            is_control = control(lhs)
            count = len(places)
            if assigned and ";" in line and one_bit(lhs, names) and not re.fullmatch(r"\s*(\d+'[bBdDhH]\w+|'[01])\s*", region):
                add(number, start, start + len(region.rstrip()), "signal stuck", ["1'b0", "1'b1"], is_control)
            for place in expression_places(region, start, continued=not assigned):
                add(number, *place, is_control)
            statement += places[count:]
            if ";" in line:
                for place in statement:
                    place.region = (*opened, number, line.rindex(";"))
            lhs = None if ";" in line else lhs

        # Expressions on ports and parameters of instances
        elif port and child and re.search(r"[^\w\s.]", port.group(2)):
            is_control = one_bit(port.group(1), modules.get(child, {}))
            for place in expression_places(port.group(2), port.start(2)):
                add(number, *place, is_control, (number, port.start(2), number, port.end(2)))

        elif returned:
            for place in expression_places(returned.group(1), returned.start(1)):
                add(number, *place, False, (number, returned.start(1), number, returned.end(1)))
    return places


def draw(design, seed):
    """Every candidate place, numbered in file order, and the orders in which they are drawn."""
    modules = {}
    for relative in design["files"]:
        code = [line.split("//")[0] for line in (ROOT / relative).read_text().splitlines()]
        for name in re.findall(r"^\s*module\s+(\w+)", "\n".join(code), re.M):
            modules[name] = declarations(code)
    places = []
    for relative in design["files"]:
        places += module_places(ROOT / relative, relative, modules)

    # Key each place by its own text, so that edits elsewhere seldom move the draw
    seen, texts = {}, {}
    for number, place in enumerate(places, 1):
        texts.setdefault(place.file, (ROOT / place.file).read_text().splitlines())
        line = " ".join(texts[place.file][place.line - 1].split())
        identity = (place.module, line, place.kind, place.original)
        seen[identity] = seen.get(identity, 0) + 1
        place.number = number
        place.key = digest(seed, *identity, seen[identity])
        place.replacement = place.changes[int(digest(place.key, "change"), 16) % len(place.changes)]
    order_all = sorted(places, key=lambda place: place.key)
    order_control = sorted((place for place in places if place.control), key=lambda place: digest(place.key, "control"))
    return places, order_all, order_control


def selection(order_all, order_control, results):
    """The first valid places of each order; a place not yet built counts as valid."""
    chosen_all, skipped = [], []
    for place in order_all:
        if len(chosen_all) == ALL_COUNT:
            break
        (skipped if results.get(place.number, {}).get("verdict") == "invalid" else chosen_all).append(place)
    taken = {place.number for place in chosen_all}
    chosen_control = []
    for place in order_control:
        if len(chosen_control) == CONTROL_COUNT:
            break
        if place.number in taken:
            continue
        (skipped if results.get(place.number, {}).get("verdict") == "invalid" else chosen_control).append(place)
    return chosen_all, chosen_control, skipped


# Build and run

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(output, status):
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if status != 0:
        return f"exit status {status}"
    if "BENCH FAIL" in output or any(line.startswith("%Error") for line in lines):
        return "BENCH FAIL"
    if not lines or lines[-1] != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def mutated_text(path, places):
    """The text of one RTL file with each place changed only while the run's +mutant=NUMBER names it.

    A place is written as a choice around the whole expression that holds it, so that places in one
    expression, or one inside another, become alternatives of a single choice.
    """
    text = path.read_text()
    lines = text.splitlines()
    code = [line.split("//")[0] for line in lines]
    code_starts, text_starts, code_at, text_at = [], [], 0, 0
    for line, stripped in zip(lines, code):
        code_starts.append(code_at)
        text_starts.append(text_at)
        code_at += len(stripped) + 1
        text_at += len(line) + 1
    flat = "\n".join(code)

    # Group the places by expression
    groups = {}
    for place in places:
        if len(place.region) != 4:
            raise ValueError(f"{place.file}:{place.line}: no whole expression found around the place")
        if code[place.line - 1][place.start:place.end].strip() != place.original:
            raise ValueError(f"{place.file}:{place.line}: the place no longer holds its text")
        groups.setdefault(place.region, []).append(place)

    # Write each expression as a choice between its mutants and itself
    edits = []
    for (first, first_column, last, last_column), members in groups.items():
        low, high = code_starts[first] + first_column, code_starts[last] + last_column
        choice = "("
        for place in sorted(members, key=lambda place: place.number):
            at = code_starts[place.line - 1]
            changed = flat[low:at + place.start] + place.replacement + flat[at + place.end:high]
            choice += f"({SELECT} == {place.number}) ? ({changed}) : "
        choice += f"({flat[low:high]}))"
        edits.append((text_starts[first] + first_column, text_starts[last] + last_column, choice))

    # Declare the choice after the module header, on the header's last line
    module = re.search(r"^\s*module\s+\w+", flat, re.M)
    depth, segment, header_end = 0, module.end(), None
    for index in range(module.end(), len(flat)):
        depth += (flat[index] in "([{") - (flat[index] in ")]}")
        if flat[index] == ";" and depth == 0:
            if not flat[segment:index].strip().startswith("import"):
                header_end = index
                break
            segment = index + 1
    if header_end is None or re.search(rf"\b{SELECT}\b", flat):
        raise ValueError(f"{path.name}: no module header found, or {SELECT} is taken")
    row = flat.count("\n", 0, header_end)
    at = text_starts[row] + header_end - code_starts[row] + 1
    edits.append((at, at, f" int unsigned {SELECT} = 0; initial void'($value$plusargs(\"mutant=%d\", {SELECT}));"))

    # Apply the edits from the end, none inside another
    edits.sort(reverse=True)
    for (low, high, _), (next_low, next_high, _) in zip(edits[1:], edits):
        if high > next_low:
            raise ValueError(f"{path.name}: two expressions overlap at offset {next_low}")
    for low, high, replacement in edits:
        text = text[:low] + replacement + text[high:]
    return text


def sources(design, folder=None, changed=()):
    """The RTL files and macro models, taking each file in changed from folder."""
    files = [str((folder if relative in changed else ROOT) / relative) for relative in design["files"]]
    return files + sorted(str(model) for model in (ROOT / "tb/models").glob("*.v"))


def elaborates(place, design, args):
    """Whether the design elaborates with this one mutant, as a build of it would."""
    folder = args.work / str(place.number)
    shutil.rmtree(folder, ignore_errors=True)
    (folder / Path(place.file).parent).mkdir(parents=True)
    try:
        (folder / place.file).write_text(mutated_text(ROOT / place.file, [place]))
    except ValueError as error:
        return {"verdict": "error", "run": "", "detail": str(error)}
    command = ["verilator", "--lint-only", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
               "--top-module", design["top"]] + sources(design, folder, {place.file})
    try:
        with open(folder / "lint.log", "w") as log:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=LINT_SECONDS).returncode
    except (subprocess.TimeoutExpired, OSError) as error:
        return {"verdict": "error", "run": "", "detail": f"cannot elaborate: {error}"}
    if status != 0:
        return {"verdict": "invalid", "run": "", "detail": f"does not elaborate, see {folder / 'lint.log'}"}
    return {"verdict": "valid", "run": "", "detail": ""}


def build(places, design, bench, args):
    """One bench build that holds every mutant, chosen at run time; None when it builds."""
    folder = args.work / "bench"
    shutil.rmtree(folder, ignore_errors=True)
    by_file = {}
    for place in places:
        by_file.setdefault(place.file, []).append(place)
    for relative, members in by_file.items():
        (folder / relative).parent.mkdir(parents=True, exist_ok=True)
        try:
            (folder / relative).write_text(mutated_text(ROOT / relative, members))
        except ValueError as error:
            return str(error)

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "-j", str(args.threads),
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench"]
    if args.cxx_opt:
        command += ["-MAKEFLAGS", f"OPT_FAST={args.cxx_opt} OPT_SLOW={args.cxx_opt} OPT_GLOBAL={args.cxx_opt}"]
    command += sources(design, folder, set(by_file)) + [str(ROOT / relative) for relative in bench["files"]]
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    try:
        with open(folder / "build.log", "w") as log:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return f"the bench build took over {BUILD_SECONDS} s"
    except OSError as error:
        return f"cannot build the bench: {error}"
    return None if status == 0 else f"the bench does not build, see {folder / 'build.log'}"


def evaluate(number, design, bench, args):
    """Run the bench's runs in turn with one mutant chosen, or none for 0, until a run fails."""
    folder = args.work / str(number)
    shutil.rmtree(folder / "runs", ignore_errors=True)
    (folder / "runs").mkdir(parents=True)
    period = design["clocks"][0]["period_ns"]
    result = {"verdict": "survived", "run": "", "detail": "every run passed"}
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        command = [str(args.work / "bench/obj/bench"), f"+mutant={number}"] + plusargs.split() + [f"+period_ns={period}"]
        (folder / "runs" / f"{name}.cmd").write_text(f"cd {ROOT} && " + " ".join(command) + "\n")
        try:
            finished = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                      timeout=RUN_SECONDS, errors="replace")
            output, reason = finished.stdout, judge(finished.stdout, finished.returncode)
        except subprocess.TimeoutExpired as timeout:
            output = timeout.stdout.decode(errors="replace") if isinstance(timeout.stdout, bytes) else timeout.stdout or ""
            reason = f"hang, no end after {RUN_SECONDS} s"
        except OSError as error:
            return {"verdict": "error", "run": name, "detail": f"cannot run: {error}"}
        (folder / "runs" / f"{name}.log").write_text(output)
        if reason:
            result = {"verdict": "caught", "run": name, "detail": reason}
            break
    return result


# Report

def report(rows, args, status, message, figures):
    header = ("number", "set", "module", "file", "line", "kind", "original", "replacement", "verdict", "run", "detail")
    with open(args.work / "mutants.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(header)
        writer.writerows([row[key] for key in header] for row in rows)
    items = [{"key": "mutants_all", "met": figures.get("all_caught", 0) >= ALL_BAR,
              "text": f"{figures.get('all_caught', 0)} of {ALL_COUNT} mutants over all modules caught, {ALL_BAR} needed"},
             {"key": "mutants_control", "met": figures.get("control_caught", 0) >= CONTROL_BAR,
              "text": f"{figures.get('control_caught', 0)} of {CONTROL_COUNT} control mutants caught, {CONTROL_BAR} needed"}]
    result = {"check": "mutants", "status": status, "seed": args.seed, "message": message,
              "figures": figures, "items": items, "mutants": rows}
    (args.work / "result.json").write_text(json.dumps(result, indent=2) + "\n")
    progress(message)
    return 0 if status == "pass" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="mutants checked and run side by side, one thread each")
    parser.add_argument("--threads", type=int, default=4, help="threads of the one bench build")
    parser.add_argument("--work", type=Path, default=ROOT / "build/mutants")
    parser.add_argument("--bench-override", nargs="+", metavar="FILE", help="bench files in place of design.json's")
    parser.add_argument("--cxx-opt", help="optimisation of the C++ build, for example -O0")
    parser.add_argument("--list", action="store_true", help="print the draw and stop")
    args = parser.parse_args()
    args.work = args.work.resolve()

    design = json.loads((ROOT / "design.json").read_text())
    bench = dict(design["bench"])
    if args.bench_override:
        bench["files"] = [str(Path(name).resolve()) for name in args.bench_override]
    args.work.mkdir(parents=True, exist_ok=True)
    figures = {}

    # Draw the mutants
    places, order_all, order_control = draw(design, args.seed)
    per_module = {}
    for place in places:
        per_module[place.module] = per_module.get(place.module, 0) + 1
    progress(f"seed {args.seed}: {len(places)} places in {len(per_module)} modules, "
             f"{sum(place.control for place in places)} of them in control logic")
    if args.list:
        chosen_all, chosen_control, _ = selection(order_all, order_control, {})
        for group, chosen in (("all", chosen_all), ("control", chosen_control)):
            for place in chosen:
                print(f"{place.number:5} {group:8} {place.file}:{place.line:<5} {place.kind:16} {place.original} -> {place.replacement}")
        return 0
    if len(order_all) < ALL_COUNT + CONTROL_COUNT:
        return report([], args, "error", "too few places to draw from", figures)

    # Find the drawn mutants that elaborate, replacing those that do not
    progress(f"checking that each drawn mutant elaborates, {args.jobs} side by side")
    results, running = {}, {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        while True:
            chosen_all, chosen_control, _ = selection(order_all, order_control, results)
            waiting = [place for place in chosen_all + chosen_control if place.number not in results and place.number not in running]
            for place in waiting[:args.jobs - len(running)]:
                running[place.number] = (place, pool.submit(elaborates, place, design, args))
            if not running:
                break
            done, _ = wait([future for _, future in running.values()], return_when=FIRST_COMPLETED)
            for number, (place, future) in list(running.items()):
                if future in done:
                    try:
                        results[number] = future.result()
                    except Exception as error:
                        results[number] = {"verdict": "error", "run": "", "detail": str(error)}
                    del running[number]
                    if results[number]["verdict"] != "valid":
                        progress(f"mutant {number}: {results[number]['verdict']} ({results[number]['detail']})")
    chosen_all, chosen_control, skipped = selection(order_all, order_control, results)
    chosen = chosen_all + chosen_control
    errors = [place for place in chosen if results[place.number]["verdict"] == "error"]
    if errors:
        return report([], args, "error", f"mutant {errors[0].number}: {results[errors[0].number]['detail']}", figures)

    # Build one bench that holds every mutant
    progress(f"{len(chosen)} mutants elaborate after {elapsed()}; building one bench that holds them all, "
             f"on {args.threads} threads")
    failure = build(chosen, design, bench, args)
    if failure:
        return report([], args, "error", failure, figures)

    # Run the design with no mutant chosen
    progress(f"bench built after {elapsed()}; running the design with no mutant chosen")
    base = evaluate(0, design, bench, args)
    if base["verdict"] != "survived":
        return report([], args, "error", f"the design without a mutant does not pass: {base['run']}: "
                      f"{base['detail']}", figures)
    progress(f"every one of the {len(bench['plusargs'])} runs passes without a mutant; running the mutants, "
             f"{args.jobs} side by side")

    # Run the mutants
    def attempt(place):
        progress(f"mutant {place.number}: {place.file}:{place.line} {place.kind}: {place.original} -> {place.replacement}")
        return evaluate(place.number, design, bench, args)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(attempt, place): place for place in chosen}
        for count, future in enumerate(as_completed(futures), 1):
            number = futures[future].number
            try:
                results[number] = future.result()
            except Exception as error:
                results[number] = {"verdict": "error", "run": "", "detail": str(error)}
            outcome = results[number]
            caught_by = f" by {outcome['run']}" if outcome["run"] else ""
            progress(f"mutant {number}: {outcome['verdict']}{caught_by} ({outcome['detail']}), {count} done")

    # Tabulate
    chosen_all, chosen_control, skipped = selection(order_all, order_control, results)
    rows = []
    for group, chosen in (("all", chosen_all), ("control", chosen_control), ("invalid", skipped)):
        for place in chosen:
            rows.append({"number": place.number, "set": group, "module": place.module, "file": place.file,
                         "line": place.line, "kind": place.kind, "original": place.original,
                         "replacement": place.replacement or "(removed)", **results[place.number]})
    print(f"\n{'#':>4}  {'set':8} {'module':16} {'place':26} {'change':52} {'verdict':9} run")
    for row in rows:
        change = f"{row['kind']}: {row['original']} -> {row['replacement']}"
        change = change if len(change) <= 52 else change[:49] + "..."
        print(f"{row['number']:>4}  {row['set']:8} {row['module']:16} {row['file'] + ':' + str(row['line']):26} "
              f"{change:52} {row['verdict']:9} {row['run']}")
    print(flush=True)
    progress(f"every mutant run after {elapsed()}")

    figures = {"all_drawn": len(chosen_all), "control_drawn": len(chosen_control), "invalid": len(skipped),
               "all_caught": sum(results[place.number]["verdict"] == "caught" for place in chosen_all),
               "control_caught": sum(results[place.number]["verdict"] == "caught" for place in chosen_control)}
    errors = [row for row in rows if row["verdict"] == "error"]
    summary = (f"{figures['all_caught']} of {len(chosen_all)} caught over all modules ({ALL_BAR} needed), "
               f"{figures['control_caught']} of {len(chosen_control)} in control logic ({CONTROL_BAR} needed), "
               f"{len(skipped)} not valid and replaced")
    if errors or len(chosen_all) < ALL_COUNT or len(chosen_control) < CONTROL_COUNT:
        return report(rows, args, "error", f"{summary}; {len(errors)} could not run", figures)
    met = figures["all_caught"] >= ALL_BAR and figures["control_caught"] >= CONTROL_BAR
    return report(rows, args, "pass" if met else "fail", summary, figures)


if __name__ == "__main__":
    sys.exit(main())
