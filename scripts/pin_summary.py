#!/usr/bin/env python3
"""Pins of a DEF by edge and layer, with the span that each bus takes.

usage: pin_summary.py DEF
"""
import re
import sys
from collections import defaultdict

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit("pin_summary: " + message)


def statements(path):
    """Statements of the DEF up to the end of PINS. END lines carry no semicolon."""
    found = []
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("END "):
                found.extend(" ".join(text).split(";"))
                found.append(line)
                text = []
                if line.startswith("END PINS"):
                    break
            else:
                text.append(line)
    found.extend(" ".join(text).split(";"))
    return found


def parse(path):
    units = die = declared = None
    pins = []
    in_pins = False
    for statement in statements(path):
        words = statement.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                fail("DIEAREA is not a rectangle: " + statement.strip())
            die = numbers
        elif words[0] == "PINS":
            declared = int(words[1])
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            in_pins = False
        elif in_pins and words[0] == "-":
            pins.append(parse_pin(words))
        elif in_pins:
            fail("unparsed statement in PINS: " + statement.strip()[:80])
    if units is None or die is None:
        fail("no UNITS or DIEAREA in " + path)
    if declared is None:
        fail("no PINS section in " + path)
    if len(pins) != declared:
        fail("%d pins read where PINS declares %d" % (len(pins), declared))
    return units, die, pins


def parse_pin(words):
    name, net = words[1], None
    ports = []
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" or word in ("(", ")"):
            index += 1
            continue
        if word == "NET":
            net = words[index + 1]
            index += 2
        elif word == "PORT":
            if shapes:
                fail(name + ": shapes without a placement before PORT")
            index += 1
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2  # SPACING or DESIGNRULEWIDTH with its value
            corners = [int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6])]
            shapes.append((layer, corners))
            index += 8
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orientation not in ORIENTATIONS:
                fail("%s: orientation %s" % (name, orientation))
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in shapes:
                a, b = turn(x1, y1), turn(x2, y2)
                ports.append((layer, (x + min(a[0], b[0]), y + min(a[1], b[1]),
                                      x + max(a[0], b[0]), y + max(a[1], b[1]))))
            shapes = []
            index += 6
        elif word in ("DIRECTION", "USE"):
            index += 2
        elif word == "SPECIAL":
            index += 1
        elif word == "POLYGON":
            fail(name + ": polygon pin shapes are not handled")
        else:
            fail("%s: unparsed word %s" % (name, word))
    if shapes:
        fail(name + ": pin shapes without a placement")
    if not ports:
        fail(name + ": no placed shape")
    return name, net or name, ports


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edge_of(box, die):
    x1, y1, x2, y2 = box
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    return "inside"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    units, die, pins = parse(sys.argv[1])

    def um(value):
        return value / units

    print("die %.2f x %.2f um, %d pins" % (um(die[2] - die[0]), um(die[3] - die[1]), len(pins)))

    # signal pins by edge and layer
    groups = defaultdict(list)
    buses = defaultdict(list)
    for name, net, ports in pins:
        if net in ("VDD", "VSS"):
            continue
        if len(ports) != 1:
            fail("%s: %d shapes, one expected on a signal pin" % (name, len(ports)))
        layer, box = ports[0]
        edge = edge_of(box, die)
        if edge == "inside":
            fail("%s: not on an edge" % name)
        along = (box[0] + box[2]) / 2 if edge in ("south", "north") else (box[1] + box[3]) / 2
        depth = box[3] - box[1] if edge in ("south", "north") else box[2] - box[0]
        width = box[2] - box[0] if edge in ("south", "north") else box[3] - box[1]
        groups[edge, layer].append((along, width, depth))
        base, bit = bus_of(name)
        buses[edge, base].append((along, bit, layer))

    print()
    print("%-6s %-8s %5s %10s %10s %10s %10s %9s %9s" % ("edge", "layer", "pins", "from_um", "to_um", "mean_step",
                                                          "least_step", "width_um", "depth_um"))
    for (edge, layer), members in sorted(groups.items()):
        places = sorted(member[0] for member in members)
        steps = [b - a for a, b in zip(places, places[1:])]
        if steps:
            pitch = "%10.2f %10.2f" % (um(places[-1] - places[0]) / len(steps), um(min(steps)))
        else:
            pitch = "%10s %10s" % ("-", "-")
        print("%-6s %-8s %5d %10.2f %10.2f %s %9.2f %9.2f" % (edge, layer, len(members), um(places[0]),
                                                             um(places[-1]), pitch, um(members[0][1]),
                                                             um(members[0][2])))

    # buses in the order of their position along each edge
    print()
    print("%-6s %-22s %5s %10s %10s  %s" % ("edge", "bus", "pins", "from_um", "to_um", "order"))
    for (edge, base), members in sorted(buses.items(), key=lambda item: (item[0][0], min(m[0] for m in item[1]))):
        members.sort()
        bits = [bit for _, bit, _ in members]
        if len(members) == 1:
            order = "-"
        elif bits in (sorted(bits), sorted(bits, reverse=True)):
            order = "bit %d first" % bits[0]
        else:
            order = "mixed"
        layers = ",".join(sorted({layer for _, _, layer in members}))
        print("%-6s %-22s %5d %10.2f %10.2f  %s, %s" % (edge, base, len(members), um(members[0][0]),
                                                        um(members[-1][0]), order, layers))

    # supply straps
    print()
    print("%-4s %-10s %6s %9s %9s %10s %10s %10s %10s" % ("net", "layer", "straps", "width_um", "pitch_um",
                                                          "first_um", "last_um", "bottom_um", "top_um"))
    for supply in ("VDD", "VSS"):
        shapes = [shape for name, net, ports in pins if net == supply for shape in ports]
        if not shapes:
            fail("no %s pin" % supply)
        for layer in sorted({layer for layer, _ in shapes}):
            boxes = sorted(box for shape_layer, box in shapes if shape_layer == layer)
            centres = [(box[0] + box[2]) / 2 for box in boxes]
            steps = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
            widths = sorted({box[2] - box[0] for box in boxes})
            pitch = "%9.2f" % um(steps[0]) if len(steps) == 1 else "%9s" % "varies"
            print("%-4s %-10s %6d %9s %s %10.2f %10.2f %10.2f %10.2f" % (
                supply, layer, len(boxes), "/".join("%.2f" % um(width) for width in widths), pitch,
                um(centres[0]), um(centres[-1]), um(min(box[1] for box in boxes)), um(max(box[3] for box in boxes))))


if __name__ == "__main__":
    main()
