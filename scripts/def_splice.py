#!/usr/bin/env python3
"""Splice the changed nets' routed entries into the patched DEF."""

import argparse
import sys


def net_entries(lines):
    """Yield (name, text) for each entry of the NETS section, and
    (None, line) for every line outside an entry."""
    in_nets = False
    entry = []
    for line in lines:
        if entry:
            entry.append(line)
            if line.rstrip().endswith(";"):
                yield entry[0].split()[1], "".join(entry)
                entry = []
            continue
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets and line.lstrip().startswith("- "):
            entry = [line]
            if line.rstrip().endswith(";"):
                yield entry[0].split()[1], line
                entry = []
            continue
        yield None, line
    if entry:
        raise ValueError(f"NETS entry of {entry[0].split()[1]} has no end")


def connections(text):
    """Pins and properties ahead of the wiring, as a sorted token list."""
    head = text.split("+ ROUTED")[0].rstrip().rstrip(";")
    return sorted(head.split())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patched", help="DEF of the design with the changed nets unrouted")
    parser.add_argument("routed", help="DEF written by the routing session")
    parser.add_argument("changed", help="changed nets, one a line")
    parser.add_argument("output", help="DEF to write")
    args = parser.parse_args()

    with open(args.changed) as names:
        changed = {line.strip() for line in names if line.strip() and not line.startswith("#")}
    if not changed:
        sys.exit("def_splice: no changed nets listed")

    routed = {}
    with open(args.routed) as source:
        for name, text in net_entries(source):
            if name in changed:
                if name in routed:
                    sys.exit(f"def_splice: {name} appears twice in {args.routed}")
                routed[name] = text
    missing = sorted(changed - routed.keys())
    if missing:
        sys.exit(f"def_splice: {len(missing)} changed nets are not in {args.routed}: {' '.join(missing[:10])}")

    # Every other line is copied as it stands. A taken entry must have the
    # same connections as the one it replaces, so that only wiring changes.
    spliced = set()
    with open(args.patched) as source, open(args.output, "w") as output:
        for name, text in net_entries(source):
            if name in changed:
                if name in spliced:
                    sys.exit(f"def_splice: {name} appears twice in {args.patched}")
                if connections(text) != connections(routed[name]):
                    sys.exit(f"def_splice: the connections of {name} differ between the two DEFs")
                text = routed[name]
                spliced.add(name)
            output.write(text)
    missing = sorted(changed - spliced)
    if missing:
        sys.exit(f"def_splice: {len(missing)} changed nets are not in {args.patched}: {' '.join(missing[:10])}")
    unrouted = sorted(name for name in changed if "+ ROUTED" not in routed[name])
    print(f"def_splice: {len(spliced)} nets spliced, {len(unrouted)} of them without wire")
    for name in unrouted:
        print(f"def_splice: no wire on {name}")


if __name__ == "__main__":
    main()
