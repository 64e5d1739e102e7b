#!/usr/bin/env python3
# ==================================================================
# check_vt_mix.py  Cell count and threshold-voltage mix
# ==================================================================
"""Count the standard cells of a netlist or DEF and hold SLVT to its share."""

# Fill, tap and decap cells and the macros are not counted. The flavour
# is the suffix of an ASAP7 cell name: _L (LVT), _R (RVT), _SL (SLVT).

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$")


def verilog_masters(text):
    """Master of every instance in a flat gate-level netlist."""
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(",
                             text, re.M):
        yield match.group(1)


def def_masters(text):
    """Master of every component in a DEF."""
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="gate-level Verilog (.v) or DEF (.def)")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    path = Path(args.design)
    if not path.is_file():
        sys.exit(f"check_vt_mix: FAIL: {path} not found")
    text = path.read_text()
    masters = def_masters(text) if path.suffix == ".def" else verilog_masters(text)

    flavours = Counter()
    others = Counter()
    for master in masters:
        if master in ("module", "input", "output", "wire", "assign") or SKIPPED.match(master):
            continue
        cell = CELL.match(master)
        if cell:
            flavours[FLAVOURS[cell.group(2)]] += 1
        else:
            others[master] += 1

    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"check_vt_mix: FAIL: no standard cells found in {path}")
    print(f"check_vt_mix: {path.name}: {total} standard cells (fill, tap and decap excluded)")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"check_vt_mix:   {name:5s} {flavours[name]:7d}  {100.0 * flavours[name] / total:5.1f}%")
    for master, count in sorted(others.items()):
        print(f"check_vt_mix:   other {count:7d}  {master}")

    share = 100.0 * flavours["SLVT"] / total
    if share > args.slvt_max:
        print(f"check_vt_mix: FAIL: SLVT on {share:.1f}% of cells, above {args.slvt_max:.0f}%")
        return 1
    print(f"check_vt_mix: PASS: SLVT on {share:.1f}% of cells, within {args.slvt_max:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
