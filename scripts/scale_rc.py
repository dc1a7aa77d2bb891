#!/usr/bin/env python3
"""Copy of extraction rules with every capacitance and resistance scaled.

usage: scale_rc.py RULES OUT FACTOR

Sign-off extracts the slow corner with maximum and the fast corner with
minimum RC, about 11 % from the nominal rules that the flow has. The
project's own routed timing reads scaled copies to come near that.
"""
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = []
in_table = False
scaled = 0
for line in open(source):
    fields = line.split()
    if line.startswith("DIST count"):
        in_table = True
    elif line.startswith("END DIST"):
        in_table = False
    elif in_table and len(fields) == 4:
        distance, *values = fields
        line = " ".join([distance] + ["%g" % (float(value) * factor) for value in values]) + "\n"
        scaled += 1
    lines.append(line)
if not scaled:
    sys.exit("scale_rc: no table rows in " + source)
open(target, "w").writelines(lines)
