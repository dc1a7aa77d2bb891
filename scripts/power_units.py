#!/usr/bin/env python3
"""Standard-cell power of each unit at every load, from per-cell power reports.

usage: power_units.py REPORT_DIR UNIT_MAP

REPORT_DIR holds LOAD.cells for workload, partial and idle (one row a cell:
internal, switching, leakage, total, name) and LOAD.macros, and UNIT_MAP is
the synthesis list of unit instances. Macros are left out, and cells
outside every unit count for the top level.
"""
import collections
import os
import re
import sys

LOADS = ("workload", "partial", "idle")

report_dir, unit_map = sys.argv[1:3]

units = {}
for line in list(open(unit_map))[1:]:
    fields = line.rstrip("\n").split("\t")
    if len(fields) == 2:
        units[fields[0]] = fields[1]
if not units:
    sys.exit("power_units: no units in " + unit_map)


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    for end in range(len(parts) - 1, 0, -1):
        prefix = ".".join(parts[:end])
        if prefix in units:
            return units[prefix]
    return "top level"


def stem(name):
    """Register or cell name without indices, flop suffix or numbers."""
    name = name.replace("\\", "").split("$")[0]
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_+", "_", re.sub(r"\d+", "", name.split(".")[0]))
    return name.strip("_") or name


power = {load: collections.defaultdict(float) for load in LOADS}
top = {load: collections.defaultdict(float) for load in LOADS}
cells = collections.Counter()
top_cells = collections.Counter()
for load in LOADS:
    path = os.path.join(report_dir, load + ".cells")
    macros_path = os.path.join(report_dir, load + ".macros")
    if not os.path.exists(path) or not os.path.exists(macros_path):
        sys.exit("power_units: missing %s or %s" % (path, macros_path))
    macros = set(line.strip() for line in open(macros_path) if line.strip())
    rows = 0
    for line in open(path):
        fields = line.split()
        if len(fields) != 5:
            continue
        try:
            total = float(fields[3])
        except ValueError:
            continue
        if fields[4].replace("\\", "") in macros:
            continue
        unit = unit_of(fields[4])
        power[load][unit] += total
        if load == LOADS[0]:
            cells[unit] += 1
        if unit == "top level":
            top[load][stem(fields[4])] += total
            if load == LOADS[0]:
                top_cells[stem(fields[4])] += 1
        rows += 1
    if rows == 0:
        sys.exit("power_units: no cells in " + path)

print("Standard-cell power by unit (mW)")
print("%-18s %8s %10s %10s %10s %10s" % ("unit", "cells", "workload", "partial", "idle", "partial %"))
for unit in sorted(power[LOADS[0]], key=lambda name: -power[LOADS[0]][name]):
    full = power["workload"][unit]
    print("%-18s %8d %10.3f %10.3f %10.3f %10s" % (
        unit, cells[unit], 1e3 * full, 1e3 * power["partial"][unit], 1e3 * power["idle"][unit],
        "%.1f" % (100.0 * power["partial"][unit] / full) if full else "-"))

print("")
print("Top level by name, largest ten (mW)")
print("%-18s %8s %10s %10s %10s" % ("name", "cells", "workload", "partial", "idle"))
for name in sorted(top[LOADS[0]], key=lambda name: -top[LOADS[0]][name])[:10]:
    print("%-18s %8d %10.3f %10.3f %10.3f" % (
        name, top_cells[name], 1e3 * top["workload"][name], 1e3 * top["partial"][name], 1e3 * top["idle"][name]))
