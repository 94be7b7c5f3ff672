#!/usr/bin/env python3
"""Join the routes of a metal-only change to the base layout"""

import argparse
import re
import sys


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    body = text[text.index("\n", start + 1) + 1:end + 1]
    entries = re.findall(r"    - .*?;\n", body, re.S)
    if "".join(entries) != body:
        raise SystemExit("eco_splice: FAIL the NETS section holds text outside net entries")
    return start, end, entries


def entry_name(entry):
    return entry.split()[1]


def routing(entry):
    if "+ ROUTED " not in entry:
        return None
    wires = entry[entry.index("+ ROUTED ") + len("+ ROUTED "):].rstrip().rstrip(";").rstrip()
    if re.search(r"\n\s*\+ ", wires):
        raise SystemExit(f"eco_splice: FAIL net {entry_name(entry)} has statements after its wires")
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connected", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--change-list", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.change_list) as handle:
        change = handle.read()
    names = {}
    for key in ("eco_new_nets", "eco_reroute_nets"):
        value = re.search(rf"set {key} \{{(.*)\}}\n", change).group(1)
        names[key] = re.findall(r"\{([^{}]*)\}|(\S+)", value)
    routed_names = {first or second for key in names for first, second in names[key]}
    branches = {}
    with open(arguments.branches) as handle:
        for line in handle:
            fields = re.findall(r"\{[^{}]*\}|\S+", line)
            if fields:
                branches[fields[1]] = fields[0].strip("{}")

    with open(arguments.routed) as handle:
        routed_text = handle.read()
    _, _, routed_entries = net_entries(routed_text)
    routes = {}
    # A net left with one pin has no wires
    for entry in routed_entries:
        name = entry_name(entry)
        if name in routed_names or name in branches:
            wires = routing(entry)
            pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.split("+")[0]))
            if wires is None and pins > 1:
                raise SystemExit(f"eco_splice: FAIL net {name} was not routed")
            routes[name] = wires
    for name in routed_names | set(branches):
        if name not in routes:
            raise SystemExit(f"eco_splice: FAIL net {name} is missing from the routed layout")

    # Tapped names come as the database spells them, escaped or not
    taps = {}
    for branch, net in branches.items():
        taps.setdefault(net.replace("\\", ""), []).append(branch)

    with open(arguments.connected) as handle:
        text = handle.read()
    start, end, entries = net_entries(text)
    spliced = []
    done = set()
    for entry in entries:
        name = entry_name(entry)
        if name in routed_names:
            if routing(entry) is not None:
                raise SystemExit(f"eco_splice: FAIL net {name} still has wires")
            if routes[name] is not None:
                entry = entry.rstrip().rstrip(";").rstrip() + "\n      + ROUTED " + routes[name] + " ;\n"
            done.add(name)
        elif name.replace("\\", "") in taps:
            name = name.replace("\\", "")
            wires = routing(entry)
            if wires is None:
                raise SystemExit(f"eco_splice: FAIL tapped net {name} has no wires")
            taper = " TAPER" if "+ NONDEFAULTRULE" in entry else ""
            for branch in taps[name]:
                branch_wires = re.sub(r"^(M\d+|V\d+)", r"\1" + taper, routes[branch])
                branch_wires = re.sub(r"\n(\s*)NEW (M\d+|V\d+)", r"\n\1NEW \2" + taper, branch_wires)
                wires += "\n      NEW " + branch_wires
            entry = entry[:entry.index("+ ROUTED ")] + "+ ROUTED " + wires + " ;\n"
            done.add(name)
        spliced.append(entry)
    missing = (routed_names | set(taps)) - done
    if missing:
        raise SystemExit(f"eco_splice: FAIL nets not found in the base: {' '.join(sorted(missing))}")

    header = text[:start]
    count_line = text[start:text.index("\n", start + 1) + 1]
    with open(arguments.out, "w") as handle:
        handle.write(header + count_line + "".join(spliced) + text[end:])
    print(f"eco_splice: {len(routed_names)} nets routed, {len(branches)} branches joined to {len(taps)} nets")


if __name__ == "__main__":
    sys.exit(main())
