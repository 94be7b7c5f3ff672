#!/usr/bin/env python3
# Partition feed points against the top's straps

import argparse
import bisect
import collections
import sys
import tomllib

PREFIX = "check_feed_points:"
MIRRORS = {"N": (False, False), "FS": (False, True), "FN": (True, False), "S": (True, True)}
WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD")
NET_PROPERTIES = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1,
                  "VOLTAGE": 1, "FIXEDBUMP": 0, "PROPERTY": 2}


class ReadError(Exception):
    pass


def say(message):
    print(f"{PREFIX} {message}", flush=True)


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise ReadError(f"{where}: expected a number, found {token!r}") from None


# Read the partition abstract
def read_lef(path, nets):
    macro, size, pins = None, None, {net: [] for net in nets}
    pin, layer, uses = None, None, {}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            tokens = line.split()
            where = f"{path}:{line_number}"
            if not tokens or tokens[0].startswith("#"):
                continue
            keyword = tokens[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise ReadError(f"{where}: a second MACRO {tokens[1]}; the abstract must hold the partition alone")
                macro = tokens[1]
            elif keyword == "SIZE" and macro and pin is None:
                if len(tokens) < 4 or tokens[2] != "BY":
                    raise ReadError(f"{where}: cannot parse {line.strip()!r}")
                size = (number(tokens[1], where), number(tokens[3], where))
            elif keyword == "PIN" and macro:
                pin, layer = tokens[1], None
            elif keyword == "END" and pin is not None and tokens[1:2] == [pin]:
                pin = None
            elif pin in pins:
                if keyword == "USE":
                    uses[pin] = tokens[1]
                elif keyword == "LAYER":
                    layer = tokens[1]
                elif keyword == "RECT":
                    values = [token for token in tokens[1:] if token != ";"]
                    if len(values) != 4 or layer is None:
                        raise ReadError(f"{where}: cannot parse supply pin shape {line.strip()!r}")
                    x1, y1, x2, y2 = (number(value, where) for value in values)
                    pins[pin].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif keyword in ("POLYGON", "VIA"):
                    raise ReadError(f"{where}: supply pin {pin} has a {keyword}, which this check does not read")
    if macro is None or size is None:
        raise ReadError(f"{path}: no MACRO with a SIZE")
    for net, shapes in pins.items():
        if not shapes:
            raise ReadError(f"{path}: macro {macro} has no pin {net}")
        if uses.get(net) not in ("POWER", "GROUND"):
            raise ReadError(f"{path}: pin {net} of {macro} is not USE POWER or GROUND")
    return macro, size, pins


# Read the listed feed points
def read_points(path):
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}") from None
    sources = config.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise ReadError(f"{path}: no [power] sources")
    points = {}
    for net, entries in sources.items():
        if not isinstance(entries, list) or not entries:
            raise ReadError(f"{path}: power.sources.{net} is not a list of points")
        points[net] = []
        for index, entry in enumerate(entries):
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                raise ReadError(f"{path}: power.sources.{net}[{index}] is not [layer, x, y]: {entry!r}")
            points[net].append((entry[0], float(entry[1]), float(entry[2])))
    return points


# Split the top DEF into the sections that the check reads
def read_def(path, nets, macro):
    units, vias, instances = None, {}, {}
    wiring = {net: [] for net in nets}
    connections = {net: [] for net in nets}
    section, statement, start = None, [], 0
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if section is None:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
                    units = number(tokens[3], f"{path}:{line_number}")
                elif tokens[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = tokens[0]
                continue
            if line.startswith("END ") and line.split()[1:2] == [section]:
                if statement:
                    raise ReadError(f"{path}:{start}: statement in {section} has no ';'")
                section = None
                continue
            if section == "COMPONENTS" and macro not in line and not statement:
                continue
            if not statement:
                start = line_number
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            where = f"{path}:{start}"
            if section == "VIAS":
                name, layers = read_via(statement, where)
                vias[name] = layers
            elif section == "COMPONENTS":
                if len(statement) > 2 and statement[2] == macro:
                    name, place = read_component(statement, where, units)
                    instances[name] = place
            elif section == "SPECIALNETS" and len(statement) > 1 and statement[1] in wiring:
                read_special_net(statement, where, units, wiring[statement[1]], connections[statement[1]])
            statement = []
    if section is not None:
        raise ReadError(f"{path}: {section} has no END")
    if units is None:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    return vias, instances, wiring, connections


def read_via(tokens, where):
    if tokens[0] != "-":
        raise ReadError(f"{where}: cannot parse via {' '.join(tokens[:6])!r}")
    layers = set()
    for index, token in enumerate(tokens):
        if token == "LAYERS" and tokens[index - 1] == "+":
            layers.update(tokens[index + 1:index + 4])
        elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
            layers.add(tokens[index + 1])
    if not layers:
        raise ReadError(f"{where}: via {tokens[1]} names no layers")
    return tokens[1], layers


def read_component(tokens, where, units):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                break
            x = number(tokens[index + 2], where) / units
            y = number(tokens[index + 3], where) / units
            return tokens[1], (x, y, tokens[index + 5])
    raise ReadError(f"{where}: {tokens[1]} is not placed: {' '.join(tokens)!r}")


def read_point(tokens, index, previous, where):
    closing = tokens.index(")", index)
    values = tokens[index + 1:closing]
    if len(values) not in (2, 3):
        raise ReadError(f"{where}: cannot parse point {' '.join(tokens[index:closing + 1])!r}")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ReadError(f"{where}: '*' in the first point of a wire")
            coordinates.append(previous[axis])
        else:
            coordinates.append(number(value, where))
    # Special wiring ends at its points unless a point gives an extension
    extension = number(values[2], where) if len(values) == 3 else 0.0
    return (coordinates[0], coordinates[1], extension), closing + 1


# Walk one special net: its wires, vias and connections
def read_special_net(tokens, where, units, wiring, connections):
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        closing = tokens.index(")", index)
        connections.append(tokens[index + 1:closing])
        index = closing + 1
    while index < len(tokens) and tokens[index] != ";":
        token = tokens[index]
        if token == "+" and tokens[index + 1] in WIRE_STARTS:
            index += 3 if tokens[index + 1] == "SHIELD" else 2
            index = read_wire(tokens, index, where, units, wiring)
        elif token == "NEW":
            index = read_wire(tokens, index + 1, where, units, wiring)
        elif token == "+" and tokens[index + 1] == "RECT":
            layer = tokens[index + 2]
            first, index = read_point(tokens, index + 3, None, where)
            second, index = read_point(tokens, index, first, where)
            x1, x2 = sorted((first[0] / units, second[0] / units))
            y1, y2 = sorted((first[1] / units, second[1] / units))
            wiring.append(("shape", layer, (x1, y1, x2, y2)))
        elif token == "+" and tokens[index + 1] in NET_PROPERTIES:
            index += 2 + NET_PROPERTIES[tokens[index + 1]]
        else:
            raise ReadError(f"{where}: cannot read {' '.join(tokens[index:index + 6])!r} in net {tokens[1]}")


def read_wire(tokens, index, where, units, wiring):
    layer = tokens[index]
    width = number(tokens[index + 1], where) / units
    index += 2
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif token == "MASK":
            index += 2
        elif token == "(":
            point, index = read_point(tokens, index, previous, where)
            if previous is not None and width > 0:
                wiring.append(("shape", layer, segment(previous, point, width, units, where)))
            previous = point
        elif token in (";", "NEW", "+"):
            return index
        else:
            if previous is None:
                raise ReadError(f"{where}: via {token} before any point")
            if tokens[index + 1:index + 2] == ["DO"]:
                raise ReadError(f"{where}: via array {' '.join(tokens[index:index + 8])!r} is not read")
            wiring.append(("via", token, (previous[0] / units, previous[1] / units), layer))
            index += 1
    raise ReadError(f"{where}: wire on {layer} has no end")


def segment(start, end, width, units, where):
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    half = width / 2
    if x1 == x2:
        low, high = sorted(((y1, extension1), (y2, extension2)))
        return (x1 / units - half, (low[0] - low[1]) / units, x1 / units + half, (high[0] + high[1]) / units)
    if y1 == y2:
        low, high = sorted(((x1, extension1), (x2, extension2)))
        return ((low[0] - low[1]) / units, y1 / units - half, (high[0] + high[1]) / units, y1 / units + half)
    raise ReadError(f"{where}: diagonal wire from {start[:2]} to {end[:2]}")


# Place the abstract's shapes in the top
def to_top(place, size, x, y):
    origin_x, origin_y, orient = place
    mirror_x, mirror_y = MIRRORS[orient]
    return (origin_x + (size[0] - x if mirror_x else x), origin_y + (size[1] - y if mirror_y else y))


def to_partition(place, size, x, y):
    origin_x, origin_y, orient = place
    mirror_x, mirror_y = MIRRORS[orient]
    x, y = x - origin_x, y - origin_y
    return (size[0] - x if mirror_x else x, size[1] - y if mirror_y else y)


def rect_to_top(place, size, rect):
    corners = (to_top(place, size, rect[0], rect[1]), to_top(place, size, rect[2], rect[3]))
    (x1, y1), (x2, y2) = corners
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# Find each strap landing on an instance's supply pins
def landings(place, size, pins, straps, vias, tolerance):
    found = []
    starts = [strap[0] for strap in straps]
    widest = max(strap[2] - strap[0] for strap in straps)
    via_x = [via[0] for via in vias]
    for pin_index, (layer, *rect) in enumerate(pins):
        pin = rect_to_top(place, size, rect)
        first = bisect.bisect_left(starts, pin[0] - widest)
        for strap in straps[first:]:
            if strap[0] >= pin[2]:
                break
            low_x, high_x = max(strap[0], pin[0]), min(strap[2], pin[2])
            low_y, high_y = max(strap[1], pin[1]), min(strap[3], pin[3])
            if high_x <= low_x or high_y <= low_y:
                continue
            full = (high_x - low_x >= strap[2] - strap[0] - tolerance
                    and high_y - low_y >= pin[3] - pin[1] - tolerance)
            joined = False
            for via in vias[bisect.bisect_left(via_x, low_x - tolerance):]:
                if via[0] > high_x + tolerance:
                    break
                if low_y - tolerance <= via[1] <= high_y + tolerance:
                    joined = True
                    break
            x, y = to_partition(place, size, (low_x + high_x) / 2, (low_y + high_y) / 2)
            found.append({"layer": layer, "x": x, "y": y, "pin": pin_index, "full": full, "joined": joined})

    # Merge landings of overlapping strap pieces
    merged = []
    for landing in sorted(found, key=lambda item: (item["pin"], item["x"])):
        last = merged[-1] if merged else None
        if last and last["pin"] == landing["pin"] and abs(last["x"] - landing["x"]) <= tolerance:
            last["joined"] = last["joined"] or landing["joined"]
            continue
        merged.append(landing)
    return merged


# Pair landings and listed points one to one
def match(landings_found, listed, tolerance):
    cells = collections.defaultdict(list)
    for index, (layer, x, y) in enumerate(listed):
        cells[(round(x / tolerance), round(y / tolerance))].append(index)
    used = set()
    unmatched = []
    for landing in landings_found:
        column, row = round(landing["x"] / tolerance), round(landing["y"] / tolerance)
        best = None
        for cell in ((column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
            for index in cells.get(cell, ()):
                layer, x, y = listed[index]
                distance = max(abs(x - landing["x"]), abs(y - landing["y"]))
                if (index not in used and layer == landing["layer"] and distance <= tolerance
                        and (best is None or distance < best[0])):
                    best = (distance, index)
        if best is None:
            unmatched.append(landing)
        else:
            used.add(best[1])
    missing = [listed[index] for index in range(len(listed)) if index not in used]
    return len(used), unmatched, missing


def offset(landings_found, listed, tolerance):
    counts = collections.Counter()
    for landing in landings_found:
        along = [x - landing["x"] for layer, x, y in listed
                 if layer == landing["layer"] and abs(y - landing["y"]) <= tolerance]
        if along:
            counts[round(min(along, key=abs), 3)] += 1
    return counts.most_common(1)[0] if counts else (None, 0)


# Give each kind of fault once, with its count and a few examples
def report(problems):
    for kind, examples in problems.items():
        shown = ", ".join(examples[:3]) + (", ..." if len(examples) > 3 else "")
        say(f"FAIL {kind.format(count=len(examples))}: {shown}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--instances", required=True, help="instances whose landings the points must match")
    parser.add_argument("--strap-layer", default="M7")
    parser.add_argument("--tolerance-nm", type=float, default=5.0)
    args = parser.parse_args()
    tolerance = args.tolerance_nm / 1000
    matched_instances = args.instances.split()

    say(f"rule: a landing is the centre of a top {args.strap_layer} strap's overlap with a partition supply pin "
        f"of its net, in the partition's coordinates")
    say(f"rule: over {' '.join(matched_instances)} every listed point of a net is a landing of that "
        f"net and every landing has its listed point, one to one within {args.tolerance_nm:g} nm")
    say(f"rule: over every partition instance every supply pin is landed on and every landing "
        f"has a via between the pin and the strap")
    say("rule: the other instances' landings are reported, not matched, because the configuration "
        "takes one column's pattern")

    points = read_points(args.config)
    nets = sorted(points)
    say(f"read {args.config}: " + ", ".join(f"{net} {len(points[net])} points on "
                                              f"{'/'.join(sorted({p[0] for p in points[net]}))}" for net in nets))
    macro, size, pins = read_lef(args.part_lef, nets)
    say(f"read {args.part_lef}: {macro} {size[0]:g} x {size[1]:g} um, "
        + ", ".join(f"{net} {len(pins[net])} pin shapes on {'/'.join(sorted({p[0] for p in pins[net]}))}"
                    for net in nets))
    say(f"reading {args.top_def}")
    via_layers, instances, wiring, connections = read_def(args.top_def, nets, macro)
    if not instances:
        raise ReadError(f"{args.top_def}: no instance of {macro}")
    for name in matched_instances:
        if name not in instances:
            raise ReadError(f"{args.top_def}: no instance {name} of {macro}")
    for name, place in sorted(instances.items()):
        if place[2] not in MIRRORS:
            raise ReadError(f"{name} is placed {place[2]}, and a turned partition's pins would run along the straps")

    problems = collections.defaultdict(list)
    straps, vias = {}, {}
    for net in nets:
        if not wiring[net]:
            raise ReadError(f"{args.top_def}: no special net {net} with wiring")
        for name in instances:
            if ["*", net] not in connections[net] and [name, net] not in connections[net]:
                problems[f"special net {net} does not connect pin {net} of {{count}} instances"].append(name)
        straps[net] = sorted(item[2] for item in wiring[net]
                             if item[0] == "shape" and item[1] == args.strap_layer)
        unknown = sorted({item[1] for item in wiring[net] if item[0] == "via" and item[1] not in via_layers})
        if unknown:
            raise ReadError(f"{args.top_def}: vias on {net} not defined in the DEF: {' '.join(unknown[:5])}")
        pin_layers = {shape[0] for shape in pins[net]}
        vias[net] = sorted(item[2] for item in wiring[net] if item[0] == "via"
                           and args.strap_layer in via_layers[item[1]] and via_layers[item[1]] & pin_layers)
        if not straps[net]:
            raise ReadError(f"{args.top_def}: net {net} has no {args.strap_layer} shapes")
        say(f"top {net}: {len(straps[net])} {args.strap_layer} shapes, {len(vias[net])} vias "
            f"from {'/'.join(sorted(pin_layers))} to {args.strap_layer}")

    # Compare each instance's landings with the points
    totals = collections.Counter()
    for name, place in sorted(instances.items()):
        for net in nets:
            found = landings(place, size, pins[net], straps[net], vias[net], tolerance)
            partial = sum(not landing["full"] for landing in found)
            landed = {landing["pin"] for landing in found}
            bare = [index for index in range(len(pins[net])) if index not in landed]
            loose = [landing for landing in found if not landing["joined"]]
            where = f"{name} ({place[0]:.3f}, {place[1]:.3f}) {place[2]} {net}"
            for index in bare:
                layer, x1, y1, x2, y2 = pins[net][index]
                problems[f"{name} {net}: {{count}} {layer} pins without an {args.strap_layer} strap"].append(
                    f"y = {(y1 + y2) / 2:.3f}")
            for landing in loose:
                problems[f"{name} {net}: {{count}} landings without a via"].append(
                    f"({landing['x']:.3f}, {landing['y']:.3f})")
            totals[net, "listed"] = len(points[net])
            totals[net, "landings"] += len(found)
            if name in matched_instances:
                paired, unmatched, missing = match(found, points[net], tolerance)
                totals[net, "matched"] += paired
                say(f"{where}: {len(found)} landings ({partial} partial), {paired} matched of "
                    f"{len(points[net])} listed, {len(missing)} points without a landing, "
                    f"{len(unmatched)} landings without a point, {len(loose)} without a via")
                for layer, x, y in missing:
                    problems[f"{name} {net}: {{count}} listed points without an {args.strap_layer} strap landing "
                             f"within {args.tolerance_nm:g} nm"].append(f"({x:.3f}, {y:.3f}) on {layer}")
                for landing in unmatched:
                    problems[f"{name} {net}: {{count}} landings without a listed point"].append(
                        f"({landing['x']:.3f}, {landing['y']:.3f}) on {landing['layer']}")
            else:
                shift, count = offset(found, points[net], tolerance)
                shift_text = "no listed point on the same pins" if shift is None else (
                    f"{count} of them {abs(shift):.3f} um {'west' if shift > 0 else 'east'} of a listed point"
                    if abs(shift) > tolerance else f"{count} of them on a listed point")
                say(f"{where}: {len(found)} landings ({partial} partial), {shift_text}, "
                    f"{len(loose)} without a via, not matched")

    for net in nets:
        say(f"{net}: {totals[net, 'listed']} points listed, {totals[net, 'landings']} landings on "
            f"{len(instances)} instances, {totals[net, 'matched']} matched over {' '.join(matched_instances)}")
    if problems:
        report(problems)
        say(f"FAIL {sum(len(examples) for examples in problems.values())} faults")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReadError as error:
        say(f"FAIL {error}")
        sys.exit(1)
    except (OSError, IndexError, ValueError, KeyError) as error:
        say(f"FAIL cannot read the inputs: {error}")
        sys.exit(1)
