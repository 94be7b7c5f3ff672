#!/usr/bin/env python3
"""Plant a coupling fault in a SPEF file.

Copies a SPEF file and multiplies every coupling capacitance (a *CAP entry between two nets)
that is listed under one of the given nets by a factor, for the planted fault of the coupled
timing check. Ground capacitances, resistances and the nets' totals stay as they were.

Usage: spef_coupling_fault.py --spef IN --nets NETS_FILE --factor F --out OUT

NETS_FILE holds one net name a line, as the timer names them. Exits 1 if a net is not in the
file or has no coupling to scale, so that a fault that did not apply never passes.
"""
import argparse
import sys


def spef_name(name):
    """A name as the timer gives it, without SPEF's escapes."""
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        nets = {line.strip() for line in handle if line.strip()}
    if not nets:
        print(f"spef_coupling_fault: FAIL no nets in {args.nets}")
        return 1

    names = {}
    scaled = {}
    section = None
    current = None
    in_map = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = spef_name(fields[1])
                elif fields:
                    in_map = False
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = names.get(key, spef_name(key))
                current = name if name in nets else None
                if current is not None:
                    scaled.setdefault(current, [0, 0.0])
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif current is not None and section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    value = float(fields[3])
                    out.write(f"{fields[0]} {fields[1]} {fields[2]} {value * args.factor:.6g}\n")
                    scaled[current][0] += 1
                    scaled[current][1] += value
                    continue
            out.write(line)

    failures = [name for name in sorted(nets) if name not in scaled]
    failures += [name for name, (count, _) in sorted(scaled.items()) if count == 0]
    for name, (count, total) in sorted(scaled.items()):
        print(f"spef_coupling_fault: {name}: {count} couplings, {total * 1000:.2f} fF, times {args.factor:g}")
    if failures:
        print(f"spef_coupling_fault: FAIL no couplings scaled for {', '.join(failures)}")
        return 1
    print(f"spef_coupling_fault: wrote {args.out}, {len(scaled)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
