#!/usr/bin/env python3
# Scan chain lengths from a netlist

import re
import sys

netlist_path, chain_count, plusarg_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
description_path = sys.argv[4] if len(sys.argv) > 4 else None

# Read the top module's statements
text = open(netlist_path).read()
text = re.sub(r"//[^\n]*", "", text)
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S)
if len(modules) != 1:
    sys.exit(f"scan chains: expected one module in {netlist_path}, found {len(modules)}")
design, body = modules[0]

identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(?:\s*\[\d+\])?"
instance_pattern = re.compile(rf"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+({identifier})\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(rf"\.([A-Za-z0-9_]+)\s*\(\s*({identifier})?\s*\)")
assign_pattern = re.compile(rf"^\s*assign\s+({identifier})\s*=\s*({identifier})\s*$", re.S)


def net_name(name):
    name = re.sub(r"\s+", "", name)
    if name.startswith("\\"):
        name = name[1:]
    return name


# Join the nets of each assign
alias = {}


def root(name):
    while alias.get(name, name) != name:
        name = alias[name]
    return name


loads = {}
cells = {}
for statement in body.split(";"):
    match = assign_pattern.match(statement)
    if match:
        left, right = root(net_name(match.group(1))), root(net_name(match.group(2)))
        if left != right:
            alias[left] = right
        continue
    match = instance_pattern.match(statement)
    if not match or match.group(1) in ("input", "output", "inout", "wire"):
        continue
    master, instance = match.group(1), net_name(match.group(2))
    pins = {pin: net_name(net) for pin, net in pin_pattern.findall(match.group(3)) if net}
    cells[instance] = (master, pins)

# Index the loads of every net
for instance, (master, pins) in cells.items():
    for pin, net in pins.items():
        loads.setdefault(root(net), []).append((instance, pin))


# Copies of scan_en through buffers
scan_enable_nets = set()
queue = [root("scan_en")]
while queue:
    net = queue.pop()
    if net in scan_enable_nets:
        continue
    scan_enable_nets.add(net)
    for instance, pin in loads.get(net, []):
        master, pins = cells[instance]
        if pin == "A" and re.match(r"(BUF|HB)", master) and "Y" in pins:
            queue.append(root(pins["Y"]))


# Find a flop behind a scan multiplexer of NAND gates
# A spare flop has no scan input, so a change that uses one puts it on a chain through
# NAND(scan_en, SI) and a second NAND into its D, which passes SI unchanged in shift.
def multiplexed_flop(instance, pin):
    master, pins = cells[instance]
    if not master.startswith("NAND2") or pin not in ("A", "B") or "Y" not in pins:
        return None
    other = pins.get("B" if pin == "A" else "A")
    if other is None or root(other) not in scan_enable_nets:
        return None
    for second, second_pin in loads.get(root(pins["Y"]), []):
        second_master, second_pins = cells[second]
        if not second_master.startswith("NAND2") or "Y" not in second_pins:
            continue
        for flop, flop_pin in loads.get(root(second_pins["Y"]), []):
            if flop_pin == "D" and cells[flop][0].startswith("DFFHQN"):
                return flop
    return None


# Follow one link through buffers and inverters
def next_link(net):
    found = []
    inversions = 0
    reached = set()
    queue = [(root(net), 0)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        reached.add((net, inverted))
        for instance, pin in loads.get(net, []):
            master, pins = cells[instance]
            if pin == "SI" and master.startswith("SDF"):
                found.append((instance, inverted))
            elif multiplexed_flop(instance, pin):
                found.append((multiplexed_flop(instance, pin), inverted))
            elif pin == "A" and re.match(r"(BUF|HB)", master) and "Y" in pins:
                queue.append((root(pins["Y"]), inverted))
            elif pin == "A" and master.startswith("INV") and "Y" in pins:
                queue.append((root(pins["Y"]), inverted ^ 1))
    return found, reached


# Trace each chain from scan_in to scan_out
results = []
failed = 0
for chain in range(chain_count):
    net = f"scan_in[{chain}]"
    target = root(f"scan_out[{chain}]")
    length = 0
    inverted = 0
    ended = False
    on_chain = set()
    order = []
    while True:
        found, reached = next_link(net)
        ends = [parity for name, parity in reached if name == target]
        if ends and not found:
            inverted ^= ends[0]
            ended = True
            break
        if len(found) != 1:
            break
        instance, parity = found[0]
        if instance in on_chain:
            break
        on_chain.add(instance)
        order.append(instance)
        length += 1
        inverted ^= parity ^ 1
        net = cells[instance][1].get("QN", "")
        if not net:
            break
    if ended:
        print(f"scan chains: chain {chain} holds {length} flops, {'inverting' if inverted else 'not inverting'}")
        results.append((chain, length, inverted, order))
    else:
        print(f"scan chains: chain {chain} does not reach scan_out[{chain}] after {length} flops")
        results.append((chain, 0, 0, []))
        failed += 1

# Write the expected lengths for the testbench
with open(plusarg_path, "w") as handle:
    handle.write(f"+chains={chain_count}\n")
    for chain, length, inverted, _ in results:
        handle.write(f"+length_{chain}={length}\n+inverted_{chain}={inverted}\n")

# Write the chains' order for the hand-off
# Each flop is listed from scan_in to scan_out, with the scan cell that takes its data.
if description_path:
    with open(description_path, "w") as handle:
        handle.write(f"# Scan chains of {design}, traced in its netlist from scan_in to scan_out with scan_en high\n")
        handle.write("# chain N: ports, flops, and whether scan_out gives the complement of scan_in\n")
        for chain, length, inverted, order in results:
            handle.write(f"chain {chain}: scan_in[{chain}] to scan_out[{chain}], {length} flops, "
                         f"{'inverting' if inverted else 'not inverting'}\n")
            for position, instance in enumerate(order):
                master = cells[instance][0]
                kind = "scan flop" if master.startswith("SDF") else "flop behind a NAND scan multiplexer"
                handle.write(f"  {position} {instance} {master} {kind}\n")
print(f"scan chains: {design}, {chain_count - failed} of {chain_count} chains traced")
