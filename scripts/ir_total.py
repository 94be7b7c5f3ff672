#!/usr/bin/env python3
# Static drop of both levels at full load

import argparse
import csv
import json
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = ("VDD", "VSS")
EMPTY = (200, 200, 200)
OVER = (255, 0, 255)
SCALE = np.array([(0, 0, 130), (0, 120, 255), (0, 200, 90), (250, 220, 0), (220, 0, 0)], float)


def fail(message):
    print(f"ir_total: FAIL {message}")
    sys.exit(1)


def load(path, reader):
    try:
        with open(path, "rb") as stream:
            return reader(stream)
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {path}: {error!r}")


# Read one rail's pin voltages as drops
def read_rail(path, rail, supply):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{rail} {path} is missing or empty")
    names, points = [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            fail(f"{rail} {path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                instance, terminal, layer, x, y, volts = row
                point = (float(x), float(y), float(volts))
            except ValueError:
                fail(f"{rail} {path}:{number}: cannot parse {','.join(row)!r}")
            if terminal != rail:
                fail(f"{rail} {path}:{number}: terminal {terminal} on the {rail} rail")
            if not 0.0 <= point[2] <= supply:
                fail(f"{rail} {path}:{number}: {volts} V outside 0..{supply} V")
            names.append(instance)
            points.append(point)
    if not points:
        fail(f"{rail} {path}: no pins")
    x, y, volts = np.array(points).T
    drop = supply - volts if rail == "VDD" else volts
    return names, x, y, drop


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def colors(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(SCALE) - 1)
    low = np.minimum(position.astype(int), len(SCALE) - 2)
    weight = (position - low)[..., None]
    return (SCALE[low] * (1 - weight) + SCALE[low + 1] * weight).astype(np.uint8)


# Draw the worst drop per 1 um bin of the die
def write_map(path, x, y, drop, width, height, limit):
    columns, rows = int(np.ceil(width)), int(np.ceil(height))
    worst = np.full((rows, columns), -1.0)
    np.maximum.at(worst, (np.clip(y.astype(int), 0, rows - 1), np.clip(x.astype(int), 0, columns - 1)), drop)
    image = colors(worst / limit)
    image[worst > limit] = OVER
    image[worst < 0] = EMPTY
    zoom = -(-600 // max(rows, columns))
    image = image[::-1].repeat(zoom, axis=0).repeat(zoom, axis=1)

    # Add the legend strip below the map
    pixels = image.shape[1]
    block = pixels // 10
    legend = np.full((40, pixels, 3), 255, np.uint8)
    legend[12:, :block] = colors(np.zeros(1))
    legend[12:, block:7 * block] = colors(np.linspace(0.0, 1.0, 6 * block))
    legend[12:, 7 * block:8 * block] = colors(np.ones(1))
    legend[12:, 9 * block:] = OVER
    write_png(path, np.concatenate([image, legend]))


parser = argparse.ArgumentParser()
parser.add_argument("--part-dir", type=Path, required=True)
parser.add_argument("--top-dir", type=Path, required=True)
parser.add_argument("--part-report", type=Path)
parser.add_argument("--top-report", type=Path)
parser.add_argument("--part-limits", type=Path, default=Path("signoff/mte_part.limits.toml"))
parser.add_argument("--top-limits", type=Path, default=Path("signoff/mte_top.limits.toml"))
parser.add_argument("--supply", type=float, default=0.63)
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--limit-pct", type=float, default=3.0)
parser.add_argument("--maps", type=Path, required=True)
args = parser.parse_args()
args.maps.mkdir(parents=True, exist_ok=True)
supply_mv = args.supply * 1000
print(f"ir_total: supply {args.supply} V, scale {args.scale}, limit {args.limit_pct}% per rail")

# Find the worst drop of each level and rail
levels = [
    ("mte_part", args.part_dir, args.part_report, args.part_limits),
    ("mte_top", args.top_dir, args.top_report, args.top_limits),
]
worst = {}
for level, folder, report_path, limits_path in levels:
    figures = load(report_path or folder.parent / "report.json", lambda stream: json.load(stream)["figures"])
    level_pct = load(limits_path, lambda stream: tomllib.load(stream)["limits"]["ir_drop_pct"])
    print(f"ir_total: {level} report {figures['ir_drop_mv']:.3f} mV ({figures['ir_drop_pct']:.3f}%)"
          f" on its worse rail at {figures['power_mw']:.2f} mW, sign-off limit {level_pct}%")
    for rail in RAILS:
        path = folder / f"{rail}.voltage.csv"
        print(f"ir_total: reading {path}")
        names, x, y, drop = read_rail(path, rail, args.supply)
        index = int(np.argmax(drop))
        worst[level, rail] = drop[index] * 1000
        print(f"ir_total: {level} {rail} {len(drop)} pins, worst {worst[level, rail]:.3f} mV"
              f" ({worst[level, rail] / supply_mv * 100:.3f}%) at {names[index]} ({x[index]:.3f}, {y[index]:.3f}),"
              f" report {figures['ir_drop_mv']:.3f} mV")
        map_path = args.maps / f"{level}_{rail}.png"
        write_map(map_path, x, y, drop, figures["die_width_um"], figures["die_height_um"], args.supply * level_pct / 100)
        print(f"ir_total: wrote {map_path}")

# Add both levels per rail and scale to the target load
limit_mv = supply_mv * args.limit_pct / 100
failed = []
for rail in RAILS:
    total = worst["mte_part", rail] + worst["mte_top", rail]
    scaled = total * args.scale
    verdict = "PASS" if scaled <= limit_mv else "FAIL"
    print(f"ir_total: {rail} sum {total:.3f} mV ({total / supply_mv * 100:.3f}%), x{args.scale} {scaled:.3f} mV"
          f" ({scaled / supply_mv * 100:.3f}%), limit {limit_mv:.3f} mV: {verdict}")
    if verdict == "FAIL":
        failed.append(f"{rail} {scaled:.3f} mV over {limit_mv:.3f} mV")
if failed:
    fail(", ".join(failed))
print("ir_total: PASS")
