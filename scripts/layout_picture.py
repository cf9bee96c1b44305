# Layout picture

import argparse
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Write a PNG picture of a placed or routed layout")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5"])
args = parser.parse_args()

# Read the DEF with its LEF views
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = False
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(args.def_file, options)
print(f"picture: read {args.def_file}, top cell {layout.top_cell().name}")

# Show cell outlines and the lower metals only
view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.max_hier()
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.source_name if hasattr(node, "source_name") else ""
    source = node.source
    keep = any(source.startswith(layer) for layer in args.layers) or "OUTLINE" in source
    node.visible = keep
    shown += 1 if keep else 0
    iterator.next()
print(f"picture: {shown} layers shown")

box = layout.top_cell().bbox().to_dtype(layout.dbu)
height = int(args.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(args.out, args.width, height)
print(f"picture: wrote {args.out} ({args.width} x {height})")
