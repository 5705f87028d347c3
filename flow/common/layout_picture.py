# Placement picture, cells coloured by unit
#
# klayout -zz -r flow/common/layout_picture.py -rd boxes=X.txt -rd out=X.png
# The boxes come from cell_boxes.tcl. Optional: -rd width=800 (pixels).

import os

import klayout.db as db
import klayout.lay as lay

palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd",
           "#8c564b", "#e377c2", "#17becf", "#bcbd22", "#7f7f7f"]

# read the boxes into one layer a unit
layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("tile")
layers = {}
counts = {}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0)
            counts[kind] = 0
        canvas.shapes(layers[kind]).insert(db.DBox(*map(float, corners)))
        counts[kind] += 1

# colour the units, largest first, with the top level in grey
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.max_hier()
view.clear_layers()
units = sorted((kind for kind in counts if kind not in ("die", "pin", "top")), key=counts.get, reverse=True)
for number, kind in enumerate(["top"] + units + ["pin", "die"]):
    if kind not in layers:
        continue
    colour = {"top": "#c8c8c8", "pin": "#000000", "die": "#000000"}.get(kind, palette[(number - 1) % len(palette)])
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)
    print(f"picture: {colour} {kind} ({counts[kind]})")
view.zoom_fit()

# write the picture at the die's proportions
width = int(globals().get("width", "800"))
die = canvas.dbbox()
height = max(1, round(width * die.height() / die.width()))
view.save_image(out, width, height)
print(f"picture: wrote {out}, {width} x {height} pixels, {os.path.getsize(out)} bytes")
