# Static IR drop map of the top
#
# klayout -zz -r scripts/ir_drop_map.py -rd voltages=build/signoff/NAME/ir/VDD.voltage.csv \
#   -rd out=runs/NAME.png [-rd boxes=BOXES] [-rd supply=0.7] [-rd title=TEXT]
# The voltages are those that signoff's ir check writes. A net named VSS or GND
# counts from 0 V, any other from the supply. The boxes come from
# flow/top/picture.tcl and give the outlines of the die, tiles, register files
# and keep-out.

import csv
import os

import klayout.db as db
import klayout.lay as lay

supply = float(globals().get("supply", "0.7"))
net = os.path.basename(voltages).split(".")[0]
ground = net.upper() in ("VSS", "GND")
title = globals().get("title", net)
limit_mv = 0.015 * supply * 1000.0
step = 2.0

# colour bands in mV, the last one open
bands = [
    (0.0, 2.0, 0x2c3e91),
    (2.0, 4.0, 0x2f7fc1),
    (4.0, 6.0, 0x3fb1c8),
    (6.0, 8.0, 0x5cc08c),
    (8.0, limit_mv, 0xb6d957),
    (limit_mv, 15.0, 0xf2c12e),
    (15.0, 20.0, 0xf08a24),
    (20.0, 25.0, 0xdc4a20),
    (25.0, 1000.0, 0x9e1a1a),
]

# read the outlines
outlines = {"die": [], "tile": [], "sram": [], "keepout": []}
if "boxes" in globals():
    with open(boxes) as lines:
        for line in lines:
            kind, *values = line.split()
            if kind in outlines:
                outlines[kind].append(tuple(float(value) for value in values))

# worst drop in every bin, and at each macro
bins = {}
macros = {}
worst = (0.0, "")
with open(voltages) as rows:
    for row in csv.DictReader(rows):
        volts = float(row["Voltage"])
        drop = 1000.0 * (volts if ground else supply - volts)
        x = float(row["X location"])
        y = float(row["Y location"])
        name = row["Instance"].replace("\\", "")
        if drop > worst[0]:
            worst = (drop, f"{name} ({x:.1f}, {y:.1f})")
        if name.endswith("u_macro") or name.endswith("u_tile"):
            macros[(x, y)] = max(macros.get((x, y), 0.0), drop)
            continue
        key = (int(x // step), int(y // step))
        bins[key] = max(bins.get(key, 0.0), drop)
print(f"drop map: {net} worst {worst[0]:.1f} mV at {worst[1]}")

# draw each bin, and each macro whole, on the layer of its band
layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("drop")
band_layers = [layout.layer(number + 1, 0) for number in range(len(bands))]


def band_of(drop):
    for number, (low, high, colour) in enumerate(bands):
        if drop < high:
            return number
    return len(bands) - 1


for (column, row), drop in bins.items():
    box = db.DBox(column * step, row * step, (column + 1) * step, (row + 1) * step)
    canvas.shapes(band_layers[band_of(drop)]).insert(box)
for kind in ("tile", "sram"):
    for xlo, ylo, xhi, yhi in outlines[kind]:
        centre = ((xlo + xhi) / 2.0, (ylo + yhi) / 2.0)
        nearest = min(macros, key=lambda point: abs(point[0] - centre[0]) + abs(point[1] - centre[1]), default=None)
        if nearest is not None and abs(nearest[0] - centre[0]) + abs(nearest[1] - centre[1]) < 1.0:
            canvas.shapes(band_layers[band_of(macros[nearest])]).insert(db.DBox(xlo, ylo, xhi, yhi))

# outlines, legend and title on their own layer
frame = layout.layer(50, 0)
text = layout.layer(51, 0)
for kind in outlines:
    for xlo, ylo, xhi, yhi in outlines[kind]:
        canvas.shapes(frame).insert(db.DPath([db.DPoint(xlo, ylo), db.DPoint(xhi, ylo), db.DPoint(xhi, yhi),
                                              db.DPoint(xlo, yhi), db.DPoint(xlo, ylo)], 0.3))
die_top = max((box[3] for box in outlines["die"]), default=max(row for column, row in bins) * step)
die_right = max((box[2] for box in outlines["die"]), default=max(column for column, row in bins) * step)
legend_x = die_right + 8.0
for number, (low, high, colour) in enumerate(bands):
    y = die_top - 14.0 - 14.0 * number
    canvas.shapes(band_layers[number]).insert(db.DBox(legend_x, y, legend_x + 10.0, y + 10.0))
    label = f"{low:.1f}+ mV" if high > 100.0 else f"{low:.1f}-{high:.1f} mV"
    canvas.shapes(text).insert(db.DText(label, legend_x + 13.0, y + 2.0))
canvas.shapes(text).insert(db.DText(f"{title}: worst {worst[0]:.1f} mV ({worst[0] / supply / 10.0:.2f}%), limit {limit_mv:.1f} mV",
                                    0.0, die_top + 6.0))

# render
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, (low, high, colour) in enumerate(bands):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for source, colour in ((f"50/0@1", 0x000000), (f"51/0@1", 0x000000)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "false")
view.set_config("text-font", "0")
view.max_hier()
view.zoom_box(db.DBox(-4.0, -4.0, legend_x + 70.0, die_top + 16.0))
view.save_image(out, 900, 560)
print(f"drop map: wrote {out}")
