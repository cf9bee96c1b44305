# Top GDS merge
"""Stream the finished top to GDS: the DEF's wires and vias, the kit's cell layouts and the lane's own GDS."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell GDS files")
parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS", help="a hardened block and its GDS")
parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()
errors = []

# Read the DEF with the technology's layer map and the LEF views
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.top}")
print(f"gds: read {args.def_file}, {layout.cells()} cells")

# Empty every cell but the top and the vias, whose shapes come from the LEF
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Load the kit's cells
library = {}
kit_layouts = []
for path in args.cells:
    kit = db.Layout()
    kit.read(path)
    kit_layouts.append(kit)
    for cell in kit.each_cell():
        library.setdefault(cell.name, cell)
print(f"gds: {len(library)} cells in {len(args.cells)} kit files")


def copy_flat(target, source):
    """Copy the shapes of a kit cell, which has no children, layer by layer."""
    if not source.is_leaf():
        errors.append(f"kit cell {source.name} has children")
    for index in source.layout().layer_indexes():
        info = source.layout().get_info(index)
        target.shapes(layout.layer(info)).insert(source.shapes(index))


def kit_cell(name):
    """The cell of that name in the merged layout, drawn from the kit."""
    cell = layout.cell(name)
    if cell is None:
        cell = layout.create_cell(name)
    if cell.is_empty():
        copy_flat(cell, library[name])
    return cell


# Draw the kit's cells that the top places
for cell in list(layout.each_cell()):
    if cell.is_empty() and cell.name in library:
        kit_cell(cell.name)

# Merge each hardened block from its own GDS
# The block's kit cells map onto the merged layout's single copies. Its other cells (vias, macros) keep their
# names, but a via whose name the top's DEF uses too is copied under a name prefixed with the block's.
top_names = {cell.name for cell in layout.each_cell()}
blocks = dict(entry.split("=", 1) for entry in args.block)
for name, path in blocks.items():
    target = layout.cell(name)
    if target is None:
        errors.append(f"the DEF places no {name}")
        continue
    source_layout = db.Layout()
    source_layout.read(path)
    source = source_layout.cell(name)
    if source is None:
        errors.append(f"{path} has no cell {name}")
        continue
    mapped = {}

    def merged(cell):
        if cell.cell_index() in mapped:
            return mapped[cell.cell_index()]
        if cell.cell_index() == source.cell_index():
            copy = target
        elif cell.name in library:
            mapped[cell.cell_index()] = kit_cell(cell.name).cell_index()
            return mapped[cell.cell_index()]
        else:
            copy_name = f"{name}_{cell.name}" if cell.name in top_names else cell.name
            copy = layout.cell(copy_name) or layout.create_cell(copy_name)
        mapped[cell.cell_index()] = copy.cell_index()
        for index in source_layout.layer_indexes():
            copy.shapes(layout.layer(source_layout.get_info(index))).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = merged(instance.cell)
            copy.insert(array)
        return copy.cell_index()

    merged(source)
    print(f"gds: merged {name} from {path}, {len(mapped)} cells")

# Check that every placed cell has a layout
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and not (allowed and allowed.fullmatch(cell.name)):
        errors.append(f"cell {cell.name} has no layout")

# Write the top and its tree alone
layout.cleanup([top.cell_index()])
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        errors.append(f"cell {cell.name} is placed nowhere")
if errors:
    for error in errors:
        print(f"gds: {error}")
    sys.exit(f"gds: {len(errors)} faults, no GDS written")
layout.write(args.out)
print(f"gds: wrote {args.out}, {layout.cells()} cells")
