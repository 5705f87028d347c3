"""Places of the DRC windows that a sign-off run judged.

signoff's drc group runs the kit's deck on a draw of windows of the die and
keeps each window's clip as drc/windowN.gds. The clip's top cell spans the
whole die (its boundary layer), and the other layers hold the shapes that
touch the window, whole, so the window is taken as the median of their
bounding boxes' edges.

Usage: $PYTHON_EXE scripts/drc_windows.py LABEL=DRC_FOLDER [LABEL=DRC_FOLDER ...]

Writes one line per window (label, window, box in um) and then how many
distinct places the draws cover together. Stops with an error when a folder
has no window clip or a clip has no shape inside the die.
"""

import glob
import os
import re
import sys

import klayout.db as db


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    edges = [[], [], [], []]
    for index in layout.layer_indexes():
        layer_box = top.dbbox_per_layer(index)
        if layer_box.empty() or layer_box == die:
            continue
        for edge, value in zip(edges, (layer_box.left, layer_box.bottom, layer_box.right, layer_box.top)):
            edge.append(value)
    if not edges[0]:
        raise SystemExit(f"drc_windows: {path} has no shape inside the die")
    # A wire that crosses the window is kept whole, so a layer's box can reach far past the
    # window; the median edge over the layers is the window's, to about a cell's width.
    median = [sorted(edge)[len(edge) // 2] for edge in edges]
    return die, db.DBox(*median)


def main(arguments):
    if not arguments:
        raise SystemExit(__doc__)
    places = {}
    for argument in arguments:
        label, _, folder = argument.partition("=")
        if not folder:
            raise SystemExit(f"drc_windows: {argument} is not LABEL=DRC_FOLDER")
        clips = glob.glob(os.path.join(folder, "window*.gds"))
        if not clips:
            raise SystemExit(f"drc_windows: no window clip in {folder}")
        clips.sort(key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        for path in clips:
            die, box = window_box(path)
            number = re.search(r"window(\d+)\.gds$", path).group(1)
            print(f"{label:10s} window{number:<5s} {box.left:8.2f} {box.bottom:8.2f} "
                  f"{box.right:8.2f} {box.top:8.2f}")
            key = (round(box.center().x / 5.0), round(box.center().y / 5.0))
            places.setdefault(key, set()).add(label)
        print(f"{label:10s} {len(clips)} windows in {folder}")
    print(f"together: {len(places)} distinct places (window centres on a 5 um grid); "
          f"die {die.width():.2f} x {die.height():.2f} um")


if __name__ == "__main__":
    main(sys.argv[1:])
