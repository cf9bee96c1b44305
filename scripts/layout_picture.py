# Layout picture

import argparse
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Write a PNG picture of a GDS layout, metals only")
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--layers", nargs="+", default=["20/0", "30/0", "40/0", "50/0", "60/0", "70/0"],
                    help="GDS layers to show; the default is M2 to M7 of the kit's layer map")
args = parser.parse_args()

# Load the layout with every level of hierarchy shown
view = lay.LayoutView()
view.load_layout(args.gds, True)
view.max_hier()
print(f"picture: read {args.gds}")

# Show the chosen metals, hide the rest
shown = 0
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    source = layer.source.split("@")[0]
    layer.visible = source in args.layers
    shown += 1 if layer.visible else 0
    node.next()
if shown == 0:
    raise SystemExit(f"picture: none of the layers {args.layers} is in {args.gds}")

# Write the whole top cell
box = view.active_cellview().layout().top_cell().dbbox()
view.zoom_box(box)
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"picture: {shown} layers shown, wrote {args.out} ({args.width} x {height})")
