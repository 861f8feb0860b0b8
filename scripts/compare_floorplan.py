#!/usr/bin/env python3
# =============================================================================
# compare_floorplan.py     Outline, pins and macros of two layouts
# =============================================================================
"""Compares the parts of a layout that the parent's floorplan holds.

The die, the rows, every pin with its direction, use, layer and rectangle
(placed or fixed alike), the order of the pins, and every macro's place and
orientation must be the same in both DEF files. Each check prints one line, PASS or FAIL, and the script exits 1
if any differs or a file can't be read.
"""

import argparse
import re
import sys

from check_eco import CheckError, read_def

MACRO_PREFIX = "sky130_sram_"
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def pin_shapes(lines):
    """Layer and rectangle of each shape of a pin, in database units, whether
    it is placed or fixed."""
    text = " ".join(lines)
    header = " ".join(re.findall(r"\+ (?:DIRECTION|USE) \S+", lines[0]))
    places = PLACE.findall(text)
    shapes = SHAPE.findall(text)
    if len(places) != len(shapes):
        return (header, "unread", text)
    result = [header]
    for (layer, x0, y0, x1, y1), (x, y, orient) in zip(shapes, places):
        if orient != "N":
            return (header, "unread", text)
        result.append((layer, int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1)))
    return tuple(result)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="new layout")
    parser.add_argument("--reference", required=True, help="layout whose floorplan is held")
    args = parser.parse_args()

    try:
        new = read_def(args.def_file)
        old = read_def(args.reference)
    except (CheckError, OSError) as error:
        print(f"FAIL  read               {error}")
        return 1

    failed = 0

    def check(name, passed, detail):
        nonlocal failed
        print(f"{'PASS' if passed else 'FAIL'}  {name:18s} {detail}")
        failed += not passed

    check("die", new["die"] == old["die"], new["die"])
    check("rows", new["rows"] == old["rows"], f"{len(new['rows'])} rows")

    missing = sorted(set(old["pins"]) - set(new["pins"]))
    added = sorted(set(new["pins"]) - set(old["pins"]))
    moved = sorted(name for name in set(old["pins"]) & set(new["pins"])
                   if pin_shapes(old["pins"][name]) != pin_shapes(new["pins"][name]))
    check("pins", not (missing or added or moved),
          f"{len(new['pins'])} pins; missing {missing[:3]}, added {added[:3]}, changed {moved[:3]}")
    check("pin order", list(new["pins"]) == list(old["pins"]),
          "pins listed in the same order" if list(new["pins"]) == list(old["pins"]) else "order differs")

    old_macros = {name: place for name, place in old["components"].items()
                  if place[0].startswith(MACRO_PREFIX)}
    new_macros = {name: place for name, place in new["components"].items()
                  if place[0].startswith(MACRO_PREFIX)}
    if not old_macros:
        check("macros", False, "the reference has no macros")
    else:
        differ = sorted(name for name in set(old_macros) | set(new_macros)
                        if old_macros.get(name) != new_macros.get(name))
        check("macros", not differ, f"{len(new_macros)} macros; differing {differ[:3]}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
