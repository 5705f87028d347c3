# GDS from the final DEF and the kit's cell layouts
#
# klayout -zz -r flow/common/stream_gds.py -rd top=NAME -rd def_file=X.def
#   -rd tech=X.lyt -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..." -rd out=X.gds
#   [-rd blocks="BLOCK.gds ..."] [-rd black_boxes="NAME ..."] [-rd shapes=X.txt]

import os
import sys

import klayout.db as db

blocks = globals().get("blocks", "")
black_boxes = globals().get("black_boxes", "")
shapes = globals().get("shapes", "")

# read the DEF with the technology's layer map and the LEFs named here
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
layout = db.Layout()
layout.read(def_file, options)
design = layout.cell(top)
print(f"gds: read {def_file}, {design.child_cells()} kinds of cell and via")

# draw the database's signal wires once more from its own boxes
# KLayout's DEF reader drops some short M2 pieces between stacked vias (it warns of joining paths
# with short-edged segments), which leaves metal of the database out of the GDS. Each box of
# every signal wire, written by flow/top/wire_shapes.py, is added over the DEF's wires.
if shapes:
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 0 and info.name:
            layers[info.name] = index
    added = 0
    with open(shapes) as boxes:
        scale = 1.0 / float(boxes.readline().split()[1])
        for line in boxes:
            name, x0, y0, x1, y1 = line.split()
            if name not in layers:
                print(f"gds: layer {name} of the wires has no GDS layer")
                sys.exit(1)
            design.shapes(layers[name]).insert(db.DBox(float(x0) * scale, float(y0) * scale,
                                                       float(x1) * scale, float(y1) * scale))
            added += 1
    print(f"gds: added {added} boxes of the database's signal wires")

# swap each cell's LEF view for its layout, keeping the vias from the DEF
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# read the cell layouts, then the hardened blocks
# A block's GDS holds its own copies of the kit's cells. Where blocks are given, every file is
# read with OverwriteCell, so that the block's copies replace the kit's identical ones rather
# than add to them.
read_options = db.LoadLayoutOptions()
if blocks:
    read_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split() + blocks.split():
    layout.read(path, read_options)
    print(f"gds: read {path}")

# keep only the design's tree
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(design)

# fail on a cell without layout other than a black box, a stray top cell or a layout without vias
errors = 0
empty_allowed = set(black_boxes.split())
for cell in result.each_cell():
    if cell.is_empty() and cell.name in empty_allowed:
        print(f"gds: black box {cell.name} left empty")
    elif cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: stray top cell {cell.name}")
        errors += 1
for name, number in (("V1", 21), ("V2", 25), ("V4", 45)):
    index = result.find_layer(number, 0)
    if index is None or result.top_cell().begin_shapes_rec(index).at_end():
        print(f"gds: no {name} shapes ({number}/0)")
        errors += 1
if errors:
    sys.exit(1)

result.write(out)
print(f"gds: wrote {out}, {sum(1 for _ in result.each_cell())} cells, {os.path.getsize(out)} bytes")
