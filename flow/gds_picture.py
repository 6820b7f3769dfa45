# ==========================================================================
# gds_picture.py: a picture of the streamed layout, drawn by KLayout
# ==========================================================================
#
# $PYTHON_EXE flow/gds_picture.py GDS LYP PNG [WIDTH] [LAYERS]
#
# Draws the top cell of GDS with the layer colours of LYP, every level of
# the hierarchy, and only the layers in LAYERS (layer/datatype pairs
# separated by spaces; by default the drawing layers of the signal metals
# M1 to M7 and the die area), and writes PNG at WIDTH pixels (default
# 1600), the height following the die.

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: gds_picture.py GDS LYP PNG [WIDTH]")
gds, lyp, png = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600
shown = (sys.argv[5] if len(sys.argv) > 5 else "19/0 20/0 30/0 40/0 50/0 60/0 70/0 235/5").split()

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

found = set()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    source = f"{node.source_layer}/{node.source_datatype}"
    node.visible = source in shown
    if node.visible:
        found.add(source)
    layer.next()
missing = set(shown) - found
if missing:
    sys.exit(f"gds_picture: {lyp} has no layers {' '.join(sorted(missing))}")
view.zoom_fit()

layout = view.cellview(0).layout()
top = view.cellview(0).cell
if top is None:
    sys.exit(f"gds_picture: {gds} has no top cell")
box = top.dbbox()
if box.empty():
    sys.exit(f"gds_picture: the top cell of {gds} is empty")
height = max(1, int(round(width * box.height() / box.width())))
view.save_image(png, width, height)
print(f"gds_picture: {png} ({width} x {height}) of {top.name}, {box.width():.2f} x {box.height():.2f} um")
