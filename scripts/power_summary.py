#!/usr/bin/env python3
# Power and static drop of the three workloads

import argparse
import csv
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

WORKLOADS = (("workload", "full", "full load"), ("idle", "idle", "idle"), ("partial", "partial", "partial load"))
LEVELS = ("mte_part", "mte_top")
RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
EMPTY = (200, 200, 200)
OVER = (255, 0, 255)
SCALE = np.array([(0, 0, 130), (0, 120, 255), (0, 200, 90), (250, 220, 0), (220, 0, 0)], float)

failures = []


def fail(message):
    print(f"power_summary: FAIL {message}")
    sys.exit(1)


# Read one rail's pin voltages as drops
def read_rail(path, rail, supply):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    points = []
    names = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != HEADER:
            fail(f"{path}: unexpected header")
        for number, row in enumerate(rows, 2):
            try:
                instance, terminal, _, x, y, volts = row
                point = (float(x), float(y), float(volts))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {','.join(row)!r}")
            if terminal != rail or not 0.0 <= point[2] <= supply:
                fail(f"{path}:{number}: {terminal} at {point[2]} V on the {rail} rail")
            names.append(instance)
            points.append(point)
    if not points:
        fail(f"{path}: no pins")
    x, y, volts = np.array(points).T
    return names, x, y, (supply - volts if rail == "VDD" else volts)


def die_size(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    fail(f"{path} has no DIEAREA")


def colors(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(SCALE) - 1)
    low = np.minimum(position.astype(int), len(SCALE) - 2)
    weight = (position - low)[..., None]
    return (SCALE[low] * (1 - weight) + SCALE[low + 1] * weight).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


# Draw the worst drop per 1 um bin, on the level's sign-off bar as full scale
def write_map(path, x, y, drop, width, height, limit):
    columns, rows = int(np.ceil(width)), int(np.ceil(height))
    worst = np.full((rows, columns), -1.0)
    np.maximum.at(worst, (np.clip(y.astype(int), 0, rows - 1), np.clip(x.astype(int), 0, columns - 1)), drop)
    image = colors(worst / limit)
    image[worst > limit] = OVER
    image[worst < 0] = EMPTY
    zoom = -(-600 // max(rows, columns))
    image = image[::-1].repeat(zoom, axis=0).repeat(zoom, axis=1)
    pixels = image.shape[1]
    block = pixels // 10
    legend = np.full((40, pixels, 3), 255, np.uint8)
    legend[12:, :block] = colors(np.zeros(1))
    legend[12:, block:7 * block] = colors(np.linspace(0.0, 1.0, 6 * block))
    legend[12:, 7 * block:8 * block] = colors(np.ones(1))
    legend[12:, 9 * block:] = OVER
    write_png(path, np.concatenate([image, legend]))


parser = argparse.ArgumentParser()
parser.add_argument("--runs", type=Path, required=True)
parser.add_argument("--ratio-log", type=Path, required=True)
parser.add_argument("--maps", type=Path, required=True)
parser.add_argument("--table", type=Path, required=True)
parser.add_argument("--part-def", type=Path, default=Path("build/mte_part/final/mte_part.def"))
parser.add_argument("--top-def", type=Path, default=Path("build/mte_top/final/mte_top.def"))
parser.add_argument("--part-limits", type=Path, default=Path("signoff/mte_part.limits.toml"))
parser.add_argument("--top-limits", type=Path, default=Path("signoff/mte_top.limits.toml"))
parser.add_argument("--supply", type=float, default=0.63)
parser.add_argument("--full-scale", type=float, default=1.25)
parser.add_argument("--limit-pct", type=float, default=3.0)
parser.add_argument("--run", default="power-02-workloads")
args = parser.parse_args()
args.maps.mkdir(parents=True, exist_ok=True)
supply_mv = args.supply * 1e3
limit_mv = supply_mv * args.limit_pct / 100
print(f"power_summary: supply {args.supply} V, limit {args.limit_pct}% per rail, full load x{args.full_scale}")

# Read the ratio check's verdict
try:
    ratio_text = args.ratio_log.read_text()
except OSError as error:
    fail(f"cannot read {args.ratio_log}: {error}")
ratios = {name: float(value) for name, value in re.findall(r"^power_ratio: (\w+) ([0-9.]+)% of full load", ratio_text, re.M)}
if not re.search(r"^power_ratio: PASS$", ratio_text, re.M) or set(ratios) != {"idle", "partial"}:
    failures.append(f"{args.ratio_log} does not pass both ratios")
ratio_cells = {name: float(value) for name, value in re.findall(r"^power_ratio: (\w+) ([0-9.]+) mW from", ratio_text, re.M)}

# Read each workload's power and drops
level_pct = {}
die = {}
for level, limits, layout in (("mte_part", args.part_limits, args.part_def), ("mte_top", args.top_limits, args.top_def)):
    with open(limits, "rb") as stream:
        level_pct[level] = tomllib.load(stream)["limits"]["ir_drop_pct"]
    die[level] = die_size(layout)
power = {}
drop = {}
for workload, ratio_name, _ in WORKLOADS:
    try:
        power[workload] = json.loads((args.runs / workload / "levels.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the levels of {workload}: {error}")
    cells = sum(power[workload]["cells_mw"].values())
    if ratio_name not in ratio_cells or abs(cells - ratio_cells[ratio_name]) > 0.005 * ratio_cells[ratio_name]:
        failures.append(f"{workload} cells {cells:.3f} mW differ from the ratio check's {ratio_cells.get(ratio_name)}")
    for level in LEVELS:
        for rail in RAILS:
            path = args.runs / workload / level / f"{rail}.voltage.csv"
            names, x, y, rail_drop = read_rail(path, rail, args.supply)
            index = int(np.argmax(rail_drop))
            drop[workload, level, rail] = rail_drop[index] * 1e3
            map_path = args.maps / f"ir_{level}_{workload}_{rail}.png"
            write_map(map_path, x, y, rail_drop, *die[level], args.supply * level_pct[level] / 100)
            print(f"power_summary: {workload} {level} {rail} worst {drop[workload, level, rail]:.3f} mV"
                  f" at {names[index]} ({x[index]:.3f}, {y[index]:.3f}), {len(rail_drop)} pins, map {map_path}")

# Add both levels per rail and judge
sums = {}
for workload, _, _ in WORKLOADS:
    scale = args.full_scale if workload == "workload" else 1.0
    for rail in RAILS:
        total = drop[workload, "mte_part", rail] + drop[workload, "mte_top", rail]
        scaled = total * scale
        sums[workload, rail] = (total, scaled)
        verdict = "PASS" if scaled <= limit_mv else "FAIL"
        print(f"power_summary: {workload} {rail} sum {total:.3f} mV, x{scale} {scaled:.3f} mV"
              f" ({scaled / supply_mv * 100:.3f}%), limit {limit_mv:.3f} mV: {verdict}")
        if verdict == "FAIL":
            failures.append(f"{workload} {rail} {scaled:.3f} mV over {limit_mv:.3f} mV")


# Write the tables for the power document
def row(cells):
    return "   * - " + "\n     - ".join(cells)


parts = [f"u_part{index}" for index in range(4)]
lines = [f".. list-table:: Power at SS (mW), run {args.run}", "   :header-rows: 1", "",
         row(["Workload", "Partition cells", "Partition SRAMs (estimate)", "Top cells", "Top SRAMs (estimate)",
              "Die cells", "Die SRAMs (estimate)", "Die total (estimate)", "Cells against full load"])]
for workload, ratio_name, title in WORKLOADS:
    figures = power[workload]
    busiest = figures["drop_partition"]
    die_cells = sum(figures["cells_mw"].values())
    die_srams = sum(figures["srams_mw"].values())
    share = "reference" if workload == "workload" else f"{ratios.get(ratio_name, float('nan')):.1f}%"
    lines.append(row([title, f"{figures['cells_mw'][busiest]:.3f}", f"{figures['srams_mw'][busiest]:.1f}",
                      f"{figures['cells_mw']['top']:.3f}", f"{figures['srams_mw']['top']:.1f}", f"{die_cells:.3f}",
                      f"{die_srams:.1f}", f"{die_cells + die_srams:.2f}", share]))
lines += ["", f".. list-table:: Partition copies at SS, cells + SRAMs (mW), run {args.run}", "   :header-rows: 1", "",
          row(["Workload"] + parts)]
for workload, _, title in WORKLOADS:
    figures = power[workload]
    lines.append(row([title] + [f"{figures['cells_mw'][part]:.3f} + {figures['srams_mw'][part]:.1f}" for part in parts]))
lines += ["", f".. list-table:: Worst static drop (mV, estimates), run {args.run}", "   :header-rows: 1", "",
          row(["Workload", "Partition VDD", "Partition VSS", "Top VDD", "Top VSS", "Sum VDD", "Sum VSS",
               "Judged VDD", "Judged VSS"])]
for workload, _, title in WORKLOADS:
    scale = args.full_scale if workload == "workload" else 1.0
    judged = [f"{sums[workload, rail][1]:.2f} ({sums[workload, rail][1] / supply_mv * 100:.2f}%)" for rail in RAILS]
    if scale != 1.0:
        judged = [f"{text} at x{scale}" for text in judged]
    lines.append(row([title] + [f"{drop[workload, level, rail]:.2f}" for level in LEVELS for rail in RAILS]
                     + [f"{sums[workload, rail][0]:.2f}" for rail in RAILS] + judged))
args.table.write_text("\n".join(lines) + "\n")
print(f"power_summary: wrote {args.table}")

for failure in failures:
    print(f"power_summary: FAIL {failure}")
print("power_summary: FAIL" if failures else "power_summary: PASS")
sys.exit(1 if failures else 0)
