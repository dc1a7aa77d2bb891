#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports of its first module made internal.

usage: drop_ports.py NETLIST OUT PORT...

The equivalence check compares the layout's netlist in functional mode,
where the scan outputs carry nothing that the RTL has.
"""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("drop_ports: no module header in " + source)
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit("drop_ports: no port " + " ".join(missing) + " in " + source)
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, count=1)
    if count != 1:
        sys.exit("drop_ports: %s is no output of %s" % (port, source))

open(target, "w").write(text)
