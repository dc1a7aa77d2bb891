#!/usr/bin/env python3
"""Pins, size and layers of the hand-off views against the netlist and the die.

usage: check_views.py LEF NETLIST DEF LIBERTY...
"""
import os
import re
import sys

# The block's supply pins are on its top grid layer, and the layer above is the chip's.
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

results = []


def report(verdict, key, text):
    results.append((verdict, key, text))


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable("%s: missing" % path)
    with open(path) as source:
        return source.read()


def expand(name, high, low):
    step = 1 if low >= high else -1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def read_lef(path):
    """Macro name, size, pins {name: (direction, use, [(layer, rect)])} and obstructions."""
    text = re.sub(r"#.*", "", read_text(path))
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise Unreadable("%s: no MACRO section" % path)
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable("%s: no SIZE in macro %s" % (path, name))
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        try:
            pin_shapes = shapes(pin_body)
        except Unreadable as fault:
            raise Unreadable("%s: pin %s: %s" % (path, pin_name, fault))
        pins[pin_name] = (direction.group(1).lower() if direction else None,
                          use.group(1).upper() if use else "SIGNAL", pin_shapes)
    if not pins:
        raise Unreadable("%s: no PIN in macro %s" % (path, name))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    try:
        obstructions = shapes(obstruction.group(1)) if obstruction else []
    except Unreadable as fault:
        raise Unreadable("%s: OBS: %s" % (path, fault))
    return name, (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes(text):
    found = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) == 5 and words[0] == "RECT":
            found.append((layer, tuple(float(word) for word in words[1:])))
        elif words and words[0] in ("RECT", "POLYGON"):
            raise Unreadable("unread shape '%s'" % " ".join(words))
    return found


def read_die(path):
    """Width and height of the DEF's die in microns."""
    if not os.path.isfile(path):
        raise Unreadable("%s: missing" % path)
    units = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words and words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    break
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units, 0.5 / units
            elif words and words[0] in ("COMPONENTS", "PINS"):
                break
    raise Unreadable("%s: no UNITS and DIEAREA ahead of the components" % path)


def read_netlist(path, module):
    """{port bit: direction} of the module."""
    text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S))
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not body:
        raise Unreadable("%s: no module %s" % (path, module))
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                             r"([^;()]+?)(?=\s*(?:[;)]|,\s*(?:input|output|inout)\b))")
    for direction, high, low, names in declaration.findall(body.group(1)):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not name:
                continue
            bits = expand(name, int(high), int(low)) if high else [name]
            for bit in bits:
                ports[bit] = direction
    if not ports:
        raise Unreadable("%s: module %s declares no ports" % (path, module))
    return ports


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:]|[^\s{}();:,"\\]+')


def read_liberty(path, cell_name):
    """{pin or bus bit: direction} of the cell; supply pins left out."""
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    tokens = TOKEN.findall(text)
    stack = []
    types = {}
    pins = {}
    found_cell = False
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if not stack:
                raise Unreadable("%s: unbalanced braces" % path)
            group = stack.pop()
            if group["kind"] == "type":
                types[group["name"]] = group["attributes"]
            elif group["kind"] in ("pin", "bus") and [entry["kind"] for entry in stack] == ["library", "cell"]:
                direction = group["attributes"].get("direction")
                if group["kind"] == "pin":
                    pins[group["name"]] = direction
                else:
                    bus_type = types.get(group["attributes"].get("bus_type"))
                    if not bus_type or "bit_from" not in bus_type or "bit_to" not in bus_type:
                        raise Unreadable("%s: bus %s has no type with its bits" % (path, group["name"]))
                    for bit in expand(group["name"], int(bus_type["bit_from"]), int(bus_type["bit_to"])):
                        pins[bit] = direction
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            if stack:
                stack[-1]["attributes"][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            argument = " ".join(tokens[position + 2:close]).strip('"')
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                stack.append({"kind": token, "name": argument, "attributes": {}})
                if token == "cell" and argument == cell_name and [entry["kind"] for entry in stack] == ["library", "cell"]:
                    found_cell = True
                if token == "cell" and argument != cell_name:
                    raise Unreadable("%s: cell %s where %s was expected" % (path, argument, cell_name))
                position = close + 2
            else:
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            position += 1
    if stack:
        raise Unreadable("%s: unbalanced braces" % path)
    if not found_cell:
        raise Unreadable("%s: no cell %s" % (path, cell_name))
    if not pins:
        raise Unreadable("%s: cell %s has no pins" % (path, cell_name))
    return pins


def listed(names):
    names = sorted(names)
    return ", ".join(names[:5]) + (" and %d more" % (len(names) - 5) if len(names) > 5 else "")


# The netlist's ports are the reference, one entry for each bus bit.
def compare(key, view, pins, ports):
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    turned = [name for name in set(pins) & set(ports) if pins[name] != ports[name]]
    if missing:
        report("FAIL", key, "%s lacks netlist ports: %s" % (view, listed(missing)))
    if extra:
        report("FAIL", key, "%s has pins that the netlist lacks: %s" % (view, listed(extra)))
    if turned:
        report("FAIL", key, "%s gives pins another direction than the netlist: %s" % (view, listed(turned)))
    if not (missing or extra or turned):
        report("PASS", key, "%s: %d signal pins, names and directions as in the netlist" % (view, len(pins)))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_lef(size, pins, obstructions, die, ports):
    width, height, tolerance = die
    if abs(size[0] - width) <= tolerance and abs(size[1] - height) <= tolerance:
        report("PASS", "lef_size", "%g x %g um, the die" % size)
    else:
        report("FAIL", "lef_size", "SIZE %g x %g um, die %g x %g um" % (size + (width, height)))

    signal = {pin: direction for pin, (direction, use, _) in pins.items() if use not in ("POWER", "GROUND")}
    compare("lef_pins", "LEF", signal, ports)
    unplaced = [pin for pin, (_, _, pin_shapes) in pins.items() if not pin_shapes]
    if unplaced:
        report("FAIL", "lef_pins", "pins without a layer and rectangle: %s" % listed(unplaced))

    supplies = {pin: pin_shapes for pin, (_, use, pin_shapes) in pins.items() if use in ("POWER", "GROUND")}
    astray = [pin for pin, pin_shapes in supplies.items() if any(layer != SUPPLY_LAYER for layer, _ in pin_shapes)]
    if not supplies:
        report("FAIL", "lef_supply", "no power or ground pin")
    elif astray:
        report("FAIL", "lef_supply", "supply pins with shapes off %s: %s" % (SUPPLY_LAYER, listed(astray)))
    else:
        report("PASS", "lef_supply", "%s on %s" % (", ".join(sorted(supplies)), SUPPLY_LAYER))

    on_chip_layer = [pin for pin, (_, _, pin_shapes) in pins.items() if any(layer == CHIP_LAYER for layer, _ in pin_shapes)]
    on_chip_layer += ["OBS"] if any(layer == CHIP_LAYER for layer, _ in obstructions) else []
    if on_chip_layer:
        report("FAIL", "lef_chip_layer", "shapes on %s in %s" % (CHIP_LAYER, listed(on_chip_layer)))
    else:
        report("PASS", "lef_chip_layer", "nothing on %s" % CHIP_LAYER)

    layers = sorted({layer for layer, _ in obstructions})
    covered = []
    for pin, (_, _, pin_shapes) in pins.items():
        for pin_layer, pin_rect in pin_shapes:
            if any(layer == pin_layer and overlaps(rect, pin_rect) for layer, rect in obstructions):
                covered.append(pin)
                break
    if layers != sorted(OBSTRUCTED_LAYERS):
        report("FAIL", "lef_obstruction", "obstructions on %s, not on exactly %s" % (
            ", ".join(layers) or "no layer", ", ".join(OBSTRUCTED_LAYERS)))
    if covered:
        report("FAIL", "lef_obstruction", "pins under an obstruction: %s" % listed(covered))
    if layers == sorted(OBSTRUCTED_LAYERS) and not covered:
        report("PASS", "lef_obstruction", "%s obstructed, every pin left open" % ", ".join(OBSTRUCTED_LAYERS))


def read(reader, path, *arguments):
    """The reader's result, or None after a FAIL line."""
    try:
        return reader(path, *arguments)
    except Unreadable as fault:
        report("FAIL", "read", str(fault))
    except (ValueError, IndexError) as fault:
        report("FAIL", "read", "%s: unparsed (%s)" % (path, fault))
    return None


if len(sys.argv) < 5:
    sys.exit(__doc__)
lef_path, netlist_path, def_path = sys.argv[1:4]
liberty_paths = sys.argv[4:]

lef = read(read_lef, lef_path)
macro = lef[0] if lef else None
ports = read(read_netlist, netlist_path, macro) if macro else None
die = read(read_die, def_path)
if ports is not None:
    report("PASS", "netlist", "%s: module %s with %d port bits" % (netlist_path, macro, len(ports)))
if lef and ports is not None and die:
    check_lef(*lef[1:], die, ports)

for path in liberty_paths:
    if ports is None:
        report("FAIL", "liberty_pins", "%s not compared, as the LEF or the netlist can't be read" % os.path.basename(path))
        continue
    pins = read(read_liberty, path, macro)
    if pins is not None:
        compare("liberty_pins", os.path.basename(path), pins, ports)

for verdict, key, text in results:
    print("%-4s %-16s %s" % (verdict, key, text))
failed = any(verdict == "FAIL" for verdict, _, _ in results)
print("check_views: %s" % ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
