#!/usr/bin/env python3
"""Idle and partial-load power ratios."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--full", required=True)
parser.add_argument("--idle", required=True)
parser.add_argument("--partial", required=True)
parser.add_argument("--idle-limit-pct", type=float, default=15.0)
parser.add_argument("--partial-limit-pct", type=float, default=40.0)
args = parser.parse_args()

# Read each workload's standard-cell power
failures = []
power = {}
for workload, path in (("full", args.full), ("idle", args.idle), ("partial", args.partial)):
    try:
        text = open(path).read()
    except OSError as error:
        failures.append(f"{workload}: {error}")
        continue
    match = re.search(r"^power: \S+ standard_cell_mw ([0-9.]+)$", text, re.M)
    if not match or re.search(r"^power: FAIL", text, re.M):
        failures.append(f"{workload}: {path} has no standard-cell power or reports a failure")
        continue
    power[workload] = float(match.group(1))
    print(f"power_ratio: {workload} {power[workload]:.3f} mW from {path}")

# Judge the ratios
for workload, limit in (("idle", args.idle_limit_pct), ("partial", args.partial_limit_pct)):
    if workload not in power or "full" not in power or power["full"] <= 0:
        continue
    ratio = 100.0 * power[workload] / power["full"]
    verdict = "pass" if ratio <= limit else "FAIL"
    print(f"power_ratio: {workload} {ratio:.1f}% of full load, limit {limit:.0f}%: {verdict}")
    if ratio > limit:
        failures.append(f"{workload} {ratio:.1f}% over {limit:.0f}%")

for failure in failures:
    print(f"power_ratio: FAIL {failure}")
print("power_ratio: FAIL" if failures else "power_ratio: PASS")
sys.exit(1 if failures else 0)
