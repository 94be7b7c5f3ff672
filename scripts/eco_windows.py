#!/usr/bin/env python3
"""DRC windows that a metal-only change crosses, and which of them the draws reached"""

import argparse
import collections
import math
import re
import sys

import eco_layers


def fail(message):
    print(f"eco_windows: FAIL {message}")
    sys.exit(1)


# Read the die and every wire statement's box
def die_size(path):
    with open(path) as handle:
        text = handle.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not box:
        fail(f"{path} has no two-point DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in box.groups())
    return units, (x1 - x0) / units, (y1 - y0) / units


def statement_box(statement, units):
    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
    if not points:
        return None
    xs, ys = [], []
    x = y = None
    for px, py in points:
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        xs.append(x)
        ys.append(y)
    return min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--windows", type=int, required=True, help="the die's window count that the draws give")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--count-log", help="drc_windows.py's output for the draws")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, width, height = die_size(arguments.changed)
    columns = arguments.columns
    rows = arguments.windows // columns
    if columns * rows != arguments.windows:
        fail(f"{arguments.windows} windows do not make {columns} columns")
    pitch_x, pitch_y = width / columns, height / rows

    # Take the windows of every added or removed wire statement
    # A statement reaches a window when its box, grown by 1 um for the deck's halo, enters it.
    base = eco_layers.read_nets(arguments.base)
    changed = eco_layers.read_nets(arguments.changed)
    windows = collections.defaultdict(set)
    for name in set(base) | set(changed):
        old = base.get(name, (None, collections.Counter()))[1]
        new = changed.get(name, (None, collections.Counter()))[1]
        for statement in list((new - old).elements()) + list((old - new).elements()):
            box = statement_box(statement, units)
            if box is None:
                continue
            for column in range(max(0, math.floor((box[0] - 1.0) / pitch_x)),
                                min(columns - 1, math.floor((box[2] + 1.0) / pitch_x)) + 1):
                for row in range(max(0, math.floor((box[1] - 1.0) / pitch_y)),
                                 min(rows - 1, math.floor((box[3] + 1.0) / pitch_y)) + 1):
                    windows[(column, row)].add(name)
    if not windows:
        fail("the change alters no wire")

    uncovered = None
    if arguments.count_log:
        with open(arguments.count_log) as handle:
            text = handle.read()
        total = re.search(r"drc_windows: (\d+) of (\d+) windows", text)
        if not total or int(total.group(2)) != arguments.windows:
            fail(f"{arguments.count_log} holds no count of {arguments.windows} windows")
        uncovered = {(int(c), int(r)) for c, r in re.findall(r"uncovered \((\d+), (\d+)\)", text)}

    with open(arguments.out, "w") as handle:
        handle.write(f"# DRC windows that the change's wires cross, on the {columns} x {rows} grid of "
                     f"{pitch_x:.3f} x {pitch_y:.3f} um windows\n")
        handle.write("# window (column, row), its box in um, whether a draw reached it, and the nets\n")
        for (column, row), names in sorted(windows.items()):
            state = "" if uncovered is None else (" not drawn" if (column, row) in uncovered else " drawn")
            handle.write(f"({column}, {row}) {column * pitch_x:.3f} {row * pitch_y:.3f} "
                         f"{(column + 1) * pitch_x:.3f} {(row + 1) * pitch_y:.3f}{state}: "
                         f"{' '.join(sorted(names))}\n")
    print(f"eco_windows: the change's wires cross {len(windows)} of {arguments.windows} windows")
    if uncovered is not None:
        missed = sorted(window for window in windows if window in uncovered)
        print(f"eco_windows: {len(windows) - len(missed)} of them drawn, {len(missed)} not drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
