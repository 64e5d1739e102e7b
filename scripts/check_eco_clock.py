#!/usr/bin/env python3
# ==================================================================
# check_eco_clock.py  ECO clock tree against the base tree
# ==================================================================
"""Show that a metal-only ECO left the clock tree as it was and took its flops from spares on base leaves."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placed_design import read_def  # noqa: E402

OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}
FLOP = re.compile(r"^(SDF|DFF)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_")


class Report:
    def __init__(self):
        self.misses = []

    def check(self, ok, item, detail):
        print(f"check_eco_clock: {'ok  ' if ok else 'MISS'} {item}: {detail}")
        if not ok:
            self.misses.append(item)


def fail(message):
    print(f"check_eco_clock: FAIL: {message}")
    return 1


# ------------------------------------------------------------------
# Clock tree of a DEF
# ------------------------------------------------------------------

class Tree:
    """Cells that carry a clock from the ports to the sinks, and the nets that reach a sink."""

    def __init__(self, design, clocks):
        self.design = design
        self.cells = {}
        self.leaves = {}
        outputs = {}
        for net, connections in design.nets.items():
            for owner, pin in connections:
                if owner != "PIN" and pin in OUTPUT_PINS:
                    outputs.setdefault(owner, []).append(net)
        missing = [clock for clock in clocks if clock not in design.pins]
        if missing:
            raise ValueError(f"no clock port {', '.join(missing)}")
        queue = [design.pins[clock].net for clock in clocks]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in design.nets.get(net, []):
                if owner == "PIN" or pin in OUTPUT_PINS:
                    continue
                master = design.components[owner].master
                if SEQUENTIAL.match(master) or not STANDARD_CELL.search(master):
                    self.leaves.setdefault(net, set()).add(owner)
                elif owner not in self.cells:
                    self.cells[owner] = self.describe(owner, net, outputs.get(owner, []))
                    queue.extend(outputs.get(owner, []))

    def describe(self, name, input_net, output_nets):
        component = self.design.components[name]
        return {"master": component.master, "place": (component.status, component.x, component.y, component.orient),
                "input": input_net, "outputs": tuple(sorted(output_nets))}


def flops(design):
    return {name for name, component in design.components.items() if FLOP.match(component.master)}


def clock_net(design, instance):
    for net, connections in design.nets.items():
        if (instance, "CLK") in connections:
            return net
    return None


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def compare(base, eco, clocks, report):
    before, after = Tree(base, clocks), Tree(eco, clocks)
    report.check(bool(before.cells), "base tree", f"{len(before.cells)} clock cells, {len(before.leaves)} nets with sinks")

    added = sorted(set(after.cells) - set(before.cells))
    removed = sorted(set(before.cells) - set(after.cells))
    resized = sorted(name for name in set(before.cells) & set(after.cells)
                     if before.cells[name]["master"] != after.cells[name]["master"])
    moved = sorted(name for name in set(before.cells) & set(after.cells)
                   if before.cells[name]["place"] != after.cells[name]["place"])
    rewired = sorted(name for name in set(before.cells) & set(after.cells)
                     if (before.cells[name]["input"], before.cells[name]["outputs"])
                     != (after.cells[name]["input"], after.cells[name]["outputs"]))
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("rewired", rewired)):
        detail = f"{len(names)} clock cells" + (f", first {names[0]}" if names else "")
        report.check(not names, f"clock cells {label}", detail)

    # A metal-only change adds no flop: its registers are spare flops that
    # were sinks of the base tree, with D no longer on a spare tie
    new_flops = sorted(flops(eco) - flops(base))
    report.check(not new_flops, "flops added", f"{len(new_flops)} flops in the ECO that the base lacks"
                 + (f", first {new_flops[0]}" if new_flops else ""))
    changed = sorted(net for net, sinks in before.leaves.items() if after.leaves.get(net, set()) != sinks)
    report.check(not changed, "leaf sinks", f"{len(changed)} of {len(before.leaves)} leaf nets with other sinks"
                 + (f", first {changed[0]}" if changed else ""))
    used = sorted(name for name in flops(base) & flops(eco)
                  if name.startswith("spares.") and tied(base, name) and not tied(eco, name))
    report.check(bool(used), "spare flops used", f"{len(used)} spare flops whose D the ECO connected")
    for flop in used:
        net = clock_net(eco, flop)
        leaf = net is not None and net in before.leaves and flop in before.leaves[net]
        report.check(leaf, f"{flop} clock", f"on {net}, " + ("its leaf in the base tree" if leaf
                                                            else "not its leaf in the base tree"))


def tied(design, instance):
    for net, connections in design.nets.items():
        if (instance, "D") in connections:
            return net.startswith("spares.") and net.endswith(".tie_lo")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="DEF of the base revision's final layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO revision's final layout")
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"], help="clock ports")
    args = parser.parse_args()

    try:
        base, eco = read_def(args.base), read_def(args.eco)
    except (OSError, ValueError) as error:
        return fail(f"cannot read the inputs: {error}")

    report = Report()
    try:
        compare(base, eco, args.clocks, report)
    except (KeyError, ValueError) as error:
        return fail(f"cannot trace the clock tree: {error}")
    if report.misses:
        return fail(f"{len(report.misses)} misses: {', '.join(report.misses)}")
    print("check_eco_clock: PASS: the tree is the base's, and every spare flop used is on its base leaf")
    return 0


if __name__ == "__main__":
    sys.exit(main())
