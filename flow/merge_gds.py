#!/usr/bin/env python3
"""GDS merge of tl1_slice"""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed design (DEF)")
    parser.add_argument("output", help="merged layout (GDS)")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--black-box", nargs="*", default=[], metavar="PATTERN",
                        help="masters that have no layout and stay empty cells")
    args = parser.parse_args()

    # Read the DEF through the platform's layer map
    # The LEFs are named in full, because the technology file's own paths count from the DEF's folder,
    # and a DEF read elsewhere would lose its vias with a warning only. No LEF geometry is drawn for
    # the cells, so that each keeps the name of its master for the libraries to fill.
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"merge: the DEF holds no cell {args.top}")
    top = layout.cell(args.top)
    print(f"merge: read {args.def_file}, {top.child_instances()} instances in {args.top}")

    # Fill the empty cells from the cell libraries
    used = {layout.cell(index).name for index in top.called_cells()}
    for path in args.gds:
        layout.read(path)
    print(f"merge: read {len(args.gds)} cell libraries")

    # Check that every cell in use has a layout, the black boxes aside
    empty = sorted(name for name in used if layout.cell(name).bbox().empty()
                   and not any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box))
    if empty:
        sys.exit(f"merge: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    boxes = sorted(name for name in used if layout.cell(name).bbox().empty())
    print(f"merge: black boxes {', '.join(boxes) or 'none'}")

    # Drop the library cells that the design does not use
    for cell in [each for each in layout.top_cells() if each.name != args.top]:
        cell.prune_cell()

    # Write the design with its cells as instances
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(args.output, save)
    print(f"merge: written {args.output}")


if __name__ == "__main__":
    main()
