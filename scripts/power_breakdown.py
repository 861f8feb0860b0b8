#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py       Power by group, unit and register group
# =============================================================================
"""Splits the sign-off power analysis of a routed layout into groups.

Reads the power check's per-instance table and the workload activity that
it was computed with, and the routed netlist for the clock network, and
prints reStructuredText tables: power by group, by unit, and for each large
register group the share of cycles in which its registers hold their data.
"""

import argparse
import collections
import re
import sys

CLOCK_PORTS = {"clk_core": 81.0e6, "clk_pix": 40.5e6, "clk_reg": 25.0e6}
TREE_CELLS = re.compile(r"__(clkbuf|clkinv|clkinvlp|buf|inv|bufinv|dlclkp|sdlclkp)_\d+$")
REGISTER_CELLS = re.compile(r"__(s?e?df\w*|dlx\w*|dlr\w*)_\d+$")
MACRO_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
PHYSICAL_CELLS = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    """Cell type and pin nets of each instance of a flat netlist."""
    instances = {}
    with open(path) as netlist:
        text = netlist.read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w\[\].$]+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def clock_network(instances):
    """Instances on the clock nets from the clock ports through buffers and
    gates, and the port that each clock net comes from."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    network = set()
    queue = list(CLOCK_PORTS)
    source = {port: port for port in CLOCK_PORTS}
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if not TREE_CELLS.search(cell) or pin not in ("A", "CLK"):
                continue
            network.add(name)
            for out_pin in ("X", "Y", "GCLK"):
                out = pins.get(out_pin)
                if out and out not in seen:
                    seen.add(out)
                    source[out] = source[net]
                    queue.append(out)
    if not network:
        fail("no clock network found from the clock ports")
    return network, source


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def unit_of(name):
    first = name.split(".")[0]
    if first.startswith(("g_lane[", "g_ring_bank[")):
        return first.split("[")[0]
    if first.startswith("u_"):
        return first
    return "flat logic and clock tree"


def register_group(name):
    key = re.sub(r"\$.*$", "", name)
    key = re.sub(r"\[\d+\]", "[]", key)
    return re.sub(r"(\[\])+$", "", key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--total-mw", type=float, required=True, help="power_mw of the same run")
    parser.add_argument("--groups", type=int, default=20, help="register groups listed")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    network, source = clock_network(instances)
    activity = read_activity(args.activity)

    groups = collections.Counter()
    leakage = 0.0
    units = collections.defaultdict(collections.Counter)
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    counts = collections.Counter()
    total = 0.0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {args.instances}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {args.instances}: {line.strip()}")
            name, cell = fields[0], fields[1]
            internal, switching, leak, power = (float(value) * 1e3 for value in fields[2:])
            total += power
            leakage += leak
            if cell == MACRO_CELL:
                group = "macros"
            elif name in network:
                group = "clock network"
            elif PHYSICAL_CELLS.search(cell):
                group = "fill, taps, decap and diodes"
            elif REGISTER_CELLS.search(cell):
                group = "registers"
            else:
                group = "combinational"
            groups[group] += power - leak
            counts[group] += 1
            units[unit_of(name)][group] += power
            if group == "registers":
                entry = registers[register_group(name)]
                entry[0] += 1
                entry[1] += power
                # cycles of the register's clock port, gated or not
                port = source.get(instances.get(name, (None, {}))[1].get("CLK"))
                clock = CLOCK_PORTS.get(port, 0.0)
                data = activity.get(name + ".Q")
                if clock > 0 and data is not None:
                    entry[2] += 1.0 - min(1.0, data[0] / clock)
                    entry[3] += 1

    macro_extra = args.total_mw - total
    if macro_extra < -0.01:
        fail(f"instances add up to {total:.3f} mW, more than the run's {args.total_mw:.3f} mW")

    print("Power by group (mW; leakage listed once, apart from the other groups)")
    print()
    print("=============================  =========  =========")
    print("Group                          Instances  Power")
    print("=============================  =========  =========")
    for group in ("clock network", "registers", "combinational", "fill, taps, decap and diodes", "macros"):
        print(f"{group.capitalize():<29}  {counts[group]:>9,}  {abs(groups[group]):9.3f}")
    print(f"{'Macros, fixed per macro':<29}  {'':>9}  {macro_extra:9.3f}")
    print(f"{'Leakage, all cells':<29}  {'':>9}  {leakage:9.3f}")
    print(f"{'Total':<29}  {sum(counts.values()):>9,}  {total + macro_extra:9.3f}")
    print("=============================  =========  =========")
    print()
    print("Power by unit (mW, leakage included)")
    print()
    print("===============================  ========  =========  =============  ======  ======")
    print("Unit                             Clock     Registers  Combinational  Macros  Total")
    print("===============================  ========  =========  =============  ======  ======")
    for unit, split in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        logic = split["combinational"] + split["fill, taps, decap and diodes"]
        print(f"{unit:<31}  {split['clock network']:8.3f}  {split['registers']:9.3f}  "
              f"{logic:13.3f}  {split['macros']:6.3f}  {sum(split.values()):6.3f}")
    print("===============================  ========  =========  =============  ======  ======")
    print()
    print("Macro ports (select: share of time with the port's chip select asserted)")
    print()
    print("============================================  ======  ======")
    print("Macro                                         Port 0  Port 1")
    print("============================================  ======  ======")
    for name, (cell, pins) in sorted(instances.items()):
        if cell != MACRO_CELL:
            continue
        shares = []
        for pin in ("csb0", "csb1"):
            if f"{name}.{pin}" not in activity:
                fail(f"no activity for {name}.{pin}")
            shares.append(1.0 - activity[f"{name}.{pin}"][1])
        print(f"{name:<44}  {shares[0]:6.3f}  {shares[1]:6.3f}")
    print("============================================  ======  ======")
    print()
    print("Largest register groups (hold: mean share of the cycles of the register's clock port in which a bit")
    print("keeps its value)")
    print()
    print("==================================================  =========  =======  ======")
    print("Register group                                      Registers  mW       Hold")
    print("==================================================  =========  =======  ======")
    for name, (count, power, hold, timed) in sorted(registers.items(), key=lambda item: -item[1][1])[:args.groups]:
        share = f"{hold / timed:6.3f}" if timed else "   n/a"
        print(f"{name:<50}  {count:>9,}  {power:7.3f}  {share}")
    print("==================================================  =========  =======  ======")


if __name__ == "__main__":
    main()
