#!/usr/bin/env python3
# Die power by kind with leakage

import argparse
import csv
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

WORKLOADS = ("idle", "workload")
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"

parser = argparse.ArgumentParser()
parser.add_argument("--runs", type=Path, default=Path("build/pw/runs"))
parser.add_argument("--cells", type=Path, required=True, help="kinds of the top cells from power_breakdown.py --cells-out")
parser.add_argument("--libs", type=Path, nargs="+", default=sorted(LIB_DIR.glob("asap7sc7p5t_*_SS_nldm_*.lib*")))
parser.add_argument("--tolerance-pct", type=float, default=0.1)
args = parser.parse_args()

# Rows in the order of the release 1.2 breakdown
ROWS = (
    ("clock tree, clk root to the gates", r"clock, clk root to the gates$"),
    ("position gates with their subtrees", r"clock, gate u_edge_in\.gen_position"),
    ("distribution gates with their subtrees", r"clock, gate u_edge_in\.gen_distribute"),
    ("log bank clock buffers, then gates", r"clock, (gate u_event_log\.u_bank|clk root, log bank)"),
    ("stage 1 position registers [5:0]", r"registers, u_edge_in\.edge_stage1 position"),
    ("stage 1 valid and level registers [7:6]", r"registers, u_edge_in\.edge_stage1 valid"),
    ("distribution registers", r"registers, u_edge_in\.gen_distribute"),
    ("edge_data input buffers", r"port edge_data, input buffers"),
    ("edge_data hold buffers", r"port edge_data, hold buffers"),
    ("edge_data slew and load buffers", r"port edge_data, slew and load buffers"),
    ("partition edge_* pins, drivers and buffers", r"partition pins edge_\*"),
    ("internal nets, hold buffers", r"internal nets, hold buffers"),
    ("internal nets, slew and load buffers", r"internal nets, slew and load buffers"),
)
SPARES = "spare cells"
OTHER = "other top cells"
PART_ROWS = ("partitions, hold buffers", "partitions, spare cells", "partitions, other cells")

failures = []


def fail(message):
    print(f"power_rise: FAIL {message}")
    sys.exit(1)


# Read each cell's leakage
# The Liberty gives leakage per input state only, so the mean of the states on VDD stands for the cell.
leakage = {}
for path in args.libs:
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        text = stream.read()
    for match in re.finditer(r"\n  cell \((\w+)\) \{(.*?)(?=\n  cell \(|\Z)", text, re.S):
        values = [float(value) for value in re.findall(
            r"leakage_power \(\) \{\s*value : ([-0-9.eE+]+);[^}]*?related_pg_pin : VDD;", match.group(2))]
        if values:
            leakage[match.group(1)] = sum(values) / len(values) * 1e-9
print(f"power_rise: leakage of {len(leakage)} cells from {len(args.libs)} Liberty files (pW, mean of states)")

# Read the top cells' kinds
with open(args.cells, newline="") as stream:
    kinds = {row["instance"]: row["kind"] for row in csv.DictReader(stream, delimiter="\t")}
print(f"power_rise: {len(kinds)} top cells from {args.cells}")


def row_of(name):
    if "/" in name:
        local = name.split("/", 1)[1]
        if local.startswith("hold"):
            return PART_ROWS[0]
        return PART_ROWS[1] if local.startswith("spare_") else PART_ROWS[2]
    if name.startswith("spare_"):
        return SPARES
    kind = kinds.get(name)
    if kind is None:
        failures.append(f"{name} has no kind")
        return OTHER
    for label, pattern in ROWS:
        if re.match(pattern, kind):
            return label
    return OTHER


# Sum every instance into its row
table = defaultdict(lambda: defaultdict(float))
counted = False
for workload in WORKLOADS:
    path = args.runs / workload / "instances.tsv"
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    print(f"power_rise: {workload} {len(rows)} instances from {path}")
    for row in rows:
        if row["cell"].startswith("fake") or row["cell"] == "mte_part":
            continue
        entry = table[row_of(row["instance"])]
        entry[workload] += float(row["total_w"]) * 1e3
        if not counted:
            entry["count"] += 1
            entry["leakage"] += leakage.get(row["cell"], 0.0)
            entry["SLVT"] += row["cell"].endswith("_SL")
    counted = True

# Print the table
order = [label for label, _ in ROWS] + [SPARES, OTHER, "top cells", *PART_ROWS, "die cells"]
top = {key: sum(table[label][key] for label in order[:len(ROWS) + 2]) for key in ("count", "idle", "workload", "leakage", "SLVT")}
die = {key: top[key] + sum(table[label][key] for label in PART_ROWS) for key in top}
table["top cells"], table["die cells"] = top, die
print()
print(f"{'':44}{'cells':>8}{'SLVT':>7}{'idle mW':>10}{'full mW':>10}{'leakage mW':>12}")
for label in order:
    row = table[label]
    print(f"{label:44}{int(row['count']):>8}{int(row['SLVT']):>7}{row['idle']:>10.4f}{row['workload']:>10.4f}"
          f"{row['leakage']:>12.4f}")

# Count the hold buffers
hold_edge = int(table["edge_data hold buffers"]["count"])
hold_top = sum(1 for name in kinds if name.startswith("hold"))
print()
print(f"power_rise: hold buffers of the top, on edge inputs and in all: {hold_edge:,}, {hold_top:,}")

# Check the sums against the level sums
print()
for workload in WORKLOADS:
    text = open(args.runs / workload / "levels.log").read()
    for level, measured in (("top", top[workload]), ("die", die[workload])):
        found = re.search(rf"^power_levels: {workload} {level} cells ([0-9.]+) mW", text, re.M)
        if not found:
            failures.append(f"{workload}: levels.log gives no {level} cell power")
            continue
        expected = float(found.group(1))
        error = 100 * abs(measured - expected) / expected
        verdict = "pass" if error <= args.tolerance_pct else "FAIL"
        print(f"power_rise: {workload} {level} cells {measured:.4f} mW, levels.log {expected:.3f} mW,"
              f" off by {error:.3f}%: {verdict}")
        if verdict == "FAIL":
            failures.append(f"{workload} {level} cells {measured:.4f} mW against {expected:.3f} mW")

for failure in failures[:20]:
    print(f"power_rise: FAIL {failure}")
print(f"power_rise: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
