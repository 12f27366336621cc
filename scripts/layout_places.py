"""Placed instances and macro roles of a DEF"""

import re
from bisect import bisect_left
from pathlib import Path

PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

# Macro roles from the RTL's instance names
MACRO_ROLES = (
    (re.compile(r"^u_data_banks\.g_bank\[(\d+)\]\.u_low\."), "bank {0} low"),
    (re.compile(r"^u_data_banks\.g_bank\[(\d+)\]\.u_high\."), "bank {0} high"),
    (re.compile(r"^u_data_banks\.g_bank\[(\d+)\]\.u_wide\."), "bank {0}"),
    (re.compile(r"^u_tag_probe\.u_tag\."), "tag"),
    (re.compile(r"^u_miss_fifo\."), "miss FIFO"),
    (re.compile(r"^u_rmap\.g_macro\[(\d+)\]\."), "reverse map {0}"),
)

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unreadable(Exception):
    pass


def macro_role(name):
    for pattern, role in MACRO_ROLES:
        match = pattern.match(name)
        if match:
            return role.format(*match.groups())
    raise Unreadable(f"no role for macro {name}")


def read_lef_sizes(paths):
    masters, sites = {}, {}
    for path in paths:
        name = size = kind = None
        properties = False
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1 and name is None:
                name, size = words[1], None
                kind = "SITE" if words[0] == "SITE" else None
            elif name is None:
                continue
            elif words[0] == "CLASS" and kind is None:
                kind = words[1]
            elif words[0] == "SIZE" and size is None:
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: unparsed SIZE: {line.strip()}")
            elif words[:2] == ["END", name]:
                if size is None or kind is None:
                    raise Unreadable(f"{path}: no SIZE or CLASS for {name}")
                if kind == "SITE":
                    sites[name] = size
                else:
                    masters[name] = (size[0], size[1], kind)
                name = None
    if not masters:
        raise Unreadable("no LEF macro read")
    return masters, sites


class Instance:
    __slots__ = ("name", "master", "kind", "left", "bottom", "right", "top")

    def __init__(self, name, master, kind, left, bottom, right, top):
        self.name, self.master, self.kind = name, master, kind
        self.left, self.bottom, self.right, self.top = left, bottom, right, top

    @property
    def is_macro(self):
        return self.kind == "BLOCK"

    @property
    def is_physical(self):
        return self.master.startswith(PHYSICAL_PREFIXES)

    @property
    def area(self):
        return (self.right - self.left) * (self.top - self.bottom)

    def distance(self, x, y):
        dx = max(self.left - x, 0.0, x - self.right)
        dy = max(self.bottom - y, 0.0, y - self.top)
        return (dx * dx + dy * dy) ** 0.5


class Layout:
    def __init__(self, design, die, core, instances):
        self.design, self.die, self.core, self.instances = design, die, core, instances
        self.macros = [instance for instance in instances if instance.is_macro]
        self._rows = None
        self._widest = 0.0

    def _index(self):
        # Sort the cells by row for the look-ups below
        rows = {}
        for instance in self.instances:
            if not instance.is_macro:
                rows.setdefault(round(instance.bottom, 3), []).append(instance)
        for cells in rows.values():
            cells.sort(key=lambda cell: cell.left)
        bottoms = sorted(rows)
        self._widest = max(cell.right - cell.left for cells in rows.values() for cell in cells)
        self._rows = (bottoms, [rows[bottom] for bottom in bottoms], [[cell.left for cell in rows[bottom]] for bottom in bottoms])

    def at(self, x, y, reach=3.0):
        """The macro over (x, y), else the nearest logic cell within reach, else None"""
        for macro in self.macros:
            if macro.distance(x, y) == 0.0:
                return macro, 0.0
        if self._rows is None:
            self._index()
        # Search from one widest cell before the reach, because cells are sorted by their left edge
        bottoms, rows, lefts = self._rows
        best, best_distance = None, reach
        first = bisect_left(bottoms, y - reach - self._widest)
        for index in range(first, len(bottoms)):
            if bottoms[index] > y + reach:
                break
            cells, starts = rows[index], lefts[index]
            position = bisect_left(starts, x - reach - self._widest)
            for cell in cells[position:]:
                if cell.left > x + reach:
                    break
                if cell.is_physical:
                    continue
                distance = cell.distance(x, y)
                if distance < best_distance or (best is None and distance == best_distance):
                    best, best_distance = cell, distance
        return best, best_distance


def unescape(name):
    return name.replace("\\", "")


def read_def(path, masters, sites, progress=None):
    """Read DIEAREA, ROW and COMPONENTS; every component must be placed and have a LEF size"""
    design = scale = die = None
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    instances = []
    in_components = False
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2 or scale is None:
                        raise Unreadable(f"{path}:{number}: unparsed DIEAREA: {line.strip()}")
                    (x0, y0), (x1, y1) = [(int(x) / scale, int(y) / scale) for x, y in points]
                    die = (x0, y0, x1, y1)
                elif words[0] == "ROW":
                    _extend_core(core, words, sites, scale, path, number)
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            instances.append(_component(statement, masters, scale, path, number))
            statement = []
            if progress and len(instances) % 20000 == 0:
                progress(f"{len(instances)} instances read")
    if design is None or die is None or not in_components or core[0] == float("inf"):
        raise Unreadable(f"{path}: no DESIGN, DIEAREA, ROW or COMPONENTS")
    if statement:
        raise Unreadable(f"{path}: COMPONENTS ends inside a statement")
    if not instances:
        raise Unreadable(f"{path}: no components")
    return Layout(design, die, tuple(core), instances)


def _extend_core(core, words, sites, scale, path, number):
    try:
        site, x, y = words[2], int(words[3]) / scale, int(words[4]) / scale
        columns, lines = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]) / scale, int(words[12]) / scale
    except (IndexError, ValueError):
        raise Unreadable(f"{path}:{number}: unparsed ROW: {' '.join(words)}")
    if site not in sites:
        raise Unreadable(f"{path}:{number}: no LEF for site {site}")
    width, height = sites[site]
    core[0], core[1] = min(core[0], x), min(core[1], y)
    core[2] = max(core[2], x + (columns - 1) * step_x + width)
    core[3] = max(core[3], y + (lines - 1) * step_y + height)


def _component(words, masters, scale, path, number):
    if words[0] != "-" or len(words) < 3:
        raise Unreadable(f"{path}:{number}: unparsed component: {' '.join(words)}")
    name, master = unescape(words[1]), words[2]
    if master not in masters:
        raise Unreadable(f"{path}:{number}: no LEF for {master}")
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            break
    else:
        raise Unreadable(f"{path}:{number}: {name} is not placed")
    at = words.index(status)
    try:
        x, y = int(words[at + 2]) / scale, int(words[at + 3]) / scale
        orientation = words[at + 5]
    except (IndexError, ValueError):
        raise Unreadable(f"{path}:{number}: unparsed placement of {name}")
    if orientation not in ORIENTATIONS:
        raise Unreadable(f"{path}:{number}: orientation {orientation} of {name}")
    width, height, kind = masters[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return Instance(name, master, kind, x, y, x + width, y + height)
