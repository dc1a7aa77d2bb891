#!/usr/bin/env python3
"""Share of flip-flops behind clock gates, from a gate-level netlist.

usage: gated_share.py NETLIST [LEAST_PERCENT]

A flip-flop counts as gated when its clock, followed back through buffers
and inverters, comes from the output of an integrated clock gate. Spare
flops (instance names spare_*), whose clocks are tied off, are counted
apart. Exits 1 when the share is under the target (90 % unless given).
"""
import re
import sys

netlist = sys.argv[1]
least = float(sys.argv[2]) if len(sys.argv) > 2 else 90.0

text = open(netlist).read()
text = re.sub(r"//[^\n]*", "", text)
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

drivers = {}
flops = []
spares = 0
for cell, name, body in instance.findall(text):
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in connection.findall(body)}
    if re.match(r"sg13g2_(s?df)", cell):
        if name.startswith("spare_"):
            spares += 1
            continue
        flops.append((name, pins.get("CLK", "")))
    if re.match(r"sg13g2_slgcp|sg13g2_lgcp", cell):
        drivers[pins.get("GCLK", "")] = ("gate", None)
    elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", cell):
        output = pins.get("X") or pins.get("Y")
        drivers[output] = ("through", pins.get("A"))

def gated(net):
    for _ in range(64):
        kind, source = drivers.get(net, ("root", None))
        if kind == "gate":
            return True
        if kind == "root":
            return False
        net = source
    return False

if not flops:
    sys.exit("gated_share: no flip-flops in " + netlist)
behind = sum(1 for _, clock in flops if gated(clock))
share = 100.0 * behind / len(flops)
print("flip-flops %d, behind clock gates %d, share %.1f %% (target at least %.0f %%); spare flops %d, not counted"
      % (len(flops), behind, share, least, spares))
if share < least:
    print("gated_share: FAIL")
    sys.exit(1)
print("gated_share: PASS")
