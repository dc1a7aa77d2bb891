#!/usr/bin/env python3
"""Power of each unit at the three loads, from sign-off's power reports.

usage: signoff_power_units.py UNIT_MAP WORKLOAD_DIR IDLE_DIR PARTIAL_DIR

Each DIR is the out folder of a sign-off run with the power check, whose
power/instances.tsv lists every instance's power. UNIT_MAP is the synthesis
list of unit instances. Memories count apart from the standard cells, and
cells outside every unit (clock tree, repair buffers) count for the top
level. Spare cells count apart, with their leakage at each load.
"""
import collections
import os
import sys

LOADS = ("workload", "partial", "idle")


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def unit_of(name, units):
    parts = name.replace("\\", "").split(".")
    for end in range(len(parts) - 1, 0, -1):
        prefix = ".".join(parts[:end])
        if prefix in units:
            return units[prefix]
    return "top level (clock tree, repair buffers)"


def main(argv):
    if len(argv) != 5:
        print(__doc__)
        return 2
    units = {}
    for line in list(open(argv[1]))[1:]:
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 2:
            units[fields[0]] = fields[1]
    if not units:
        fail("no units in " + argv[1])

    folders = dict(zip(("workload", "idle", "partial"), argv[2:5]))
    power = {load: collections.defaultdict(float) for load in LOADS}
    spare_leakage = collections.defaultdict(float)
    cells = collections.Counter()
    for load in LOADS:
        path = os.path.join(folders[load], "power", "instances.tsv")
        if not os.path.exists(path):
            fail("missing " + path)
        rows = 0
        lines = open(path).read().splitlines()
        if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                                  "total_w"]:
            fail(path + ": unexpected header")
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 6:
                fail("%s: unparsed line: %s" % (path, line))
            name, cell, total = fields[0], fields[1], float(fields[5])
            if cell.startswith("RM_"):
                unit = "memories"
            elif name.startswith("spare_"):
                unit = "spares"
                spare_leakage[load] += float(fields[4])
            else:
                unit = unit_of(name, units)
            power[load][unit] += total
            if load == "workload":
                cells[unit] += 1
            rows += 1
        if rows == 0:
            fail(path + ": no instances")

    order = sorted(power["workload"], key=lambda unit: -power["workload"][unit])
    print("%-40s %7s %9s %9s %9s" % ("unit", "cells", "full mW", "partial", "idle"))
    for unit in order:
        print("%-40s %7d %9.3f %9.3f %9.3f" % (unit, cells[unit], power["workload"][unit] * 1e3,
                                               power["partial"][unit] * 1e3, power["idle"][unit] * 1e3))
    totals = {load: sum(power[load].values()) for load in LOADS}
    cells_only = {load: totals[load] - power[load]["memories"] for load in LOADS}
    print("%-40s %7d %9.3f %9.3f %9.3f" % ("total", sum(cells.values()), totals["workload"] * 1e3,
                                           totals["partial"] * 1e3, totals["idle"] * 1e3))
    print("%-40s %7s %9.3f %9.3f %9.3f" % ("standard cells", "", cells_only["workload"] * 1e3,
                                           cells_only["partial"] * 1e3, cells_only["idle"] * 1e3))
    if cells["spares"]:
        print("%-40s %7d %9.4f %9.4f %9.4f" % ("spares, leakage alone", cells["spares"], spare_leakage["workload"] * 1e3,
                                               spare_leakage["partial"] * 1e3, spare_leakage["idle"] * 1e3))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
