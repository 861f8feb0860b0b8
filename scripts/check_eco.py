#!/usr/bin/env python3
# =============================================================================
# check_eco.py             Own checks of the ECO layout
# =============================================================================
"""Holds the ECO layout to the kit update's limits against the frozen layout.

No instance of a banned cell may remain, hold buffers must stay under 8% of
the standard-cell area, fewer than 10% of the placed instances may change,
and every macro, pin, the die and the rows must be as in the frozen layout.
Every check prints one line, PASS or FAIL, the figures are written as JSON,
and the script exits 1 if any check fails or cannot be measured.
"""

import argparse
import json
import pathlib
import re
import sys

HOLD_SHARE_MAX = 0.08
CHANGED_SHARE_MAX = 0.10
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap)_\w*$")
COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?"
    r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")


class CheckError(Exception):
    pass


def read_def(path):
    """Components, pins, die and rows of a DEF, all as read."""
    components = {}
    pins = {}
    rows = []
    die = None
    units = None
    section = None
    pin_name = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("DIEAREA"):
                    die = " ".join(line.split())
                elif line.startswith("ROW "):
                    rows.append(" ".join(line.split()))
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                if not line.strip():
                    continue
                match = COMPONENT.match(line)
                if not match:
                    raise CheckError(f"{path}: unread component line '{line.strip()}'")
                name, master, status, x, y, orient = match.groups()
                components[name] = (master, status, int(x), int(y), orient)
            elif section == "pins":
                fields = line.split()
                if fields[:1] == ["-"]:
                    pin_name = fields[1]
                    pins[pin_name] = []
                if pin_name is None:
                    raise CheckError(f"{path}: pin shape before any pin name")
                pins[pin_name].append(" ".join(fields))
    if die is None or units is None or not rows or not components or not pins:
        raise CheckError(f"{path}: DEF without die, units, rows, components or pins")
    return {"components": components, "pins": pins, "rows": rows, "die": die, "units": units}


def read_lef_macros(paths):
    """Width and height in um, and whether the macro is a block."""
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
                macros[name] = {"size": None, "block": False}
            elif name and fields[:1] == ["SIZE"]:
                macros[name]["size"] = (float(fields[1]), float(fields[3]))
            elif name and fields[:2] == ["CLASS", "BLOCK"]:
                macros[name]["block"] = True
    if not macros:
        raise CheckError("no macros read from the LEF files")
    return macros


def read_banned(path):
    cells = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    if not cells:
        raise CheckError(f"{path}: no banned cells listed")
    return set(cells)


class Report:
    def __init__(self):
        self.failed = 0
        self.results = {}

    def check(self, name, passed, detail, **figures):
        print(f"{'PASS' if passed else 'FAIL'}  {name:18s} {detail}")
        self.failed += not passed
        self.results[name] = {"passed": passed, "detail": detail, **figures}


def area(macros, master):
    if master not in macros or macros[master]["size"] is None:
        raise CheckError(f"no LEF size for {master}")
    width, height = macros[master]["size"]
    return width * height


def check_banned(report, eco, banned):
    found = sorted(name for name, place in eco["components"].items() if place[0] in banned)
    detail = f"{len(found)} instances of banned cells"
    if found:
        detail += ": " + ", ".join(found[:5]) + (" ..." if len(found) > 5 else "")
    report.check("banned", not found, detail, count=len(found))


def check_hold(report, eco, macros, hold_names):
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, place in eco["components"].items():
        master = place[0]
        if PHYSICAL.search(master) or macros.get(master, {}).get("block"):
            continue
        cell = area(macros, master)
        cell_area += cell
        if hold_names.search(name):
            hold_area += cell
            hold_count += 1
    share = hold_area / cell_area
    report.check("hold_buffers", share < HOLD_SHARE_MAX,
                 f"{hold_count} buffers, {hold_area:.0f} of {cell_area:.0f} um2, "
                 f"{100 * share:.2f} % (limit {100 * HOLD_SHARE_MAX:.0f} %)",
                 count=hold_count, share=share)


def check_changes(report, eco, frozen, macros):
    def logic(components):
        return {name: place for name, place in components.items()
                if not PHYSICAL.search(place[0]) and not macros.get(place[0], {}).get("block")}

    before = logic(frozen["components"])
    after = logic(eco["components"])
    kinds = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
    resized_and_moved = 0
    for name, place in after.items():
        if name not in before:
            kinds["added"] += 1
        elif before[name][0] != place[0]:
            kinds["resized"] += 1
            resized_and_moved += before[name][2:] != place[2:]
        elif before[name][2:] != place[2:]:
            kinds["moved"] += 1
    kinds["removed"] = sum(1 for name in before if name not in after)
    total = sum(kinds.values())
    share = total / len(before)
    listing = ", ".join(f"{kind} {count}" for kind, count in kinds.items())
    listing += f" ({resized_and_moved} of the resized also moved)"
    report.check("changed", share < CHANGED_SHARE_MAX,
                 f"{total} of {len(before)} placed instances, {100 * share:.2f} % "
                 f"(limit {100 * CHANGED_SHARE_MAX:.0f} %): {listing}",
                 share=share, resized_and_moved=resized_and_moved, **kinds)


def check_spares(report, eco, frozen):
    before = {name: place for name, place in frozen["components"].items() if name.startswith("spare_")}
    after = {name: place for name, place in eco["components"].items() if name.startswith("spare_")}
    differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    detail = f"{len(before)} spare and tie cells in the start layout, {len(differ)} differ"
    if differ:
        detail += ": " + ", ".join(differ[:5]) + (" ..." if len(differ) > 5 else "")
    report.check("spares", before and not differ, detail, count=len(before), differ=len(differ))


def check_metal_only(report, eco, frozen):
    """Every instance, fill and tap cells too, with the same cell and place."""
    before = frozen["components"]
    after = eco["components"]
    differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    detail = f"{len(before)} instances in the start layout, {len(differ)} added, removed, resized or moved"
    if differ:
        detail += ": " + ", ".join(differ[:5]) + (" ..." if len(differ) > 5 else "")
    report.check("metal_only", not differ, detail, count=len(before), differ=len(differ))


def check_macros(report, eco, frozen, macros):
    def blocks(components):
        return {name: place for name, place in components.items()
                if macros.get(place[0], {}).get("block")}

    before = blocks(frozen["components"])
    after = blocks(eco["components"])
    if not before:
        raise CheckError("the frozen layout has no macros")
    differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    detail = f"{len(before)} macros in the frozen layout, {len(differ)} differ"
    if differ:
        detail += ": " + ", ".join(differ)
    report.check("macros", not differ, detail, count=len(before), differ=len(differ))


def check_pins(report, eco, frozen):
    differ = sorted(name for name in set(frozen["pins"]) | set(eco["pins"])
                    if frozen["pins"].get(name) != eco["pins"].get(name))
    detail = f"{len(frozen['pins'])} pins in the frozen layout, {len(differ)} differ"
    if differ:
        detail += ": " + ", ".join(differ[:5]) + (" ..." if len(differ) > 5 else "")
    report.check("pins", not differ, detail, differ=len(differ))


def check_outline(report, eco, frozen):
    same = eco["die"] == frozen["die"] and eco["units"] == frozen["units"] and eco["rows"] == frozen["rows"]
    report.check("outline", same,
                 f"die '{eco['die']}', {len(eco['rows'])} rows "
                 f"({'as' if same else 'unlike'} the frozen layout)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="ECO layout")
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--banned", required=True, help="banned cells, one a line")
    parser.add_argument("--hold-names", required=True, help="regular expression of hold buffer names")
    parser.add_argument("--json", required=True)
    parser.add_argument("--metal-only", action="store_true",
                        help="a metal-only change: no instance may differ from the start layout")
    args = parser.parse_args()

    report = Report()
    try:
        macros = read_lef_macros(args.lef)
        banned = read_banned(args.banned)
        eco = read_def(args.def_file)
        frozen = read_def(args.frozen_def)
        check_banned(report, eco, banned)
        check_hold(report, eco, macros, re.compile(args.hold_names))
        check_changes(report, eco, frozen, macros)
        check_spares(report, eco, frozen)
        if args.metal_only:
            check_metal_only(report, eco, frozen)
        check_macros(report, eco, frozen, macros)
        check_pins(report, eco, frozen)
        check_outline(report, eco, frozen)
    except (CheckError, OSError, re.error, ZeroDivisionError) as error:
        report.check("readable", False, str(error))

    path = pathlib.Path(args.json)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(report.results, indent=2) + "\n")
    if report.failed:
        sys.exit(f"check_eco: {report.failed} checks failed")


if __name__ == "__main__":
    main()
