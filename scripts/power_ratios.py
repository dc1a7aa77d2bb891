#!/usr/bin/env python3
"""Standard-cell power at idle and partial load against full load.

usage: power_ratios.py REPORT_DIR [PENDING]

REPORT_DIR holds, for each of workload, idle and partial, the power report
by group (LOAD.json), the activity annotation (LOAD.annotation), the macro
instances (LOAD.macros) and the activity file (LOAD.saif). Macro power is
left out. Exits 1 when a ratio is over its limit, a report or one of its
groups is missing, or a standard-cell pin has no activity from the
simulation. A ratio over its limit passes as OPEN while PENDING (rows of
'KEY  reason') lists its key, power_idle or power_partial. The share of net
time spent unknown is printed, since an unknown net adds no toggles.
"""
import json
import os
import re
import sys

FULL_LOAD = "workload"
LIMITS = {"idle": 12.0, "partial": 70.0}
GROUPS = ("Clock", "Sequential", "Combinational", "Macro", "Pad", "Total")
FIELDS = ("internal", "switching", "leakage", "total")

report_dir = sys.argv[1]
pending_file = sys.argv[2] if len(sys.argv) > 2 else None
faults = []
opened = []

pending = {}
if pending_file and os.path.exists(pending_file):
    for number, line in enumerate(open(pending_file), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2 or not fields[1].strip():
            faults.append("%s:%d: a pending row needs a key and a reason" % (pending_file, number))
            continue
        pending[fields[0]] = fields[1].strip()


def read_power(load):
    """Groups of one load's report, or None."""
    path = os.path.join(report_dir, load + ".json")
    try:
        groups = json.load(open(path))
    except (OSError, ValueError) as error:
        faults.append("%s: cannot be read (%s)" % (path, error))
        return None
    for group in GROUPS:
        if not isinstance(groups.get(group), dict) or any(
                not isinstance(groups[group].get(field), (int, float)) for field in FIELDS):
            faults.append("%s: no group %s with %s" % (path, group, ", ".join(FIELDS)))
            return None
    return groups


def check_annotation(load):
    """Every standard-cell pin must take its activity from the simulation."""
    path = os.path.join(report_dir, load + ".annotation")
    macros_path = os.path.join(report_dir, load + ".macros")
    if not os.path.exists(path) or not os.path.exists(macros_path):
        faults.append("%s: annotation or macro list missing" % load)
        return
    macros = set(line.strip() for line in open(macros_path) if line.strip())
    counts = {}
    listed = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
        elif line.startswith(" ") and fields:
            listed.append(fields[0])
    if counts.get("saif", 0) == 0:
        faults.append("%s: no pin took its activity from the simulation" % path)
    if "unannotated" not in counts or counts["unannotated"] != len(listed):
        faults.append("%s: the unannotated pins are not all listed" % path)
    loose = [pin for pin in listed if pin.rpartition("/")[0] not in macros]
    if loose:
        faults.append("%s: %d standard-cell pins without activity, first %s" % (path, len(loose), loose[0]))


def unknown_share(load):
    """Percentage of the nets' time in the window spent unknown, or None."""
    path = os.path.join(report_dir, load + ".saif")
    duration = None
    nets = 0
    unknown = 0
    states = re.compile(r"\(TX (\d+)\)")
    try:
        for line in open(path):
            if duration is None and line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
                continue
            match = states.search(line)
            if match:
                nets += 1
                unknown += int(match.group(1))
    except (OSError, ValueError) as error:
        faults.append("%s: cannot be read (%s)" % (path, error))
        return None
    if not duration or not nets:
        faults.append("%s: no duration or no nets" % path)
        return None
    return 100.0 * unknown / (nets * duration)


loads = [FULL_LOAD] + list(LIMITS)
power = {}
unknown = {}
for load in loads:
    groups = read_power(load)
    check_annotation(load)
    unknown[load] = unknown_share(load)
    if groups:
        power[load] = groups

print("Standard-cell power by load, macros left out (mW)")
print("%-10s %10s %10s %10s %10s %9s %8s %9s" % (
    "load", "clock", "registers", "logic", "total", "of full", "limit", "unknown"))
full = None
if FULL_LOAD in power:
    groups = power[FULL_LOAD]
    full = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    if full <= 0:
        faults.append("%s: no standard-cell power" % FULL_LOAD)
        full = None
for load in loads:
    if load not in power:
        continue
    groups = power[load]
    cells = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    share = ""
    limit = ""
    if load in LIMITS and full:
        ratio = 100.0 * cells / full
        share = "%.1f %%" % ratio
        limit = "%.0f %%" % LIMITS[load]
        key = "power_" + load
        text = "%s: %.1f %% of full load, over the limit of %.0f %%" % (load, ratio, LIMITS[load])
        if ratio > LIMITS[load] and key in pending:
            opened.append("%s (pending: %s)" % (text, pending[key]))
        elif ratio > LIMITS[load]:
            faults.append(text)
        elif key in pending:
            faults.append("pending row %s covers nothing that fails" % key)
    print("%-10s %10.4f %10.4f %10.4f %10.4f %9s %8s %9s" % (
        load, 1e3 * groups["Clock"]["total"], 1e3 * groups["Sequential"]["total"],
        1e3 * groups["Combinational"]["total"], 1e3 * cells, share, limit,
        "-" if unknown[load] is None else "%.2f %%" % unknown[load]))

for text in opened:
    print("OPEN " + text)
for fault in faults:
    print("FAIL " + fault)
if faults or len(power) < len(loads) or not full:
    print("power_ratios: FAIL")
    sys.exit(1)
print("power_ratios: " + ("OPEN" if opened else "PASS"))
