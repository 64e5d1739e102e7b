#!/usr/bin/env python3
# ==================================================================
# power_sources.py  IR-drop feed points from the M7 supply straps
# ==================================================================
"""Print the [power] sources of signoff/bpu.toml for a placed or routed DEF.

The feed points are where the top's assumed M8 straps cross the block's
M7 straps of the same net (integration notes, section 6.2).
"""

import argparse
import re
import sys
from pathlib import Path

# M8 rows of the top, in um north of the die's south edge
FEED_ROWS = {"VDD": (12.0, 52.0), "VSS": (22.8, 62.8)}

NET = re.compile(r"^\s*-\s+(\S+)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+M7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_straps(path):
    units = None
    die = None
    straps = {net: [] for net in FEED_ROWS}
    net = None
    inside = False
    for line in Path(path).read_text().splitlines():
        if match := UNITS.match(line):
            units = int(match.group(1))
        elif match := DIE.match(line):
            die = tuple(int(value) for value in match.groups())
        elif line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            inside = False
        elif inside:
            if match := NET.match(line):
                net = match.group(1)
            if match := STRIPE.search(line):
                x1, y1, x2, y2 = match.group(2), match.group(3), match.group(4), match.group(5)
                if x2 != "*" and x2 != x1:
                    continue
                if net in straps:
                    straps[net].append((int(x1), min(int(y1), int(y2)), max(int(y1), int(y2))))
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA line")
    return units, die, straps


def feed_points(path):
    units, die, straps = read_straps(path)
    points = {}
    for net, rows in FEED_ROWS.items():
        if not straps[net]:
            raise ValueError(f"{path}: no M7 straps on {net}")
        points[net] = []
        for row in rows:
            y = die[1] + round(row * units)
            for x, y_low, y_high in sorted(set(straps[net])):
                if not y_low <= y <= y_high:
                    raise ValueError(f"{path}: {net} strap at x={x / units} um does not reach y={row} um")
                points[net].append((x / units, y / units))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--straps", type=int, help="straps expected on each net")
    args = parser.parse_args()
    try:
        points = feed_points(args.def_file)
    except (OSError, ValueError) as error:
        print(f"power_sources: FAIL {error}", file=sys.stderr)
        return 1
    for net, items in points.items():
        count = len(items) // len(FEED_ROWS[net])
        if args.straps is not None and count != args.straps:
            print(f"power_sources: FAIL {net} has {count} M7 straps, expected {args.straps}", file=sys.stderr)
            return 1
        entries = ", ".join(f'["M7", {x:.3f}, {y:.3f}]' for x, y in items)
        print(f"sources.{net} = [{entries}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
