#!/usr/bin/env python3
# SPEF totals

import argparse
import sys

CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def fail(message):
    print(f"spef_total: FAIL {message}")
    sys.exit(1)


def unit(fields, table, path, number):
    try:
        return float(fields[1]) * table[fields[2].upper()]
    except (IndexError, KeyError, ValueError):
        fail(f"{path}:{number}: cannot read the unit {' '.join(fields)!r}")


# Sum the net totals and the resistors of one file
def total(path):
    cap_scale = res_scale = None
    nets = 0
    capacitance = resistance = 0.0
    section = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            try:
                if keyword == "*C_UNIT":
                    cap_scale = unit(fields, CAP_UNITS, path, number)
                elif keyword == "*R_UNIT":
                    res_scale = unit(fields, RES_UNITS, path, number)
                elif keyword == "*D_NET":
                    if section is not None:
                        raise ValueError("net opened before the last one ended")
                    if cap_scale is None or res_scale is None:
                        raise ValueError("net before the units")
                    if len(fields) != 3:
                        raise ValueError("expected a name and one total")
                    capacitance += float(fields[2]) * cap_scale
                    nets += 1
                    section = "*D_NET"
                elif keyword == "*R_NET":
                    raise ValueError("reduced nets are not summed")
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    if section is None:
                        raise ValueError(f"{keyword} outside a net")
                    section = keyword
                elif keyword == "*END":
                    if section is None:
                        raise ValueError("*END outside a net")
                    section = None
                elif section == "*RES":
                    if len(fields) != 4:
                        raise ValueError("expected an index, two nodes and a value")
                    resistance += float(fields[3]) * res_scale
                elif section == "*CAP":
                    if len(fields) not in (3, 4):
                        raise ValueError("expected an index, one or two nodes and a value")
                    float(fields[-1])
                elif section is None and nets and not keyword.startswith("*"):
                    raise ValueError("text between nets")
            except ValueError as error:
                fail(f"{path}:{number}: cannot parse {line.strip()!r} ({error})")
    if section is not None:
        fail(f"{path}: ends inside a net")
    if nets == 0:
        fail(f"{path}: no *D_NET")
    return nets, capacitance, resistance


parser = argparse.ArgumentParser()
parser.add_argument("spef", nargs="+")
parser.add_argument("--reference", help="SPEF to compare every other file with")
parser.add_argument("--limit-pct", type=float, help="largest capacitance difference from the reference")
args = parser.parse_args()
if args.limit_pct is not None and args.reference is None:
    fail("--limit-pct needs --reference")

# Report each file, the reference first
totals = {}
for path in ([args.reference] if args.reference else []) + args.spef:
    nets, capacitance, resistance = total(path)
    totals[path] = capacitance, resistance
    print(f"spef_total: {path} {nets} nets, {capacitance:.4f} pF, {resistance / 1e3:.1f} kohm")

# Compare with the reference
failures = 0
if args.reference:
    reference_cap, reference_res = totals[args.reference]
    if reference_cap <= 0 or reference_res <= 0:
        fail(f"{args.reference}: no capacitance or resistance to compare with")
    for path in args.spef:
        capacitance, resistance = totals[path]
        cap_pct = 100.0 * (capacitance - reference_cap) / reference_cap
        res_pct = 100.0 * (resistance - reference_res) / reference_res
        verdict = ""
        if args.limit_pct is not None:
            over = abs(cap_pct) > args.limit_pct
            failures += over
            verdict = f", limit {args.limit_pct:g}%: {'FAIL' if over else 'pass'}"
        print(f"spef_total: {path} against {args.reference}: capacitance {cap_pct:+.2f}%,"
              f" resistance {res_pct:+.2f}%{verdict}")
if failures:
    fail(f"{failures} files outside the capacitance limit")
print("spef_total: PASS" if args.limit_pct is not None else "spef_total: done")
