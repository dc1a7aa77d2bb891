#!/usr/bin/env python3
"""Bad inputs of the metal-only ECO stage, made from a good patch.

usage: metal_bad_patch.py new_cell|wiring GOOD_PATCH_JSON BAD_PATCH_JSON

new_cell puts a new buffer (no spare) between the patch and the first net
that a spare's output drives, which keeps the function and breaks the
frozen base layers. wiring swaps the A1 and B1 inputs of the first AND-OR
spare of the patch, which keeps every cell and breaks the function.
"""
import json
import sys


def fail(message):
    sys.exit("metal_bad_patch: " + message)


def main(argv):
    if len(argv) != 4 or argv[1] not in ("new_cell", "wiring"):
        print(__doc__)
        return 2
    mode, good, bad = argv[1:]
    patch = json.load(open(good))
    edits = patch["edits"]

    if mode == "new_cell":
        driven = [edit for edit in edits if edit["from"] == "" and edit["instance"].startswith("spare_")
                  and any(spare["instance"] == edit["instance"] for spare in patch["spares"])
                  and edit["pin"] in ("X", "Y", "Q")]
        if not driven:
            fail("the patch drives no net from a spare's output")
        edit = driven[0]
        spare = next(spare for spare in patch["spares"] if spare["instance"] == edit["instance"])
        net = edit["to"]
        edit["to"] = "eco_added_net"
        patch["new_nets"].append("eco_added_net")
        patch["new_cells"].append({"instance": "eco_added_buffer", "master": "sg13g2_buf_2",
                                   "x": spare["x"], "y": spare["y"]})
        edits.append({"instance": "eco_added_buffer", "pin": "A", "from": "", "to": "eco_added_net"})
        edits.append({"instance": "eco_added_buffer", "pin": "X", "from": "", "to": net})
        print(f"metal_bad_patch: eco_added_buffer (sg13g2_buf_2) between {edit['instance']}/{edit['pin']} and {net}")
    else:
        pins = {}
        for edit in edits:
            if "a21oi" in edit["instance"] and edit["pin"] in ("A1", "B1"):
                pins.setdefault(edit["instance"], {})[edit["pin"]] = edit
        pairs = [(name, found) for name, found in sorted(pins.items()) if len(found) == 2
                 and found["A1"]["to"] != found["B1"]["to"]]
        if not pairs:
            fail("the patch has no AND-OR spare with A1 and B1 on different nets")
        name, found = pairs[0]
        found["A1"]["to"], found["B1"]["to"] = found["B1"]["to"], found["A1"]["to"]
        print(f"metal_bad_patch: {name} A1 now on {found['A1']['to']}, B1 on {found['B1']['to']}")

    with open(bad, "w") as out:
        json.dump(patch, out, indent=1)
        out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
