#!/usr/bin/env python3
# Windows that the DRC runs covered

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# Die outline, and ASAP7 V1 to V4
OUTLINE_LAYER = 235
VIA_LAYERS = (21, 25, 35, 45)
MARGIN_UM = 1.0
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


# Read the window counts of a run
# The note stands in the run's report.json, and in the log that make writes beside the run.
def window_note(folder):
    run = os.path.dirname(os.path.abspath(folder))
    for path in (os.path.join(run, "report.json"), run + ".log"):
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            text = handle.read()
        if path.endswith(".json"):
            text = "\n".join(json.loads(text).get("checks", {}).get("drc", {}).get("notes", []))
        found = NOTE.search(text)
        if found:
            return int(found.group(1)), int(found.group(2))
    fail(f"{folder}: no note \"the deck ran on N of the die's M windows\" in {run}/report.json or {run}.log")


# Load the vias and the outline of a window layout
def load(path):
    options = db.LoadLayoutOptions()
    for index, layer in enumerate(VIA_LAYERS + (OUTLINE_LAYER,)):
        options.layer_map.map(db.LayerInfo(layer, 0), index)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    outline = db.DBox()
    vias = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == OUTLINE_LAYER:
            outline += top.dbbox_per_layer(index)
        else:
            vias += top.dbbox_per_layer(index)
    return outline, vias


# Lay the windows on the die
# Of the ways to split the die into count windows, take the one with the squarest windows.
def grid(die, count):
    width, height = die
    best = None
    for columns in range(1, count + 1):
        if count % columns:
            continue
        rows = count // columns
        skew = abs(math.log((width / columns) / (height / rows)))
        if best is None or skew < best[0]:
            best = (skew, columns, rows)
    skew, columns, rows = best
    if skew > math.log(1.25):
        fail(f"{count} windows do not split the {width} x {height} um die into near-square cells")
    return columns, rows


# Find the one cell that holds a window's vias
# A window takes its cell and about 0.6 um around it, and a via that touches it comes whole,
# so the vias lie inside the cell grown by 1 um and in no other cell grown so.
def cell_of(vias, pitch, cells):
    first = math.ceil((vias[1] - MARGIN_UM) / pitch) - 1
    last = math.floor((vias[0] + MARGIN_UM) / pitch)
    first, last = max(first, 0), min(last, cells - 1)
    return first if first == last else None


parser = argparse.ArgumentParser(description="Place the window layouts of DRC runs on the die's grid of windows "
                                 "and list the windows that no run reached.")
parser.add_argument("--die", help="die width and height in um, as WIDTH,HEIGHT (default: the outline in the windows)")
parser.add_argument("folders", nargs="*", help="the drc folder of each run")
arguments = parser.parse_args()
if not arguments.folders:
    fail("no folder given")

die = None
if arguments.die:
    try:
        die = tuple(float(value) for value in arguments.die.split(","))
    except ValueError:
        die = ()
    if len(die) != 2 or min(die) <= 0:
        fail(f"--die {arguments.die} is not WIDTH,HEIGHT in um")

# Place the windows of each run
total = None
covered = set()
for folder in arguments.folders:
    files = sorted(glob.glob(f"{folder}/window*.gds"))
    if not files:
        fail(f"no window files in {folder}")
    drawn, count = window_note(folder)
    if drawn != len(files):
        fail(f"{folder}: the note gives {drawn} windows but the folder holds {len(files)} window files")
    if total is None:
        total = count
    elif count != total:
        fail(f"{folder}: the die has {count} windows here but {total} in the runs before")

    windows = set()
    for path in files:
        outline, vias = load(path)
        if outline.empty() and die is None:
            fail(f"{path} holds no die outline on layer {OUTLINE_LAYER}; give --die")
        if not outline.empty():
            size = (round(outline.width(), 3), round(outline.height(), 3))
            if die is None:
                die = size
            elif size != die:
                fail(f"{path}: die {size[0]} x {size[1]} um, not {die[0]} x {die[1]} um")
        columns, rows = grid(die, count)
        if vias.empty():
            fail(f"{path} holds no vias to place the window by")
        column = cell_of((vias.left, vias.right), die[0] / columns, columns)
        row = cell_of((vias.bottom, vias.top), die[1] / rows, rows)
        if column is None or row is None:
            fail(f"{path}: vias at {vias} fit no single cell of the {columns} x {rows} grid")
        if (column, row) in windows:
            fail(f"{path}: a second window of {folder} in cell ({column}, {row})")
        windows.add((column, row))

    new = len(windows - covered)
    covered |= windows
    print(f"drc_windows: {folder}: {len(windows)} windows, {new} not in the runs before, {len(covered)} in all")

# List the windows that no run reached
width, height = die[0] / columns, die[1] / rows
missing = sorted({(column, row) for column in range(columns) for row in range(rows)} - covered,
                 key=lambda cell: (cell[1], cell[0]))
print(f"drc_windows: {len(covered)} of {total} windows ({columns} x {rows} on the {die[0]} x {die[1]} um die) "
      f"in {len(arguments.folders)} runs, {len(missing)} uncovered")
for column, row in missing:
    print(f"drc_windows: uncovered ({column}, {row}) at ({column * width:.3f}, {row * height:.3f}) "
          f"to ({(column + 1) * width:.3f}, {(row + 1) * height:.3f}) um")
