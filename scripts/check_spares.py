#!/usr/bin/env python3
# Spare cells in a layout

import argparse
import collections
import re
import sys

PREFIX = "check_spares:"


class ReadError(Exception):
    pass


def say(message):
    print(f"{PREFIX} {message}", flush=True)


# Read the groups that the place stage laid down
def read_list(path):
    groups, spares = {}, {}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            try:
                if tokens[0] == "group" and len(tokens) == 5:
                    groups[tokens[1]] = (float(tokens[2]), float(tokens[3]), float(tokens[4]))
                elif tokens[0] == "spare" and len(tokens) == 5:
                    group = "_".join(tokens[1].split("_")[:2])
                    spares[tokens[1]] = (tokens[2], group)
                else:
                    raise ValueError
            except ValueError:
                raise ReadError(f"{path}:{line_number}: unreadable line {line.strip()!r}") from None
    for name, (_, group) in spares.items():
        if group not in groups:
            raise ReadError(f"{path}: {name} belongs to no listed group")
    if not spares:
        raise ReadError(f"{path}: lists no spare cell")
    return groups, spares


# Read the spares that a change uses
# A second name on a line is the one that the cell takes in the changed layout.
def read_used(path, spares):
    used = {}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            tokens = line.split("#", 1)[0].split()
            if not tokens:
                continue
            if len(tokens) > 2 or tokens[0] not in spares:
                raise ReadError(f"{path}:{line_number}: {tokens[0]} is not a listed spare")
            used[tokens[0]] = tokens[-1]
    if not used:
        raise ReadError(f"{path}: names no spare")
    return used


# Read each cell's input pins
def read_inputs(paths, masters):
    inputs = {}
    for path in paths:
        macro, pin = None, None
        with open(path) as stream:
            for line in stream:
                tokens = line.split()
                if len(tokens) >= 2 and tokens[0] == "MACRO":
                    macro = tokens[1]
                elif len(tokens) >= 2 and tokens[0] == "PIN":
                    pin = tokens[1]
                elif len(tokens) >= 2 and tokens[0] == "DIRECTION" and macro in masters:
                    if tokens[1] == "INPUT":
                        inputs.setdefault(macro, set()).add(pin)
                    else:
                        inputs.setdefault(macro, set())
    missing = sorted(set(masters) - set(inputs))
    if missing:
        raise ReadError(f"no LEF gives the pins of {' '.join(missing)}")
    return inputs


# Read the components and each net's pins from the DEF
def read_def(path):
    units, components, nets = None, {}, {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("COMPONENTS "):
                break
        else:
            raise ReadError(f"{path}: no COMPONENTS section")
        if units is None:
            raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
        for text in statements(line, stream, "COMPONENTS"):
            tokens = text.split()
            if len(tokens) < 3 or tokens[0] != "-":
                raise ReadError(f"{path}: unreadable component {text[:80]!r}")
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in tokens:
                    at = tokens.index(status)
                    place = (status, int(tokens[at + 2]) / units, int(tokens[at + 3]) / units)
            components[tokens[1]] = (tokens[2], place)
        for line in stream:
            if line.startswith("NETS "):
                break
        else:
            raise ReadError(f"{path}: no NETS section")
        for text in statements(line, stream, "NETS"):
            head = text.split(" + ", 1)[0]
            tokens = head.split()
            if len(tokens) < 2 or tokens[0] != "-":
                raise ReadError(f"{path}: unreadable net {text[:80]!r}")
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            nets[tokens[1]] = pins
    return components, nets


def statements(first, stream, section):
    if not first.startswith(section + " "):
        raise ReadError(f"expected {section}")
    text = []
    for line in stream:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise ReadError(f"no END {section}")


def main():
    parser = argparse.ArgumentParser(description="Check that every listed spare cell stands in a layout.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--list", required=True, help="the place stage's spares.txt")
    parser.add_argument("--lefs", required=True, help="cell LEF files, separated by spaces")
    parser.add_argument("--used", help="spares that a metal-only change has wired, one name a line")
    parser.add_argument("--share", nargs=2, type=float, default=(1.0, 2.0), metavar=("LOW", "HIGH"),
                        help="bounds of the spares' share of the placed cells, in percent")
    args = parser.parse_args()

    try:
        groups, spares = read_list(args.list)
        used = read_used(args.used, spares) if args.used else {}
        inputs = read_inputs(args.lefs.split(), {master for master, _ in spares.values()})
        say(f"{args.level}: reading {args.def_path}")
        components, nets = read_def(args.def_path)
    except (OSError, ReadError) as error:
        say(f"FAIL {args.level}: {error}")
        return 1

    # Find each pin's net and the tie cells' outputs
    net_of = {}
    for net, pins in nets.items():
        for component, pin in pins:
            net_of[(component, pin)] = net
    tied = set()
    for net, pins in nets.items():
        for component, pin in pins:
            if component in components and components[component][0].startswith("TIE"):
                tied.add(net)

    faults = []
    kinds = collections.Counter()
    for listed, (master, group) in sorted(spares.items()):
        name = used.get(listed, listed)
        if name not in components:
            faults.append(f"{name} ({master}) is missing")
            continue
        placed_master, place = components[name]
        if placed_master != master:
            faults.append(f"{name} is {placed_master}, listed as {master}")
        if place is None:
            faults.append(f"{name} is not placed")
        else:
            anchor_x, anchor_y, half_box = groups[group]
            distance = max(abs(place[1] - anchor_x), abs(place[2] - anchor_y))
            if distance > half_box + 1e-6:
                faults.append(f"{name} stands {distance:.2f} um from the anchor of {group}, over {half_box:.1f}")
        wired = 0
        for pin in sorted(inputs[master]):
            net = net_of.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} is floating")
            elif net not in tied:
                wired += 1
                if listed not in used:
                    faults.append(f"{name}/{pin} is on {net}, which no tie cell drives")
        if listed in used and not wired:
            faults.append(f"{name} is listed as used, but every input is tied")
        kinds[placed_master] += 1

    # Count the spares and their share of the placed cells
    unlisted = sorted(name for name in components if name.startswith("spare_") and name not in spares)
    unlisted += sorted(name for name in spares if name in used and used[name] != name and name in components)
    for name in unlisted:
        faults.append(f"{name} is in the layout but not in the list")
    placed = sum(1 for name, (master, _) in components.items()
                 if not re.match(r"(FILLER|TAPCELL|DECAP)", master) and not master.startswith(("fakeram", "fakeregfile", "mte_")))
    share = 100.0 * len(spares) / placed if placed else 0.0
    for master, count in sorted(kinds.items()):
        say(f"{args.level}: {count:4d} {master}")
    say(f"{args.level}: {len(spares)} spare cells in {len(groups)} groups, {share:.2f}% of {placed} cells")
    if used:
        say(f"{args.level}: {len(used)} used by a change, {len(spares) - len(used)} free")
    if not args.share[0] <= share <= args.share[1]:
        faults.append(f"the spares are {share:.2f}% of the cells, outside {args.share[0]} to {args.share[1]}%")

    for fault in faults:
        say(f"FAIL {args.level}: {fault}")
    if faults:
        return 1
    say(f"PASS {args.level}: every listed spare is placed in its group, every free one with every input tied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
