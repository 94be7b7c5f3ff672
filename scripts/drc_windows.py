#!/usr/bin/env python3
# Windows that the DRC runs covered
#
# The sign-off command's DRC check runs the deck on a random draw of windows, and --seed
# draws others. This counts the distinct windows over several runs' output folders, from the
# window layouts that each run leaves in its drc folder. It judges nothing.
#
# Usage: drc_windows.py FOLDER...   (each FOLDER is a run's drc folder)

import glob
import statistics
import sys

import klayout.db as db

OUTLINE_LAYER = 235


# Find a window's centre from its shapes
# Each window file holds the clipped layout and the die's outline, so the centre is the
# median of the centres of the clipped layers, on a 5 um grid (windows are about 10 um).
def centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == OUTLINE_LAYER:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        xs.append((box.left + box.right) / 2)
        ys.append((box.bottom + box.top) / 2)
    if not xs:
        print(f"drc_windows: FAIL {path} holds no clipped shapes")
        sys.exit(1)
    return round(statistics.median(xs) / 5), round(statistics.median(ys) / 5)


if len(sys.argv) < 2:
    print("drc_windows: FAIL no folder given")
    sys.exit(1)

# Count the windows of each run and of all runs together
covered = set()
for folder in sys.argv[1:]:
    files = sorted(glob.glob(f"{folder}/window*.gds"))
    if not files:
        print(f"drc_windows: FAIL no window files in {folder}")
        sys.exit(1)
    windows = {centre(path) for path in files}
    if len(windows) != len(files):
        print(f"drc_windows: FAIL {folder}: {len(files)} window files but {len(windows)} distinct centres")
        sys.exit(1)
    new = len(windows - covered)
    covered |= windows
    print(f"drc_windows: {folder}: {len(windows)} windows, {new} not in the runs before, {len(covered)} in all")
print(f"drc_windows: {len(covered)} distinct windows in {len(sys.argv) - 1} runs")
