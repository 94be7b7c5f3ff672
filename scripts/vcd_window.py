#!/usr/bin/env python3
"""Shift a power window's VCD to start at time zero, for the timer's activity reader."""

import argparse
import re
import sys

# The timer divides each toggle count by the last time in the file, so the dump must start
# at zero. It also splits names at brackets, so escaped instance names get their brackets
# escaped.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--from-ns", type=float, required=True)
parser.add_argument("--to-ns", type=float, required=True)
args = parser.parse_args()

scope = re.compile(r"^(\s*\$scope\s+\S+\s+)(\S+)(\s+\$end\s*)$")
timescale_ps = None
offset = None
first = None
last = None
scopes = 0
with open(args.source) as source, open(args.target, "w") as target:
    lines = iter(source)
    for line in lines:
        if line.startswith("$timescale"):
            text = line if "$end" in line else line + next(lines)
            match = re.search(r"(\d+)\s*(ps|ns)", text)
            if not match:
                sys.exit(f"vcd_window: FAIL unread timescale {text.strip()}")
            timescale_ps = int(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
            offset = round(args.from_ns * 1000 / timescale_ps)
            target.write(text)
            continue
        if line.startswith("#"):
            if offset is None:
                sys.exit("vcd_window: FAIL a time comes before the timescale")
            time = int(line[1:])
            first = time if first is None else first
            last = time
            target.write(f"#{time - offset}\n")
            continue
        if "$scope" in line:
            match = scope.match(line)
            if match and ("[" in match.group(2) or "]" in match.group(2)):
                name = match.group(2).replace("[", "\\[").replace("]", "\\]")
                line = match.group(1) + name + match.group(3)
            scopes += 1
        target.write(line)

# Check the dump covers the window
if first is None or scopes == 0:
    sys.exit(f"vcd_window: FAIL {args.source} has no times or no scopes")
start_ns = first * timescale_ps / 1000
end_ns = last * timescale_ps / 1000
print(f"vcd_window: {args.source} from {start_ns:.1f} to {end_ns:.1f} ns, {scopes} scopes")
if abs(start_ns - args.from_ns) > 1 or end_ns > args.to_ns + 1 or end_ns < args.to_ns - 10:
    sys.exit(f"vcd_window: FAIL the dump does not match the window {args.from_ns} to {args.to_ns} ns")
