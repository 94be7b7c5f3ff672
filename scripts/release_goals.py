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
    parser.add_argument("--full-die-mw", type=float, help="goal for die power at full load, if any")
    parser.add_argument("--reference-full-die-mw", type=float, help="an earlier release's die power at full load")
    parser.add_argument("--pending", type=Path, help="pending list whose release-goals rows are open")
    args = parser.parse_args()

    # Read the goals that the pending list holds open
    open_goals = {}
    if args.pending:
        if not args.pending.is_file():
            sys.exit(f"release_goals: FAIL no {args.pending}")
        for line in args.pending.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and fields[0].startswith("release-goals:"):
                open_goals[fields[0].split(":", 1)[1]] = fields[1] if len(fields) > 1 else ""

    if not args.ratio_log.is_file():
        sys.exit(f"release_goals: FAIL no {args.ratio_log}; run make power-workloads first")
    log = args.ratio_log.read_text()
    idle_cells, idle_srams = levels(args.runs, "idle")
    full_cells, full_srams = levels(args.runs, "workload")

    figures = [
        ("idle_die_mw", "die idle power", idle_cells + idle_srams, args.idle_die_mw, "mW"),
        ("idle_ratio_pct", "standard-cell idle ratio",
         ratio(log, r"^power_ratio: idle ([0-9.]+)% of full load"), args.idle_ratio_pct, "%"),
        ("partial_ratio_pct", "standard-cell partial-load ratio, worst run",
         ratio(log, r"^power_ratio: partial ([0-9.]+)% of full load in"), args.partial_ratio_pct, "%"),
    ]
    if args.full_die_mw is not None:
        figures.append(("full_die_mw", "die full-load power", full_cells + full_srams, args.full_die_mw, "mW"))
    unknown = set(open_goals) - {key for key, *_ in figures}
    if unknown:
        sys.exit(f"release_goals: FAIL {args.pending} names no such goal: {', '.join(sorted(unknown))}")

    # Judge each goal, a pending one as open while it misses
    failures = 0
    opened = 0
    for key, name, value, goal, unit in figures:
        if value <= goal and key in open_goals:
            verdict = "FAIL, met but still pending: take the row out"
        elif value <= goal:
            verdict = "pass"
        elif key in open_goals:
            verdict = f"open ({args.pending}: {open_goals[key]})"
        else:
            verdict = "FAIL"
        failures += verdict.startswith("FAIL")
        opened += verdict.startswith("open")
        print(f"release_goals: {name} {value:.3f} {unit}, goal at most {goal:g} {unit}: {verdict}")
    print(f"release_goals: idle die power is {idle_cells:.3f} mW of cells and {idle_srams:.3f} mW of clocked SRAMs")
    full_line = f"release_goals: die full-load power {full_cells + full_srams:.3f} mW ({full_cells:.3f} mW of cells, {full_srams:.3f} mW of SRAMs)"
    if args.reference_full_die_mw is not None:
        full_line += f", against {args.reference_full_die_mw:g} mW in the earlier release"
    print(full_line)
    print("release_goals: FAIL" if failures else "release_goals: OPEN" if opened else "release_goals: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
