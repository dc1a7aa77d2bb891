#!/usr/bin/env python3
"""Check that a metal-only ECO changed the wiring of the listed nets alone."""

import argparse
import re
import sys

ENTRY = re.compile(r"\s*- (\S+)")
PINS = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


def read_def(path):
    """Text outside NETS, and each net's entry by name."""
    outside = []
    nets = {}
    declared = None
    state = "before"
    name = None
    entry = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if state == "nets":
                if entry:
                    entry.append(line)
                elif line.startswith("END NETS"):
                    outside.append(line)
                    state = "after"
                    continue
                else:
                    match = ENTRY.match(line)
                    if not match:
                        raise DefError(f"{path}:{number}: line outside any NETS entry")
                    name = match.group(1)
                    if name in nets:
                        raise DefError(f"{path}:{number}: net {name} appears twice")
                    entry = [line]
                if line.rstrip().endswith(";"):
                    nets[name] = "".join(entry)
                    entry = []
                continue
            outside.append(line)
            if state == "before" and line.startswith("NETS "):
                fields = line.split()
                if len(fields) != 3 or not fields[1].isdigit():
                    raise DefError(f"{path}:{number}: NETS line not understood")
                declared = int(fields[1])
                state = "nets"
    if state != "after":
        raise DefError(f"{path}: no complete NETS section")
    if declared != len(nets):
        raise DefError(f"{path}: NETS declares {declared} nets and holds {len(nets)}")
    return "".join(outside), nets


def routed(text):
    """Whether an entry carries any wire or via."""
    return re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s+\S", text) is not None


def pin_count(text):
    head = re.split(r"\+\s*(?:USE|ROUTED|FIXED|COVER|NONDEFAULTRULE)\b", text)[0]
    return len(PINS.findall(head))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="DEF that the ECO started from")
    parser.add_argument("after", help="DEF after the changed nets were routed")
    parser.add_argument("changed", help="changed nets, one a line")
    args = parser.parse_args()

    try:
        with open(args.changed) as names:
            changed = {line.strip() for line in names if line.strip() and not line.startswith("#")}
        outside_before, before = read_def(args.before)
        outside_after, after = read_def(args.after)
    except (OSError, DefError) as error:
        print(f"FAIL def_held_check: {error}")
        return 1
    if not changed:
        print("FAIL def_held_check: the list of changed nets is empty")
        return 1

    # Outside NETS lie cells, pins and supply wires, none of which may move.
    failures = []
    if outside_before != outside_after:
        failures.append("the DEF differs outside its NETS section")
    unknown = sorted(changed - before.keys())
    if unknown:
        failures.append(f"{len(unknown)} changed nets are not in {args.before}: {' '.join(unknown[:5])}")
    gone = sorted(before.keys() - after.keys())
    added = sorted(after.keys() - before.keys())
    if gone:
        failures.append(f"{len(gone)} nets are missing after the ECO: {' '.join(gone[:5])}")
    if added:
        failures.append(f"{len(added)} nets are new after the ECO: {' '.join(added[:5])}")

    held = [name for name in before if name not in changed and name in after]
    moved = [name for name in held if before[name] != after[name]]
    if moved:
        failures.append(f"{len(moved)} held nets differ: {' '.join(moved[:5])}")

    present = [name for name in changed if name in after]
    wanted = [name for name in present if pin_count(after[name]) >= 2]
    bare = sorted(name for name in wanted if not routed(after[name]))
    if bare:
        failures.append(f"{len(bare)} changed nets have no wiring: {' '.join(bare[:5])}")
    rerouted = sum(1 for name in present if before[name] != after[name])

    print(f"held nets {len(held)}, identical {len(held) - len(moved)}, differing {len(moved)}")
    print(f"changed nets {len(changed)}, with two or more pins {len(wanted)}, routed {len(wanted) - len(bare)}, "
          f"entry changed {rerouted}")
    print(f"outside NETS: {'identical' if outside_before == outside_after else 'different'}")
    for failure in failures:
        print(f"FAIL def_held_check: {failure}")
    if not failures:
        print("PASS def_held_check")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
