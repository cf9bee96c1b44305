#!/usr/bin/env python3
# Block GDS merge
"""Stream a routed DEF to GDS and fill in its cells from the kit's cell layouts.

Usage: gds_merge.py --def BLOCK.def --top NAME --tech KIT.lyt --lef FILE.. --gds FILE..
                    [--allow-empty REGEX] --out BLOCK.gds
"""

import argparse
import os
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (macros without GDS)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(args):
    # Take the layer map from the kit's technology, but name every LEF here by its full path.
    # The technology's own LEF list is relative to the DEF's folder, and a via it can't find is
    # dropped with a warning only.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(name) for name in args.lef]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")
    print(f"gds_merge: read {args.def_file}, {layout.cells()} cells")
    return layout


def library_cells(files):
    names = set()
    for name in files:
        library = db.Layout()
        library.read(name)
        names.update(cell.name for cell in library.each_cell())
    return names


def main():
    args = arguments()
    layout = read_def(args)

    # Empty every cell that a cell layout replaces, and keep the DEF's own vias
    drawn = library_cells(args.gds)
    cleared = 0
    for cell in layout.each_cell():
        if cell.name != args.top and cell.name in drawn:
            cell.clear()
            cleared += 1
    print(f"gds_merge: {cleared} cells take the kit's layout")

    # Read the cell layouts into the emptied cells
    for name in args.gds:
        layout.read(name)

    # Copy the top and what it places, leaving the rest of the libraries behind
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    # Refuse a placed cell with no layout, unless it may be empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if empty:
        print(f"gds_merge: no layout, left empty: {' '.join(sorted(empty))}")
    if missing:
        sys.exit(f"gds_merge: no layout for {' '.join(sorted(missing))}")

    merged.write(args.out)
    print(f"gds_merge: wrote {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
