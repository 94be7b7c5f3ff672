#!/usr/bin/env python3
"""Metal-only change list from spare cells"""

import argparse
import collections
import gzip
import json
import random
import re
import sys


# Read the cell functions
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            depth = 1
            index = cell.end()
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[cell.end():index]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"",
                                   body, re.S):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


# Read components, placements and connections of a DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for entry in section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        x, y = (int(place.group(1)) / units, int(place.group(2)) / units) if place else (None, None)
        components[unescape(match.group(1))] = (match.group(2), x, y)
    pins = {}
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for entry in section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match:
            pins[unescape(match.group(1))] = (unescape(match.group(2)),
                                              int(place.group(1)) / units if place else None,
                                              int(place.group(2)) / units if place else None)
    nets = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for entry in section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[unescape(match.group(1))] = terms
    return components, pins, nets


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


# Evaluate every net on random words
# Register outputs, macro outputs and input ports are free; every other net is computed from
# the cell functions, so two nets match when their words match.
class Netlist:
    def __init__(self, components, pins, nets, functions, width):
        self.components = components
        self.nets = nets
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(dict)
        for net, terms in nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    continue
                master = components[inst][0]
                outputs = functions.get(master, {})
                if pin in outputs or (master not in functions and pin in ("QN", "Q", "GCLK")) or \
                        pin.startswith("rd_out") or pin.startswith("dout"):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
                    self.inputs[inst][pin] = net
        self.ports = {name: net for name, (net, _, _) in pins.items()}
        self.value = {}
        generator = random.Random(1)
        for net in nets:
            driver = self.driver.get(net)
            if driver is None or self.is_free(driver[0]):
                self.value[net] = generator.getrandbits(width)
        self.pending = {}

    def is_free(self, inst):
        master = self.components[inst][0]
        return master not in self.functions or any(key in master for key in ("DFF", "SDF", "ICG", "TIE"))

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            inst, pin = self.driver[current]
            master = self.components[inst][0]
            needed = [n for n in self.inputs[inst].values() if n not in self.value]
            if needed:
                stack.extend(needed)
                continue
            expression = self.functions[master][pin]
            terms = {name: self.value[self.inputs[inst][name]] for name in self.inputs[inst]}
            self.value[current] = self.compute(expression, terms)
            stack.pop()
        return self.value[net]

    def compute(self, expression, terms):
        python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        return eval(python, {}, terms) & self.mask


# Find the registers' value words
def register_word(netlist, name):
    inst = name
    master = netlist.components[inst][0]
    for net, (driver, pin) in netlist.driver.items():
        if driver == inst:
            word = netlist.value[net]
            return word if pin == "Q" else ~word & netlist.mask
    raise SystemExit(f"eco_query: FAIL register {name} drives no net")


def output_net(netlist, inst):
    for net, (driver, pin) in netlist.driver.items():
        if driver == inst:
            return net, pin != "Q"
    raise SystemExit(f"eco_query: FAIL register {inst} drives no net")


def find_register(netlist, pattern):
    found = [inst for inst in netlist.components if re.fullmatch(pattern, inst)]
    if len(found) != 1:
        raise SystemExit(f"eco_query: FAIL {len(found)} registers match {pattern}")
    return found[0]


def location(netlist, inst):
    _, x, y = netlist.components[inst]
    return x, y


def net_places(netlist, net):
    places = []
    for inst, _ in netlist.nets[net]:
        if inst != "PIN" and netlist.components[inst][1] is not None:
            places.append(location(netlist, inst))
    return places


# Read the base's slack at each input pin, in ps
def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                slacks[fields[0].replace("\\", "")] = float(fields[1])
    if not slacks:
        raise SystemExit(f"eco_query: FAIL no slack in {path}")
    return slacks


# Prove that the OR of some nets is the read enable's complement
# Registers that the nets do not read stand at 0 in the target.
def group_is_read_disable(netlist, nets, read_enable, outputs):
    free = set()
    for net in nets:
        free |= support(netlist, net)
    if (1 << len(free)) > netlist.width:
        return False
    order = sorted(free)
    cases = 1 << len(order)
    values = {}
    for index, name in enumerate(order):
        values[name] = sum(1 << case for case in range(cases) if case >> index & 1)
    got = 0
    for net in nets:
        got |= evaluate_cone(netlist, net, values)
    full = dict(values)
    for net, _ in outputs.values():
        full.setdefault(net, 0)
    mask = (1 << cases) - 1
    return got & mask == ~read_enable(full) & mask


# Find the free nets that a net's cone reads
def support(netlist, net):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None or netlist.is_free(driver[0]):
            found.add(current)
            continue
        stack.extend(netlist.inputs[driver[0]].values())
    return found


# Evaluate a net's cone with its free nets set
def evaluate_cone(netlist, net, values):
    known = dict(values)
    stack = [net]
    while stack:
        current = stack[-1]
        if current in known:
            stack.pop()
            continue
        inst, pin = netlist.driver[current]
        needed = [n for n in netlist.inputs[inst].values() if n not in known]
        if needed:
            stack.extend(needed)
            continue
        terms = {name: known[netlist.inputs[inst][name]] for name in netlist.inputs[inst]}
        known[current] = netlist.compute(netlist.functions[netlist.components[inst][0]][pin], terms)
        stack.pop()
    return known[net]


# Prove a candidate net equal to a target over every value of its free nets
# The random words find candidates. A candidate is taken only if its cone reads every free
# net of the target and at most 12 in all, and it equals the target in each of the 2^k cases
# of its k free nets.
def proven(netlist, net, target, target_support, true):
    free = support(netlist, net)
    if not target_support <= free or (1 << len(free)) > netlist.width:
        return False
    order = sorted(free)
    cases = 1 << len(order)
    mask = (1 << cases) - 1
    values = {}
    for index, free in enumerate(order):
        word = 0
        for case in range(cases):
            if case >> index & 1:
                word |= 1 << case
        values[free] = word
    got = evaluate_cone(netlist, net, values) & mask
    want = target(values) & mask
    return got == (want if true else ~want & mask)


# Match a target word against every driven net
def matching_nets(netlist, word, near):
    complement = ~word & netlist.mask
    found = []
    for net in netlist.nets:
        if net not in netlist.driver:
            continue
        inst = netlist.driver[net][0]
        if inst.startswith("spare_") or netlist.components[inst][0].startswith("TIE"):
            continue
        value = netlist.evaluate(net)
        if value in (word, complement):
            x, y = location(netlist, inst)
            distance = abs(x - near[0]) + abs(y - near[1])
            found.append((distance, net, value == word))
    return sorted(found)


# Read the spare groups
def read_spares(path, components):
    spares = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "spare":
                name = fields[1]
                if name not in components:
                    raise SystemExit(f"eco_query: FAIL spare {name} is not in the layout")
                master, x, y = components[name]
                kind = re.sub(r"_\d+$", "", name.split("_", 2)[2])
                spares.append({"name": name, "master": master, "kind": kind, "x": x, "y": y})
    return spares


# Cell kinds that serve each function, with the pins that a two-input gate takes
GATE_PINS = {
    "nor": [("nor2", {"a": ["A"], "b": ["B"]}), ("aoi22", {"a": ["A1", "A2"], "b": ["B1", "B2"]})],
    "nand": [("nand2", {"a": ["A"], "b": ["B"]}), ("aoi22", {"a": ["A1"], "b": ["A2"]})],
    "inv": [("inv", {"a": ["A"]})],
    "buf": [("buf", {"a": ["A"]})],
    "and": [("ao21", {"a": ["A1"], "b": ["A2"]})],
    "or": [("ao21", {"a": ["A1", "A2"], "b": ["B"]})],
    "dff": [("dff", {"d": ["D"], "clock": ["CLK"]})],
}
OUTPUT_PIN = {"nor2": "Y", "aoi22": "Y", "nand2": "Y", "inv": "Y", "buf": "Y", "ao21": "Y", "dff": "QN"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--change-list", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--route-layers", default="M1 M2 M3 M4")
    parser.add_argument("--synth", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--expect", required=True, help="the spares that the change is to use")
    parser.add_argument("--slacks", required=True, help="the base's slack at the input pins of its AND cells")
    arguments = parser.parse_args()
    route_layers = set(arguments.route_layers.split())

    functions = read_functions(arguments.libs)
    components, pins, nets = read_def(arguments.def_path)
    wiring = read_wiring_layers(arguments.def_path)
    netlist = Netlist(components, pins, nets, functions, 4096)
    spares = read_spares(arguments.spares, components)
    print(f"eco_query: {len(nets)} nets and {len(spares)} spare cells read")

    def register(name):
        return find_register(netlist, re.escape(name) + r"\$\S+")

    def word(name):
        return register_word(netlist, register(name))

    # Name the registers that the terms read
    # Each target is a function of the registers' output nets, so that it can be taken on
    # the random words and on every case of its free nets alike.
    def output(name):
        inst = register(name)
        for net, (driver, pin) in netlist.driver.items():
            if driver == inst:
                return net, pin != "Q"
        raise SystemExit(f"eco_query: FAIL register {name} drives no net")

    outputs = {name: output(name) for name in
               [f"u_regs.state[{bit}]" for bit in range(3)] +
               [f"u_regs.selected[{index}]" for index in (0, 1, 4, 16, 17)] +
               ["u_regs.refused", "u_regs.access_write", "u_regs.run", "u_regs.access_wdata[0]", "rst"]}

    def value(values, name):
        net, inverted = outputs[name]
        return ~values[net] if inverted else values[net]

    def execute(v):
        return ~value(v, "u_regs.state[2]") & value(v, "u_regs.state[1]") & ~value(v, "u_regs.state[0]")

    def run_set(v):
        return execute(v) & ~value(v, "u_regs.refused") & value(v, "u_regs.access_write") & \
            value(v, "u_regs.selected[1]") & value(v, "u_regs.access_wdata[0]") & ~value(v, "u_regs.run")

    def read_enable(v):
        return execute(v) & ~value(v, "u_regs.refused") & ~value(v, "u_regs.access_write") & \
            ~value(v, "u_regs.selected[16]") & ~value(v, "u_regs.selected[17]")

    def reads(*names):
        return {outputs[name][0] for name in names}

    state_names = [f"u_regs.state[{bit}]" for bit in range(3)]
    scan_enable = netlist.value[netlist.ports["scan_en"]]

    # Find the base's terms by their function
    # Each is the base net nearest its cells with that function or its complement, as the
    # polarity asks, and proved equal to it over every case of the registers it reads.
    near = location(netlist, register("u_regs.selected[4]"))
    read_data = location(netlist, register("u_regs.acknowledge_rdata[7]"))
    terms = {}
    wanted = {
        "clear_n": (lambda v: value(v, "rst") | run_set(v), False, near,
                  reads("rst", "u_regs.refused", "u_regs.access_write", "u_regs.selected[1]",
                        "u_regs.access_wdata[0]", "u_regs.run", *state_names)),
        "read_enable_n": (read_enable, False, read_data,
                          reads("u_regs.refused", "u_regs.access_write", "u_regs.selected[16]",
                                "u_regs.selected[17]", *state_names)),
        "status_select": (lambda v: value(v, "u_regs.selected[4]"), True, near, reads("u_regs.selected[4]")),
        "id_select_n": (lambda v: value(v, "u_regs.selected[0]"), False, read_data, reads("u_regs.selected[0]")),
    }
    for name, (target, true, place, target_support) in wanted.items():
        found = [entry for entry in matching_nets(netlist, target(netlist.value) & netlist.mask, place)
                 if entry[2] == true]
        refused = [entry for entry in found if not proven(netlist, entry[1], target, target_support, true)]
        found = [entry for entry in found if entry not in refused]
        if refused:
            print(f"eco_query: term {name}: refused {' '.join(entry[1] for entry in refused)}, "
                  "which read other registers or differ in some case")
        if not found:
            raise SystemExit(f"eco_query: FAIL no base net holds {name}")
        terms[name] = found[0][1]
        print(f"eco_query: term {name} is net {found[0][1]}, driven {found[0][0]:.1f} um from its cells, "
              f"proved over {len(target_support)} registers")

    # Find where the read data of bits 7 and 4 takes its terms
    # The data flop's D comes from an OAI22 that holds the register while the acknowledge is not
    # loaded. Its A1 carries the complement of the bit's read data from an OA332, one of whose
    # groups is the complement of the read enable ORed with an AND of the other registers'
    # complemented terms. A register's new term enters that AND as one more factor, on the
    # AND's input with the most slack in the base, so the new cell is off the worst path.
    slacks = read_slacks(arguments.slacks)
    entries = {}
    for bit in (7, 4):
        flop = register(f"u_regs.acknowledge_rdata[{bit}]")
        net = netlist.inputs[flop]["D"]
        inst, _ = netlist.driver[net]
        while netlist.components[inst][0].startswith(("BUF", "HB")):
            inst, _ = netlist.driver[netlist.inputs[inst]["A"]]
        if not netlist.components[inst][0].startswith("OAI22"):
            raise SystemExit(f"eco_query: FAIL bit {bit} read data ends on {inst}, not an OAI22")
        data_cell = netlist.driver[netlist.inputs[inst]["A1"]][0]
        if not netlist.components[data_cell][0].startswith("OA332"):
            raise SystemExit(f"eco_query: FAIL bit {bit} read data comes from {data_cell}, not an OA332")
        products = {pin: n for pin, n in netlist.inputs[data_cell].items()
                    if n in netlist.driver and netlist.components[netlist.driver[n][0]][0].startswith("AND")}
        if len(set(products.values())) != 1:
            raise SystemExit(f"eco_query: FAIL bit {bit} data cell {data_cell} reads {len(set(products.values()))} ANDs")
        product = next(iter(products.values()))
        group = next(iter(products))[0]
        others = {n for pin, n in netlist.inputs[data_cell].items() if pin[0] == group and n != product}
        if not group_is_read_disable(netlist, others, read_enable, outputs):
            raise SystemExit(f"eco_query: FAIL bit {bit}: the other inputs of group {group} of {data_cell} are not "
                             "the read enable's complement")
        and_cell = netlist.driver[product][0]
        choices = [(slacks.get(f"{and_cell}/{pin}"), pin, n) for pin, n in netlist.inputs[and_cell].items()]
        if any(slack is None for slack, _, _ in choices):
            raise SystemExit(f"eco_query: FAIL no slack of every input of {and_cell} in {arguments.slacks}")
        slack, pin, source = max(choices)
        if source in wiring and not wiring[source] <= route_layers:
            raise SystemExit(f"eco_query: FAIL net {source} has wires on {sorted(wiring[source])}")
        entries[bit] = (and_cell, pin, source)
        print(f"eco_query: read data bit {bit}: {data_cell} group {group} holds the read enable and {and_cell}, "
              f"whose input {pin} on {source} has the most slack, {slack:.1f} ps")

    # Take the trigger registers' outputs
    # Each register's QN carries the complement of its trig_fail bit, one buffer, one inverter
    # and the output buffer ahead of the port, so the OR starts there.
    flags = []
    for channel in range(16):
        inst = register(f"u_trigger.trig_fail[{channel}]")
        net, inverted = output_net(netlist, inst)
        if not inverted:
            raise SystemExit(f"eco_query: FAIL {inst} drives its bit, not its complement")
        flags.append((net, location(netlist, inst)))

    return generate(arguments, netlist, spares, wiring, route_layers, terms, entries, flags,
                    scan_enable, near)


# Read which layers each net's wires use
def read_wiring_layers(path):
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    layers = {}
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match and "+ ROUTED" in entry:
            routed = entry[entry.index("+ ROUTED"):]
            found = set(re.findall(r"\b(M\d)\b", routed))
            for via in re.findall(r"\bVIA(\d)(\d)\w*", routed):
                found.update({f"M{via[0]}", f"M{via[1]}"})
            layers[unescape(match.group(1))] = found
    return layers


# Follow a clock net back to its port
def clock_root(netlist, net):
    gated = False
    for _ in range(64):
        if net in netlist.ports.values() and net not in netlist.driver:
            return net, gated
        inst, pin = netlist.driver.get(net, (None, None))
        if inst is None:
            return None, gated
        master = netlist.components[inst][0]
        if master.startswith("ICG"):
            gated = True
            net = netlist.inputs[inst]["CLK"]
        elif master.startswith(("BUF", "INV", "CLKBUF", "HB")):
            net = netlist.inputs[inst]["A"]
        else:
            return None, gated
    return None, gated


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def generate(arguments, netlist, spares, wiring, route_layers, terms, entries, flags, scan_enable,
             near):
    gates = {}

    def gate(name, function, **inputs):
        gates[name] = {"function": function, "inputs": inputs}
        return ("gate", name)

    # OR of the 16 flags
    # The flags split into the registers over 60 um from the register file and the rest, and
    # each part is reduced beside its registers: NANDs of the complements, NORs of the pairs
    # and ANDs of what is left, to one complement each. A buffer drives the far part's result
    # down to the register file, so only one wire makes that run.
    positions = {}
    inputs_only = set()

    def reduce(part, prefix):
        level = [(("net", net), place, False) for net, place in part]
        depth = 0
        while len(level) > 1 or level[0][2]:
            depth += 1
            joined = []
            positive = [entry for entry in level if entry[2]]
            negative = [entry for entry in level if not entry[2]]
            if depth == 1:
                pending, function, result = negative, "nand", True
                joined += positive
            elif positive:
                pending, function, result = positive, "nor", False
                joined += negative
            else:
                pending, function, result = negative, "and", False
            while len(pending) > 1:
                first = pending.pop(0)
                partner = min(pending, key=lambda entry: distance(entry[1], first[1]))
                pending.remove(partner)
                name = f"{prefix}{depth}_{len(joined)}"
                source = gate(name, function, a=first[0], b=partner[0])
                place = ((first[1][0] + partner[1][0]) / 2, (first[1][1] + partner[1][1]) / 2)
                positions[name] = place
                joined.append((source, place, result))
            for entry in pending:
                if entry[2] and function == "nor":
                    name = f"{prefix}{depth}_{len(joined)}"
                    source = gate(name, "inv", a=entry[0])
                    positions[name] = entry[1]
                    joined.append((source, entry[1], False))
                else:
                    joined.append(entry)
            level = joined
        return level[0]

    far = [flag for flag in flags if distance(flag[1], near) > 60.0]
    close = [flag for flag in flags if distance(flag[1], near) <= 60.0]
    far_n, far_place, _ = reduce(far, "fail_far")
    far_driven = gate("fail_far_buf", "buf", a=far_n)
    positions["fail_far_buf"] = far_place
    inputs_only.add("fail_far_buf")
    all_n = far_driven
    if close:
        close_n, _, _ = reduce(close, "fail_near")
        all_n = gate("fail_any", "and", a=far_driven, b=close_n)

    # Next state of the fail-seen register
    # The register holds the bit itself, so its QN gives the complement back.
    fail_seen_n = ("gate", "fail_seen")
    hold = gate("fail_hold", "nand", a=fail_seen_n, b=all_n)
    next_state = gate("fail_next", "and", a=("net", terms["clear_n"]), b=hold)

    # Scan multiplexer in front of the flop
    scan_enable_n = gate("scan_enable_inv", "inv", a=("scan_enable",))
    scan_path = gate("scan_mux_scan", "nand", a=("scan_enable",), b=("scan_in",))
    function_path = gate("scan_mux_function", "nand", a=scan_enable_n, b=next_state)
    scan_mux = gate("scan_mux", "nand", a=scan_path, b=function_path)
    gate("fail_seen", "dff", d=scan_mux, clock=("clock",))

    # Read terms of STATUS[7] and ID[4]
    # Each is a factor of the AND that the read enable gates: the complement of STATUS's select
    # and the bit for bit 7, and the complement of ID's select for bit 4.
    fail_seen = gate("fail_seen_inv", "inv", a=fail_seen_n)
    status_term_n = gate("status_term", "nand", a=("net", terms["status_select"]), b=fail_seen)
    gate("read_and7", "and", a=("net", entries[7][2]), b=status_term_n)
    gate("read_and4", "and", a=("net", entries[4][2]), b=("net", terms["id_select_n"]))

    # Places of the base nets that the gates join
    def net_place(net, toward):
        places = net_places(netlist, net)
        return min(places, key=lambda place: distance(place, toward)) if places else toward

    # Take the nearest free spare of each kind, in two rounds
    # The first round places each gate by what it reads, the second by every gate and base
    # pin that it joins, with the first round's places.
    loads = collections.defaultdict(list)
    for name, entry in gates.items():
        for role, source in entry["inputs"].items():
            if source[0] == "gate":
                loads[source[1]].append(name)
    beside = {f"read_and{bit}": entries[bit][0] for bit in entries}
    free = {spare["name"]: spare for spare in spares}
    assigned = {}
    for round_number in range(2):
        for name in list(assigned):
            spare = assigned.pop(name)
            free[spare["name"]] = spare
        for name, entry in gates.items():
            points = []
            for source in entry["inputs"].values():
                if source[0] == "net":
                    points.append(net_place(source[1], positions.get(name, near)))
                elif source[0] == "gate" and source[1] in assigned:
                    points.append((assigned[source[1]]["x"], assigned[source[1]]["y"]))
                elif source[0] == "gate" and round_number and source[1] in positions:
                    points.append(positions[source[1]])
            if round_number and name not in inputs_only:
                points += [positions[load] for load in loads[name] if load in positions]
            # Place the read data gates by the data's own cell alone, since that path sets the slack
            if name in beside:
                points = [location(netlist, beside[name])]
            if not points:
                points.append(positions.get(name, near))
            anchor = (sum(point[0] for point in points) / len(points),
                      sum(point[1] for point in points) / len(points))
            best = None
            for choice, (kind, pin_map) in enumerate(GATE_PINS[entry["function"]]):
                for spare in free.values():
                    if spare["kind"] == kind:
                        gap = distance((spare["x"], spare["y"]), anchor) + 3.0 * choice
                        if best is None or gap < best[0]:
                            best = (gap, spare, pin_map)
            if best is None:
                raise SystemExit(f"eco_query: FAIL no free spare for {name} ({entry['function']})")
            _, spare, pin_map = best
            assigned[name] = free.pop(spare["name"])
            entry["pins"] = pin_map
            positions[name] = (spare["x"], spare["y"])

    return write_change(arguments, netlist, wiring, route_layers, gates, assigned, positions, entries,
                        scan_enable, free)


def write_change(arguments, netlist, wiring, route_layers, gates, assigned, positions, entries,
                 scan_enable, free):
    flop_place = positions["fail_seen"]
    mux_place = positions["scan_mux_scan"]

    # Take the nearest copy of scan_en
    port = netlist.ports["scan_en"]
    copies = matching_nets(netlist, scan_enable, mux_place)
    copies = [entry for entry in copies if entry[2] and proven(netlist, entry[1], lambda v: v[port], {port}, True)]
    if not copies:
        raise SystemExit("eco_query: FAIL no net carries scan_en")
    scan_enable_net = copies[0][1]

    # Take the nearest leaf of the free-running clk
    # A clock gate's leaf stops between accesses, so only leaves of the ungated tree serve.
    best = None
    for net, net_loads in netlist.loads.items():
        if not net.startswith("clknet_leaf"):
            continue
        root, gated = clock_root(netlist, net)
        if root != "clk" or gated:
            continue
        for inst, pin in net_loads:
            if pin == "CLK":
                gap = distance(location(netlist, inst), flop_place)
                if best is None or gap < best[0]:
                    best = (gap, net, inst)
    if best is None:
        raise SystemExit("eco_query: FAIL no leaf of clk")
    clock_net = best[1]

    # Take the nearest scan link of the same tree
    # The flop whose SI moves must be clocked by clk ungated, and the link net is routed
    # afresh, so its wires must lie on the layers that the change may use.
    best = None
    for inst, inputs in netlist.inputs.items():
        master = netlist.components[inst][0]
        if not master.startswith("SDF") or "SI" not in inputs or inst.startswith("spare_"):
            continue
        root, gated = clock_root(netlist, inputs["CLK"])
        link = inputs["SI"]
        if root != "clk" or gated or link in netlist.ports.values():
            continue
        if not wiring.get(link, set()) <= route_layers:
            continue
        gap = distance(location(netlist, inst), flop_place)
        if best is None or gap < best[0]:
            best = (gap, inst, link)
    if best is None:
        raise SystemExit("eco_query: FAIL no scan link to take")
    _, next_flop, scan_link = best
    resolved = {("scan_enable",): scan_enable_net, ("clock",): clock_net, ("scan_in",): scan_link}

    # Name the new register as synthesis names it
    # The equivalence proof pairs registers by name, so the spare flop takes the name of the
    # changed RTL's register.
    with open(arguments.synth) as handle:
        names = set(re.findall(r"\\(u_regs\.fail_seen\$\S+)", handle.read()))
    if len(names) != 1:
        raise SystemExit(f"eco_query: FAIL the synthesized netlist holds {len(names)} fail-seen registers")
    register_name = names.pop()
    flop = assigned["fail_seen"]["name"]

    # Check the spares against the list that the change is to use
    chosen = {spare["name"] for spare in assigned.values()}
    with open(arguments.expect) as handle:
        expected = {line.split("#", 1)[0].split()[0] for line in handle if line.split("#", 1)[0].strip()}
    with open(arguments.report + ".spares", "w") as handle:
        handle.write("".join(f"{name}  {register_name}\n" if name == flop else f"{name}\n" for name in sorted(chosen)))
    if chosen != expected:
        raise SystemExit(f"eco_query: FAIL the query chose other spares than the change lists (its choice is in "
                         f"{arguments.report}.spares): "
                         f"only chosen {' '.join(sorted(chosen - expected))}; only listed {' '.join(sorted(expected - chosen))}")

    # Write the change list
    connections = []
    new_nets = []
    for name, entry in gates.items():
        spare = assigned[name]
        output = f"eco_{name}"
        new_nets.append(output)
        connections.append((spare["name"], OUTPUT_PIN[spare["kind"]], output))
        for role, source in entry["inputs"].items():
            if source[0] == "gate":
                net = f"eco_{source[1]}"
            elif source[0] == "net":
                net = source[1]
            else:
                net = resolved[source]
            for pin in entry["pins"][role]:
                connections.append((spare["name"], pin, net))
    for bit in (7, 4):
        inst, pin, _ = entries[bit]
        connections.append((inst, pin, f"eco_read_and{bit}"))
    connections.append((next_flop, "SI", "eco_fail_seen"))

    # Sort the touched base nets
    # A net that loses a pin is routed afresh, and one that only gains a pin keeps its wires
    # and gets a branch to the new pin.
    old_net = {}
    for net, terms in netlist.nets.items():
        for inst, pin in terms:
            old_net[(inst, pin)] = net
    lost = set()
    gained = collections.defaultdict(list)
    for inst, pin, net in connections:
        before = old_net.get((inst, pin))
        if before == net:
            continue
        if before is not None:
            lost.add(before)
        if net not in new_nets:
            gained[net].append(f"{inst}/{pin}")
    for net in sorted(lost):
        if not wiring.get(net, set()) <= route_layers:
            raise SystemExit(f"eco_query: FAIL net {net} loses a pin and has wires on {sorted(wiring[net])}")
    taps = {net: pins for net, pins in gained.items() if net not in lost}

    with open(arguments.change_list, "w") as handle:
        handle.write("# Change list written by scripts/eco_query.py from the base layout\n")
        for name in gates:
            spare = assigned[name]
            handle.write(f"# {name}: {spare['name']} ({spare['master']}) at {spare['x']:.2f} {spare['y']:.2f}\n")
        for net in new_nets:
            handle.write(f"eco_net {net}\n")
        for inst, pin, net in connections:
            handle.write(f"eco_connect {{{inst}}} {pin} {{{net}}}\n")
        handle.write(f"eco_rename {{{flop}}} {{{register_name}}}\n")
        handle.write(f"set eco_new_nets {{{' '.join(new_nets)}}}\n")
        handle.write(f"set eco_reroute_nets {{{' '.join('{' + net + '}' for net in sorted(lost))}}}\n")
        handle.write("set eco_tap_nets {" + " ".join("{" + net + "}" for net in sorted(taps)) + "}\n")
        handle.write("set eco_tap_pins [dict create]\n")
        for net in sorted(taps):
            for pin in taps[net]:
                inst, name = pin.rsplit("/", 1)
                handle.write(f"dict lappend eco_tap_pins {{{net}}} [list {{{inst}}} {name}]\n")

    report = {
        "gates": {name: {"function": entry["function"], "spare": assigned[name]["name"],
                         "master": assigned[name]["master"], "x": assigned[name]["x"], "y": assigned[name]["y"]}
                  for name, entry in gates.items()},
        "register": {"spare": flop, "name": register_name},
        "scan_enable_net": scan_enable_net, "clock_net": clock_net, "next_flop": next_flop,
        "scan_link": scan_link, "rerouted": sorted(lost), "tapped": taps, "new_nets": new_nets,
        "read_entries": {str(bit): list(entry) for bit, entry in entries.items()},
        "free_spares": sorted(free),
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    groups = sorted({assigned[name]["name"].split("_")[1] for name in gates})
    print(f"eco_query: {len(gates)} spare cells in {len(groups)} groups ({' '.join(groups)}), "
          f"{len(free)} spares left free")
    print(f"eco_query: clock leaf {clock_net}, scan_en copy {scan_enable_net}, "
          f"scan link {scan_link} into {next_flop}")
    print(f"eco_query: {len(new_nets)} new nets, {len(lost)} base nets routed afresh, {len(taps)} base nets tapped")


if __name__ == "__main__":
    sys.exit(main())
