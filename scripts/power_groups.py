#!/usr/bin/env python3
"""Standard-cell power of one load by net group, with toggle rates.

Usage: power_groups.py NETLIST CELLS ACTIVITY [ROWS]

NETLIST is the flat netlist that power analysis read, CELLS its
per-instance report (report_power -instances, or sign-off's instances.tsv)
and ACTIVITY the SAIF, or sign-off's activity script (.tcl) of the routed
layout. A
register counts under its own name, with bit and slice indices folded. A
gate that is not a register counts under the registers or clock gates that
its output reaches first, through other logic, so that the logic of a
signal's next state is charged to that signal. Clock buffers count under
the clock gate or port at the root of their branch. Toggles are per core
cycle of 6.25 ns, averaged over the group's output pins.
"""

import collections
import re
import sys

CYCLE_PS = 6250.0
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "Z", "COUT", "S"}

instance_line = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\(")
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
saif_net = re.compile(r"\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)")


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def is_output(pin):
    return pin in OUTPUT_PINS or "DOUT" in pin


def is_register(cell):
    return "dfrbp" in cell or "dllrq" in cell or cell.startswith("RM_")


def is_clock_gate(cell):
    return "lgcp" in cell


def folded(name):
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"\.g_\w+\[\]\.", ".", name)


def read_netlist(path):
    instances = {}
    current = None
    text = ""
    for line in open(path):
        match = instance_line.match(line)
        if match:
            current = (match.group(1), plain(match.group(2)))
            text = line
        elif current:
            text += line
        if current and ");" in line:
            instances[current[1]] = (current[0], {p: plain(n) for p, n in pin_pattern.findall(text)})
            current = None
    if not instances:
        fail("%s: no cell instances" % path)
    return instances


def read_cells(path):
    power = {}
    if path.endswith(".tsv"):
        lines = open(path).read().splitlines()
        if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
            fail("%s: no header of instance power" % path)
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 6:
                fail("%s: unparsed line %s" % (path, line[:80]))
            power[plain(fields[0])] = tuple(float(f) for f in fields[2:])
        if not power:
            fail("%s: no instance power" % path)
        return power
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and re.match(r"^[-\d.e+]+$", fields[0]):
            power[plain(fields[4])] = tuple(float(f) for f in fields[:4])
    if not power:
        fail("%s: no instance power" % path)
    return power


activity_line = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggles per cycle by output pin (instance.PIN) from sign-off's script."""
    toggles = {}
    for line in open(path):
        match = activity_line.match(line)
        if match:
            toggles[plain(match.group(1))] = float(match.group(2)) * CYCLE_PS * 1e-12
        elif line.startswith('set "::so::activity'):
            fail("%s: unparsed line %s" % (path, line[:80]))
    if not toggles:
        fail("%s: no pin activity" % path)
    return toggles


def read_saif(path):
    toggles = {}
    duration = None
    for line in open(path):
        if line.startswith("(DURATION"):
            duration = float(line.split()[1].rstrip(")"))
        match = saif_net.match(line)
        if match:
            toggles[plain(match.group(1))] = int(match.group(2))
    if not duration or not toggles:
        fail("%s: no duration or no nets" % path)
    return toggles, duration / CYCLE_PS


# summary rows, first match wins
SUMMARY = [
    ("core clock tree up to the root, row and half gates", r"clock buffers below (port core_clk|u_acq_gate)"),
    ("row, half and slice clock gates", r"clock gate g_(row|half|slice)"),
    ("clock branches below row, half and slice gates", r"clock buffers below g_(row|half|slice)"),
    ("other clock gates and branches", r"clock (gate|buffers)"),
    ("captured sample", r"u_slice\.captured\[\]"),
    ("restored or current sample", r"u_slice\.(restored|current)\[\]$"),
    ("previous sample", r"u_slice\.previous\[\]$"),
    ("history or ring entries", r"u_slice\.entry\[\]$"),
    ("level tests, crossing, pulse run, rise", r"u_slice\.(armed|crossing_q|above_pulse|pulse_run|step_up|step_baseline|baseline_frozen)"),
    ("peak values and the maximum tree", r"u_peak_search"),
    ("baseline update", r"u_slice\.(baseline|u_baseline_gate)"),
    ("integrators", r"u_slice\.(integral|phase|showing|start_entry|u_integrate_gate)"),
    ("window state (claim, owner, countdown)", r"u_slice\.(claimed_q|owner_q|count|rise_q|first_owned|last_owned|loading)"),
    ("strobe timing copies", r"(row|half)_(stage|history_oldest|flush|reset|loading|step_due)"),
    ("configuration copies", r"config_"),
    ("dispatch, arbiter, gather, engines, correction, FIFO, output",
     r"u_(dispatch|arbiter|gather|correction|event_fifo|axis_out|regs)|g_engine"),
    ("other slice logic", r"g_slice"),
]


# Cells that the flow added carry its prefixes; the rest come from synthesis.
KINDS = ["clock buffers", "clock gates", "registers", "repair buffers", "hold buffers",
         "logic of the units", "logic resized or remapped by repair"]


def top_kind(name, cell):
    base = name.split(".")[-1] if "." in name and name.split(".")[-1].startswith(("clkbuf", "hold")) else name
    if base.startswith("clkbuf") or base.startswith("clkload"):
        return "clock buffers"
    if is_clock_gate(cell):
        return "clock gates"
    if is_register(cell):
        return "registers"
    if base.startswith("hold"):
        return "hold buffers"
    if re.match(r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|input|output)\d", base):
        return "repair buffers"
    if base.startswith("remap") or base.startswith("gate_cloned"):
        return "logic resized or remapped by repair"
    return "logic of the units"


def main(argv):
    if len(argv) not in (4, 5):
        print(__doc__)
        return 2
    instances = read_netlist(argv[1])
    power = read_cells(argv[2])
    if argv[3].endswith(".tcl"):
        pin_toggles = read_activity(argv[3])
        cycles = 1.0

        def output_toggles(name, pins):
            return sum(pin_toggles.get(name + "." + pin, 0.0) for pin in pins if is_output(pin))
    else:
        toggles, cycles = read_saif(argv[3])

        def output_toggles(name, pins):
            return sum(toggles.get(net, 0) for pin, net in pins.items() if is_output(pin))
    rows = int(argv[4]) if len(argv) == 5 else 40

    loads = collections.defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(pin):
                driver[net] = name
            else:
                loads[net].append(name)

    missing = [name for name in instances if name not in power]
    if len(missing) > len(instances) // 100:
        fail("%d of %d instances have no power figure" % (len(missing), len(instances)))

    # first registers or gates reached from each logic cell's output
    reached = {}

    def reach(name):
        if name in reached:
            return reached[name]
        reached[name] = frozenset()
        found = set()
        for pin, net in instances[name][1].items():
            if not is_output(pin):
                continue
            for load in loads.get(net, []):
                cell = instances[load][0]
                if is_register(cell):
                    found.add(folded(load))
                elif is_clock_gate(cell):
                    found.add("enable of " + folded(load))
                else:
                    found |= reach(load)
        reached[name] = frozenset(found)
        return reached[name]

    def clock_root(name):
        for _ in range(64):
            cell, pins = instances[name]
            if is_clock_gate(cell):
                return folded(name)
            inputs = [net for pin, net in pins.items() if not is_output(pin)]
            if not inputs or inputs[0] not in driver:
                return "port " + (inputs[0] if inputs else "?")
            name = driver[inputs[0]]
        return "?"

    sys.setrecursionlimit(200000)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0])
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, pins) in instances.items():
        if any(kind in cell for kind in ("fill", "tap", "decap", "antenna")):
            continue
        if is_clock_gate(cell):
            group = "clock gate " + folded(name)
        elif is_register(cell):
            group = "register " + folded(name)
        elif "clkbuf" in name:
            group = "clock buffers below " + clock_root(name)
        else:
            targets = sorted(reach(name))
            if not targets:
                group = "logic to no register"
            elif len(targets) == 1:
                group = "logic to " + targets[0]
            elif len(targets) <= 3:
                group = "logic to " + ", ".join(targets)
            else:
                group = "logic to %d groups, first %s" % (len(targets), targets[0])
        internal, switching, leakage, total = power.get(name, (0.0, 0.0, 0.0, 0.0))
        entry = groups[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += total
        entry[4] += output_toggles(name, pins)
        kind = top_kind(name, cell)
        kinds[kind][0] += 1
        kinds[kind][1] += internal + leakage
        kinds[kind][2] += switching

    summary = collections.defaultdict(lambda: [0.0, 0])
    for group, entry in groups.items():
        for title, pattern in SUMMARY:
            if re.search(pattern, group):
                break
        else:
            title = "the rest (repair buffers, top-level logic)"
        summary[title][0] += entry[3]
        summary[title][1] += entry[0]

    everything = sum(entry[3] for entry in groups.values())
    print("total %.3f mW over %d cycles" % (everything * 1e3, cycles))
    print("%9s %9s %9s %7s %8s  %s" % ("total", "internal", "switching", "cells", "toggles", "group"))
    for group, entry in sorted(groups.items(), key=lambda item: -item[1][3])[:rows]:
        print("%9.3f %9.3f %9.3f %7d %8.4f  %s" % (entry[3] * 1e3, entry[1] * 1e3, entry[2] * 1e3,
                                                 entry[0], entry[4] / entry[0] / cycles, group))
    print()
    print("summary")
    for title in [title for title, _ in SUMMARY] + ["the rest (repair buffers, top-level logic)"]:
        print("%9.3f %7d  %s" % (summary[title][0] * 1e3, summary[title][1], title))
    print()
    print("by kind of cell: cells, internal and leakage, switching (the output nets)")
    for kind in KINDS:
        entry = kinds[kind]
        print("%7d %9.3f %9.3f  %s" % (entry[0], entry[1] * 1e3, entry[2] * 1e3, kind))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
