#!/usr/bin/env python3
# =============================================================================
# spare_pool.py            Spare pool after each metal-only ECO
# =============================================================================
"""Follows the spare pool through a sequence of metal-only ECOs.

A spare is free while every input is on its cluster's tie net and no output
is connected. After each ECO every spare must either keep the connections
it had before, or be one that the ECO's spare list names, free before and
taken after. The figures of each step are the spares taken and left free by
cell. Every check prints one line, PASS or FAIL, the figures are written as
JSON, and the script exits 1 if any check fails or cannot be made.
"""

import argparse
import json
import pathlib
import re
import sys

SPARE = re.compile(r"^(spare_\d+)_(\w+?)_\d+$")
PREFIX = "sky130_fd_sc_hd__"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class CheckError(Exception):
    pass


def read_pin_directions(paths):
    """Signal pins of each cell of the library and whether each is an input."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                cell = fields[1]
                cells[cell] = {}
            elif cell and fields[:1] == ["PIN"]:
                pin = fields[1]
                cells[cell][pin] = {"input": False, "signal": True}
            elif cell and pin and fields[:1] == ["DIRECTION"]:
                cells[cell][pin]["input"] = fields[1] == "INPUT"
            elif cell and pin and fields[:1] == ["USE"] and fields[1].rstrip(";") in ("POWER", "GROUND"):
                cells[cell][pin]["signal"] = False
            elif cell and pin and fields[:2] == ["END", pin]:
                pin = None
    if not cells:
        raise CheckError("no cells read from the LEF files")
    return cells


def read_spares(path):
    """Cell and connections (pin to net) of every spare in a DEF."""
    spares = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                fields = line.split()
                if fields[:1] == ["-"] and SPARE.match(fields[1]):
                    spares[fields[1]] = {"cell": fields[2], "pins": {}}
                continue
            # Only the connections of a net matter, which end at its first '+'
            # or ';'. Routed wiring after them is skipped.
            stripped = line.strip()
            if stripped.startswith("- "):
                statement = stripped
            elif statement:
                statement += " " + stripped
            else:
                continue
            end = min((statement.find(mark) for mark in ("+", ";") if mark in statement), default=-1)
            if end < 0:
                continue
            fields = statement[:end].split(None, 2)
            net = fields[1]
            for inst, pin in CONNECTION.findall(fields[2] if len(fields) > 2 else ""):
                if inst in spares:
                    spares[inst]["pins"][pin] = net
            statement = ""
    if not spares:
        raise CheckError(f"{path}: no spare cells")
    return spares


def read_taken(path):
    """Spares named in an ECO's spare list, with the cell of each gate."""
    taken = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "worst":
            continue
        if len(fields) < 3 or not SPARE.match(fields[2]):
            raise CheckError(f"{path}: unread line '{line.strip()}'")
        taken[fields[2]] = fields[1]
    if not taken:
        raise CheckError(f"{path}: no spares listed")
    return taken


def is_free(name, spare, directions):
    cluster = SPARE.match(name).group(1)
    pins = directions.get(spare["cell"])
    if pins is None:
        raise CheckError(f"no LEF pins for {spare['cell']}")
    for pin, kind in pins.items():
        if not kind["signal"]:
            continue
        net = spare["pins"].get(pin)
        if kind["input"] and net != f"{cluster}_low":
            return False
        if not kind["input"] and net is not None:
            return False
    return True


def kind_of(name):
    return SPARE.match(name).group(2)


class Report:
    def __init__(self):
        self.failed = 0
        self.results = {}

    def check(self, name, passed, detail, **figures):
        print(f"{'PASS' if passed else 'FAIL'}  {name:18s} {detail}")
        self.failed += not passed
        self.results[name] = {"passed": passed, "detail": detail, **figures}


def listing(names):
    names = sorted(names)
    return ", ".join(names[:5]) + (" ..." if len(names) > 5 else "")


def check_step(report, label, before, after, taken, directions):
    free_before = {name for name, spare in before.items() if is_free(name, spare, directions)}
    free_after = {name for name, spare in after.items() if is_free(name, spare, directions)}

    problems = []
    missing = set(before) ^ set(after)
    if missing:
        problems.append(f"{len(missing)} spares not in both layouts: {listing(missing)}")
    unknown = set(taken) - set(after)
    if unknown:
        problems.append(f"{len(unknown)} listed spares not in the layout: {listing(unknown)}")
    wrong_cell = {name for name, kind in taken.items() if name in after and kind_of(name) != kind}
    if wrong_cell:
        problems.append(f"{len(wrong_cell)} listed with another cell: {listing(wrong_cell)}")
    retaken = set(taken) - free_before
    if retaken:
        problems.append(f"{len(retaken)} listed but not free before: {listing(retaken)}")
    still_free = set(taken) & free_after
    if still_free:
        problems.append(f"{len(still_free)} listed but still free: {listing(still_free)}")
    changed = {name for name in set(before) & set(after)
               if name not in taken and before[name]["pins"] != after[name]["pins"]}
    if changed:
        problems.append(f"{len(changed)} changed without being listed: {listing(changed)}")

    kinds = sorted({kind_of(name) for name in after})
    figures = {kind: {"pool": sum(1 for name in after if kind_of(name) == kind),
                      "taken": sum(1 for name in taken if kind_of(name) == kind),
                      "free": sum(1 for name in free_after if kind_of(name) == kind)}
               for kind in kinds}
    print(f"pool after {label}: {len(taken)} taken, {len(free_after)} free of {len(after)}")
    print(f"  {'cell':10s} {'pool':>5s} {'taken':>6s} {'free':>5s}")
    for kind in kinds:
        print(f"  {kind:10s} {figures[kind]['pool']:5d} {figures[kind]['taken']:6d} {figures[kind]['free']:5d}")
    kept = len(after) - len(taken)
    detail = (f"{len(taken)} taken from free spares, {kept} kept as they were"
              if not problems else "; ".join(problems))
    report.check(f"spares_{label}", not problems, detail,
                 taken=len(taken), free=len(free_after), kept=kept, cells=figures)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF of the layout before the first ECO")
    parser.add_argument("--step", nargs=3, action="append", required=True, metavar=("LABEL", "DEF", "SPARES"),
                        help="one ECO in order: its label, DEF and spare list")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the standard cells")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        directions = read_pin_directions(args.lef)
        before = read_spares(args.start)
        free = sum(is_free(name, spare, directions) for name, spare in before.items())
        report.check("spares_start", free == len(before),
                     f"{free} of {len(before)} spares free in {args.start}", free=free, pool=len(before))
        for label, layout, spares in args.step:
            after = read_spares(layout)
            check_step(report, label, before, after, read_taken(spares), directions)
            before = after
    except (CheckError, OSError, IndexError) as error:
        report.check("readable", False, str(error))

    path = pathlib.Path(args.json)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(report.results, indent=2) + "\n")
    if report.failed:
        sys.exit(f"spare_pool: {report.failed} checks failed")


if __name__ == "__main__":
    main()
