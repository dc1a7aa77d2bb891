#!/usr/bin/env python3
"""Layers on which two GDS files of one block differ.

usage: gds_layer_diff.py BEFORE.gds AFTER.gds

Each layer and datatype of the top cell is flattened in both files and
compared by XOR. Prints one line a layer, "same" or "differs" with the area
of the XOR and its bounding box, and exits 1 when the files cannot be read
or have different top cells. Run with a Python that has the klayout module.
"""
import sys

import klayout.db as db


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("gds_layer_diff: %s has %d top cells" % (path, len(tops)))
    return tops[0]


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    layouts = []
    for path in argv[1:]:
        layout = db.Layout()
        layout.read(path)
        layouts.append((layout, top_cell(layout, path)))
    (before, before_top), (after, after_top) = layouts
    if before_top.name != after_top.name:
        sys.exit("gds_layer_diff: top cells %s and %s" % (before_top.name, after_top.name))

    keys = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys[(info.layer, info.datatype)] = True
    dbu = before.dbu
    changed = 0
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(top.begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            print("%d/%d same" % (layer, datatype))
            continue
        changed += 1
        box = difference.bbox()
        print("%d/%d differs: %.3f um2 in (%.2f %.2f) (%.2f %.2f)" % (
            layer, datatype, difference.area() * dbu * dbu, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    print("gds_layer_diff: %d of %d layers differ" % (changed, len(keys)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
