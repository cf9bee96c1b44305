# ECO picture

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the cells of a DEF, with the cells that an ECO added marked")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the masters' sizes")
parser.add_argument("--added", required=True, help="file with one added instance name a line")
parser.add_argument("--out", required=True)
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="area to draw, in um; the whole die by default")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# Read the masters' sizes
sizes = {}
for path in args.lef:
    macro = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
                continue
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))

with open(args.added) as handle:
    added = {line.strip().replace("\\", "") for line in handle if line.strip()}

# Read the placed components
units = 1000.0
die = None
cells = []
with open(args.def_file) as handle:
    text = handle.read()
found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if found:
    units = float(found.group(1))
found = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
if found:
    die = [float(value) / units for value in found.groups()]
section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
for found in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
    name, master, x, y = found.groups()
    if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
        continue
    cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units))
if not cells:
    raise SystemExit(f"eco_picture: no placed cell in {args.def_file}")

# Draw each cell as a box on its class's layer
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(number, 0) for kind, number in (("old", 1), ("new", 2), ("spare", 3), ("block", 4))}
counts = {kind: 0 for kind in layers}
for name, master, x, y in cells:
    width, height = sizes[master]
    if master.startswith("pss_lane"):
        kind = "block"
    elif name.startswith("spare_"):
        kind = "spare"
    elif name in added:
        kind = "new"
    else:
        kind = "old"
    counts[kind] += 1
    top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
if die:
    top.shapes(layers["block"]).insert(db.DBox(*die).enlarged(0.0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
colours = {"old": 0xc8c8c8, "new": 0xd01010, "spare": 0x1040d0, "block": 0x606060}
node = view.begin_layers()
while not node.at_end():
    view.delete_layer(node)
    node = view.begin_layers()
for kind, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer = {"old": 1, "new": 2, "spare": 3, "block": 4}[kind]
    properties.source_datatype = 0
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0 if kind != "block" else 1
    view.insert_layer(view.end_layers(), properties)
box = db.DBox(*args.window) if args.window else top.dbbox()
view.zoom_box(box)
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"eco_picture: {counts['new']} added cells in red, {counts['spare']} spares in blue, "
      f"{counts['old']} start cells in grey; wrote {args.out} ({args.width} x {height})")
