#!/usr/bin/env python3
"""Design file of a patched copy of the sources, for a metal-only ECO.

usage: metal_design.py DESIGN_JSON COPY_DIR OUT_JSON

Every source, bench and data file that design.json names is taken from
COPY_DIR, where the patch was applied. Each one must be there.
"""
import json
import os
import sys


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    design = json.load(open(argv[1]))
    copy = argv[2].rstrip("/")

    def moved(path):
        target = os.path.join(copy, path)
        if not os.path.isfile(target):
            raise SystemExit("metal_design: %s is missing from the patched copy" % target)
        return target

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    for key in ("files", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
    with open(argv[3], "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print("metal_design: %d sources and %d bench files from %s" % (len(design["files"]),
                                                                 len(bench["files"]) + len(bench["data"]), copy))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
