#!/usr/bin/env python3
"""Timing model comparison"""

import argparse
import bisect
import re
import statistics
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def numbers(text):
    return [float(number) for number in re.findall(NUMBER, text)]


# Read the templates and each pin's timing tables
# A table is kept as its variables, indices and values, so that models written with other
# index points can still be compared at one operating point.
def read_model(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\\\n", " ", text)

    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indices = {name: numbers(values) for name, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body)}
        templates[match.group(1)] = (variables, indices)

    tables = {}
    pin = related = timing_type = None
    token = re.compile(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{|(timing)\s*\(\s*\)\s*\{'
                       r'|related_pin\s*:\s*"?([^";]+)"?\s*;|timing_type\s*:\s*"?([^";]+)"?\s*;'
                       r'|(' + "|".join(TABLES) + r')\s*\(\s*(\w*)\s*\)\s*\{([^}]*)\}')
    for match in token.finditer(text):
        if match.group(1):
            pin = match.group(1)
        elif match.group(2):
            related = timing_type = None
        elif match.group(3):
            related = match.group(3)
        elif match.group(4):
            timing_type = match.group(4)
        else:
            body = match.group(7)
            variables, indices = templates.get(match.group(6), ({}, {}))
            indices = dict(indices)
            for name, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body):
                indices[name] = numbers(values)
            values = numbers(body.split("values", 1)[1]) if "values" in body else []
            key = (pin, related, timing_type or "combinational", match.group(5), 0)
            while key in tables:
                key = key[:4] + (key[4] + 1,)
            tables[key] = (variables, indices, values)
    return tables


# Interpolate a table at one point, clamped to its range
def interpolate(index, point):
    if len(index) == 1:
        return 0, 0, 0.0
    position = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    weight = min(max((point - low) / (high - low), 0.0), 1.0)
    return position, position + 1, weight


def evaluate(table, slew, load):
    variables, indices, values = table
    points = []
    for number in ("1", "2"):
        name = variables.get(f"variable_{number}", "")
        if f"index_{number}" not in indices:
            continue
        point = load if "capacitance" in name else slew
        points.append((indices[f"index_{number}"], point))
    if not points:
        return values[0]
    if len(points) == 1:
        index, point = points[0]
        first, second, weight = interpolate(index, point)
        return values[first] * (1 - weight) + values[second] * weight
    (rows, row_point), (columns, column_point) = points
    if len(values) != len(rows) * len(columns):
        sys.exit(f"lib_compare: FAIL a table of {len(values)} values on {len(rows)} x {len(columns)} indices")
    row_low, row_high, row_weight = interpolate(rows, row_point)
    column_low, column_high, column_weight = interpolate(columns, column_point)

    def at(row, column):
        return values[row * len(columns) + column]

    low = at(row_low, column_low) * (1 - column_weight) + at(row_low, column_high) * column_weight
    high = at(row_high, column_low) * (1 - column_weight) + at(row_high, column_high) * column_weight
    return low * (1 - row_weight) + high * row_weight


# Compare two models arc by arc at one slew and load
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--label", default="")
    parser.add_argument("--slew-ps", type=float, default=20.0)
    parser.add_argument("--load-ff", type=float, default=5.0)
    args = parser.parse_args()

    old = read_model(args.old)
    new = read_model(args.new)
    print(f"lib_compare: {args.label} {len(old)} tables in {args.old}, {len(new)} in {args.new}")
    if not old or set(old) != set(new):
        missing = sorted(set(old) ^ set(new))[:5]
        sys.exit(f"lib_compare: FAIL {args.label} the models differ in their arcs, for example {missing}")

    groups = {}
    for key in old:
        kind = "delay" if key[3].startswith("cell") else key[2]
        shift = evaluate(new[key], args.slew_ps, args.load_ff) - evaluate(old[key], args.slew_ps, args.load_ff)
        groups.setdefault(kind, []).append((shift, key[0]))

    for kind, changes in sorted(groups.items()):
        shifts = [change for change, _ in changes]
        low = min(changes)
        high = max(changes)
        print(f"lib_compare: {args.label} {kind} at {args.slew_ps:g} ps and {args.load_ff:g} fF: {len(shifts)} arcs, "
              f"median {statistics.median(shifts):+.2f} ps, from {low[0]:+.2f} ps ({low[1]}) "
              f"to {high[0]:+.2f} ps ({high[1]})")


if __name__ == "__main__":
    main()
