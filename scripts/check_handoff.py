#!/usr/bin/env python3
# =============================================================================
# check_handoff.py         Completeness of the hand-off views
# =============================================================================
"""Checks each folder of hand-off views: every view is there and not empty,
the LEF abstract has the straps of its layout as supply pins, every signal
port in its place and few obstructions, and reads back, each Liberty model
has the three clocks and its own operating corner, and the constraints stand
alone.

Every check prints one line, PASS or FAIL, and the script exits 1 if any
check fails or cannot be made.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

DESIGN = "navsari_dwp"
CLOCKS = ["clk_core", "clk_pix", "clk_reg"]
SUPPLY_LAYER = "met5"
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
EDGE_TOLERANCE = 0.01
SUPPLY_USES = {"POWER", "GROUND"}
READBACK_TIMEOUT = 600

# DEF orientations as (x, y) of a point turned about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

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


def lef_shapes(body, owner):
    """Rectangles of a PIN or OBS body as (layer, x0, y0, x1, y1)."""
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
                raise ValueError(f"{owner} has a RECT before any LAYER")
            shapes.append((layer, *(float(v) for v in found.groups())))
        elif re.match(r"^\s*(POLYGON|VIA)\b", line):
            raise ValueError(f"{owner} has a shape other than RECT: {line.strip()}")
    return shapes


def lef_macro(path):
    """Size, pins {pin: (use, shapes)}, ports per pin and obstructions of the abstract."""
    text = pathlib.Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{DESIGN}\s*$(.*?)^END\s+{DESIGN}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {DESIGN} in {path}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1), re.M)
    if not size:
        raise ValueError(f"no SIZE in {path}")
    pins = {}
    ports = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        pins[name] = (use.group(1) if use else "SIGNAL", lef_shapes(body, f"pin {name} of {path}"))
        ports[name] = len(re.findall(r"^\s*PORT\s*$", body, re.M))
    obstructions = []
    for body in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.M | re.S):
        obstructions += lef_shapes(body, f"OBS of {path}")
    return (float(size.group(1)), float(size.group(2))), pins, ports, obstructions


def def_layout(path):
    """Die, pins and supply straps of a DEF, in database units."""
    layout = {"units": None, "die": None, "pins": {}, "straps": {}, "supply_use": {}}
    section = None
    statement = ""
    net = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if section is None:
                found = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                if found:
                    layout["units"] = int(found.group(1))
                found = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
                if found:
                    layout["die"] = tuple(int(v) for v in found.groups())
                elif text.startswith("DIEAREA"):
                    raise ValueError(f"{path}:{number}: die area is not a rectangle")
                if re.match(r"^(PINS|SPECIALNETS)\s+\d+\s*;", text):
                    section = text.split()[0]
                continue
            if text == f"END {section}":
                if section == "SPECIALNETS":
                    break
                section = None
                continue

            if section == "PINS":
                statement += " " + text
                if text.endswith(";"):
                    def_pin(layout, statement, f"{path}:{number}")
                    statement = ""
                continue

            found = re.match(r"^-\s+(\S+)", text)
            if found:
                net = found.group(1)
                layout["straps"].setdefault(net, [])
            found = re.search(r"\+\s*USE\s+(\w+)", text)
            if found and net:
                layout["supply_use"][net] = found.group(1)
            if re.search(rf"\b{SUPPLY_LAYER}\b", text):
                if net is None:
                    raise ValueError(f"{path}:{number}: {SUPPLY_LAYER} wire before any special net")
                layout["straps"][net].append(def_strap(text, f"{path}:{number}"))
    for key in ("units", "die"):
        if layout[key] is None:
            raise ValueError(f"no {key} in {path}")
    if not layout["pins"]:
        raise ValueError(f"no PINS in {path}")
    return layout


def def_pin(layout, statement, where):
    name = re.match(r"^\s*-\s+(\S+)", statement)
    if not name:
        raise ValueError(f"{where}: unparsed pin statement")
    use = "SIGNAL"
    net = name.group(1)
    ports = [[[], None]]
    for keyword, rest in re.findall(r"\+\s*([A-Z]+)([^+]*)", statement):
        if keyword == "USE":
            use = rest.split()[0]
        elif keyword == "NET":
            net = rest.split()[0]
        elif keyword == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif keyword == "LAYER":
            found = re.match(r"^\s*(\S+)\s+(?:MASK\s+\d+\s+)?(?:(?:SPACING|DESIGNRULEWIDTH)\s+\d+\s+)?"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*$", rest)
            if not found:
                raise ValueError(f"{where}: unparsed LAYER of pin {name.group(1)}")
            ports[-1][0].append((found.group(1), *(int(v) for v in found.groups()[1:])))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            found = re.match(r"^\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)\s*;?\s*$", rest)
            if not found or found.group(3) not in ORIENTATIONS:
                raise ValueError(f"{where}: unparsed placement of pin {name.group(1)}")
            ports[-1][1] = (int(found.group(1)), int(found.group(2)), found.group(3))
        elif keyword in ("POLYGON", "VIA"):
            raise ValueError(f"{where}: pin {name.group(1)} has a {keyword}, which this check does not read")
    shapes = []
    for port_shapes, place in ports:
        if port_shapes and place is None:
            raise ValueError(f"{where}: pin {name.group(1)} has a port without placement")
        for layer, x0, y0, x1, y1 in port_shapes:
            x, y, orient = place
            corners = [ORIENTATIONS[orient](px, py) for px, py in ((x0, y0), (x1, y1))]
            xs = [x + c[0] for c in corners]
            ys = [y + c[1] for c in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    layout["pins"][name.group(1)] = (use, shapes, net)


def def_strap(text, where):
    """One straight wire of a special net on the strap layer, as a rectangle."""
    found = re.match(rf"^(?:\+\s*)?(?:ROUTED|NEW|FIXED|COVER)\s+{SUPPLY_LAYER}\s+(\d+)"
                     r"((?:\s*\+\s*(?:SHAPE|MASK)\s+\w+)*)\s*((?:\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)\s*\)\s*)+);?\s*$", text)
    if not found:
        raise ValueError(f"{where}: unparsed {SUPPLY_LAYER} line of a special net")
    half = int(found.group(1)) // 2
    points = []
    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", found.group(3)):
        points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
    if len(points) != 2 or (points[0][0] != points[1][0] and points[0][1] != points[1][1]):
        raise ValueError(f"{where}: {SUPPLY_LAYER} wire is not one straight segment")
    (x0, y0), (x1, y1) = points
    if y0 == y1:
        return (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
    return (x0 - half, min(y0, y1), x0 + half, max(y0, y1))


def union_area(rects):
    """Area covered by integer rectangles, counted once."""
    if len(rects) > 5000:
        raise ValueError(f"{len(rects)} rectangles, too many to add up")
    edges = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        top = None
        covered = 0
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlap_area(first, second):
    return sum(max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))
               for a in first for b in second)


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
        (width, _), pins, _, _ = lef_macro(lef)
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


def check_abstract(report, folder, lef, layout_path):
    """The abstract against its layout: size, pins, straps and obstructions."""
    item = f"{folder.name}/lef"
    try:
        size, pins, ports, obstructions = lef_macro(lef)
        layout = def_layout(layout_path)
    except (OSError, ValueError) as error:
        report.line(False, f"{item} against layout", str(error))
        return None

    units = layout["units"]
    die = layout["die"]

    def dbu(shape):
        return (shape[0], *(round(value * units) for value in shape[1:]))

    # Size
    ok = die[:2] == (0, 0) and (round(size[0] * units), round(size[1] * units)) == die[2:]
    report.line(ok, f"{item} size",
                f"{size[0]:g} by {size[1]:g} um, die {' '.join(f'{v / units:g}' for v in die)}")

    # Signal pins
    signal = {name: shapes for name, (use, shapes, _) in layout["pins"].items() if use not in SUPPLY_USES}
    moved = sorted(name for name, shapes in signal.items()
                   if name not in pins or sorted(map(dbu, pins[name][1])) != sorted(shapes))
    report.line(not moved, f"{item} pin shapes",
                f"{len(signal) - len(moved)} of {len(signal)} DEF pins on the same layer and rectangles"
                + (f", differing: {moved[:5]}" if moved else ""))

    # Supply pins
    straps = []
    supplies = {name: (use, net) for name, (use, _, net) in layout["pins"].items() if use in SUPPLY_USES}
    if not supplies:
        report.line(False, f"{item} straps", "no supply pin in the DEF")
    for name, (use, net) in sorted(supplies.items()):
        wanted = sorted(layout["straps"].get(net, []))
        straps += wanted
        if name not in pins:
            report.line(False, f"{item} {name} straps", "no pin")
            continue
        pin_use, shapes = pins[name]
        rects = sorted(dbu(shape)[1:] for shape in shapes if shape[0] == SUPPLY_LAYER)
        off = len(shapes) - len(rects)
        ok = wanted and pin_use == use and not off and rects == wanted
        report.line(ok, f"{item} {name} straps",
                    f"USE {pin_use}, {len(rects)} rectangles on {SUPPLY_LAYER} in {ports[name]} ports, "
                    f"{len(wanted)} {SUPPLY_LAYER} straps of net {net}"
                    + (f", {off} shapes off {SUPPLY_LAYER}" if off else "")
                    + ("" if rects == wanted else ", rectangles differ"))

    # Obstruction count
    # At most one rectangle on a layer, and one more than the straps on the
    # strap layer, where the obstruction fills the gaps between them.
    layers = {}
    for shape in obstructions:
        layers.setdefault(shape[0], []).append(dbu(shape)[1:])
    bound = {layer: len(straps) + 1 if layer == SUPPLY_LAYER else 1 for layer in layers}
    over = [layer for layer, rects in layers.items() if len(rects) > bound[layer]]
    report.line(bool(obstructions) and not over, f"{item} obstructions",
                f"{len(obstructions)} rectangles ("
                + ", ".join(f"{len(rects)} on {layer}" for layer, rects in layers.items())
                + f"), at most 1 a layer and {len(straps) + 1} on {SUPPLY_LAYER}"
                + (f"; over on {', '.join(over)}" if over else ""))

    # Obstruction cover
    area = (die[2] - die[0]) * (die[3] - die[1])
    problems = [f"{layer} outside the die" for layer, rects in layers.items()
                if any(r[0] < die[0] or r[1] < die[1] or r[2] > die[2] or r[3] > die[3] for r in rects)]
    try:
        problems += [f"{layer} open" for layer in sorted(SIGNAL_LAYERS)
                     if union_area(layers.get(layer, [])) != area]
        top = layers.get(SUPPLY_LAYER, [])
        if union_area(top + straps) != area:
            problems.append(f"{SUPPLY_LAYER} open beside the straps")
        if overlap_area(top, straps):
            problems.append(f"{SUPPLY_LAYER} obstruction over a strap")
    except ValueError as error:
        problems.append(str(error))
    report.line(not problems, f"{item} obstruction cover",
                f"{', '.join(sorted(SIGNAL_LAYERS))} closed over the die, {SUPPLY_LAYER} closed beside the straps"
                if not problems else "; ".join(problems))
    return {"pins": len(pins), "obstructions": len(obstructions), "size": (round(size[0] * units), round(size[1] * units))}


READBACK_SCRIPT = """
read_lef {@TECH@}
puts "-- reading abstract"
read_lef {@LEF@}
puts "-- abstract read"
set master [[ord::get_db] findMaster @DESIGN@]
if {$master eq "NULL" || $master eq ""} {
  puts "abstract: no macro"
} else {
  puts "abstract: [llength [$master getMTerms]] pins [llength [$master getObstructions]] obstructions\
    [$master getWidth] by [$master getHeight]"
}
"""


def check_readback(report, folder, lef, tech_lef, expected):
    """The abstract read by OpenROAD after the technology LEF."""
    item = f"{folder.name}/lef reads back"
    openroad = shutil.which("openroad")
    if openroad is None:
        report.line(False, item, "openroad not found")
        return
    if expected is None:
        report.line(False, item, "the abstract was not parsed, nothing to compare")
        return
    script = READBACK_SCRIPT.replace("@TECH@", str(pathlib.Path(tech_lef).resolve())) \
        .replace("@LEF@", str(pathlib.Path(lef).resolve())).replace("@DESIGN@", DESIGN)
    with tempfile.TemporaryDirectory() as work:
        path = pathlib.Path(work) / "readback.tcl"
        path.write_text(script)
        try:
            run = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(path)], cwd=work,
                                 capture_output=True, text=True, timeout=READBACK_TIMEOUT)
        except (OSError, subprocess.TimeoutExpired) as error:
            report.line(False, item, str(error))
            return
    output = run.stdout + run.stderr
    section = re.search(r"^-- reading abstract$(.*?)^-- abstract read$", output, re.M | re.S)
    if run.returncode or not section:
        last = [line for line in output.splitlines() if line.strip()][-1:]
        report.line(False, item, f"openroad exit {run.returncode}, read not finished: {' '.join(last)}")
        return
    messages = [line.strip() for line in section.group(1).splitlines() if re.search(r"\b(WARNING|ERROR)\b", line)]
    found = re.search(r"^abstract: (\d+) pins (\d+) obstructions\s+(\d+) by (\d+)", output, re.M)
    read = (int(found.group(1)), int(found.group(2)), (int(found.group(3)), int(found.group(4)))) if found else None
    wanted = (expected["pins"], expected["obstructions"], expected["size"])
    ok = not messages and read == wanted
    report.line(ok, item,
                (f"{read[0]} pins, {read[1]} obstructions, {read[2][0]} by {read[2][1]} in the database"
                 if read else "no macro in the database")
                + (f", file has {wanted[0]} pins, {wanted[1]} obstructions" if read != wanted else "")
                + (f"; {len(messages)} messages: {messages[0]}" if messages else ", no warning"))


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
    parser.add_argument("--def", action="append", required=True, dest="layouts",
                        help="DEF of the layout, one for each --views in the same order")
    parser.add_argument("--tech-lef", action="append", required=True, dest="tech_lefs",
                        help="technology LEF of the layout, one for each --views in the same order")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()
    if not len(args.views) == len(args.layouts) == len(args.tech_lefs):
        parser.error("give one --def and one --tech-lef for each --views")

    report = Report()
    for views, layout, tech_lef in zip(args.views, args.layouts, args.tech_lefs):
        folder = pathlib.Path(views)
        names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_pg.v"] \
            + [f"{DESIGN}_{corner}.{kind}" for corner in args.corners for kind in ("spef", "lib")] \
            + [f"{DESIGN}_{mode}.sdc" for mode in args.modes]
        check_files(report, folder, names)

        lef, netlist = folder / f"{DESIGN}.lef", folder / f"{DESIGN}.v"
        check_lef(report, folder, lef, netlist)
        expected = check_abstract(report, folder, lef, layout)
        check_readback(report, folder, lef, tech_lef, expected)
        for corner in args.corners:
            check_liberty(report, folder, corner, folder / f"{DESIGN}_{corner}.lib")
        for mode in args.modes:
            check_sdc(report, folder, folder / f"{DESIGN}_{mode}.sdc")

    print(f"handoff-check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
