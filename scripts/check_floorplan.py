#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py       Placed design against floorplan and scan targets
# =============================================================================
"""Holds a placed DEF and the layout settings to the floorplan and scan targets.

Every check prints one line, PASS or FAIL, and the script exits 1 if any
check fails or cannot be made.
"""

import argparse
import collections
import math
import pathlib
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.56
ASPECT_RATIO = 3.0
ASPECT_TOLERANCE = 0.01
EDGE_CHANNEL = 30.0
PAIR_CHANNEL = 60.0
GRID_PITCH = 6.9
GRID_OFFSET = 0.8
CLOCK_CENTRE_TOLERANCE = 20.0
SCAN_ENABLE_FANOUT_MAX = 32
CHAIN_DOMAINS = {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core",
                 4: "clk_core", 5: "clk_core", 6: "clk_pix", 7: "clk_reg"}
PORT_SIDES = [
    ("north", ["pix_*", "reg_*", "clk_pix", "rst_pix_n", "clk_reg", "rst_reg_n"]),
    ("south", ["cell_*", "tile_*", "clk_core", "rst_core_n"]),
    ("west", ["scan_in*", "scan_en", "scan_mode"]),
    ("east", ["scan_out*"]),
]
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}

# Spare-cell pool: the cells of one cluster, the inputs tied in each, and
# the spread over the logic
SPARE_MIX = {"inv_2": 2, "buf_2": 2, "buf_4": 1, "nand2_2": 2, "nor2_2": 2, "and2_2": 2,
             "or2_2": 1, "nand3_2": 2, "nor3_2": 2, "xor2_2": 1, "mux2_2": 1, "a21oi_2": 1,
             "o21ai_2": 1, "dfrtp_2": 1, "dfxtp_2": 1}
SPARE_INPUTS = {"inv": "A", "buf": "A", "nand2": "A B", "nor2": "A B", "and2": "A B", "or2": "A B",
                "nand3": "A B C", "nor3": "A B C", "xor2": "A B", "mux2": "A0 A1 S",
                "a21oi": "A1 A2 B1", "o21ai": "A1 A2 B1", "dfrtp": "CLK D RESET_B", "dfxtp": "CLK D"}
SPARE_CLUSTERS_MIN = 64
SPARE_CLUSTERS_MAX = 96
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
SPARE_REACH_P95 = 175.0
SPARE_REACH_MAX = 450.0
SPARE_DOMAIN_REACH = 100.0
SPARE_DOMAIN_CLUSTERS = 3
SPARE_MAIN_REACH = 150.0
SPARE_KEEPOUTS = [("u_slot_cam.tag_q", "u_slot_cam.open_q"), ("u_cell_ingress.stage_b_q",)]
SPARE_KEEPOUT_MARGIN = 25.0
SNAPSHOT_HOLDS = ("u_regs.held_active_cycles_q", "u_regs.held_bound_q", "u_regs.held_dropped_rows_q",
                  "u_regs.held_enable_q", "u_regs.held_issued_samples_q", "u_regs.held_orphan_cells_q",
                  "u_regs.held_overflow_tiles_q", "u_regs.held_skipped_frames_q", "u_regs.held_stall_cycles_q",
                  "u_regs.snapshot_fresh_q")
PHYSICAL_CELLS = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Macro sizes, pin directions and pin rectangles (R0) from LEF files."""
    macros = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                pins[pin.group(1)] = (
                    direction.group(1) if direction else "INOUT",
                    tuple(float(v) for v in rect.groups()) if rect else None,
                )
            macros[name] = {"size": tuple(float(v) for v in size.groups()) if size else (0, 0),
                            "pins": pins}
    return macros


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        components[name] = {
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins[name] = {
            "net": net,
            "special": "SPECIAL" in rest,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    blockages = []
    if section:
        for match in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section.group(1)):
            soft = "SOFT" in match.group(1)
            blockages.append((soft, *(int(v) / units for v in match.groups()[1:])))

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "blockages": blockages}


def read_make_settings(path):
    settings = {}
    text = re.sub(r"\\\n", " ", pathlib.Path(path).read_text())
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?+]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def netlist_cells(path):
    text = pathlib.Path(path).read_text()
    return re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(", text, re.M)


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
def oriented_point(x, y, width, height, orient):
    """Position of a point of an R0 macro after a DEF orientation."""
    return {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
    }[orient]


def side_of(rect, width, height, orient):
    x = (rect[0] + rect[2]) / 2.0
    y = (rect[1] + rect[3]) / 2.0
    px, py = oriented_point(x, y, width, height, orient)
    distances = {"west": px, "east": width - px, "south": py, "north": height - py}
    return min(distances, key=distances.get)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failures += 1


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def check_outline_and_utilization(report, design, lef, cells):
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    report.check("outline", abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
                 f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, ratio {ratio:.3f}")

    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 2.72)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(math.prod(lef[c["master"]]["size"]) for c in design["components"].values()
                     if c["master"] == MACRO)
    missing = [] if isinstance(cells, float) else sorted({c for c in cells if c not in lef})
    if missing:
        report.check("starting utilization", False, f"no LEF for {missing[:3]}")
    else:
        cell_area = cells if isinstance(cells, float) else sum(math.prod(lef[c]["size"]) for c in cells)
        start = (cell_area + macro_area) / core_area
        report.check("starting utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{100 * start:.2f} % ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros)")

    placed_area = sum(math.prod(lef[c["master"]]["size"]) for c in design["components"].values()
                      if c["master"] in lef and not re.search(r"__(fill|decap)", c["master"]))
    placed = placed_area / core_area
    report.check("placed utilization", placed <= PLACED_UTILIZATION_MAX,
                 f"{100 * placed:.2f} % of {core_area / 1e6:.3f} mm2 (limit {100 * PLACED_UTILIZATION_MAX:.0f} %)")
    unplaced = [n for n, c in design["components"].items() if not c["placed"]]
    report.check("all placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    return core


def check_macros(report, design, lef, core):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = lef[MACRO]["size"]
    macros = {unescape(n): c for n, c in design["components"].items() if c["master"] == MACRO}
    rows = {"ring": {n: c for n, c in macros.items() if "u_ring" in n},
            "staging": {n: c for n, c in macros.items() if "u_staging" in n}}
    report.check("macro count", len(macros) == 8 and all(len(r) == 4 for r in rows.values()),
                 f"{len(rows['ring'])} ring, {len(rows['staging'])} staging, {len(macros)} in all")
    if len(macros) != 8 or any(len(r) != 4 for r in rows.values()):
        return {}

    row_y = {}
    for row, members in rows.items():
        ys = {round(c["y"], 3) for c in members.values()}
        top = next(iter(ys)) + height
        on_grid = abs((top - GRID_OFFSET) / GRID_PITCH - round((top - GRID_OFFSET) / GRID_PITCH)) < 0.01 / GRID_PITCH
        report.check(f"{row} row", len(ys) == 1 and on_grid and all(c["placed"] for c in members.values()),
                     f"y {sorted(ys)}, top edge {top:.2f} um (6.9 k + 0.8 wanted)")
        row_y[row] = min(ys)
    report.check("row order", row_y["ring"] > row_y["staging"] + height,
                 f"ring row at {row_y['ring']:.2f}, staging row top at {row_y['staging'] + height:.2f}")

    centre_x = (die_x0 + die_x1) / 2.0
    gaps = {}
    for row, members in rows.items():
        xs = sorted(c["x"] for c in members.values())
        edge = min(xs[0] - die_x0, die_x1 - (xs[3] + width))
        pair = min(xs[1] - (xs[0] + width), xs[3] - (xs[2] + width))
        report.check(f"{row} channels", edge >= EDGE_CHANNEL - 1e-6 and pair >= PAIR_CHANNEL - 1e-6,
                     f"die edge {edge:.2f} um (>= {EDGE_CHANNEL}), inside pairs {pair:.2f} um (>= {PAIR_CHANNEL})")
        gaps[row] = (xs[1] + width, xs[2])

        # Orientation from the LEF pins
        face = "dout1[0]" if row == "ring" else "din0[0]"
        wrong = []
        for name, component in members.items():
            orient = component["orient"]
            data_side = side_of(lef[MACRO]["pins"][face][1], width, height, orient)
            read_side = side_of(lef[MACRO]["pins"]["addr1[2]"][1], width, height, orient)
            inward = "east" if component["x"] + width / 2 < centre_x else "west"
            want = "south" if row == "ring" else "north"
            if data_side != want or read_side != inward:
                wrong.append(f"{name} {orient}: {face} {data_side}, addr1 {read_side}")
        report.check(f"{row} orientation", not wrong,
                     f"{face} faces the centre channel, addr1 the middle" if not wrong else "; ".join(wrong))

    # Soft blockages over every side channel
    open_channels = []
    for row, members in rows.items():
        xs = sorted(c["x"] for c in members.values())
        y0 = row_y[row]
        for x0, x1 in ((core[0], xs[0]), (xs[0] + width, xs[1]), (xs[2] + width, xs[3]), (xs[3] + width, core[2])):
            covered = any(soft and bx0 <= x0 + 1e-3 and bx1 >= x1 - 1e-3 and by0 <= y0 + 1e-3 and by1 >= y0 + height - 1e-3
                          for soft, bx0, by0, bx1, by1 in design["blockages"])
            if not covered:
                open_channels.append(f"{row} {x0:.1f}-{x1:.1f}")
    report.check("channel keep-outs", not open_channels,
                 "soft blockages over all 8 side channels" if not open_channels else ", ".join(open_channels))

    # No cell inside a macro
    inside = 0
    for component in design["components"].values():
        if component["master"] == MACRO or not component["placed"]:
            continue
        for macro in macros.values():
            if macro["x"] < component["x"] < macro["x"] + width and macro["y"] < component["y"] < macro["y"] + height:
                inside += 1
                break
    report.check("macro keep-out", inside == 0, f"{inside} cells inside macros")
    return gaps


def check_pins(report, design, gaps):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    centre_x = (die_x0 + die_x1) / 2.0
    wrong = []
    unassigned = []
    layers = collections.Counter()
    for name, pin in design["pins"].items():
        if pin["special"]:
            if pin["layer"] != "met5":
                wrong.append(f"{name} supply on {pin['layer']}")
            continue
        port = unescape(name)
        layers[pin["layer"]] += 1
        if pin["x"] is None:
            wrong.append(f"{port} unplaced")
            continue
        distances = {"west": pin["x"] - die_x0, "east": die_x1 - pin["x"],
                     "south": pin["y"] - die_y0, "north": die_y1 - pin["y"]}
        side = min(distances, key=distances.get)
        wanted = next((s for s, patterns in PORT_SIDES
                       if any(re.fullmatch(p.replace("*", ".*"), port) for p in patterns)), None)
        if wanted is None:
            unassigned.append(port)
        elif side != wanted:
            wrong.append(f"{port} on {side}")
        elif wanted == "north" and not gaps["ring"][0] < pin["x"] < gaps["ring"][1]:
            wrong.append(f"{port} outside the north gap")
        elif wanted == "south" and not gaps["staging"][0] < pin["x"] < gaps["staging"][1]:
            wrong.append(f"{port} outside the south gap")
        if port == "clk_core" and abs(pin["x"] - centre_x) > CLOCK_CENTRE_TOLERANCE:
            wrong.append(f"clk_core {pin['x'] - centre_x:+.1f} um off the centre")
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(f"{port} on {pin['layer']}")
    report.check("pin sides", not wrong and not unassigned,
                 f"{sum(layers.values())} signal pins on {dict(layers)}" if not wrong and not unassigned
                 else "; ".join((wrong + [f'{p} has no side' for p in unassigned])[:8]))


def check_settings(report, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", low == "met1" and high == "met4",
                 f"signals {low} to {high}, met5 for the grid")
    banned = ("dlygate4sd", "dlymetal6s", "clkdlybuf4s")
    dont_use = settings.get("DONT_USE_CELLS", "")
    report.check("hold don't-use", all(b in dont_use for b in banned), f"DONT_USE_CELLS {dont_use.split()}")


def check_scan(report, design, lef):
    components = design["components"]
    nets = design["nets"]
    driver = {}
    loads = collections.defaultdict(list)
    pin_net = {}
    port_net = {}
    for net, terminals in nets.items():
        for component, pin in terminals:
            if component == "PIN":
                port_net[unescape(pin)] = net
                continue
            pin_net[(component, pin)] = net
            master = components.get(component, {}).get("master")
            direction = lef.get(master, {}).get("pins", {}).get(pin, ("INPUT",))[0]
            if direction == "OUTPUT":
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))

    def is_buffer(component):
        return re.search(r"__(clkbuf|buf|bufbuf)_\d+$", components[component]["master"]) is not None

    def is_inverter(component):
        return re.search(r"__(clkinv|clkinvlp|inv|bufinv)_\d+$", components[component]["master"]) is not None

    def through_buffers(net, inverted=False):
        """Loads of a net, looking through buffers and inverters."""
        result = []
        for component, pin in loads.get(net, []):
            if is_buffer(component):
                result.extend(through_buffers(pin_net.get((component, "X")), inverted))
            elif is_inverter(component):
                result.extend(through_buffers(pin_net.get((component, "Y")), not inverted))
            else:
                result.append((component, pin, inverted))
        return result

    def source(net):
        """Driver of a net and its polarity, looking back through buffers and inverters."""
        inverted = False
        while net in driver and (is_buffer(driver[net][0]) or is_inverter(driver[net][0])):
            inverted ^= is_inverter(driver[net][0])
            net = pin_net.get((driver[net][0], "A"))
        return driver.get(net), inverted

    def clock_port(component):
        net = pin_net.get((component, "CLK"))
        for _ in range(200):
            ports = [p for p, n in port_net.items() if n == net]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            cell = driver[net][0]
            if (cell, "GCLK") in pin_net:
                net = pin_net.get((cell, "CLK"))
            elif is_buffer(cell) or is_inverter(cell):
                net = pin_net.get((cell, "A"))
            else:
                return None
        return None

    flops = {n for n, c in components.items() if "SCD" in lef.get(c["master"], {}).get("pins", {})}
    plain = [n for n, c in components.items()
             if re.search(r"__e?df\w+_\d+$", c["master"]) and not SPARE_NAME.match(n)]
    report.check("scan flops", not plain and flops, f"{len(flops)} scan flops, {len(plain)} flops without scan")

    port_of_flop = {f: clock_port(f) for f in flops}
    seen = set()
    problems = []
    lengths = {}
    for chain, domain in CHAIN_DOMAINS.items():
        net = port_net.get(f"scan_in[{chain}]")
        members = []
        while net is not None:
            scan_loads = [(c, i) for c, p, i in through_buffers(net) if p == "SCD"]
            if len(scan_loads) != 1:
                if len(scan_loads) > 1:
                    problems.append(f"chain {chain} forks after {len(members)} flops")
                break
            flop, inverted = scan_loads[0]
            if inverted:
                problems.append(f"chain {chain} inverts into {unescape(flop)}")
            if flop in seen or flop in members:
                problems.append(f"chain {chain} loops at {flop}")
                break
            members.append(flop)
            net = pin_net.get((flop, "Q"))
        seen.update(members)
        lengths[chain] = len(members)
        if not members:
            problems.append(f"chain {chain} is empty")
            continue
        out_net = port_net.get(f"scan_out[{chain}]")
        if source(out_net) != ((members[-1], "Q"), False):
            problems.append(f"scan_out[{chain}] is not driven by {unescape(members[-1])}")
        domains = collections.Counter(port_of_flop[f] for f in members)
        if set(domains) != {domain}:
            problems.append(f"chain {chain} clocked by {dict(domains)}")

        # The last flop must not be a synchronizer's first stage.
        last = members[-1]
        d_source = source(pin_net.get((last, "D")))[0]
        if d_source is not None:
            cell = d_source[0]
            if components[cell]["master"].endswith("conb_1") or (cell in flops and port_of_flop[cell] != domain):
                problems.append(f"chain {chain} ends on synchronizer stage {unescape(last)}")

    unchained = flops - seen
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, e.g. {unescape(sorted(unchained)[0])}")
    report.check("scan chains", not problems,
                 "; ".join(problems[:6]) if problems else
                 "lengths " + ", ".join(f"{c}:{n}" for c, n in lengths.items()))

    # scan_en reaches its loads through a buffer tree
    largest = 0
    frontier = [port_net.get("scan_en")]
    sinks = 0
    depth = 0
    while frontier and depth < 32:
        next_frontier = []
        for net in frontier:
            fanout = loads.get(net, [])
            largest = max(largest, len(fanout))
            for component, pin in fanout:
                if is_buffer(component) or is_inverter(component):
                    next_frontier.append(pin_net.get((component, "X" if is_buffer(component) else "Y")))
                else:
                    sinks += 1
        frontier = [n for n in next_frontier if n]
        depth += 1
    report.check("scan enable tree", largest <= SCAN_ENABLE_FANOUT_MAX and sinks >= len(flops),
                 f"{sinks} loads, largest fanout {largest} (limit {SCAN_ENABLE_FANOUT_MAX}), {depth} levels")
    return port_of_flop


def check_snapshot_holds(report, design, lef):
    """The counter snapshot crosses to clk_reg as a qualified crossing whose
    values are held without reset, so that a core reset can't change them
    while the register side reads them."""
    components = design["components"]
    flops = {n: c["master"] for n, c in components.items() if unescape(n).startswith(SNAPSHOT_HOLDS)}
    reset = sorted(n for n, master in flops.items()
                   if {"RESET_B", "SET_B"} & set(lef.get(master, {}).get("pins", {})))
    found = {prefix for prefix in SNAPSHOT_HOLDS if any(unescape(n).startswith(prefix) for n in flops)}
    missing = sorted(set(SNAPSHOT_HOLDS) - found)
    report.check("snapshot holds", not reset and not missing,
                 f"with a reset: {', '.join(unescape(n) for n in reset[:3])}" if reset else
                 f"not found: {', '.join(missing)}" if missing else
                 f"{len(flops)} flops of the counter snapshot and its fresh flag, none with a reset")


def check_spares(report, design, lef, port_of_flop):
    components = design["components"]
    clusters = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match:
            clusters[match.group(1)][match.group(2)].append(name)
    wrong = []
    for cluster, kinds in sorted(clusters.items()):
        counts = {kind: len(names) for kind, names in kinds.items()}
        if counts != SPARE_MIX:
            wrong.append(f"spare_{cluster} holds {counts}")
        for kind, names in kinds.items():
            for name in names:
                if components[name]["master"] != f"sky130_fd_sc_hd__{kind}":
                    wrong.append(f"{name} is a {components[name]['master']}")
    spares = sum(SPARE_MIX.values()) * len(clusters)
    report.check("spare pool", SPARE_CLUSTERS_MIN <= len(clusters) <= SPARE_CLUSTERS_MAX and not wrong,
                 "; ".join(wrong[:3]) if wrong else
                 f"{len(clusters)} clusters ({SPARE_CLUSTERS_MIN} to {SPARE_CLUSTERS_MAX}), {spares} spares")

    # Every input of a spare on its cluster's tie, driven by the tie's LO pin
    pins = collections.defaultdict(dict)
    for net, terminals in design["nets"].items():
        for component, pin in terminals:
            pins[component][pin] = net
    untied = []
    for cluster, kinds in sorted(clusters.items()):
        tie = f"spare_{cluster}_tie"
        low = pins.get(tie, {}).get("LO")
        if low is None or components.get(tie, {}).get("master") != "sky130_fd_sc_hd__conb_1":
            untied.append(f"{tie} missing or not driving")
            continue
        for kind, names in kinds.items():
            inputs = set(SPARE_INPUTS[kind.rsplit("_", 1)[0]].split())
            for name in names:
                connected = pins.get(name, {})
                if any(connected.get(pin) != low for pin in inputs) or set(connected) - inputs:
                    untied.append(f"{name} {connected}")
    report.check("spare ties", not untied and clusters,
                 "; ".join(untied[:3]) if untied else "every spare input on its cluster's tie, outputs open")

    # Keep-out boxes of the congested registers
    def centre(component):
        width, height = lef.get(component["master"], {}).get("size", (0.0, 0.0))
        return component["x"] + width / 2, component["y"] + height / 2

    boxes = []
    inside = []
    for groups in SPARE_KEEPOUTS:
        points = [centre(c) for n, c in components.items()
                  if unescape(n).startswith(groups) and c["placed"]]
        if not points:
            inside.append(f"no register of {groups}")
            continue
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)
        box = (xs[int(0.05 * (len(xs) - 1))] - SPARE_KEEPOUT_MARGIN, ys[int(0.05 * (len(ys) - 1))] - SPARE_KEEPOUT_MARGIN,
               xs[int(0.95 * (len(xs) - 1))] + SPARE_KEEPOUT_MARGIN, ys[int(0.95 * (len(ys) - 1))] + SPARE_KEEPOUT_MARGIN)
        boxes.append(box)
        for name, component in components.items():
            x, y = centre(component) if name.startswith("spare_") else (0.0, 0.0)
            if name.startswith("spare_") and box[0] < x < box[2] and box[1] < y < box[3]:
                inside.append(f"{name} in the box of {groups[0]}")

    # Spread: distance from each logic cell to the nearest cluster centre.
    # Logic inside a keep-out box takes spares from its edge, so the 95%
    # figure counts the logic outside the boxes and the farthest counts all.
    centres = []
    for cluster, kinds in clusters.items():
        points = [(components[n]["x"], components[n]["y"]) for names in kinds.values() for n in names]
        centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    logic = [(c["x"], c["y"]) for n, c in components.items()
             if c["placed"] and c["master"] != MACRO and not PHYSICAL_CELLS.search(c["master"])
             and not n.startswith("spare_")]
    outside = [(x, y) for x, y in logic if not any(b[0] < x < b[2] and b[1] < y < b[3] for b in boxes)]
    if not centres or not outside:
        report.check("spare spread", False, "no clusters or no logic outside the keep-out boxes")
    else:
        def reach_of(points):
            return sorted(min(math.hypot(x - cx, y - cy) for cx, cy in centres) for x, y in points)
        reach = reach_of(logic)
        reach_outside = reach_of(outside)
        p95 = reach_outside[int(0.95 * (len(reach_outside) - 1))]
        p95_all = reach[int(0.95 * (len(reach) - 1))]
        report.check("spare spread", p95 <= SPARE_REACH_P95 and reach[-1] <= SPARE_REACH_MAX,
                     f"cluster within {p95:.0f} um of 95% of the logic cells outside the keep-out boxes "
                     f"(limit {SPARE_REACH_P95:.0f}; {p95_all:.0f} um for all), farthest {reach[-1]:.0f} um "
                     f"(limit {SPARE_REACH_MAX:.0f}), {len(logic) - len(outside)} of {len(logic)} logic cells inside the boxes")

    report.check("spare keep-out", not inside, "; ".join(inside[:3]) if inside else
                 "no spare among the slot CAM's tags or the cell ingress's second stage")

    # Clusters near the registers of each clock domain: one for the main
    # domain, three for each of the others
    far = []
    domains = collections.Counter(d for d in port_of_flop.values() if d)
    main_domain = domains.most_common(1)[0][0] if domains else None
    for domain in sorted(domains):
        points = [(components[f]["x"], components[f]["y"]) for f, d in port_of_flop.items() if d == domain]
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)
        x, y = xs[len(xs) // 2], ys[len(ys) // 2]
        # a median inside a keep-out box is taken at the box edge
        for x0, y0, x1, y1 in boxes:
            if x0 < x < x1 and y0 < y < y1:
                x, y = min(((x - x0, x0, y), (x1 - x, x1, y), (y - y0, x, y0), (y1 - y, x, y1)))[1:]
        reach, wanted = ((SPARE_MAIN_REACH, 1) if domain == main_domain
                         else (SPARE_DOMAIN_REACH, SPARE_DOMAIN_CLUSTERS))
        near = sum(1 for cx, cy in centres if math.hypot(x - cx, y - cy) <= reach)
        far.append(f"{domain} {near} within {reach:.0f} um" if near < wanted else None)
    report.check("spare domains", not any(far), "; ".join(f for f in far if f) if any(far) else
                 f"{SPARE_DOMAIN_CLUSTERS} clusters within {SPARE_DOMAIN_REACH:.0f} um of the median register of each "
                 f"minor clock domain, one within {SPARE_MAIN_REACH:.0f} um of the main one's (at a keep-out edge)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    source.add_argument("--cell-area", type=float, help="cell area in um2 in place of a netlist's")
    args = parser.parse_args()

    report = Report()
    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
        settings = read_make_settings(args.config)
        cells = netlist_cells(args.netlist) if args.netlist else args.cell_area
    except (OSError, AttributeError) as error:
        print(f"FAIL  {'inputs':<24} {error}")
        return 1

    core = check_outline_and_utilization(report, design, lef, cells)
    gaps = check_macros(report, design, lef, core)
    if gaps:
        check_pins(report, design, gaps)
    else:
        report.check("pin sides", False, "no macro rows to place the gaps")
    check_settings(report, settings)
    port_of_flop = check_scan(report, design, lef)
    check_snapshot_holds(report, design, lef)
    check_spares(report, design, lef, port_of_flop)

    print(f"{report.failures} failed" if report.failures else "floorplan and scan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
