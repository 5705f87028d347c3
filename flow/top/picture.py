# Placed top picture
#
# klayout -zz -r flow/top/picture.py -rd boxes=TEXT -rd out=PNG

import klayout.db as db
import klayout.lay as lay

# kinds in drawing order, with colour and dither pattern
styles = {
    "die": (0x000000, 1),
    "keepout": (0xd04040, 5),
    "region": (0x8040c0, 1),
    "tile": (0x4070c0, 1),
    "sram": (0x30a030, 0),
    "tap": (0xc0c0c0, 0),
    "cell": (0x505050, 0),
    "flop": (0xe08020, 0),
    "pin": (0xc000c0, 0),
}

# one layer a kind
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("egcf_top")
numbers = {kind: number for number, kind in enumerate(styles)}
layers = {kind: picture.layer(number, 0) for kind, number in numbers.items()}

# read the boxes; pins are drawn larger so that they show at this scale
with open(boxes) as lines:
    for line in lines:
        kind, *values = line.split()
        xlo, ylo, xhi, yhi = (float(value) for value in values)
        if kind == "pin":
            xlo, ylo, xhi, yhi = xlo - 0.6, ylo - 0.6, xhi + 0.6, yhi + 0.6
        canvas.shapes(layers[kind]).insert(db.DBox(xlo, ylo, xhi, yhi))

# draw
view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for kind, (colour, pattern) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{numbers[kind]}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 840, 610)
print(f"picture: wrote {out}")
