#!/usr/bin/env python3
# =============================================================================
# check_handoff.py         Completeness of the hand-off views
# =============================================================================
"""Checks each folder of hand-off views: every view is there and not empty,
the LEF abstract has the supply pins and every signal port, each Liberty model
has the three clocks and its own operating corner, and the constraints stand
alone.

Every check prints one line, PASS or FAIL, and the script exits 1 if any
check fails or cannot be made.
"""

import argparse
import pathlib
import re
import sys

DESIGN = "navsari_dwp"
CLOCKS = ["clk_core", "clk_pix", "clk_reg"]
SUPPLY_LAYER = "met5"
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
EDGE_TOLERANCE = 0.01

# Corner names such as ss_100C_1v60 and ff_n40C_1v95
CORNER_NAME = re.compile(r"^[a-z]{2}_(n?)(\d+)C_(\d+)v(\d+)$")


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def line(self, ok, item, text):
        print(f"{'PASS' if ok else 'FAIL'}  {item:<40} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def netlist_ports(path):
    """Signal ports of the top module, bits expanded."""
    text = pathlib.Path(path).read_text()
    module = re.search(rf"^module\s+{DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {DESIGN} in {path}")
    ports = set()
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", module.group(2), re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in re.findall(r"\d+", width))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    if not ports:
        raise ValueError(f"no ports in module {DESIGN} of {path}")
    return ports


def lef_macro(path):
    """Size and pins of the abstract: {pin: (use, [(layer, x0, y0, x1, y1)])}."""
    text = pathlib.Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{DESIGN}\s*$(.*?)^END\s+{DESIGN}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {DESIGN} in {path}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1), re.M)
    if not size:
        raise ValueError(f"no SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                if layer is None:
                    raise ValueError(f"pin {name} of {path} has a RECT before any LAYER")
                shapes.append((layer, *(float(v) for v in found.groups())))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    return (float(size.group(1)), float(size.group(2))), pins


def liberty_header(path):
    text = pathlib.Path(path).read_text()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\s*\"?([^\")\s]+)", text, re.M)
    conditions = re.findall(
        r"operating_conditions\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{([^}]*)\}", text)
    default = re.search(r"default_operating_conditions\s*:\s*\"?([^\";\s]+)", text)
    clocks = [name for name in CLOCKS if re.search(rf"\bpin\s*\(\s*\"?{name}\"?\s*\)", text)]
    return {
        "library": library.group(1) if library else None,
        "cell": cell.group(1) if cell else None,
        "conditions": {name: dict(re.findall(r"(\w+)\s*:\s*([-\d.]+)\s*;", body))
                       for name, body in conditions},
        "default": default.group(1) if default else None,
        "clocks": clocks,
    }


def corner_values(corner):
    found = CORNER_NAME.match(corner)
    if not found:
        raise ValueError(f"corner name {corner} is not of the form ss_100C_1v60")
    negative, temperature, volts, hundredths = found.groups()
    return (-1 if negative else 1) * float(temperature), float(f"{volts}.{hundredths}")


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def check_files(report, folder, names):
    present = True
    for name in names:
        path = folder / name
        size = path.stat().st_size if path.is_file() else -1
        report.line(size > 0, f"{folder.name}/{name}",
                    f"{size} bytes" if size >= 0 else "missing")
        present = present and size > 0
    return present


def check_lef(report, folder, lef, netlist):
    item = f"{folder.name}/lef"
    try:
        (width, _), pins = lef_macro(lef)
        ports = netlist_ports(netlist)
    except (OSError, ValueError) as error:
        report.line(False, item, str(error))
        return

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins:
            report.line(False, f"{item} {supply}", "no pin")
            continue
        pin_use, shapes = pins[supply]
        top = [s for s in shapes if s[0] == SUPPLY_LAYER]
        west = [s for s in top if abs(s[1]) <= EDGE_TOLERANCE]
        east = [s for s in top if abs(s[3] - width) <= EDGE_TOLERANCE]
        ok = pin_use == use and top and len(top) == len(shapes) and west and east
        report.line(ok, f"{item} {supply}",
                    f"USE {pin_use}, {len(top)} of {len(shapes)} shapes on {SUPPLY_LAYER}, "
                    f"{len(west)} at the west edge, {len(east)} at the east edge")

    missing = sorted(ports - set(pins))
    report.line(not missing, f"{item} signal ports",
                f"{len(ports) - len(missing)} of {len(ports)} ports of the netlist"
                + (f", missing {missing[:5]}" if missing else ""))

    layers = {}
    bad = []
    for name in sorted(ports & set(pins)):
        used = {s[0] for s in pins[name][1]}
        for layer in used:
            layers[layer] = layers.get(layer, 0) + 1
        if not used or not used <= SIGNAL_LAYERS:
            bad.append(name)
    report.line(not bad, f"{item} signal layers",
                ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
                + (f"; off met1 to met4 or without shapes: {bad[:5]}" if bad else ""))

    extra = sorted(n for n, (use, _) in pins.items() if use == "SIGNAL" and n not in ports)
    report.line(not extra, f"{item} extra pins",
                f"{len(extra)} signal pins that the netlist lacks" + (f": {extra[:5]}" if extra else ""))


def check_liberty(report, folder, corner, path):
    item = f"{folder.name}/{path.name}"
    try:
        header = liberty_header(path)
        temperature, voltage = corner_values(corner)
    except (OSError, ValueError) as error:
        report.line(False, item, str(error))
        return

    report.line(header["cell"] == DESIGN, f"{item} cell", f"cell {header['cell']}")
    missing = [c for c in CLOCKS if c not in header["clocks"]]
    report.line(not missing, f"{item} clocks",
                f"pins {', '.join(header['clocks'])}" + (f"; missing {missing}" if missing else ""))

    conditions = header["conditions"].get(corner)
    if conditions is None or header["default"] != corner:
        report.line(False, f"{item} corner",
                    f"operating conditions {sorted(header['conditions'])}, default {header['default']}")
        return
    try:
        ok = (abs(float(conditions["temperature"]) - temperature) < 1e-6
              and abs(float(conditions["voltage"]) - voltage) < 1e-6)
    except (KeyError, ValueError):
        ok = False
    report.line(ok, f"{item} corner",
                f"{corner}: temperature {conditions.get('temperature')}, voltage {conditions.get('voltage')}")


def check_sdc(report, folder, path):
    item = f"{folder.name}/{path.name}"
    try:
        text = path.read_text()
    except OSError as error:
        report.line(False, item, str(error))
        return
    sourced = [line for line in text.splitlines() if re.match(r"^\s*source\b", line)]
    procs = [line for line in text.splitlines() if re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line)]
    delays = re.findall(r"^set_(?:input|output)_delay\s+-?[\d.]+\s", text, re.M)
    clocks = re.findall(r"^create_clock\s", text, re.M)
    ok = not sourced and not procs and delays and len(clocks) == len(CLOCKS)
    report.line(ok, f"{item} stands alone",
                f"{len(sourced)} source lines, {len(procs)} budget procedures, "
                f"{len(delays)} port delays with numbers, {len(clocks)} clocks")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", action="append", required=True, help="folder of one layout's views")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    report = Report()
    for views in args.views:
        folder = pathlib.Path(views)
        names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_pg.v"] \
            + [f"{DESIGN}_{corner}.{kind}" for corner in args.corners for kind in ("spef", "lib")] \
            + [f"{DESIGN}_{mode}.sdc" for mode in args.modes]
        check_files(report, folder, names)

        lef, netlist = folder / f"{DESIGN}.lef", folder / f"{DESIGN}.v"
        check_lef(report, folder, lef, netlist)
        for corner in args.corners:
            check_liberty(report, folder, corner, folder / f"{DESIGN}_{corner}.lib")
        for mode in args.modes:
            check_sdc(report, folder, folder / f"{DESIGN}_{mode}.sdc")

    print(f"handoff-check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
