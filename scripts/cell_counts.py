#!/usr/bin/env python3
"""Cell counts of the synthesized netlist by unit.

usage: cell_counts.py NETLIST UNITS_TSV LIBERTY...

Logic cells leave out buffers and tie cells, as the sign-off's logic_cells
figure does. Areas come from the Liberty files, in square microns.
"""
import re
import sys
from collections import defaultdict

netlist, unit_map, *libraries = sys.argv[1:]

area = {}
for library in libraries:
    text = open(library).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{(.*?)\barea\s*:\s*([0-9.eE+-]+)', text, re.S):
        area.setdefault(match.group(1), float(match.group(3)))

units = {}
with open(unit_map) as lines:
    next(lines)
    for line in lines:
        path, module = line.rstrip("\n").split("\t")
        units[path + "."] = module

instance_line = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+\\?(\S+)\s*\(')
totals = defaultdict(lambda: defaultdict(float))
places = defaultdict(set)
unknown = set()
for line in open(netlist):
    match = instance_line.match(line)
    if not match or match.group(1) in ("module", "wire", "input", "output", "assign"):
        continue
    cell, name = match.groups()
    if cell not in area:
        unknown.add(cell)
        continue
    owner, module = "", "top"
    for prefix, unit in units.items():
        if name.startswith(prefix) and len(prefix) > len(owner):
            owner, module = prefix, unit
    places[module].add(owner)
    figures = totals[module]
    macro = cell.startswith("RM_IHPSG13_")
    figures["cells"] += 1
    figures["area"] += 0.0 if macro else area[cell]
    figures["macros"] += macro
    if re.match(r"sg13g2_(s?df|dl)", cell):
        figures["flops"] += 1
    if not macro and not re.match(r"sg13g2_(buf|tie)", cell):
        figures["logic"] += 1

if unknown:
    sys.exit("cell_counts: cells without Liberty area: " + " ".join(sorted(unknown)))

columns = ("places", "cells", "logic", "flops", "macros", "area")
print("%-18s %7s %9s %9s %8s %7s %12s" % ("unit", *columns[:-1], "area_um2"))
grand = defaultdict(float)
for module in sorted(totals, key=lambda m: -totals[m]["logic"]):
    figures = totals[module]
    print("%-18s %7d %9d %9d %8d %7d %12.0f" % (module, len(places[module]), figures["cells"], figures["logic"],
                                                figures["flops"], figures["macros"], figures["area"]))
    for key in figures:
        grand[key] += figures[key]
print("%-18s %7s %9d %9d %8d %7d %12.0f" % ("total", "", grand["cells"], grand["logic"], grand["flops"],
                                            grand["macros"], grand["area"]))
