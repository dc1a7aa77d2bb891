#!/usr/bin/env python3
"""Standard-cell area of a netlist or DEF by unit, kind of cell and origin.

usage: area_breakdown.py DESIGN UNIT_MAP --lef LEF... [--liberty LIB...]
                         [--synthesized NETLIST] [--top N]

DESIGN is a Verilog netlist or a DEF (by its suffix). Areas are the LEF
sizes in square microns. For a DEF the script also splits the cells by the
origin that their names give, and traces each repair buffer to the net it
was inserted for.
"""
import argparse
import collections
import re
import statistics
import sys

# kinds of cell, first match wins
KINDS = [
    ("flip-flop", r"sg13g2_s?df"),
    ("lockup latch", r"sg13g2_dl[hl]"),
    ("clock gate", r"sg13g2_s?lgcp"),
    ("tie cell", r"sg13g2_tie(hi|lo)$"),
    ("delay buffer", r"sg13g2_dlygate"),
    ("buffer", r"sg13g2_buf_"),
    ("inverter", r"sg13g2_inv_"),
    ("XOR/XNOR", r"sg13g2_xn?or\d"),
    ("multiplexer", r"sg13g2_mux\d"),
    ("AND-OR/OR-AND", r"sg13g2_(a\d+oi?|o\d+ai?)_"),
    ("simple gate", r"sg13g2_(nand|nor|and|or)\d"),
    ("antenna", r"sg13g2_antenna"),
    ("fill", r"sg13g2_fill_"),
    ("decap", r"sg13g2_decap_"),
]
LEFT_OUT = ("fill", "decap")

# origins by instance name, after fill and tie cells by master
ORIGINS = [
    ("clock tree", r"(clkbuf|clkload)_"),
    ("repair", r"(rebuffer|fanout|max_cap|load_slew|split|wire)\d+$"),
    ("restructured", r"remap\d+$"),
    ("hold", r"hold\d+$"),
    ("port buffer", r"(input|output)\d+$"),
    ("antenna", r"ANTENNA_\d+$"),
    ("scan", r"scan_"),
    ("spare", r"spare_"),
    ("synthesized", r".*[.$]|_\d+_$"),
]
# origins whose names carry no unit
FLOW_ORIGINS = ("clock tree", "repair", "restructured", "hold", "port buffer", "antenna", "spare")


def fail(message):
    sys.exit("area_breakdown: " + message)


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = name = pin = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macro = masters[name] = {"class": "", "size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = name = None
    return masters


def read_liberty(paths):
    area = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{(.*?)\barea\s*:\s*([0-9.eE+-]+)', text, re.S):
            area.setdefault(match.group(1), float(match.group(3)))
    return area


def read_units(path):
    units = {}
    with open(path) as lines:
        next(lines)
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 2:
                units[fields[0]] = fields[1]
    if not units:
        fail("no units in " + path)
    return units


def read_netlist(path):
    components = {}
    instance_line = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+\\?(\S+)\s*\(")
    for line in open(path):
        match = instance_line.match(line)
        if match and match.group(1) not in ("module", "wire", "input", "output", "inout", "assign"):
            components[match.group(2)] = (match.group(1), None)
    if not components:
        fail("no instances in " + path)
    return components, {}, []


def read_def(path):
    """Components, ports and each net's connections; routing is skipped."""
    scale = 1000.0
    components = {}
    ports = {}
    nets = []
    section = None
    tokens = []
    routing = False
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if section is None:
            words = text.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if not tokens and not routing and text.startswith("END "):
            section = None
            continue
        if section == "SPECIALNETS":
            continue
        closed = text.endswith(";")
        if routing:
            if closed:
                routing = False
            continue
        words = (text[:-1] if closed else text).split()
        if section == "NETS" and "+" in words:
            words = words[:words.index("+")]
            routing = not closed
            closed = True
        tokens.extend(words)
        if not closed:
            continue
        statement, tokens = tokens, []
        if not statement or statement[0] != "-":
            fail("unparsed %s statement in %s: %s" % (section, path, " ".join(statement)[:80]))
        name = statement[1].replace("\\", "")
        if section == "COMPONENTS":
            place = None
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in statement:
                    at = statement.index(keyword)
                    place = (float(statement[at + 2]) / scale, float(statement[at + 3]) / scale, statement[at + 5])
            components[name] = (statement[2], place)
        elif section == "PINS":
            direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else None
            place = None
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in statement:
                    at = statement.index(keyword)
                    place = (float(statement[at + 2]) / scale, float(statement[at + 3]) / scale)
            ports[name] = (direction, place)
        elif section == "NETS":
            body = statement[2:]
            if len(body) % 4:
                fail("unparsed connections of net %s" % name)
            connections = []
            for at in range(0, len(body), 4):
                if body[at] != "(" or body[at + 3] != ")":
                    fail("unparsed connections of net %s" % name)
                connections.append((body[at + 1].replace("\\", ""), body[at + 2].replace("\\", "")))
            nets.append((name, connections))
    if section is not None or tokens:
        fail("%s ends inside its %s section" % (path, section))
    if not components:
        fail("no components in " + path)
    return components, ports, nets


def kind_of(master, masters):
    if masters[master]["class"] in ("BLOCK", "PAD", "RING"):
        return "macro"
    for label, pattern in KINDS:
        if re.match(pattern, master):
            return label + " " + master if label == "flip-flop" else label
    return None


def origin_of(name, kind):
    if kind in LEFT_OUT:
        return "fill and decap"
    if name.startswith("spare_"):
        return "spare"
    if kind == "tie cell":
        return "tie cell"
    if kind == "macro":
        return "macro"
    for label, pattern in ORIGINS:
        if re.match(pattern, name):
            return label
    return None


def unit_path(name, units):
    """Longest prefix of NAME, ending at a dot, that the unit map lists."""
    end = len(name)
    while True:
        end = name.rfind(".", 0, end)
        if end <= 0:
            return None
        if name[:end] in units:
            return name[:end]


def center(place, master, masters):
    x, y, orient = place
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def pattern_of(name):
    return re.sub(r"\d+", "N", name)


def print_matrix(title, rows, columns, values, number, left_out=()):
    """Rows by columns, with row and column totals; LEFT_OUT rows follow the totals."""
    label_width = max([len(title)] + [len(row) for row in rows]) + 2
    widths = [max(10, len(column) + 2) for column in columns]
    print(title.ljust(label_width) + "".join(column.rjust(width) for column, width in zip(columns, widths))
          + "total".rjust(12))
    kept = [row for row in rows if row not in left_out]
    sums = collections.defaultdict(float)
    for row in kept + ["total"] + [row for row in rows if row in left_out]:
        if row == "total":
            cells = [sums[column] for column in columns]
        else:
            cells = [values.get((row, column), 0) for column in columns]
        if row in kept:
            for column, value in zip(columns, cells):
                sums[column] += value
        print(row.ljust(label_width)
              + "".join(number(value).rjust(width) for value, width in zip(cells, widths))
              + number(sum(cells)).rjust(12))
    print()


def count(value):
    return "%d" % value if value else "-"


def area(value):
    return "%.0f" % value if value else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("unit_map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--synthesized")
    parser.add_argument("--top", type=int, default=30)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    units = read_units(arguments.unit_map)
    is_def = arguments.design.endswith(".def")
    if is_def:
        components, ports, nets = read_def(arguments.design)
    else:
        components, ports, nets = read_netlist(arguments.design)

    # classify every instance; anything unknown stops the report
    unsized = collections.Counter()
    no_kind = collections.Counter()
    unclassified = collections.Counter()
    cells = {}
    for name, (master, place) in components.items():
        if master not in masters or masters[master]["size"] is None:
            unsized[master] += 1
            continue
        kind = kind_of(master, masters)
        if kind is None:
            no_kind[master] += 1
            continue
        origin = origin_of(name, kind) if is_def else "synthesized"
        if origin is None:
            unclassified[pattern_of(name)] += 1
            continue
        path = unit_path(name, units)
        if origin in FLOW_ORIGINS or origin == "fill and decap":
            unit = "flow"
        else:
            unit = units[path].replace("evp_", "") if path else "top"
        width, height = masters[master]["size"]
        cells[name] = {"master": master, "kind": kind, "origin": origin, "unit": unit, "path": path,
                       "area": width * height, "place": place}

    print("design %s, %d instances" % (arguments.design.rsplit("/", 1)[-1], len(components)))
    if is_def:
        print("names not classified: %s" % (", ".join("%s (%d)" % item for item in unclassified.most_common())
                                            or "none"))
    errors = []
    if unsized:
        errors.append("masters without a size in the LEF: " + ", ".join(sorted(unsized)))
    if no_kind:
        errors.append("masters of no known kind: " + ", ".join(sorted(no_kind)))
    if unclassified:
        errors.append("instances with unclassified names: %d" % sum(unclassified.values()))
    if errors:
        fail("; ".join(errors))
    print()

    standard = {name: cell for name, cell in cells.items() if cell["kind"] != "macro"}
    macros = [cell for cell in cells.values() if cell["kind"] == "macro"]
    kept = [cell for cell in standard.values() if cell["kind"] not in LEFT_OUT]
    print("standard cells %d, area %.0f um2; macros %d, area %.0f um2 (left out)"
          % (len(kept), sum(cell["area"] for cell in kept), len(macros), sum(cell["area"] for cell in macros)))
    if arguments.liberty:
        library = read_liberty(arguments.liberty)
        missing = sorted(set(cell["master"] for cell in kept) - set(library))
        if missing:
            fail("masters without a Liberty area: " + " ".join(missing))
        print("the same cells by Liberty area: %.0f um2" % sum(library[cell["master"]] for cell in kept))
    if not is_def:
        twin_area = 0.0
        for cell in kept:
            twin = cell["master"].replace("sg13g2_df", "sg13g2_sdf")
            if twin != cell["master"]:
                if twin not in masters:
                    fail("no scan twin %s in the LEF" % twin)
                width, height = masters[twin]["size"]
                twin_area += width * height - cell["area"]
        print("with every flip-flop replaced by its scan twin: %+.0f um2" % twin_area)
    print()

    # by unit and kind
    kind_rows = sorted(set(cell["kind"] for cell in standard.values()),
                       key=lambda kind: ([label for label, _ in KINDS].index(kind.split(" sg13g2")[0]), kind))
    unit_area = collections.Counter()
    for cell in standard.values():
        unit_area[cell["unit"]] += 0 if cell["kind"] in LEFT_OUT else cell["area"]
    unit_columns = sorted(unit_area, key=lambda unit: (unit == "flow", -unit_area[unit]))
    areas = collections.Counter()
    counts = collections.Counter()
    for cell in standard.values():
        areas[(cell["kind"], cell["unit"])] += cell["area"]
        counts[(cell["kind"], cell["unit"])] += 1
    print_matrix("area (um2)", kind_rows, unit_columns, areas, area, LEFT_OUT)
    print_matrix("cells", kind_rows, unit_columns, counts, count, LEFT_OUT)

    if not is_def:
        return

    # by origin
    origin_columns = [label for label, _ in ORIGINS if label != "synthesized"]
    origin_columns = ["synthesized"] + origin_columns + ["tie cell"]
    origin_areas = collections.Counter()
    origin_counts = collections.Counter()
    for cell in standard.values():
        if cell["origin"] == "fill and decap":
            continue
        origin_areas[(cell["kind"], cell["origin"])] += cell["area"]
        origin_counts[(cell["kind"], cell["origin"])] += 1
    origin_rows = [kind for kind in kind_rows if kind not in LEFT_OUT]
    print_matrix("area (um2)", origin_rows, origin_columns, origin_areas, area)
    print_matrix("cells", origin_rows, origin_columns, origin_counts, count)

    if arguments.synthesized:
        compare_synthesized(cells, arguments.synthesized, masters)

    # open flip-flop outputs and what the tie cells hold
    connected = collections.Counter()
    tie_pins = collections.Counter()
    tie_nets = {}
    for net, connections in nets:
        for instance, pin in connections:
            connected[(instance, pin)] += 1
            if instance in cells and cells[instance]["kind"] == "tie cell":
                tie_nets[net] = instance
    for net, connections in nets:
        if net in tie_nets:
            for instance, pin in connections:
                if instance == tie_nets[net]:
                    continue
                kind = "port" if instance == "PIN" else cells[instance]["kind"].split(" sg13g2")[0]
                tie_pins["%s %s" % (kind, "pins" if kind in ("macro", "port") else pin)] += 1
    open_outputs = collections.Counter()
    flops = collections.Counter()
    for name, cell in cells.items():
        if cell["kind"].startswith("flip-flop"):
            flops[cell["master"]] += 1
            for pin, direction in masters[cell["master"]]["pins"].items():
                if direction == "OUTPUT" and (name, pin) not in connected:
                    open_outputs[(cell["master"], pin)] += 1
    for (master, pin), number in sorted(open_outputs.items()):
        print("flip-flops %s with %s open: %d of %d" % (master, pin, number, flops[master]))
    ties = sum(1 for cell in cells.values() if cell["kind"] == "tie cell")
    print("tie cells %d hold %d pins: %s" % (ties, sum(tie_pins.values()),
                                             ", ".join("%s %d" % item for item in tie_pins.most_common()) or "none"))
    print()

    repair_report(cells, ports, nets, masters, arguments.top)
    hold_report(cells, nets, masters)


def hold_report(cells, nets, masters):
    """Hold buffers by the endpoints that they delay: unit and pin of each sink."""
    loads = collections.defaultdict(list)
    output_net = {}
    for net, connections in nets:
        for instance, pin in connections:
            if instance == "PIN":
                loads[net].append(("PIN", pin))
                continue
            direction = masters[cells[instance]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                output_net[instance] = net
            elif direction == "INPUT":
                loads[net].append((instance, pin))

    holds = [name for name, cell in cells.items() if cell["origin"] == "hold"]
    if not holds:
        print("no hold buffers")
        return
    groups = collections.Counter()
    group_area = collections.Counter()
    for name in holds:
        if name not in output_net:
            fail("hold buffer %s drives no net" % name)
        sinks = []
        pending = [output_net[name]]
        while pending:
            for instance, pin in loads[pending.pop()]:
                if instance != "PIN" and cells[instance]["origin"] == "hold":
                    pending.append(output_net[instance])
                else:
                    sinks.append((instance, pin))
        if not sinks:
            fail("hold buffer %s reaches no sink" % name)
        classes = set()
        for instance, pin in sinks:
            if instance == "PIN":
                classes.add("output port")
                continue
            cell = cells[instance]
            kind = cell["kind"]
            if kind == "macro":
                classes.add("memory pins")
            elif kind.startswith("flip-flop"):
                classes.add("%s, flip-flop %s" % (cell["unit"], "scan input SCD" if pin == "SCD" else pin))
            else:
                classes.add("%s, %s %s" % (cell["unit"], kind, pin))
        key = " / ".join(sorted(classes))
        groups[key] += 1
        group_area[key] += cells[name]["area"]
    print("hold buffers %d, area %.0f um2, by the endpoints they reach" % (len(holds), sum(group_area.values())))
    print("%-64s %7s %9s" % ("endpoints", "cells", "area_um2"))
    for key, number in groups.most_common():
        print("%-64s %7d %9.0f" % (key[:64], number, group_area[key]))
    print()


def repair_report(cells, ports, nets, masters, top):
    """Group repair cells by the net of the first driver upstream that is not one."""
    driver = {}
    loads = collections.defaultdict(list)
    input_net = {}
    output_nets = collections.defaultdict(list)
    for net, connections in nets:
        drivers = []
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in ports:
                    fail("net %s names port %s, which the DEF does not list" % (net, pin))
                direction = ports[pin][0]
                if direction == "INPUT":
                    drivers.append(("PIN", pin))
                else:
                    loads[net].append(("PIN", pin))
                continue
            if instance not in cells:
                fail("net %s connects to %s, which is not a component" % (net, instance))
            master = cells[instance]["master"]
            if pin not in masters[master]["pins"]:
                fail("pin %s of %s is not in the LEF of %s" % (pin, instance, master))
            direction = masters[master]["pins"][pin]
            if direction == "OUTPUT":
                drivers.append((instance, pin))
                output_nets[instance].append(net)
            elif direction == "INPUT":
                loads[net].append((instance, pin))
                if cells[instance]["origin"] == "repair":
                    if instance in input_net:
                        fail("repair cell %s has more than one input" % instance)
                    input_net[instance] = net
            else:
                fail("pin %s of %s has direction %s" % (pin, master, direction))
        if len(drivers) > 1:
            fail("net %s has %d drivers" % (net, len(drivers)))
        if drivers:
            driver[net] = drivers[0]

    repairs = [name for name, cell in cells.items() if cell["origin"] == "repair"]
    if not repairs:
        print("no repair cells")
        return

    root_of = {}

    def root_net(name):
        chain = []
        while name not in root_of:
            chain.append(name)
            if name not in input_net:
                fail("repair cell %s has no input net" % name)
            net = input_net[name]
            if net not in driver:
                fail("net %s, into repair cell %s, has no driver" % (net, name))
            upstream = driver[net][0]
            if upstream != "PIN" and cells[upstream]["origin"] == "repair":
                name = upstream
                continue
            for member in chain:
                root_of[member] = net
            return net
        for member in chain:
            root_of[member] = root_of[name]
        return root_of[name]

    trees = collections.defaultdict(list)
    for name in repairs:
        trees[root_net(name)].append(name)

    def sink_point(instance, pin):
        if instance == "PIN":
            return ports[pin][1]
        cell = cells[instance]
        return center(cell["place"], cell["master"], masters) if cell["place"] else None

    roots = []
    for net, members in trees.items():
        sinks = []
        pending = [net]
        while pending:
            for instance, pin in loads[pending.pop()]:
                if instance != "PIN" and cells[instance]["origin"] == "repair":
                    pending.extend(output_nets[instance])
                else:
                    sinks.append(sink_point(instance, pin))
        points = [point for point in sinks if point]
        instance, pin = driver[net]
        source = sink_point(instance, pin)
        span = half_perimeter(points)
        reach = half_perimeter(points + [source] if source else points)
        if instance == "PIN":
            master, unit, register = "port", "port", "port " + re.sub(r"\[\d+\]", "", driver[net][1])
        else:
            cell = cells[instance]
            master, unit = cell["master"], cell["unit"]
            register = register_of(instance, cell)
            if cell["origin"] in FLOW_ORIGINS:
                unit = "flow: " + cell["origin"]
        roots.append({"net": net, "driver": instance, "master": master, "unit": unit, "register": register,
                      "repairs": len(members), "area": sum(cells[name]["area"] for name in members),
                      "sinks": len(sinks), "span": span, "reach": reach})

    total_repairs = sum(root["repairs"] for root in roots)
    total_area = sum(root["area"] for root in roots)
    print("repair cells %d, area %.0f um2, behind %d root nets" % (total_repairs, total_area, len(roots)))
    print()

    roots.sort(key=lambda root: (-root["repairs"], root["net"]))
    print("%-44s %-22s %-12s %7s %9s %6s %9s %9s" % ("root net (top %d)" % top, "root master", "unit", "repairs",
                                                      "area_um2", "sinks", "sinks_um", "root_um"))
    for root in roots[:top]:
        print("%-44s %-22s %-12s %7d %9.0f %6d %9.0f %9.0f" % (
            root["net"][:44], root["master"], root["unit"][:12], root["repairs"], root["area"], root["sinks"],
            root["span"], root["reach"]))
    print()

    def grouped(key, title, limit=None):
        groups = collections.defaultdict(list)
        for root in roots:
            groups[root[key]].append(root)
        order = sorted(groups, key=lambda group: -sum(root["repairs"] for root in groups[group]))
        print("%-44s %6s %7s %9s %7s %8s %9s %9s" % (title, "roots", "repairs", "area_um2", "sinks", "med_sink",
                                                      "med_sinks_um", "med_root_um"))
        for group in order[:limit]:
            members = groups[group]
            print("%-44s %6d %7d %9.0f %7d %8.0f %9.0f %9.0f" % (
                group[:44], len(members), sum(root["repairs"] for root in members),
                sum(root["area"] for root in members), sum(root["sinks"] for root in members),
                statistics.median(root["sinks"] for root in members),
                statistics.median(root["span"] for root in members),
                statistics.median(root["reach"] for root in members)))
        print()

    grouped("unit", "unit of the root")
    grouped("register", "root register (top %d)" % top, top)

    # repair cells by the fan-out and spread of what their root drives
    sink_bands = [(1, "1"), (4, "2-4"), (16, "5-16"), (64, "17-64"), (None, ">64")]
    span_bands = [(100, "<100"), (500, "100-500"), (1000, "500-1000"), (None, ">1000")]
    by_spread = collections.Counter()
    by_name = collections.Counter()
    for root in roots:
        sink_label = next(label for limit, label in sink_bands if limit is None or root["sinks"] <= limit)
        span_label = next(label for limit, label in span_bands if limit is None or root["reach"] < limit)
        by_spread[(sink_label + " sinks", span_label + " um")] += root["repairs"]
        for name in trees[root["net"]]:
            by_name[(sink_label + " sinks", re.match(r"[a-z_]+", name).group(0))] += 1
    print_matrix("repair cells by sinks, root_um", [label + " sinks" for _, label in sink_bands],
                 [label + " um" for _, label in span_bands], by_spread, count)
    prefixes = sorted(set(prefix for _, prefix in by_name), key=lambda prefix: -sum(
        value for (_, name), value in by_name.items() if name == prefix))
    print_matrix("repair cells by sinks, name", [label + " sinks" for _, label in sink_bands], prefixes,
                 by_name, count)


def half_perimeter(points):
    if not points:
        return 0.0
    return (max(x for x, _ in points) - min(x for x, _ in points)
            + max(y for _, y in points) - min(y for _, y in points))


def compare_synthesized(cells, path, masters):
    """Synthesized cells that the layout kept, resized or removed."""
    netlist = read_netlist(path)[0]
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (master, _) in netlist.items():
        if master not in masters or masters[master]["size"] is None:
            fail("master %s of the synthesized netlist has no size in the LEF" % master)
        kind = kind_of(master, masters)
        if kind is None:
            fail("master %s of the synthesized netlist is of no known kind" % master)
        if kind == "macro":
            continue
        twin = master.replace("sg13g2_df", "sg13g2_sdf")
        if twin not in masters:
            fail("no scan twin %s in the LEF" % twin)
        width, height = masters[twin]["size"]
        before = width * height
        if name not in cells:
            row = rows["removed: " + kind.split(" sg13g2")[0]]
            after = 0.0
        else:
            after = cells[name]["area"]
            row = rows["kept, same size" if after == before else "kept, larger" if after > before else "kept, smaller"]
        row[0] += 1
        row[1] += before
        row[2] += after
    print("%-36s %8s %12s %12s %12s" % ("synthesized cells (scan twins)", "cells", "synth_um2", "layout_um2", "change"))
    for label in sorted(rows, key=lambda label: (label.startswith("removed"), label)):
        cells_count, before, after = rows[label]
        print("%-36s %8d %12.0f %12.0f %+12.0f" % (label, cells_count, before, after, after - before))
    total = [sum(row[index] for row in rows.values()) for index in range(3)]
    print("%-36s %8d %12.0f %12.0f %+12.0f" % ("total", total[0], total[1], total[2], total[2] - total[1]))
    print()


def register_of(instance, cell):
    """Register name without bit indexes (u_gather/row_column), or the unit's logic."""
    path = cell["path"] or ""
    local = instance[len(path) + 1:] if path else instance
    where = re.sub(r"\[\d+\]", "", path) or "top"
    if cell["kind"].startswith(("flip-flop", "lockup latch")):
        return where + "/" + re.sub(r"\[\d+\]", "", local.split("$")[0])
    if cell["origin"] in FLOW_ORIGINS:
        return "(" + cell["origin"] + ")"
    return where + "/(" + cell["kind"] + ")"


if __name__ == "__main__":
    main()
