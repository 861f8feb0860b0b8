#!/usr/bin/env python3
# =============================================================================
# check_limits.py          Layout limits that sign-off does not measure
# =============================================================================
"""Holds a placed or routed DEF to the outline, utilization, hold-buffer and
ECO limits.

Every limit prints one line, PASS or FAIL, the figures are written as JSON,
and the script exits 1 if any limit fails or cannot be measured.
"""

import argparse
import collections
import json
import math
import pathlib
import re
import sys

UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 3.0
ASPECT_TOLERANCE = 0.01
HOLD_SHARE_MAX = 0.08
ECO_SHARE_MAX = 0.10
OUTLINE_TOLERANCE = 0.005

PREFIX = "sky130_fd_sc_hd__"
BANNED_DELAY = ["dlygate4sd*", "dlymetal6s*", "clkdlybuf4s*"]
BANNED_LOGIC = ["a22oi_1", "a31oi_1", "a211oi_1", "a2bb2oi_1",
                "o22ai_1", "o31ai_1", "o211ai_1", "o2bb2ai_1"]
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap)_?\w*$")

# A banned delay cell is replaced by about six drive-1 buffers, so it counts
# as seven changed instances; a drive-1 AOI or OAI cell is resized in place.
DELAY_CELL_CHANGES = 7

# The router names each buffer of its hold repair hold<N> and reports the
# count in the message below.
HOLD_NAME = re.compile(r"(^|[/.])hold\d+$")
HOLD_MESSAGE = re.compile(r"Inserted (\d+) hold buffers")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            block = re.search(r"CLASS\s+BLOCK", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units, step_x / units))
    if not rows:
        raise ValueError(f"no rows in {path}")

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)
    return die, rows, components


def read_make_settings(path):
    settings = {}
    text = re.sub(r"\\\n", " ", pathlib.Path(path).read_text())
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def netlist_masters(path):
    text = pathlib.Path(path).read_text()
    return re.findall(r"^\s*(sky130_\w+)\s+\S+\s*\(", text, re.M)


def box(text):
    values = [float(v) for v in text.split()]
    if len(values) != 4:
        raise ValueError(f"'{text}' is not four numbers")
    return values


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0
        self.items = {}

    def check(self, name, passed, detail, **figures):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        self.failures += not passed
        self.items[name] = {"pass": bool(passed), **figures}


def matches(master, patterns):
    cell = master[len(PREFIX):] if master.startswith(PREFIX) else None
    return cell is not None and any(re.fullmatch(p.replace("*", ".*"), cell) for p in patterns)


# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------
def check_outline(report, die, core, site, frozen_die, frozen_core):
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    ratio = die_w / die_h
    report.check("die ratio", abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
                 f"{ratio:.4f} (3:1 within 1 %), die {die_w:.2f} x {die_h:.2f} um",
                 ratio=round(ratio, 5))

    figures = {"die_um": [round(die_w, 3), round(die_h, 3)], "core_um": [round(core_w, 3), round(core_h, 3)],
               "die_area_um2": round(die_w * die_h, 1)}
    if frozen_die is None or frozen_core is None:
        report.check("frozen outline", False,
                     "no frozen DIE_AREA and CORE_AREA in the settings or the arguments", **figures)
        return
    frozen_die_w, frozen_die_h = frozen_die[2] - frozen_die[0], frozen_die[3] - frozen_die[1]
    frozen_core_w, frozen_core_h = frozen_core[2] - frozen_core[0], frozen_core[3] - frozen_core[1]
    die_ok = (abs(die_w - frozen_die_w) <= OUTLINE_TOLERANCE and abs(die_h - frozen_die_h) <= OUTLINE_TOLERANCE
              and abs(die_w * die_h - frozen_die_w * frozen_die_h) <= OUTLINE_TOLERANCE * (die_w + die_h))

    # Rows are snapped to the site grid inside the core box, so the core may
    # come out up to one site or row short of the frozen box.
    core_ok = (-OUTLINE_TOLERANCE <= frozen_core_w - core_w <= site[0] + OUTLINE_TOLERANCE
               and -OUTLINE_TOLERANCE <= frozen_core_h - core_h <= site[1] + OUTLINE_TOLERANCE)
    report.check("frozen outline", die_ok and core_ok,
                 f"die {die_w:.2f} x {die_h:.2f} um ({die_w * die_h / 1e6:.4f} mm2) against "
                 f"{frozen_die_w:.2f} x {frozen_die_h:.2f}, core {core_w:.2f} x {core_h:.2f} against "
                 f"{frozen_core_w:.2f} x {frozen_core_h:.2f}",
                 frozen_die_um=[frozen_die_w, frozen_die_h], frozen_core_um=[frozen_core_w, frozen_core_h],
                 **figures)


def check_utilization(report, core_area, macro_area, placed_cell_area, synthesized_area):
    placed = (placed_cell_area + macro_area) / core_area
    figures = {"core_area_um2": round(core_area, 1), "macro_area_um2": round(macro_area, 1),
               "placed_cell_area_um2": round(placed_cell_area, 1), "placed": round(placed, 5)}
    if synthesized_area is None:
        report.check("utilization", False, "no synthesized netlist for the starting utilization", **figures)
        return
    start = (synthesized_area + macro_area) / core_area
    report.check("utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting {100 * start:.2f} % (target {100 * UTILIZATION:.0f} % within "
                 f"{100 * UTILIZATION_TOLERANCE:.0f} point), placed {100 * placed:.2f} %",
                 starting=round(start, 5), synthesized_cell_area_um2=round(synthesized_area, 1), **figures)


def check_hold_buffers(report, components, sizes, logs):
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in components:
        if master not in sizes or sizes[master][2] or PHYSICAL.search(master):
            continue
        area = sizes[master][0] * sizes[master][1]
        cell_area += area
        if HOLD_NAME.search(name.replace("\\", "")):
            hold_area += area
            hold_count += 1
    share = hold_area / cell_area if cell_area else 1.0

    logged = None
    consistent = True
    if logs:
        logged = 0
        for path in logs:
            logged += sum(int(n) for n in HOLD_MESSAGE.findall(pathlib.Path(path).read_text()))
        consistent = hold_count <= logged
    detail = (f"{100 * share:.2f} % of {cell_area:.0f} um2 (limit {100 * HOLD_SHARE_MAX:.0f} %), "
              f"{hold_count} hold<N> buffers in the layout")
    if logged is not None:
        detail += f", {logged} inserted by the logs"
    if not consistent:
        detail += ", more named buffers than the logs inserted"
    report.check("hold buffers", share < HOLD_SHARE_MAX and consistent, detail,
                 share=round(share, 5), count=hold_count, area_um2=round(hold_area, 1),
                 cell_area_um2=round(cell_area, 1), logged=logged)


def check_banned(report, components, eco):
    delay = collections.Counter(m for _, m in components if matches(m, BANNED_DELAY))
    logic = collections.Counter(m for _, m in components if matches(m, BANNED_LOGIC))
    placed = sum(1 for _, m in components if not PHYSICAL.search(m))
    banned = sum(delay.values()) + sum(logic.values())
    changes = DELAY_CELL_CHANGES * sum(delay.values()) + sum(logic.values())
    share = changes / placed if placed else 1.0

    def listing(counter):
        return ", ".join(f"{m[len(PREFIX):]} {n}" for m, n in counter.most_common()) or "none"

    # The frozen library still holds the drive-1 AOI and OAI cells; only the
    # ECO database must be free of them.
    report.check("banned delay cells", not delay, listing(delay),
                 count=sum(delay.values()), cells=dict(delay))
    report.check("banned AOI/OAI cells", not (eco and logic),
                 f"{sum(logic.values())} ({listing(logic)})" + ("" if eco else ", replaced by the ECO"),
                 count=sum(logic.values()), cells=dict(logic))
    report.check("ECO change count", share < ECO_SHARE_MAX,
                 f"{changes} projected changes for {banned} banned instances, {100 * share:.2f} % of "
                 f"{placed} placed instances (limit {100 * ECO_SHARE_MAX:.0f} %)",
                 banned=banned, changes=changes, placed_instances=placed, share=round(share, 5))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", help="layout settings holding the frozen DIE_AREA and CORE_AREA")
    parser.add_argument("--die-area", help="frozen die box 'x0 y0 x1 y1' in um, over the settings")
    parser.add_argument("--core-area", help="frozen core box 'x0 y0 x1 y1' in um, over the settings")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--hold-log", action="append", default=[], help="a flow log with hold repair")
    parser.add_argument("--eco", action="store_true", help="no banned instance may remain")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        sizes = read_lef_sizes(args.lef)
        die, rows, components = read_def(args.def_file)
        settings = read_make_settings(args.config) if args.config else {}
        frozen_die = box(args.die_area or settings.get("DIE_AREA", "")) \
            if args.die_area or settings.get("DIE_AREA") else None
        frozen_core = box(args.core_area or settings.get("CORE_AREA", "")) \
            if args.core_area or settings.get("CORE_AREA") else None
        masters = netlist_masters(args.netlist) if args.netlist else None
        for path in args.hold_log:
            pathlib.Path(path).stat()
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL  {'inputs':<22} {error}")
        return 1

    missing = sorted({m for _, m in components if m not in sizes}
                     | ({m for m in masters if m not in sizes} if masters else set()))
    if missing:
        print(f"FAIL  {'inputs':<22} no LEF size for {len(missing)} masters, e.g. {missing[:3]}")
        return 1

    row_height = min((b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]),
                                                   sorted(rows, key=lambda r: r[1])[1:]) if b[1] > a[1]),
                     default=2.72)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(math.prod(sizes[m][:2]) for _, m in components if sizes[m][2])
    placed_cell_area = sum(math.prod(sizes[m][:2]) for _, m in components
                           if not sizes[m][2] and not re.search(r"__(fill|decap)", m))
    synthesized_area = (sum(math.prod(sizes[m][:2]) for m in masters if not sizes[m][2])
                        if masters is not None else None)

    site = (min(r[3] for r in rows if r[3] > 0), row_height)
    check_outline(report, die, core, site, frozen_die, frozen_core)
    check_utilization(report, core_area, macro_area, placed_cell_area, synthesized_area)
    check_hold_buffers(report, components, sizes, args.hold_log)
    check_banned(report, components, args.eco)

    body = json.dumps({"layout": args.def_file, "passed": report.failures == 0, "limits": report.items},
                      indent=2)
    output = pathlib.Path(args.json)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text('{"generated_by": "scripts/check_limits.py",\n' + body[2:] + "\n")

    print(f"{report.failures} failed" if report.failures else "layout limits passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
