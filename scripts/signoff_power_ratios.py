#!/usr/bin/env python3
"""Idle and partial-load standard-cell power against full load, from the
reports of sign-off's power check on the routed layout.

usage: signoff_power_ratios.py FULL.json IDLE.json PARTIAL.json [PENDING]

Each report is sign-off's report.json of a run whose power check took that
load's bench run. Standard-cell power is the total less the macros and
pads. A ratio over its limit, or a load over its bound against release
1.2, fails unless PENDING lists power_idle, power_partial, power_full or
power_partial_release; a missing report or figure fails.
"""
import json
import os
import sys

# The specification's 12 % and 70 %. Against release 1.2, partial load
# stays within 0.3 points of its 68.1 %, and full load at its 29.081 mW
# with the spares' leakage (0.3 uW).
LIMITS = {"idle": 12.0, "partial": 70.0}
PARTIAL_RELEASE = 68.4
FULL_LOAD_MW = 29.0813

if len(sys.argv) not in (4, 5):
    sys.exit(__doc__)
paths = dict(zip(("workload", "idle", "partial"), sys.argv[1:4]))
pending = {}
faults = []
if len(sys.argv) == 5 and os.path.exists(sys.argv[4]):
    for line in open(sys.argv[4]):
        fields = line.split(None, 1)
        if len(fields) == 2 and not line.lstrip().startswith("#"):
            pending[fields[0]] = fields[1].strip()

cells = {}
for load, path in paths.items():
    if not os.path.exists(path):
        faults.append("%s: %s missing" % (load, path))
        continue
    try:
        report = json.load(open(path))
        figures = report["figures"]
        total = float(figures["power_mw"])
        macros = float(figures["macro_power_mw"])
        pads = float(figures["pad_power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        faults.append("%s: %s has no power figures (%s)" % (load, path, error))
        continue
    cells[load] = total - macros - pads
    print("%-9s standard cells %8.3f mW (total %.3f, macros %.3f, pads %.3f)" % (load, cells[load], total, macros, pads))

opened = []
if "workload" in cells:
    text = "full load: %.3f mW of standard cells (at most %.4f mW)" % (cells["workload"], FULL_LOAD_MW)
    if cells["workload"] > FULL_LOAD_MW and "power_full" in pending:
        opened.append("OPEN %s (pending: %s)" % (text, pending["power_full"]))
    elif cells["workload"] > FULL_LOAD_MW:
        faults.append(text + ", over the bound")
    elif "power_full" in pending:
        faults.append("pending row power_full covers nothing that fails")
    else:
        print("PASS " + text)
if "workload" in cells and cells["workload"] > 0:
    for load, limit in LIMITS.items():
        if load not in cells:
            continue
        ratio = 100.0 * cells[load] / cells["workload"]
        key = "power_" + load
        text = "%s: %.1f %% of full load (limit %.1f %%)" % (load, ratio, limit)
        if ratio > limit and key in pending:
            opened.append("OPEN %s (pending: %s)" % (text, pending[key]))
        elif ratio > limit:
            faults.append(text + ", over the limit")
        elif key in pending:
            faults.append("pending row %s covers nothing that fails" % key)
        else:
            print("PASS " + text)
    if "partial" in cells:
        ratio = 100.0 * cells["partial"] / cells["workload"]
        text = "partial against release 1.2: %.1f %% of full load (at most %.1f %%)" % (ratio, PARTIAL_RELEASE)
        if ratio > PARTIAL_RELEASE and "power_partial_release" in pending:
            opened.append("OPEN %s (pending: %s)" % (text, pending["power_partial_release"]))
        elif ratio > PARTIAL_RELEASE:
            faults.append(text + ", over the bound")
        elif "power_partial_release" in pending:
            faults.append("pending row power_partial_release covers nothing that fails")
        else:
            print("PASS " + text)
elif "workload" in cells:
    faults.append("workload: no standard-cell power")

for line in opened:
    print(line)
for fault in faults:
    print("FAIL " + fault)
print("signoff_power_ratios: " + ("FAIL" if faults else "OPEN" if opened else "PASS"))
sys.exit(1 if faults else 0)
