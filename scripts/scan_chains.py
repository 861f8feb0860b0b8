#!/usr/bin/env python3
# =============================================================================
# scan_chains.py           Scan chains traced through a gate-level netlist
# =============================================================================
"""Traces every scan chain of a netlist from scan_in[k] to scan_out[k].

Each chain prints one line, PASS or FAIL. The lengths and polarities are
written as plusargs for the shift testbench, and the script exits 1 if any
chain is broken, disagrees with the flow's chain report or cannot be traced.
"""

import argparse
import collections
import pathlib
import re
import sys

CHAINS = 8
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "SUM", "COUT", "HI", "LO"}
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}\s,]+)\s*\)")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Cell instances with their pins, and the loads of every net."""
    text = pathlib.Path(path).read_text()
    cells = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        cells[plain(name)] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((plain(name), pin))
    return cells, loads


def read_report(path):
    chains = collections.defaultdict(list)
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, name = line.split(None, 1)
        chains[int(chain)].append(plain(name))
    return chains


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------
def fanout(cells, loads, net, inverted=False, depth=0):
    """Loads of a net seen through buffers and inverters, with polarity."""
    found = []
    if depth > 64:
        return found
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if BUFFER.search(master):
            found.extend(fanout(cells, loads, pins.get("X"), inverted, depth + 1))
        elif INVERTER.search(master):
            found.extend(fanout(cells, loads, pins.get("Y"), not inverted, depth + 1))
        else:
            found.append((name, pin, inverted))
    return found


def reaches_port(cells, loads, net, port, inverted=False, depth=0):
    """Polarity with which a net reaches an output port, or None."""
    if net == port:
        return inverted
    if depth > 64:
        return None
    for name, _ in loads.get(net, []):
        master, pins = cells[name]
        if BUFFER.search(master):
            result = reaches_port(cells, loads, pins.get("X"), port, inverted, depth + 1)
        elif INVERTER.search(master):
            result = reaches_port(cells, loads, pins.get("Y"), port, not inverted, depth + 1)
        else:
            continue
        if result is not None:
            return result
    return None


def trace(cells, loads, chain):
    """Members of one chain, its polarity and a fault, if any."""
    net = f"scan_in[{chain}]"
    members = []
    inverted = False
    seen = set()
    while True:
        scan_loads = [(name, flip) for name, pin, flip in fanout(cells, loads, net) if pin == "SCD"]
        if len(scan_loads) > 1:
            return members, inverted, f"forks after {len(members)} flops"
        if not scan_loads:
            break
        name, flip = scan_loads[0]
        if name in seen:
            return members, inverted, f"loops at {name}"
        seen.add(name)
        members.append(name)
        inverted ^= flip
        net = cells[name][1].get("Q")
        if net is None:
            return members, inverted, f"{name} has no Q net"
    if not members:
        return members, inverted, "reaches no scan flop"
    flip = reaches_port(cells, loads, net, f"scan_out[{chain}]")
    if flip is None:
        return members, inverted, f"scan_out[{chain}] is not reached from {members[-1]}"
    return members, inverted ^ flip, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="the flow's chain report, compared member by member")
    parser.add_argument("--chains", type=int, default=CHAINS)
    parser.add_argument("--plusargs", required=True, help="file for the testbench's chain lengths")
    args = parser.parse_args()

    try:
        cells, loads = read_netlist(args.netlist)
        expected = read_report(args.report) if args.report else None
    except (OSError, ValueError) as error:
        print(f"FAIL  {'inputs':<12} {error}")
        return 1
    if not cells:
        print(f"FAIL  {'inputs':<12} no cell instances in {args.netlist}")
        return 1

    failures = 0
    plusargs = []
    chained = set()
    for chain in range(args.chains):
        members, inverted, fault = trace(cells, loads, chain)
        chained.update(members)
        if fault is None and expected is not None and members != expected.get(chain, []):
            listed = expected.get(chain, [])
            first = next((i for i, (a, b) in enumerate(zip(members, listed)) if a != b),
                         min(len(members), len(listed)))
            fault = (f"{len(members)} flops traced, {len(listed)} in the chain report, "
                     f"first difference at position {first}")
        polarity = "inverting" if inverted else "non-inverting"
        detail = fault or f"{len(members)} flops, {polarity}"
        print(f"{'FAIL' if fault else 'PASS'}  chain {chain:<6} {detail}")
        failures += fault is not None
        plusargs += [f"+chain_length{chain}={len(members)}", f"+chain_invert{chain}={int(inverted)}"]

    flops = {name for name, (master, pins) in cells.items() if "SCD" in pins}
    unchained = sorted(flops - chained)
    print(f"{'FAIL' if unchained else 'PASS'}  {'coverage':<12} "
          f"{len(chained)} of {len(flops)} scan flops on a chain"
          + (f", first left out {unchained[0]}" if unchained else ""))
    failures += bool(unchained)

    output = pathlib.Path(args.plusargs)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(plusargs) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
