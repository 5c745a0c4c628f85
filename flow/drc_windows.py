#!/usr/bin/env python3
# ============================================================================
# drc_windows.py -- distinct DRC windows over several sign-off draws
# ============================================================================
"""Counts the distinct windows that sign-off's DRC drew over several runs.

    drc_windows.py build/signoff/drc_engine_seed*/drc

Each run cuts the die into columns x lines windows of about 10 um and checks
a draw of them, one GDS each (windowN.gds). A window is told by the centre of
its via shapes, which the cut clips to the window and its margin. Exit 1 on a
folder without windows or a window that can't be placed.
"""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)
VIA_LAYERS = ((21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0))


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    boxes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes[(info.layer, info.datatype)] = region.bbox().to_dtype(layout.dbu)
    if BOUNDARY not in boxes:
        raise ValueError(f"{path}: no die boundary")
    vias = [boxes[layer] for layer in VIA_LAYERS if layer in boxes]
    if not vias:
        raise ValueError(f"{path}: no via shapes")
    die = boxes[BOUNDARY]
    clip = min(vias, key=lambda box: box.width() * box.height())
    return die, clip.center()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    options = parser.parse_args()

    drawn = set()
    total = None
    for folder in options.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"{folder}: no window GDS")
            return 1
        for path in files:
            try:
                die, centre = window_of(path)
            except (ValueError, IndexError) as error:
                print(error)
                return 1
            columns = math.ceil(die.width() / WINDOW_UM)
            lines = math.ceil(die.height() / WINDOW_UM)
            if total not in (None, columns * lines):
                print(f"{path}: a die of another size")
                return 1
            total = columns * lines
            column = int((centre.x - die.left) / (die.width() / columns))
            line = int((centre.y - die.bottom) / (die.height() / lines))
            drawn.add((column, line))
        print(f"{folder}: {len(files)} windows, {len(drawn)} distinct so far")

    print(f"distinct windows {len(drawn)} of {total}, {100.0 * len(drawn) / total:.1f}% of the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
