#!/usr/bin/env python3
"""Idle and partial-load power ratios."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--full", required=True)
parser.add_argument("--idle", required=True)
parser.add_argument("--partial", required=True, nargs="+")
parser.add_argument("--idle-limit-pct", type=float, default=15.0)
parser.add_argument("--partial-limit-pct", type=float, default=40.0)
args = parser.parse_args()

failures = []


# Read one run's standard-cell power and its register clock pins toggling per partition
def read_run(workload, path):
    try:
        text = open(path).read()
    except OSError as error:
        failures.append(f"{workload}: {error}")
        return None
    match = re.search(r"^power: (\S+) standard_cell_mw ([0-9.]+)$", text, re.M)
    if not match or re.search(r"^power: FAIL", text, re.M):
        failures.append(f"{workload}: {path} has no standard-cell power or reports a failure")
        return None
    clocked = {part: int(count) for part, count in re.findall(
        r"^power: \S+ (u_part\d+) [0-9.]+ mW, (\d+) of \d+ register clock pins toggling$", text, re.M)}
    return match.group(1), float(match.group(2)), clocked


# Read full load and idle
power = {}
for workload, path in (("full", args.full), ("idle", args.idle)):
    run = read_run(workload, path)
    if run:
        power[workload] = run[1]
        print(f"power_ratio: {workload} {power[workload]:.3f} mW from {path}")
full = power.get("full", 0.0)

# Read every partial-load run
# The partition with the most register clock pins toggling is the one the run enabled. Every
# partition must be that of some run, so a bench that ignores the partition it is given fails.
partial = []
partitions = set()
enabled = set()
for path in args.partial:
    run = read_run("partial", path)
    if not run:
        continue
    name, cells, clocked = run
    partitions.update(clocked)
    if not clocked or max(clocked.values()) == 0:
        failures.append(f"partial: {path} shows no partition clocked")
        continue
    partition = max(clocked, key=clocked.get)
    enabled.add(partition)
    ratio = 100.0 * cells / full if full > 0 else None
    partial.append((ratio, cells, path, name))
    share = f", {ratio:.1f}% of full load" if ratio is not None else ""
    print(f"power_ratio: partial run {name} ({partition} clocked) {cells:.3f} mW{share}")
for partition in sorted(partitions - enabled):
    failures.append(f"partial: no run has {partition} as its clocked partition")

# Judge idle and the worst partial-load run
if full > 0 and "idle" in power:
    ratio = 100.0 * power["idle"] / full
    verdict = "pass" if ratio <= args.idle_limit_pct else "FAIL"
    print(f"power_ratio: idle {ratio:.1f}% of full load, limit {args.idle_limit_pct:.0f}%: {verdict}")
    if verdict == "FAIL":
        failures.append(f"idle {ratio:.1f}% over {args.idle_limit_pct:.0f}%")
if full > 0 and partial:
    ratio, cells, path, name = max(partial)
    verdict = "pass" if ratio <= args.partial_limit_pct else "FAIL"
    print(f"power_ratio: partial {cells:.3f} mW from {path}, the worst of {len(partial)} runs")
    print(f"power_ratio: partial {ratio:.1f}% of full load in {name}, limit {args.partial_limit_pct:.0f}%: {verdict}")
    if verdict == "FAIL":
        failures.append(f"partial {ratio:.1f}% over {args.partial_limit_pct:.0f}% in {name}")

for failure in failures:
    print(f"power_ratio: FAIL {failure}")
print("power_ratio: FAIL" if failures else "power_ratio: PASS")
sys.exit(1 if failures else 0)
