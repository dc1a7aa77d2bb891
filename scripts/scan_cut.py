#!/usr/bin/env python3
"""Copy a stitched netlist with one scan link cut, as a bad input for the scan shift test.

usage: scan_cut.py NETLIST COPY

The scan input of one flop in the middle of the netlist, fed by another
flop's Q, is tied low in the copy.
"""
import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()

flop = re.compile(r"^\s*sg13g2_sdfrbpq?_\d+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)

flops = []
outputs = set()
for match in flop.finditer(text):
    pins = dict(pin.findall(match.group(2)))
    flops.append((match, pins))
    if "Q" in pins:
        outputs.add(pins["Q"])

links = [(match, pins) for match, pins in flops if pins.get("SCD") in outputs]
if not links:
    sys.exit("scan_cut: no flop-to-flop scan link in " + source)
match, pins = links[len(links) // 2]

body = match.group(2)
cut = re.sub(r"\.SCD\s*\(\s*" + re.escape(pins["SCD"]) + r"\s*\)", ".SCD(1'b0)", body, count=1)
if cut == body:
    sys.exit("scan_cut: could not rewrite the scan input of " + match.group(1))
open(copy, "w").write(text[:match.start(2)] + cut + text[match.end(2):])
print("scan_cut: %s no longer takes %s" % (match.group(1), pins["SCD"]))
