#!/usr/bin/env python3
# Power of each level in one workload

import argparse
import csv
import json
import sys
import tomllib
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"power_levels: FAIL {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path, newline="") as stream:
            return list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# Supply points of a configuration, with those of the files that it includes
def config_sources(path):
    data = read_toml(path)
    sources = dict(data.get("power", {}).get("sources", {}))
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for rail, points in config_sources(Path(include)).items():
            sources.setdefault(rail, points)
    return sources


parser = argparse.ArgumentParser()
parser.add_argument("--workload", required=True)
parser.add_argument("--instances", type=Path, required=True)
parser.add_argument("--srams", type=Path, required=True)
parser.add_argument("--part-config", type=Path, default=Path("signoff/mte_part.toml"))
parser.add_argument("--top-config", type=Path, default=Path("signoff/mte_top.toml"))
parser.add_argument("--part-limits", type=Path, default=Path("signoff/mte_part.limits.toml"))
parser.add_argument("--top-limits", type=Path, default=Path("signoff/mte_top.limits.toml"))
parser.add_argument("--part-source-um", type=float, default=0.544)
parser.add_argument("--top-source-um", type=float, default=1.5)
parser.add_argument("--supply", type=float, default=0.63)
parser.add_argument("--sram-clock-scale", type=float, default=1.0)
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

# Take the SRAM figures from the sign-off configuration
figures_mw = {}
for path in (args.part_limits, args.top_limits):
    figures_mw.update(read_toml(path).get("power", {}).get("macro_mw", {}))
if not figures_mw:
    fail("no [power] macro_mw in the limits files")
# Scale the SRAM figures with the clock
# The figures hold at 1.125 GHz and are dynamic power, so a faster clock scales them.
figures_mw = {cell: mw * args.sram_clock_scale for cell, mw in figures_mw.items()}
print("power_levels: SRAM figures " + ", ".join(f"{cell} {mw:.3f} mW" for cell, mw in sorted(figures_mw.items()))
      + f", scaled by {args.sram_clock_scale:.4f} with the clock (estimate)")

# Decide each SRAM's power
# A bank whose clock toggles in the window counts at its figure, accessed or not. A bank
# whose clock is stopped by its partition's root gate counts nothing, because its views
# carry no power of their own and the figures hold for an active bank.
sram_watts = {}
states = defaultdict(lambda: defaultdict(int))
for row in read_table(args.srams):
    cell = row["cell"]
    if cell not in figures_mw:
        fail(f"{row['instance']}: no figure for {cell}")
    try:
        clocked = float(row["clock_toggles_per_ns"]) > 0
        accessed = float(row["enable_duty"]) > 0
    except ValueError:
        fail(f"{args.srams}: cannot parse {row}")
    level = row["instance"].split("/")[0] if "/" in row["instance"] else "top"
    state = "accessed" if clocked and accessed else "clocked" if clocked else "stopped"
    states[level][state] += 1
    sram_watts[row["instance"]] = figures_mw[cell] * 1e-3 if clocked else 0.0
if not sram_watts:
    fail(f"{args.srams} lists no SRAM")

# Add up cells and SRAMs for each level
cells = defaultdict(float)
srams = defaultdict(float)
watts = {}
for row in read_table(args.instances):
    name = row["instance"]
    level = name.split("/")[0] if "/" in name else "top"
    try:
        power = float(row["total_w"])
    except ValueError:
        fail(f"{args.instances}: cannot parse {row}")
    if row["cell"].startswith("fake"):
        if name not in sram_watts:
            fail(f"{name} has no SRAM state")
        power = sram_watts[name]
        srams[level] += power
    elif row["cell"] != "mte_part":
        cells[level] += power
    watts[name] = power
parts = sorted(level for level in cells if level != "top")
if len(parts) != 4 or "top" not in cells:
    fail(f"expected the top and four partitions, found {sorted(cells)}")

for level in ["top"] + parts:
    state = ", ".join(f"{count} {name}" for name, count in sorted(states[level].items()))
    print(f"power_levels: {args.workload} {level} cells {cells[level] * 1e3:.3f} mW,"
          f" SRAMs {srams[level] * 1e3:.3f} mW ({state})")
die_cells = sum(cells.values())
die_srams = sum(srams.values())
print(f"power_levels: {args.workload} die cells {die_cells * 1e3:.3f} mW, SRAMs {die_srams * 1e3:.3f} mW,"
      f" total {(die_cells + die_srams) * 1e3:.3f} mW")

# Take the partition copy with the most power for the partition's drop
worst_part = max(parts, key=lambda part: cells[part] + srams[part])
print(f"power_levels: {args.workload} partition drop on {worst_part}"
      f" at {(cells[worst_part] + srams[worst_part]) * 1e3:.3f} mW")

# Write each level's power and feed points
level_power = {
    "mte_part": {name.split("/", 1)[1]: power for name, power in watts.items() if name.startswith(worst_part + "/")},
    "mte_top": {name: power for name, power in watts.items() if "/" not in name},
}
for part in parts:
    level_power["mte_top"][part] = cells[part] + srams[part]
configs = {"mte_part": (args.part_config, args.part_source_um), "mte_top": (args.top_config, args.top_source_um)}
for level, power in level_power.items():
    folder = args.out / level
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "power.tsv", "w") as stream:
        stream.write("instance\ttotal_w\n")
        for name, value in sorted(power.items()):
            stream.write(f"{name}\t{value!r}\n")
    config, size = configs[level]
    sources = config_sources(config)
    for rail, volts in (("VDD", args.supply), ("VSS", 0.0)):
        points = sources.get(rail)
        if not points:
            fail(f"{config} has no [power] sources for {rail}")
        with open(folder / f"{rail}.vsrc", "w") as stream:
            for _, x, y in points:
                stream.write(f"{x}, {y}, {size}, {volts}\n")
    print(f"power_levels: {args.workload} {level} {len(power)} instances,"
          f" {sum(power.values()) * 1e3:.3f} mW, written to {folder}")

summary = {
    "workload": args.workload,
    "cells_mw": {level: value * 1e3 for level, value in cells.items()},
    "srams_mw": {level: value * 1e3 for level, value in srams.items()},
    "sram_states": {level: dict(value) for level, value in states.items()},
    "drop_partition": worst_part,
    "level_mw": {level: sum(power.values()) * 1e3 for level, power in level_power.items()},
}
(args.out / "levels.json").write_text(json.dumps(summary, indent=1))
print(f"power_levels: {args.workload} wrote {args.out / 'levels.json'}")
