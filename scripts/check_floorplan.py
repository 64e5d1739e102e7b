#!/usr/bin/env python3
# ==================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ==================================================================
"""Hold a placed DEF and the flow's settings to the floorplan and scan plan."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placed_design import core_box, oriented_size, read_def, read_lef_sizes  # noqa: E402

# Plan figures
ASPECT = 5.0
PLANNED_WIDTH = 380.0
CONTROL_WIDTH = 70.0
START_UTILIZATION = (51.0, 53.0)
PLACED_UTILIZATION = (50.0, 70.0)
ROUTING_LAYERS = ("M2", "M7")
PLANNED_CELLS = 48000
CELL_CEILING = 96000
MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
BANK_MASTER = "fakeregfile_128x64"
CKPT_MASTER = "fakeram7_64x256"
BANKS, CKPTS = 9, 4
CORE_CHAINS, FABRIC_CHAIN = 15, 15
NOT_COUNTED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFERS = re.compile(r"^(BUF|INV|HB|CKINV)")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}

SIDES = [
    (re.compile(r"^fetch_"), "north", "control"),
    (re.compile(r"^(clk|rst_n)$"), "north", "centre"),
    (re.compile(r"^(redirect_|retire_)"), "south", "control"),
    (re.compile(r"^(ahb_|hclk$|hresetn$|scan_|test_mode$)"), "west", None),
]


class Report:
    def __init__(self):
        self.misses = []

    def check(self, ok, item, detail):
        status = "ok  " if ok else "MISS"
        print(f"check_floorplan: {status} {item}: {detail}")
        if not ok:
            self.misses.append(item)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        if "=" in line:
            key, value = line.split("=", 1)
            values[key.strip()] = value.strip()
    return values


def pin_side(design, pin):
    x1, y1, x2, y2 = design.die
    distances = {"west": pin.x - x1, "east": x2 - pin.x, "south": pin.y - y1, "north": y2 - pin.y}
    return min(distances, key=distances.get)


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        for net, connections in design.nets.items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net

    def sinks(self, net):
        return [(owner, pin) for owner, pin in self.design.nets.get(net, []) if pin not in OUTPUT_PINS or owner == "PIN"]

    def driver(self, net):
        for owner, pin in self.design.nets.get(net, []):
            if owner == "PIN":
                port = self.design.pins.get(pin)
                if port and port.direction == "INPUT":
                    return owner, pin
            elif pin in OUTPUT_PINS:
                return owner, pin
        return None

    def clock_domain(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "PIN":
                return pin
            source = next((name for name in ("CLK", "A") if (owner, name) in self.net_of), None)
            net = self.net_of.get((owner, source)) if source else None
        return None

    def next_in_chain(self, net, port):
        """Scan inputs and the chain's port reached from a net through buffers."""
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.design.nets.get(current, []):
                if owner == "PIN" and pin == port:
                    found.append(("PIN", port))
                elif owner != "PIN" and pin == "SI":
                    found.append((owner, "SI"))
                elif owner != "PIN" and pin == "A" and BUFFERS.match(self.design.components[owner].master):
                    following = self.net_of.get((owner, "Y"))
                    if following:
                        queue.append(following)
        return found


def trace_chains(design, netlist, report):
    chains = {}
    ports = sorted((name for name in design.pins if name.startswith("scan_in[")),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    for port in ports:
        index = int(re.search(r"\d+", port).group())
        out_port = f"scan_out[{index}]"
        members, net = [], design.pins[port].net
        for _ in range(100000):
            found = netlist.next_in_chain(net, out_port)
            if len(found) != 1:
                report.check(False, f"chain {index}", f"after {len(members)} flops the chain reaches {len(found)} "
                             f"scan inputs or ports: {found[:4]}")
                members = None
                break
            owner, pin = found[0]
            if owner == "PIN":
                break
            members.append(owner)
            net = netlist.net_of.get((owner, "QN"))
            if net is None:
                report.check(False, f"chain {index}", f"{owner} drives no net from QN")
                members = None
                break
        if members:
            chains[index] = members
    return chains


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_settings(settings, report):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check((low, high) == ROUTING_LAYERS, "routing layers",
                 f"settings route signals on {low}..{high}, the plan on {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]}")


def check_outline(design, sizes, outline, report):
    x1, y1, x2, y2 = core_box(design, sizes)
    width, height = design.um(x2 - x1), design.um(y2 - y1)
    report.check(abs(width / height - ASPECT) <= 0.01 * ASPECT, "outline",
                 f"core {width:.2f} x {height:.2f} um, {width / height:.3f}:1")

    if outline is not None:
        start = float(outline.get("UTILIZATION", "nan"))
        report.check(START_UTILIZATION[0] <= start <= START_UTILIZATION[1], "starting utilization",
                     f"{start:.1f}% of the core at floorplan")

    area = 0.0
    for component in design.components.values():
        if NOT_COUNTED.match(component.master) and not component.master.startswith("TAPCELL"):
            continue
        if component.master not in sizes:
            report.check(False, "cell sizes", f"no LEF size for {component.master}")
            return
        width_um, height_um = sizes[component.master]
        area += width_um * height_um
    used = 100.0 * area / (design.um(x2 - x1) * design.um(y2 - y1))
    report.check(PLACED_UTILIZATION[0] <= used <= PLACED_UTILIZATION[1], "placed utilization",
                 f"{used:.1f}% (cells, taps and macros over the core)")


def check_cells(design, report):
    cells = [c for c in design.components.values()
             if c.master not in (BANK_MASTER, CKPT_MASTER) and not NOT_COUNTED.match(c.master)]
    placed = sum(1 for c in cells if c.status in ("PLACED", "FIXED", "FIRM"))
    deviation = 100.0 * (placed - PLANNED_CELLS) / PLANNED_CELLS
    report.check(0 < placed <= CELL_CEILING, "placed cells",
                 f"{placed:,} of {len(cells):,} standard cells placed, {deviation:+.1f}% against the planned "
                 f"{PLANNED_CELLS:,} (ceiling {CELL_CEILING:,}, fill, tap and decap excluded)")


def check_macros(design, sizes, report):
    macros = [c for c in design.components.values() if c.master in (BANK_MASTER, CKPT_MASTER)]
    banks = [c for c in macros if c.master == BANK_MASTER]
    report.check(len(banks) == BANKS and len(macros) == BANKS + CKPTS, "macro count",
                 f"{len(banks)} weight banks, {len(macros) - len(banks)} checkpoint macros")
    bad = [f"{c.name} {c.orient}" for c in macros if c.orient not in MACRO_ORIENTS]
    report.check(not bad, "macro orientation", "all R0 or MY" if not bad else "; ".join(bad))
    unfixed = [c.name for c in macros if c.status not in ("FIXED", "FIRM")]
    report.check(not unfixed, "macro status", "all fixed" if not unfixed else ", ".join(unfixed))
    no_halo = [c.name for c in macros if not c.halo or min(c.halo) <= 0]
    report.check(not no_halo, "macro keep-outs", "every macro has a halo" if not no_halo else ", ".join(no_halo))

    cx1, cy1, cx2, cy2 = core_box(design, sizes)
    outside = []
    for c in macros:
        width, height = oriented_size(c, sizes)
        if c.x < cx1 or c.y < cy1 or c.x + width * design.units > cx2 + 1 or c.y + height * design.units > cy2 + 1:
            outside.append(c.name)
    report.check(not outside, "macros in core", "all inside" if not outside else ", ".join(outside))

    # Pins face the slice logic to the west, so the banks run west to east in index order
    order = sorted(banks, key=lambda c: c.x)
    indices = [int(re.findall(r"\d+", c.name)[0]) if re.findall(r"\d+", c.name) else -1 for c in order]
    report.check(indices == sorted(indices), "bank order", f"west to east: {indices}")
    return banks


def check_eco_space(design, sizes, banks, report):
    partial = [b for b in design.blockages if b["kind"] == "PLACEMENT" and b["partial"] is not None]
    near_bank = 0
    for bank in banks:
        width, height = oriented_size(bank, sizes)
        for blockage in partial:
            bx1, by1, bx2, by2 = blockage["box"]
            if bx2 <= bank.x and bank.x - bx2 < 3 * design.units and by1 >= bank.y and by2 <= bank.y + height * design.units:
                near_bank += 1
                break
    report.check(near_bank == len(banks), "ECO space at banks",
                 f"{near_bank} of {len(banks)} banks have a partial blockage beside their pin edge")
    ready = design.pins.get("fetch_ready")
    close = ready is not None and any(
        b["box"][0] - 5 * design.units <= ready.x <= b["box"][2] + 5 * design.units
        and design.die[3] - b["box"][3] < 5 * design.units for b in partial)
    report.check(close, "ECO space at fetch_ready", "a partial blockage under the fetch_ready pin" if close
                 else "none within 5 um of fetch_ready")


def check_pins(design, report):
    x1, _, x2, _ = design.die
    control_east = x1 + CONTROL_WIDTH / PLANNED_WIDTH * (x2 - x1)
    centre = (x1 + x2) / 2
    wrong, unplaced, unknown = [], [], []
    signals = [pin for pin in design.pins.values() if pin.net not in ("VDD", "VSS")]
    if not signals:
        report.check(False, "pins placed", "the design has no signal pins")
        return
    for pin in signals:
        if not pin.status:
            unplaced.append(pin.name)
            continue
        rule = next((rule for rule in SIDES if rule[0].search(pin.name)), None)
        if rule is None:
            unknown.append(pin.name)
            continue
        _, side, span = rule
        actual = pin_side(design, pin)
        if actual != side:
            wrong.append(f"{pin.name} on the {actual} edge, not {side}")
        elif span == "control" and pin.x > control_east:
            wrong.append(f"{pin.name} at x = {design.um(pin.x):.1f} um, east of the control area")
        elif span == "centre" and abs(pin.x - centre) > 0.05 * (x2 - x1):
            wrong.append(f"{pin.name} at x = {design.um(pin.x):.1f} um, off the centre")
    report.check(not unplaced, "pins placed", "all" if not unplaced else ", ".join(unplaced[:8]))
    report.check(not unknown, "pins known", "every port has a side" if not unknown else ", ".join(unknown[:8]))
    report.check(not wrong, "pin sides", "as planned" if not wrong else "; ".join(wrong[:8]))


def check_chains(design, report):
    netlist = Netlist(design)
    scan_flops = [c.name for c in design.components.values() if c.master.startswith("SDFH")]
    report.check(bool(scan_flops), "scan flops", f"{len(scan_flops)} SDFH flops")
    chains = trace_chains(design, netlist, report)
    report.check(len(chains) == CORE_CHAINS + 1, "chain count", f"{len(chains)} chains traced")

    on_chain = sum(len(members) for members in chains.values())
    report.check(on_chain == len(scan_flops), "flops on chains", f"{on_chain} of {len(scan_flops)} scan flops")

    core_lengths = []
    for index, members in sorted(chains.items()):
        domains = {netlist.clock_domain(member) for member in members}
        expected = "hclk" if index == FABRIC_CHAIN else "clk"
        report.check(domains == {expected}, f"chain {index} domain",
                     f"{len(members)} flops on {', '.join(sorted(str(d) for d in domains))}")
        report.check("stage1_q" not in members[-1], f"chain {index} end", f"ends on {members[-1]}")
        if index != FABRIC_CHAIN:
            core_lengths.append(len(members))
    if core_lengths:
        report.check(max(core_lengths) - min(core_lengths) <= 1, "chain balance",
                     f"core chains hold {min(core_lengths)} to {max(core_lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--config", required=True, help="flow settings (ORFS design config)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master's size")
    parser.add_argument("--outline", help="outline file written at floorplan")
    args = parser.parse_args()

    report = Report()
    print(f"check_floorplan: {Path(args.def_file).resolve()}")
    try:
        design = read_def(args.def_file)
        sizes = read_lef_sizes(args.lef)
        settings = read_settings(args.config)
        outline = read_outline(args.outline) if args.outline else None
    except (OSError, ValueError) as error:
        print(f"check_floorplan: FAIL: cannot read the inputs: {error}")
        return 1

    check_settings(settings, report)
    check_outline(design, sizes, outline, report)
    check_cells(design, report)
    banks = check_macros(design, sizes, report)
    check_eco_space(design, sizes, banks, report)
    check_pins(design, report)
    check_chains(design, report)

    if report.misses:
        print(f"check_floorplan: FAIL: {len(report.misses)} misses: {', '.join(report.misses)}")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
