#!/usr/bin/env python3
"""Power goals of a release"""

import argparse
import json
import re
import sys
from pathlib import Path


# Read one workload's level sums
def levels(runs, workload):
    path = runs / workload / "levels.json"
    if not path.is_file():
        sys.exit(f"release_goals: FAIL no {path}; run make power-workloads first")
    data = json.loads(path.read_text())
    cells = sum(data["cells_mw"].values())
    srams = sum(data["srams_mw"].values())
    return cells, srams


# Read a ratio from the ratio check's log
def ratio(log, pattern):
    match = re.search(pattern, log, re.M)
    if not match:
        sys.exit(f"release_goals: FAIL no line matching '{pattern}' in the ratio log")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", type=Path, required=True)
    parser.add_argument("--ratio-log", type=Path, required=True)
    parser.add_argument("--idle-die-mw", type=float, required=True)
    parser.add_argument("--idle-ratio-pct", type=float, required=True)
    parser.add_argument("--partial-ratio-pct", type=float, required=True)
    parser.add_argument("--full-die-mw", type=float, required=True)
    args = parser.parse_args()

    if not args.ratio_log.is_file():
        sys.exit(f"release_goals: FAIL no {args.ratio_log}; run make power-workloads first")
    log = args.ratio_log.read_text()
    idle_cells, idle_srams = levels(args.runs, "idle")
    full_cells, full_srams = levels(args.runs, "workload")

    figures = [
        ("die idle power", idle_cells + idle_srams, args.idle_die_mw, "mW"),
        ("standard-cell idle ratio", ratio(log, r"^power_ratio: idle ([0-9.]+)% of full load"), args.idle_ratio_pct, "%"),
        ("standard-cell partial-load ratio, worst run",
         ratio(log, r"^power_ratio: partial ([0-9.]+)% of full load in"), args.partial_ratio_pct, "%"),
        ("die full-load power", full_cells + full_srams, args.full_die_mw, "mW"),
    ]
    failures = 0
    for name, value, goal, unit in figures:
        verdict = "pass" if value <= goal else "FAIL"
        failures += verdict == "FAIL"
        print(f"release_goals: {name} {value:.3f} {unit}, goal at most {goal:g} {unit}: {verdict}")
    print(f"release_goals: idle die power is {idle_cells:.3f} mW of cells and {idle_srams:.3f} mW of clocked SRAMs")
    print("release_goals: FAIL" if failures else "release_goals: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
