#!/usr/bin/env python3
"""Router violations and slack of the finished layout against the pending list.

usage: check_route.py REPORT_DIR PENDING

REPORT_DIR holds drc.txt (router violations and unrouted nets) and a
timing report for each mode and corner (func_slow.txt and so on). A miss
passes only as OPEN, under its key in PENDING (rows of 'KEY  reason').
Exits 1 on any other miss, and on a report that is missing or unreadable.
"""
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")

report_dir, pending_file = sys.argv[1:3]

pending = {}
faults = []
if os.path.exists(pending_file):
    for number, line in enumerate(open(pending_file), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2 or not fields[1].strip():
            faults.append("%s:%d: a pending row needs a key and a reason" % (pending_file, number))
            continue
        pending[fields[0]] = fields[1].strip()


def read_figures(path, keys):
    """The named figures of a report, or None with the reason."""
    if not os.path.exists(path):
        return None, "missing"
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[0] in keys:
            try:
                figures[fields[0]] = float(fields[1])
            except ValueError:
                return None, "unreadable value in '%s'" % line.strip()
    absent = [key for key in keys if key not in figures]
    if absent:
        return None, "no " + ", ".join(absent)
    return figures, ""


results = []
used = set()


def judge(key, missed, text):
    if not missed:
        results.append(("PASS", key, text))
    elif key in pending:
        used.add(key)
        results.append(("OPEN", key, "%s (pending: %s)" % (text, pending[key])))
    else:
        results.append(("FAIL", key, text))


figures, reason = read_figures(os.path.join(report_dir, "drc.txt"), ["router_violations", "unrouted_nets"])
if figures is None:
    faults.append("drc.txt: " + reason)
else:
    count = int(figures["router_violations"])
    judge("route_drc", count > 0, "%d router violations" % count)
    count = int(figures["unrouted_nets"])
    judge("route_unrouted", count > 0, "%d signal nets without wire" % count)

timing_keys = ["setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing"]
for mode in MODES:
    for corner in CORNERS:
        name = "%s_%s.txt" % (mode, corner)
        figures, reason = read_figures(os.path.join(report_dir, name), timing_keys)
        if figures is None:
            faults.append("%s: %s" % (name, reason))
            continue
        for check in ("setup", "hold"):
            wns = figures[check + "_wns"]
            if wns > 1e20:
                faults.append("%s: no %s paths timed" % (name, check))
                continue
            text = "%s %s %s: worst %.3f ns, total %.3f ns, %d ends" % (
                check, mode, corner, wns, figures[check + "_tns"], int(figures[check + "_failing"]))
            judge("route_%s_%s_%s" % (check, mode, corner), wns < 0.0, text)

# A row of this check under which nothing fails must go.
for key in pending:
    if re.match(r"route_(drc|unrouted|setup|hold)", key) and key not in used:
        faults.append("pending row %s covers nothing that fails" % key)

for verdict, key, text in results:
    print("%-4s %-24s %s" % (verdict, key, text))
for fault in faults:
    print("FAIL %s" % fault)
failed = faults or any(verdict == "FAIL" for verdict, _, _ in results)
print("check_route: %s" % ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
