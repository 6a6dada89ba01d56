"""Picture of a GDS, all layers, for the README."""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=480)
parser.add_argument("--layer-properties", default="")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
if args.layer_properties:
    view.load_layer_props(args.layer_properties)
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"picture: {args.png} ({args.width} x {height})")
