#!/usr/bin/env python3
# Top power by unit and by kind

import argparse
import csv
import os
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

WORKLOADS = ("idle", "workload", "partial")
HEADINGS = {"idle": "idle", "workload": "full load", "partial": "partial"}
FLOW_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
PARTITIONS = "partitions u_part0 to u_part3"

parser = argparse.ArgumentParser()
parser.add_argument("--runs", type=Path, default=Path("build/pw/runs"))
parser.add_argument("--netlist", type=Path, default=Path("build/mte_top/final/mte_top.v"))
parser.add_argument("--lef", type=Path, nargs="+", default=[
    *(FLOW_LEF / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")),
    FLOW_LEF / "fakeram_256x64.lef",
    Path("build/mte_top/partition/mte_part.lef")])
parser.add_argument("--def", dest="def_file", type=Path, help="routed DEF, to place the edge input buffers")
parser.add_argument("--earlier-netlist", type=Path,
                    help="netlist of an earlier stage, to count the port buffers that it already held")
parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
parser.add_argument("--fold-uw", type=float, default=10.0,
                    help="register groups under this power in every workload share one row per unit")
parser.add_argument("--tolerance-pct", type=float, default=0.1)
parser.add_argument("--cells-out", type=Path, help="write each top cell's kind and unit to this TSV")
args = parser.parse_args()

failures = []


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Read pin directions and sizes of every cell
directions = {}
sizes = {}
for path in args.lef:
    macro = pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
            directions[macro] = {}
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[0] == "DIRECTION":
            directions[macro][pin] = words[1]
        elif words[0] == "END" and words[1:] == [macro]:
            macro = None
print(f"power_breakdown: pin directions of {len(directions)} cells from {len(args.lef)} LEF files")


# Read a flattened netlist
# Every statement after the port list is a declaration or one instance with named pins. A
# concatenation lists the most significant bit first.
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    header = re.search(r"module\s+\w+\s*\(.*?\);", text, re.S)
    if not header:
        fail(f"{path}: no module header")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (name.strip() for name in names.split(",")):
            if not width:
                ports[name] = direction
                continue
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    instances = {}
    for statement in text[header.end():].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("wire", "input", "output", "endmodule"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: cannot read '{statement[:80]}'")
        cell, name, connections = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            if expression.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in expression[1:-1].split(",")]
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            elif expression:
                pins[pin] = expression.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return ports, instances


ports, instances = read_netlist(args.netlist)
print(f"power_breakdown: {len(instances)} instances and {len(ports)} port bits in {args.netlist}")

# Connect drivers and loads
driver = {}
loads = defaultdict(list)
for port, direction in ports.items():
    if direction == "input":
        driver[port] = (None, port)
    else:
        loads[port].append((None, port))
for name, (cell, pins) in instances.items():
    if cell not in directions:
        fail(f"{name}: no LEF for {cell}")
    for pin, net in pins.items():
        direction = directions[cell].get(pin)
        if direction is None:
            fail(f"{name}: {cell} has no pin {pin}")
        if direction != "OUTPUT":
            loads[net].append((name, pin))
        elif net in driver:
            fail(f"net {net} has two drivers")
        else:
            driver[net] = (name, pin)


def outputs(name):
    cell, pins = instances[name]
    return [net for pin, net in pins.items() if directions[cell][pin] == "OUTPUT"]


def inputs(name):
    cell, pins = instances[name]
    return [net for pin, net in pins.items() if directions[cell][pin] == "INPUT"]


def driver_of(net):
    return driver.get(net, (None, None))[0]


# Sort the cells into classes
def cell_class(cell):
    if cell == "mte_part":
        return "partition"
    if cell.startswith("fake"):
        return "sram"
    if cell.startswith("ICG"):
        return "gate"
    if "CLK" in directions[cell]:
        return "register"
    if not {"INPUT", "OUTPUT"} & set(directions[cell].values()):
        return "physical"
    if re.match(r"(BUF|INV|HB)", cell):
        return "buffer"
    return "logic"


classes = {name: cell_class(cell) for name, (cell, _) in instances.items()}

# Read the power of every instance of the die
power = defaultdict(dict)
die_cells = {}
for workload in WORKLOADS:
    path = args.runs / workload / "instances.tsv"
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for row in rows:
        power[row["instance"]][workload] = float(row["total_w"]) * 1e3
        die_cells[row["instance"]] = row["cell"]
    print(f"power_breakdown: {workload} {len(rows)} instances from {path}")
for name in set(power) | {name for name in instances if classes[name] != "partition"}:
    if set(power.get(name, {})) != set(WORKLOADS):
        failures.append(f"{name} is not in every workload's instance list")
    elif name not in instances and name.split("/")[0] not in instances:
        failures.append(f"{name} is not in {args.netlist}")


# Read the level sums
def level_sums(workload):
    path = args.runs / workload / "levels.log"
    text = read_text(path)
    top = re.search(rf"^power_levels: {workload} top cells ([0-9.]+) mW", text, re.M)
    die = re.search(rf"^power_levels: {workload} die cells ([0-9.]+) mW", text, re.M)
    if not top or not die:
        fail(f"{path} gives no top or die cell power")
    return float(top.group(1)), float(die.group(1))


levels = {workload: level_sums(workload) for workload in WORKLOADS}

# Trace each clock from its port to the registers
# A clock gate starts a tree of its own, and the gate's cell counts with the tree below it.
clock_root = {}
clock_children = defaultdict(list)
clock_sinks = defaultdict(list)
for clock in args.clocks:
    if ports.get(clock) != "input":
        fail(f"no clock input {clock}")
    pending = [(clock, clock)]
    while pending:
        net, root = pending.pop()
        source = driver_of(net) or clock
        for name, pin in loads[net]:
            kind = classes.get(name)
            if kind == "buffer" and name not in clock_root:
                clock_root[name] = root
                clock_children[source].append(name)
                pending += [(out, root) for out in outputs(name)]
            elif kind == "gate" and pin == "CLK":
                clock_root[name] = name
                clock_children[source].append(name)
                pending += [(out, name) for out in outputs(name)]
            elif kind in ("register", "sram", "partition"):
                clock_sinks[source].append(name)
            else:
                failures.append(f"clock {clock} reaches {name} pin {pin}")
print(f"power_breakdown: {len(clock_root)} clock tree cells under {len(args.clocks)} roots,"
      f" {len({root for root in clock_root.values()} - set(args.clocks))} clock gates")


# Unit of an instance that keeps its RTL name
def named_unit(name):
    parts = [re.sub(r"(\[\d+\])*(\$.*)?$", "", part) for part in name.split(".")]
    if parts[0] == "u_edge_in":
        return {"edge_stage1": "u_edge_in stage 1", "record_start": "u_edge_in stage 1",
                "valid_stage1": "u_edge_in stage 1", "level_stage1": "u_edge_in stage 1",
                "gen_position": "u_edge_in stage 1",
                "level": "u_edge_in level trackers", "known": "u_edge_in level trackers",
                "gen_distribute": "u_edge_in distribution"}.get(parts[1])
    if parts[0] in ("u_clk_reset_sync", "u_pclk_reset_sync", "rst", "part_rst"):
        return "reset synchronizers"
    if parts[0] in ("gen_band", "band_cfg_rvalid", "band_cfg_busy", "band_rdo_rvalid"):
        return "band return registers"
    if parts[0] in ("u_framer", "u_event_log", "u_regs", "u_readout", "u_trigger", "u_apb_slave"):
        return parts[0]
    return None


def is_named(name):
    return "." in name or "$" in name


# Register group of a flop, from its RTL name
def register_group(name):
    base = re.sub(r"\$_\w+_$", "", name)
    match = re.match(r"u_edge_in\.edge_stage1\[(\d+)\]$", base)
    if match:
        return "u_edge_in.edge_stage1 " + ("position [5:0]" if int(match.group(1)) % 8 < 6 else "valid, level [7:6]")

    # Release 1.2 splits stage 1 into its valid and level bits and each partition's positions
    if re.match(r"u_edge_in\.(valid|level)_stage1\[\d+\]$", base):
        return "u_edge_in.edge_stage1 valid, level [7:6]"
    if re.match(r"u_edge_in\.gen_position\[\d+\]\.position\[\d+\]$", base):
        return "u_edge_in.edge_stage1 position [5:0]"
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\[\d+\]$", "", base))


# Trace the input ports forward through buffers
port_chain = {}
for port in sorted(port for port, direction in ports.items() if direction == "input" and port not in args.clocks):
    pending = [port]
    while pending:
        for name, _ in loads[pending.pop()]:
            if classes.get(name) == "buffer" and name not in clock_root and name not in port_chain:
                port_chain[name] = port
                pending += outputs(name)

# Trace output ports and partition inputs back through buffers to their drivers
output_chain = {}
boundary_chain = {}
for net in sorted(loads):
    for name, pin in loads[net]:
        if name is not None and classes[name] != "partition":
            continue
        chain = output_chain if name is None else boundary_chain
        current = net
        while driver_of(current):
            source = driver_of(current)
            if source in clock_root or source in port_chain or classes[source] == "register":
                break
            chain.setdefault(source, re.sub(r"\[\d+\]$", "", pin))
            if classes[source] != "buffer":
                break
            current = inputs(source)[0]


# Registers that each input port reaches through its buffers
def first_registers(port):
    found = []
    pending = [port]
    while pending:
        for name, pin in loads[pending.pop()]:
            if port_chain.get(name) == port:
                pending += outputs(name)
            elif name is not None:
                found.append((name, pin))
    return found


# Check that every edge input reaches its own stage 1 register alone
edge_ports = sorted((port for port in ports if port.startswith("edge_data[")), key=lambda port: int(port[10:-1]))
def stage1_register(bit):
    if f"u_edge_in.edge_stage1[{bit}]$_DFF_P_" in classes:
        return f"u_edge_in.edge_stage1[{bit}]$_DFF_P_"
    slot, offset = divmod(bit, 8)
    if offset == 7:
        return f"u_edge_in.valid_stage1[{slot}]$_DFF_P_"
    if offset == 6:
        return f"u_edge_in.level_stage1[{slot}]$_DFF_P_"
    partition, part_slot = divmod(slot, 16)
    return f"u_edge_in.gen_position[{partition}].position[{6 * part_slot + offset}]$_DFF_P_"


for port in edge_ports:
    expected = [(stage1_register(int(port[10:-1])), "D")]
    if first_registers(port) != expected:
        failures.append(f"{port} reaches {first_registers(port)} through its buffers")
print(f"power_breakdown: {len(port_chain)} buffers on input ports, {len(output_chain)} cells driving output"
      f" ports, {len(boundary_chain)} driving partition inputs")
print(f"power_breakdown: every edge_data bit reaches its own stage 1 register through buffers alone:"
      f" {'no' if any('edge_data' in failure for failure in failures) else 'yes'}")


# Units that a cell reaches, forward to the next registers or back to the last ones
def combinational(name):
    return name is not None and classes[name] in ("buffer", "logic") and name not in clock_root \
        and not is_named(name)


def reach(start, step, memo):
    stack = [start]
    open_cells = set()
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        neighbours = step(current)
        waiting = [cell for cell in neighbours if combinational(cell) and cell not in memo]
        if waiting:
            if current in open_cells:
                fail(f"combinational loop through {current}")
            open_cells.add(current)
            stack += waiting
            continue
        found = set()
        for cell in neighbours:
            if combinational(cell):
                found |= memo[cell]
            elif cell is not None and classes[cell] != "partition":
                found.add(named_unit(cell) or "unnamed")
        memo[current] = frozenset(found)
        stack.pop()
    return memo[start]


forward_memo = {}
backward_memo = {}


def forward(name):
    return reach(name, lambda cell: [load for net in outputs(cell) for load, _ in loads[net]], forward_memo)


def backward(name):
    return reach(name, lambda cell: [driver_of(net) for net in inputs(cell)], backward_memo)


# Decide each cell's unit
# A cell without an RTL name belongs to the unit that its signal reaches next, or failing
# that to the unit that drives it. The scan enable tree reaches every unit from its port.
def unit_of(name):
    if name in clock_root:
        root = clock_root[name]
        return named_unit(root) if root in instances else f"clock tree, {root} root"
    if is_named(name):
        return named_unit(name)
    if classes[name] == "physical":
        return "tap cells"
    for units in (forward(name), backward(name)):
        units = units - {"unnamed"}
        if len(units) == 1:
            return next(iter(units))
    return "scan and other shared nets"


# Decide each cell's kind
def repair_type(name):
    for prefix, kind in (("hold", "hold buffers"), ("input", "input buffers"), ("output", "output buffers")):
        if name.startswith(prefix):
            return kind
    return "slew and load buffers"


def kind_of(name):
    kind = classes[name]
    if name in clock_root:
        root = clock_root[name]
        if root in instances:
            return f"clock, gate {root.removesuffix('.u_icg')} and subtree"
        if name.startswith("log_ram_clock"):
            return f"clock, {root} root, log bank buffers"
        return f"clock, {root} root to the gates"
    if kind == "register":
        return f"registers, {register_group(name)}"
    if name in port_chain:
        return f"port {port_chain[name].split('[')[0]}, {repair_type(name)}"
    if name in output_chain:
        return "output ports, drivers and buffers"
    if name in boundary_chain:
        pin = boundary_chain[name]
        return f"partition pins {pin.split('_')[0] + '_*' if '_' in pin else pin}, drivers and buffers"
    if kind == "buffer" and re.match(r"(hold|load_slew|rebuffer|wire|max_length)\d", name):
        return f"internal nets, {repair_type(name)}"
    if kind in ("buffer", "logic"):
        return "logic"
    if kind == "physical":
        return "tap cells"
    return None


def new_row():
    return defaultdict(float)


kinds = defaultdict(new_row)
units = defaultdict(new_row)
kind_members = defaultdict(list)
cell_kind = {}
for name in sorted(instances):
    if classes[name] in ("sram", "partition"):
        continue
    kind = kind_of(name)
    unit = unit_of(name)
    if kind is None or unit is None:
        failures.append(f"{name} ({instances[name][0]}) is unclassified: kind {kind}, unit {unit}")
        continue
    cell_kind[name] = kind
    kind_members[kind].append(name)
    for row in (kinds[kind], units[unit]):
        row["count"] += 1
        for workload in WORKLOADS:
            row[workload] += power[name].get(workload, 0.0)
print(f"power_breakdown: {len(cell_kind)} top cells in {len(kinds)} kinds and {len(units)} units")

# Fold small register groups into one row per unit
folded = defaultdict(new_row)
for kind in [kind for kind in kinds if kind.startswith("registers, ")]:
    if max(kinds[kind][workload] for workload in WORKLOADS) * 1e3 < args.fold_uw:
        target = folded[unit_of(kind_members[kind][0])]
        target["groups"] += 1
        for key, value in kinds.pop(kind).items():
            target[key] += value
for unit, row in folded.items():
    count = int(row.pop("groups"))
    kinds[f"registers, {count} small group{'s' if count > 1 else ''} of {unit}"] = row

# Sum the partitions' own cells
partition_row = new_row()
for name, cell in die_cells.items():
    if "/" in name and not cell.startswith("fake"):
        partition_row["count"] += 1
        for workload in WORKLOADS:
            partition_row[workload] += power[name][workload]


# Print one table and check its sums against the levels
def print_table(title, rows):
    order = sorted(rows, key=lambda key: (-rows[key]["idle"], key)) + [PARTITIONS]
    rows = {**rows, PARTITIONS: partition_row}
    width = max(len(key) for key in order) + 2
    print()
    print(f"power_breakdown: {title}")
    print(f"{'':{width}}{'cells':>7}" + "".join(f"{HEADINGS[w] + ' mW':>14}" for w in WORKLOADS) + f"{'of idle':>9}")
    total = {w: sum(row[w] for row in rows.values()) for w in WORKLOADS}
    for key in order:
        row = rows[key]
        print(f"{key:{width}}{int(row['count']):>7}" + "".join(f"{row[w]:>14.4f}" for w in WORKLOADS)
              + f"{100 * row['idle'] / total['idle']:>8.1f}%")
    count = sum(row["count"] for row in rows.values())
    print(f"{'die cells':{width}}{int(count):>7}" + "".join(f"{total[w]:>14.4f}" for w in WORKLOADS))
    for workload in WORKLOADS:
        top, die = levels[workload]
        for level, expected, measured in (("top", top, total[workload] - partition_row[workload]),
                                          ("die", die, total[workload])):
            error = 100 * abs(measured - expected) / expected
            verdict = "pass" if error <= args.tolerance_pct else "FAIL"
            print(f"power_breakdown: {title}, {workload} {level} cells {measured:.4f} mW,"
                  f" levels.log {expected:.3f} mW, off by {error:.3f}%: {verdict}")
            if verdict == "FAIL":
                failures.append(f"{title}: {workload} {level} cells {measured:.4f} mW against {expected:.3f} mW")


print_table("top cells by kind", kinds)
print_table("top cells by unit", units)

# Write each top cell's kind and unit
if args.cells_out:
    with open(args.cells_out, "w") as stream:
        stream.write("instance\tcell\tkind\tunit\n")
        for name, kind in cell_kind.items():
            stream.write(f"{name}\t{instances[name][0]}\t{kind}\t{unit_of(name)}\n")
    print(f"power_breakdown: wrote {len(cell_kind)} top cells to {args.cells_out}")


# Share each clock cell's power among the sinks below it
# The share of the whole tree counts every sink once. The leaf share takes only the cells
# that clock the sink directly, split over their direct loads.
def sink_group(name):
    return register_group(name) if classes[name] == "register" else f"{classes[name]} {name}"


below = {}


def sinks_below(cell):
    if cell not in below:
        found = [sink_group(sink) for sink in clock_sinks[cell]]
        for child in clock_children[cell]:
            found += sinks_below(child)
        below[cell] = found
    return below[cell]


tree_share = defaultdict(new_row)
leaf_share = defaultdict(new_row)
for cell in clock_root:
    everything = sinks_below(cell)
    direct = [sink_group(sink) for sink in clock_sinks[cell]]
    for group in everything:
        for workload in WORKLOADS:
            tree_share[group][workload] += power[cell][workload] / len(everything)
    for group in direct:
        leaf_share[group]["count"] += 1
        for workload in WORKLOADS:
            leaf_share[group][workload] += power[cell][workload] / (len(direct) + len(clock_children[cell]))
print()
print("power_breakdown: clock share of the largest register groups and the SRAMs (mW)")
print(f"{'':52}{'registers':>10}{'idle leaf':>11}{'idle tree':>11}{'full tree':>11}")
groups = defaultdict(int)
for name in instances:
    if classes[name] in ("register", "sram", "partition"):
        groups[sink_group(name)] += 1
shown = [group for group in groups if group.startswith(("u_edge_in", "sram", "partition")) or
         (f"registers, {group}" in kinds and kinds[f"registers, {group}"]["idle"] * 1e3 >= args.fold_uw)]
for group in sorted(shown, key=lambda group: -tree_share[group]["idle"]):
    print(f"{group:52}{groups[group]:>10}{leaf_share[group]['idle']:>11.4f}{tree_share[group]['idle']:>11.4f}"
          f"{tree_share[group]['workload']:>11.4f}")
gates = [name for name in instances if classes[name] == "gate"]
print(f"power_breakdown: {len(gates)} clock gate cells, " + ", ".join(
    f"{HEADINGS[w]} {min(power[n][w] for n in gates) * 1e3:.2f} to {max(power[n][w] for n in gates) * 1e3:.2f} uW"
    for w in WORKLOADS))

# Show each edge bit's cells by its place in the slot
# A stage 2 register stands for a stage 1 register whose clock is stopped while its D
# input still moves, because the distribution gates are closed in idle.
def buffers_behind(register):
    found = []
    pending = outputs(register)
    while pending:
        for name, _ in loads[pending.pop()]:
            if name and classes[name] == "buffer" and name not in clock_root and name not in found:
                found.append(name)
                pending += outputs(name)
    return found


stage2 = defaultdict(list)
for name in instances:
    match = re.match(r"u_edge_in\.gen_distribute\[(\d+)\]\.data_stage2\[(\d+)\]", name)
    if match and classes[name] == "register":
        stage2[(128 * int(match.group(1)) + int(match.group(2))) % 8].append(name)
print()
print("power_breakdown: edge_data bits by slot bit, idle uW per bit")
print(f"{'bit':>4}{'bits':>6}{'buffers':>9}{'hold':>6}{'buffer uW':>11}{'hold uW':>9}{'stage 1':>9}"
      f"{'stage 2':>9}{'behind':>8}{'behind uW':>11}")
behind_total = defaultdict(new_row)
for slot_bit in range(8):
    bits = [port for port in edge_ports if int(port[10:-1]) % 8 == slot_bit]
    chains = [[name for name, port in port_chain.items() if port == bit] for bit in bits]
    registers = [first_registers(bit)[0][0] for bit in bits]
    behind = [buffers_behind(register) for register in registers]
    group = register_group(registers[0])
    for cells in behind:
        behind_total[group]["count"] += len(cells)
        for workload in WORKLOADS:
            behind_total[group][workload] += sum(power[name][workload] for name in cells)
    print(f"{slot_bit:>4}{len(bits):>6}"
          f"{statistics.mean(len(chain) for chain in chains):>9.2f}"
          f"{statistics.mean(sum(name.startswith('hold') for name in chain) for chain in chains):>6.2f}"
          f"{statistics.mean(sum(power[name]['idle'] for name in chain) * 1e3 for chain in chains):>11.3f}"
          f"{statistics.mean(sum(power[n]['idle'] for n in chain if n.startswith('hold')) * 1e3 for chain in chains):>9.3f}"
          f"{statistics.mean(power[name]['idle'] * 1e3 for name in registers):>9.3f}"
          f"{statistics.mean(power[name]['idle'] * 1e3 for name in stage2[slot_bit]):>9.3f}"
          f"{statistics.mean(len(cells) for cells in behind):>8.2f}"
          f"{statistics.mean(sum(power[name]['idle'] for name in cells) * 1e3 for cells in behind):>11.3f}")
for group, row in behind_total.items():
    print(f"power_breakdown: buffers behind {group}: {int(row['count'])},"
          + ", ".join(f" {HEADINGS[w]} {row[w]:.4f} mW" for w in WORKLOADS))
for group in ("position [5:0]", "valid, level [7:6]"):
    names = [name for slot_bit in range(8) for name in stage2[slot_bit]
             if (slot_bit < 6) == group.startswith("position")]
    print(f"power_breakdown: stage 2 registers of the {group} bits: {len(names)},"
          + ", ".join(f" {HEADINGS[w]} {sum(power[n][w] for n in names):.4f} mW" for w in WORKLOADS))

# Count the port buffers that an earlier stage already held
if args.earlier_netlist:
    _, earlier = read_netlist(args.earlier_netlist)
    print()
    print(f"power_breakdown: port buffers already in {args.earlier_netlist} ({len(earlier)} instances)")
    for kind in sorted(kind for kind in kinds if kind.startswith("port ")):
        members = kind_members[kind]
        kept = [name for name in members if name in earlier]
        print(f"  {kind:50} {len(kept):>6} of {len(members):>6}, idle {sum(power[n]['idle'] for n in kept):.4f}"
              f" of {sum(power[n]['idle'] for n in members):.4f} mW")

# Place the edge input buffers
if args.def_file:
    places = {}
    pins = {}
    section = None
    pin = None
    for line in read_text(args.def_file).splitlines():
        if re.match(r"(COMPONENTS|PINS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1e3, int(match.group(3)) / 1e3)
        elif section == "PINS":
            match = re.match(r"\s*- (\S+) ", line)
            pin = match.group(1) if match else pin
            match = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", line)
            if match:
                pins[pin] = (int(match.group(1)) / 1e3, int(match.group(2)) / 1e3)
    footprints = []
    for name in instances:
        if classes[name] == "partition":
            x, y = places[name]
            width, height = sizes[instances[name][0]]
            footprints.append((x, y, x + width, y + height))
    west = min(box[0] for box in footprints)
    band = (max(box[3] for box in footprints if box[3] < 150), min(box[1] for box in footprints if box[1] > 50))

    def region(x, y):
        if x < west:
            return "west channel"
        if band[0] < y < band[1]:
            return "band, west end" if x < 30 else "band"
        return "north and south channels"

    print()
    print(f"power_breakdown: edge_data buffers by place (west channel x < {west:.3f} um,"
          f" band {band[0]:.3f} to {band[1]:.3f} um)")
    placed = defaultdict(new_row)
    for name, port in port_chain.items():
        if port.startswith("edge_data["):
            row = placed[(repair_type(name), region(*places[name]))]
            row["count"] += 1
            row["idle"] += power[name]["idle"]
    for (kind, where), row in sorted(placed.items()):
        print(f"  {kind:24}{where:28}{int(row['count']):>6}{row['idle']:>10.4f} mW")
    pin_y = [pins[port][1] for port in edge_ports]
    register_y = [places[first_registers(port)[0][0]][1] for port in edge_ports]
    distance = sorted(abs(pins[port][0] - places[first_registers(port)[0][0]][0]) + abs(pin_y[i] - register_y[i])
                      for i, port in enumerate(edge_ports))
    print(f"power_breakdown: edge_data pins at y {min(pin_y):.1f} to {max(pin_y):.1f} um, their registers at"
          f" y {min(register_y):.1f} to {max(register_y):.1f} um, pin to register {distance[len(distance) // 2]:.1f} um"
          f" median and {distance[-1]:.1f} um at most")

    # Compare near and far registers
    # The slot's valid bit is left out, because it stays high at full rate and its buffers
    # draw almost nothing.
    print()
    print("power_breakdown: edge_data slot bits [6:0] by pin to register distance, idle uW per bit")
    print(f"{'um':>8}{'bits':>6}{'slew, load':>12}{'uW':>8}{'input uW':>10}{'hold':>7}{'uW':>8}")
    spans = defaultdict(lambda: defaultdict(float))
    for port in edge_ports:
        if int(port[10:-1]) % 8 == 7:
            continue
        register = first_registers(port)[0][0]
        far = abs(pins[port][0] - places[register][0]) + abs(pins[port][1] - places[register][1])
        span = spans[min(int(far // 10), 5)]
        span["bits"] += 1
        for name in (name for name, source in port_chain.items() if source == port):
            kind = repair_type(name)
            span[kind] += 1
            span[kind + " uW"] += power[name]["idle"] * 1e3
    for index, span in sorted(spans.items()):
        bits = span["bits"]
        label = f"{10 * index}-{10 * index + 10}" if index < 5 else "50-"
        print(f"{label:>8}{int(bits):>6}{span['slew and load buffers'] / bits:>12.2f}"
              f"{span['slew and load buffers uW'] / bits:>8.3f}{span['input buffers uW'] / bits:>10.3f}"
              f"{span['hold buffers'] / bits:>7.2f}{span['hold buffers uW'] / bits:>8.3f}")

# Judge
print()
for failure in failures[:20]:
    print(f"power_breakdown: FAIL {failure}")
if len(failures) > 20:
    print(f"power_breakdown: FAIL and {len(failures) - 20} more")
print(f"power_breakdown: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
