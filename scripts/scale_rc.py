#!/usr/bin/env python3
"""Copy of extraction rules with the capacitances scaled for a corner.

usage: scale_rc.py RULES OUT FACTOR

Sign-off extracts every corner with the kit's rules and scales only the
capacitance (1.12 slow, 0.88 fast), so wire and via resistance stay as
the rules give them. A capacitance row holds spacing, coupling, fringe and
resistance, and only the middle two are scaled. The resistance tables
(RESOVER) hold two spacings and a resistance, and are copied as they are.
"""
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = []
table = None
in_rows = False
scaled = 0
for line in open(source):
    fields = line.split()
    if line.startswith("Metal ") and len(fields) >= 3:
        table = fields[2]
    elif line.startswith("DIST count"):
        in_rows = True
    elif line.startswith("END DIST"):
        in_rows = False
    elif in_rows and not table.startswith("RES") and len(fields) == 4:
        spacing, coupling, fringe, resistance = fields
        line = " ".join([spacing, "%g" % (float(coupling) * factor), "%g" % (float(fringe) * factor), resistance]) + "\n"
        scaled += 1
    lines.append(line)
if not scaled:
    sys.exit("scale_rc: no capacitance rows in " + source)
open(target, "w").writelines(lines)
