#!/usr/bin/env python3
"""Heat maps of the slice: placement density and static drop"""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_places import Unreadable, macro_role, read_def, read_lef_sizes  # noqa: E402
from ir_hotspots import hot_spots, read_rail, run_folder  # noqa: E402

try:
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Rectangle
except ImportError:
    plt = None


def say(message):
    print(f"maps: {message}", flush=True)


def read_layout(def_path, lefs):
    say(f"reading {Path(def_path).name}")
    masters, sites = read_lef_sizes(lefs)
    layout = read_def(def_path, masters, sites, progress=say)
    say(f"{len(layout.instances)} instances, {len(layout.macros)} macros")
    return layout


def bin_edges(low, high, size):
    count = max(1, int(np.ceil((high - low) / size - 1e-9)))
    return low + size * np.arange(count + 1)


def new_figure(layout, title):
    left, bottom, right, top = layout.die
    width = 7.0
    figure, axes = plt.subplots(figsize=(width, width * (top - bottom) / (right - left) * 0.86 + 0.6), dpi=100)
    axes.set_xlim(left, right)
    axes.set_ylim(bottom, top)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=10)
    axes.set_facecolor("#d8d8d8")
    return figure, axes


def draw_macros(axes, layout, notes=None):
    for macro in layout.macros:
        width, height = macro.right - macro.left, macro.top - macro.bottom
        label = macro_role(macro.name)
        if notes and macro.name in notes:
            label = f"{label}\n{notes[macro.name]}"
        axes.add_patch(Rectangle((macro.left, macro.bottom), width, height, fill=False, edgecolor="black", linewidth=1.2))
        axes.text(macro.left + width / 2, macro.bottom + height / 2, label, ha="center", va="center",
                  rotation=90 if height > 1.5 * width else 0, fontsize=8,
                  bbox={"boxstyle": "round,pad=0.15", "facecolor": "white", "alpha": 0.75, "linewidth": 0})


def save(figure, path):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    figure.tight_layout()
    figure.savefig(path, bbox_inches="tight", pad_inches=0.1)
    plt.close(figure)
    say(f"wrote {path}")


# Placement density
def density(arguments):
    layout = read_layout(arguments.def_file, arguments.lef)
    left, bottom, right, top = layout.die
    x_edges = bin_edges(left, right, arguments.bin)
    y_edges = bin_edges(bottom, top, arguments.bin)

    # Sum standard-cell area into bins by cell centre
    cells = [cell for cell in layout.instances if not cell.is_macro and not cell.is_physical]
    if not cells:
        raise Unreadable(f"{arguments.def_file}: no standard cells")
    centres_x = np.array([(cell.left + cell.right) / 2 for cell in cells])
    centres_y = np.array([(cell.bottom + cell.top) / 2 for cell in cells])
    areas = np.array([cell.area for cell in cells])
    cell_area, _, _ = np.histogram2d(centres_x, centres_y, bins=(x_edges, y_edges), weights=areas)

    # Take the core less the macros and their halos as the room of each bin, on a fine raster
    # Halos of neighbouring macros overlap, so the blocked area is marked rather than subtracted.
    step = 0.25
    raster_x = np.arange(left + step / 2, right, step)
    raster_y = np.arange(bottom + step / 2, top, step)
    core_left, core_bottom, core_right, core_top = layout.core
    free = np.outer((raster_x > core_left) & (raster_x < core_right), (raster_y > core_bottom) & (raster_y < core_top))
    halo = arguments.halo
    for macro in layout.macros:
        inside_x = (raster_x > macro.left - halo) & (raster_x < macro.right + halo)
        inside_y = (raster_y > macro.bottom - halo) & (raster_y < macro.top + halo)
        free &= ~np.outer(inside_x, inside_y)
    grid_x, grid_y = np.meshgrid(raster_x, raster_y, indexing="ij")
    room, _, _ = np.histogram2d(grid_x[free], grid_y[free], bins=(x_edges, y_edges))
    room *= step * step
    bin_area = arguments.bin * arguments.bin
    usable = room > 0.25 * bin_area
    share = np.full(room.shape, np.nan)
    share[usable] = 100.0 * cell_area[usable] / room[usable]

    total_room = room.sum()
    say(f"{len(cells)} cells, {areas.sum():.0f} um2 over {total_room:.0f} um2 of free core "
        f"({100.0 * areas.sum() / total_room:.1f}%), densest bin {np.nanmax(share):.0f}%")

    title = (f"{layout.design}: standard-cell area per {arguments.bin:g} um bin, {Path(arguments.def_file).name}\n"
             f"{len(cells)} cells, {100.0 * areas.sum() / total_room:.1f}% of the core outside macros and halos")
    figure, axes = new_figure(layout, title)
    image = axes.pcolormesh(x_edges, y_edges, share.T, cmap="viridis", vmin=0.0, vmax=100.0)
    draw_macros(axes, layout)
    figure.colorbar(image, ax=axes, label="cell area / free area (%)", shrink=0.8)
    save(figure, arguments.png)


# Static drop of each rail
def drop(arguments):
    rails = [read_rail(arguments.run, net) for net in arguments.nets]
    supply = arguments.supply or max(rail.supply for rail in rails)
    layout = read_layout(arguments.def_file or run_folder(arguments.run) / "layout" / "final.def", arguments.lef)
    left, bottom, right, top = layout.die
    x_edges = bin_edges(left, right, arguments.bin)
    y_edges = bin_edges(bottom, top, arguments.bin)
    run_name = run_folder(arguments.run).resolve().name
    macros = {macro.name for macro in layout.macros}

    for rail in rails:
        # Take the worst terminal of each bin; a macro has one terminal at its centre, so it is
        # given in its label rather than painted over its whole area
        cells = [node for node in rail.nodes if node[0] not in macros]
        x = np.array([node[2] for node in cells])
        y = np.array([node[3] for node in cells])
        millivolts = 1000.0 * np.abs(rail.supply - np.array([node[4] for node in cells]))
        column = np.clip(np.searchsorted(x_edges, x, side="right") - 1, 0, len(x_edges) - 2)
        row = np.clip(np.searchsorted(y_edges, y, side="right") - 1, 0, len(y_edges) - 2)
        worst = np.full((len(x_edges) - 1, len(y_edges) - 1), np.nan)
        order = np.argsort(millivolts)
        worst[column[order], row[order]] = millivolts[order]
        notes = {node[0]: f"{1000.0 * abs(rail.supply - node[4]):.0f} mV" for node in rail.nodes if node[0] in macros}

        spots = hot_spots(rail, arguments.count, arguments.spacing)
        peak = 1000.0 * rail.drop(spots[0][4])
        title = (f"{layout.design} {rail.net} static drop, run {run_name}\n"
                 f"worst {peak:.0f} mV ({100.0 * peak / 1000.0 / supply:.1f}% of {supply:.2f} V), "
                 f"{1000.0 * rail.power:.0f} mW; worst terminal of each {arguments.bin:g} um bin")
        figure, axes = new_figure(layout, title)
        image = axes.pcolormesh(x_edges, y_edges, worst.T, cmap="inferno", vmin=np.nanmin(worst), vmax=peak)
        draw_macros(axes, layout, notes)
        # Number the hot spots on the side towards the die's centre, to keep them off the frame
        for rank, node in enumerate(spots, 1):
            offset = (5 if node[2] < (left + right) / 2 else -11, 5 if node[3] < (bottom + top) / 2 else -12)
            axes.plot(node[2], node[3], marker="o", markersize=9, markerfacecolor="none", markeredgecolor="cyan",
                      zorder=6)
            axes.annotate(str(rank), (node[2], node[3]), xytext=offset, textcoords="offset points", color="cyan",
                          fontsize=8, fontweight="bold", zorder=6)
        figure.colorbar(image, ax=axes, label=f"{rail.net} drop (mV)", shrink=0.8)
        save(figure, arguments.png.format(net=rail.net.lower()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("density", help="standard-cell area per bin of a placed DEF")
    command.add_argument("def_file", metavar="DEF")
    command.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF")
    command.add_argument("--bin", type=float, default=4.0, help="bin size in um")
    command.add_argument("--halo", type=float, default=0.0, help="keep-out around each macro in um")
    command.add_argument("--png", required=True)
    command.set_defaults(action=density)

    command = commands.add_parser("drop", help="static drop of each rail of a sign-off run")
    command.add_argument("run", help="folder of a sign-off run with the power and ir checks, or its ir folder")
    command.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    command.add_argument("--def", dest="def_file", help="routed DEF; default: the run's own copy")
    command.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF")
    command.add_argument("--supply", type=float, help="nominal supply in V; default: the highest rail's")
    command.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    command.add_argument("--count", type=int, default=10, help="hot spots to mark")
    command.add_argument("--spacing", type=float, default=10.0, help="least distance between hot spots in um")
    command.add_argument("--png", required=True, help="picture of each rail, with {net} for the net's name")
    command.set_defaults(action=drop)

    arguments = parser.parse_args()
    if plt is None:
        sys.exit(f"maps: matplotlib is missing; install it with: {sys.executable} -m pip install matplotlib")
    try:
        arguments.action(arguments)
    except (Unreadable, OSError) as error:
        sys.exit(f"maps: FAIL: {error}")


if __name__ == "__main__":
    main()
