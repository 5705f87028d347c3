# Routed layout picture, M1 to M6
#
# klayout -zz -r flow/common/routed_picture.py -rd gds=X.gds -rd layers=X.lyp -rd out=X.png
# Optional: -rd width=800 (pixels).

import os

import klayout.db as db
import klayout.lay as lay

shown = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60}
colours = {"M1": "#9e9e9e", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#d62728", "M5": "#9467bd", "M6": "#ff7f0e"}

# read the layout and show every level of the hierarchy
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()

# one solid colour a metal layer, lowest first
for name, number in shown.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    colour = int(colours[name][1:], 16)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = name == "M6"
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()

# write the picture at the die's proportions
width = int(globals().get("width", "800"))
box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"picture: wrote {out}, {width} x {height} pixels, {os.path.getsize(out)} bytes")
