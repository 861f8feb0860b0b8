#!/usr/bin/env python3
# =============================================================================
# check_sram_slew.py       SRAM address and mask slew after sign-off
# =============================================================================
"""Holds the SRAM address and mask pins to 0.5 ns in a sign-off run's timing.

Sign-off judges these pins, which its configuration lists, against the
design's 1.5 ns limit. Its slew report of every mode and corner lists each
of them that is over the kit view's 0.04 ns with its slew, and this script
reads those rows. A folder without timing reports, or a report without any
such pin, fails.
"""

import argparse
import pathlib
import re
import sys

LIMIT_NS = 0.5
ROW = re.compile(r"^(\S+/(?:addr0|wmask0|addr1)\[\d+\])\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*\((?:MET|VIOLATED)\)\s*$")


def session_slews(path):
    """{pin: slew in ns} of the SRAM address and mask pins in one report."""
    slews = {}
    for line in path.read_text().splitlines():
        match = ROW.match(line)
        if match:
            slews[match[1]] = max(float(match[3]), slews.get(match[1], 0.0))
    return slews


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=pathlib.Path, help="output folder of a sign-off run")
    parser.add_argument("--limit", type=float, default=LIMIT_NS, help="limit in ns")
    args = parser.parse_args()

    reports = sorted(args.run.glob("timing/*/*/max_slew.rpt"))
    if not reports:
        print(f"FAIL  sram slew: no timing/MODE/CORNER/max_slew.rpt in {args.run}")
        return 1
    failed = False
    for report in reports:
        session = "/".join(report.parts[-3:-1])
        slews = session_slews(report)
        if not slews:
            print(f"FAIL  sram slew {session}: no SRAM address or mask pin in {report}")
            failed = True
            continue
        pin, worst = max(slews.items(), key=lambda item: item[1])
        over = sum(slew > args.limit for slew in slews.values())
        verdict = "FAIL" if over else "PASS"
        failed |= bool(over)
        print(f"{verdict}  sram slew {session}: {len(slews)} pins read, {over} over {args.limit} ns, "
              f"worst {pin} {worst:.4f} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
