"""Picture of a GDS, all layers, for the README."""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=480)
parser.add_argument("--layer-properties", default="")
parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                    help="region to draw, in um; default the whole cell")
parser.add_argument("--boxes", help="file of boxes (x1 y1 x2 y2 in um, one a line) to outline")
parser.add_argument("--hide", nargs="*", default=[], help="layers to leave out, by the start of their names")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
if args.layer_properties:
    view.load_layer_props(args.layer_properties)
view.max_hier()

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if any(node.name.startswith(prefix) for prefix in args.hide):
        node.visible = False
    layers.next()

# outlined boxes on a layer of their own, drawn above the rest
if args.boxes:
    cellview = view.active_cellview()
    layout = cellview.layout()
    marker = layout.layer(db.LayerInfo(1000, 0, "marked"))
    for line in open(args.boxes):
        fields = line.split()
        if len(fields) == 4:
            cellview.cell.shapes(marker).insert(db.DBox(*map(float, fields)))
    properties = lay.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.frame_color = 0xff0000
    properties.fill_color = 0xff0000
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

if args.window:
    box = db.DBox(*args.window)
    view.zoom_box(box)
else:
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"picture: {args.png} ({args.width} x {height})")
