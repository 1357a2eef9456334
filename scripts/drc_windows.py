#!/usr/bin/env python3
import argparse
import glob
import os
import sys

import klayout.db as db

NAME = "drc_windows"

# WINDOW GRID
# The sign-off's DRC check cuts the die into 22 by 15 windows and draws 66 of
# them. A window is told apart by the centre of the cut layers' extent in the
# file that the check wrote for it.
COLUMNS = 22
ROWS = 15
CUT_LAYERS = [(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]


def stop(reason):
    print(f"{NAME}: FAIL {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--table", required=True, help="CSV of the windows of each draw")
parser.add_argument("folders", nargs="+", help="output folders of signoff runs with drc")
args = parser.parse_args()

width, height = args.die
seen = {}
rows = []
for folder in args.folders:
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        stop(f"{folder} has no window files")
    windows = []
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        region = db.Region()
        for layer, datatype in CUT_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            stop(f"{path} holds no cut shape")
        centre = region.bbox().to_dtype(layout.dbu).center()
        column = int(centre.x // (width / COLUMNS))
        row = int(centre.y // (height / ROWS))
        if not (0 <= column < COLUMNS and 0 <= row < ROWS):
            stop(f"{path} lies outside the die")
        windows.append(row * COLUMNS + column)
    new = sorted(set(windows) - set(seen))
    for window in windows:
        seen[window] = seen.get(window, 0) + 1
    rows.append((os.path.basename(os.path.normpath(folder)), sorted(windows)))
    print(f"{NAME}: {rows[-1][0]} {len(windows)} windows, {len(new)} new, {len(seen)} in all")

with open(args.table, "w") as handle:
    handle.write("draw,windows\n")
    for draw, windows in rows:
        handle.write(f"{draw},{' '.join(str(window) for window in windows)}\n")

# MAP
# One character a window, the die's north edge first: # drawn, . never drawn.
for row in reversed(range(ROWS)):
    print("".join("#" if row * COLUMNS + column in seen else "." for column in range(COLUMNS)))
missing = [window for window in range(ROWS * COLUMNS) if window not in seen]
print(f"{NAME}: {len(rows)} draws, {len(seen)} of {ROWS * COLUMNS} windows drawn, never drawn: "
      f"{' '.join(str(window) for window in missing) or 'none'}")
