#!/usr/bin/env python3
"""Wires and layers that a metal-only change alters"""

import argparse
import collections
import re
import sys


# Read each net's pins and wire statements
def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS") + 1]
    nets = {}
    for entry in re.findall(r"\n    - .*?;(?=\n)", section, re.S):
        name = entry.split()[1]
        head, _, wires = entry.partition("+ ROUTED ")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(" + ")[0]))
        statements = collections.Counter()
        if wires:
            for statement in re.split(r"\s+NEW\s+", wires.rstrip(" ;\n")):
                statements[" ".join(statement.split())] += 1
        nets[name] = (pins, statements)
    return nets


# Name the layers that a wire statement draws on
def layers(statement):
    found = {statement.split()[0]}
    for via in re.findall(r"\bVIA(\d)(\d)\w*", statement):
        found.update({f"M{via[0]}", f"V{via[0]}", f"M{via[1]}"})
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base layout's DEF")
    parser.add_argument("--changed", required=True, help="the changed layout's DEF")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    base = read_nets(arguments.base)
    changed = read_nets(arguments.changed)
    print(f"eco_layers: {len(base)} base nets, {len(changed)} changed nets")

    # Sort the nets by what changed
    kinds = collections.defaultdict(list)
    touched = collections.Counter()
    removed = collections.Counter()
    for name, (pins, statements) in sorted(changed.items()):
        if name not in base:
            kinds["new"].append(name)
            for statement in statements.elements():
                for layer in layers(statement):
                    touched[layer] += 1
            continue
        base_pins, base_statements = base[name]
        added = statements - base_statements
        gone = base_statements - statements
        if not added and not gone and pins == base_pins:
            continue
        if gone:
            kinds["routed afresh"].append(name)
        elif added:
            kinds["tapped"].append(name)
        else:
            kinds["pins only"].append(name)
        for statement in added.elements():
            for layer in layers(statement):
                touched[layer] += 1
        for statement in gone.elements():
            for layer in layers(statement):
                removed[layer] += 1
    for name in sorted(set(base) - set(changed)):
        kinds["removed"].append(name)

    order = lambda layer: (int(layer[1:]), layer[0] == "M")
    with open(arguments.report, "w") as handle:
        handle.write("# Nets and layers that the change alters, from the base and changed DEFs\n")
        for kind in ("new", "tapped", "routed afresh", "pins only", "removed"):
            handle.write(f"{kind}: {len(kinds[kind])}\n")
            for name in kinds[kind]:
                handle.write(f"  {name}\n")
        handle.write("layers with new wires or vias: " +
                     " ".join(f"{layer} ({touched[layer]})" for layer in sorted(touched, key=order)) + "\n")
        handle.write("layers with wires or vias taken away: " +
                     " ".join(f"{layer} ({removed[layer]})" for layer in sorted(removed, key=order)) + "\n")
    for kind in ("new", "tapped", "routed afresh", "pins only", "removed"):
        print(f"eco_layers: {len(kinds[kind])} nets {kind}")
    print("eco_layers: layers drawn on: " + " ".join(sorted(set(touched) | set(removed), key=order)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
