#!/usr/bin/env python3
# ==================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ==================================================================
"""Hold a placed DEF and the flow's settings to the floorplan and scan plan."""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placed_design import (core_box, oriented_size, placed_box, read_def, read_lef_pins,  # noqa: E402
                           read_lef_sizes)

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

# Spare regions
SPARE_PREFIX = "spares."
SPARE_SHARE = 2.0
SITE = 0.054
BANK_REACH = 12.0
BANK_BAND_OFFSET = 8.0
FETCH_READY_REACH = 25.0
SPREAD_REACH = 10.0
ANCHOR_TOLERANCE = 0.005
FETCH_READY_FLOP = "fetch.fetch_ready_q*"
SPREAD_NAME = re.compile(r"^spread_(\d+)_(\d+)$")
SPARE_MIXES = (("fetch_ready", "BPU_SPARES_FETCH_READY"), ("bank", "BPU_SPARES_BANK"),
               ("spread", "BPU_SPARES_SPREAD"))
SPARE_ITEMS = ("spare plan", "spare mix", "spares in regions", "bank spares", "fetch_ready spares",
               "spread spares")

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
    continued = ""
    for line in Path(path).read_text().splitlines():
        if line.rstrip().endswith("\\"):
            continued += line.rstrip()[:-1] + " "
            continue
        line, continued = continued + line, ""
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


@dataclass
class Region:
    name: str
    anchor: tuple
    box: tuple
    members: list = field(default_factory=list)


def read_spares(path):
    """Regions of the spare report: name, anchor and box in um, and the spares listed under each."""
    regions = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "region" and len(words) == 8 and not line[0].isspace():
            try:
                values = [float(word) for word in words[2:]]
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot parse '{line}'") from None
            x1, y1, x2, y2 = values[2:]
            if x1 > x2 or y1 > y2:
                raise ValueError(f"{path}:{number}: region box is inverted in '{line}'")
            regions.append(Region(words[1], tuple(values[:2]), tuple(values[2:])))
        elif regions and line[0].isspace() and len(words) == 2:
            regions[-1].members.append((words[0], words[1]))
        else:
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
    if not regions:
        raise ValueError(f"{path}: no regions")
    return regions


def planned_mix(settings, key):
    """Masters and counts of one spare mix, with its tie cell."""
    tie = settings.get("BPU_SPARES_TIE")
    if not tie:
        raise ValueError("BPU_SPARES_TIE is not set")
    if not settings.get(key):
        raise ValueError(f"{key} is not set")
    mix = Counter({tie: 1})
    for entry in settings[key].split():
        master, _, count = entry.partition(":")
        if not master or not count.isdigit():
            raise ValueError(f"{key} entry '{entry}' is not MASTER:COUNT")
        mix[master] += int(count)
    return mix


def region_kind(name):
    if name == "fetch_ready":
        return "fetch_ready"
    if re.fullmatch(r"bank\d+", name):
        return "bank"
    if SPREAD_NAME.match(name):
        return "spread"
    return None


def plain(name):
    return name.replace("\\", "")


def spare_region(component):
    """Region named by a spare's instance name (spares.REGION.CELL), or None."""
    rest = plain(component.name)[len(SPARE_PREFIX):]
    return rest.rsplit(".", 1)[0] if "." in rest else None


def is_placed(component):
    return component.status in ("PLACED", "FIXED", "FIRM")


def cell_groups(design):
    """Functional and spare standard cells, with macros, fill, taps and decaps left out."""
    cells = [c for c in design.components.values()
             if c.master not in (BANK_MASTER, CKPT_MASTER) and not NOT_COUNTED.match(c.master)]
    spares = [c for c in cells if plain(c.name).startswith(SPARE_PREFIX)]
    functional = [c for c in cells if not plain(c.name).startswith(SPARE_PREFIX)]
    return functional, spares


def by_index(components):
    """Instances of one master in the order of the first number that tells them apart, as the flow orders them."""
    if len(components) < 2:
        return list(components)
    keyed = [([int(number) for number in re.findall(r"\d+", plain(c.name))], c) for c in components]
    for position in range(min(len(numbers) for numbers, _ in keyed)):
        if len({numbers[position] for numbers, _ in keyed}) == len(keyed):
            return [c for _, c in sorted(keyed, key=lambda item: item[0][position])]
    raise ValueError(f"no number tells apart the {len(components)} instances of {components[0].master}")


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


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
    functional, spares = cell_groups(design)
    placed = sum(1 for c in functional if is_placed(c))
    deviation = 100.0 * (placed - PLANNED_CELLS) / PLANNED_CELLS
    report.check(0 < placed <= CELL_CEILING, "placed cells",
                 f"{placed:,} of {len(functional):,} functional cells placed, {deviation:+.1f}% against the "
                 f"planned {PLANNED_CELLS:,} (ceiling {CELL_CEILING:,}, spares, fill, tap and decap excluded)")
    placed_spares = sum(1 for c in spares if is_placed(c))
    report.check(bool(spares) and placed_spares == len(spares), "spare cells",
                 f"{placed_spares:,} of {len(spares):,} spare cells placed, counted apart from the functional cells")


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


def check_spare_plan(regions, banks, report):
    names = Counter(region.name for region in regions)
    banks_planned = {f"bank{index}" for index in range(len(banks))}
    problems = []
    if names["fetch_ready"] != 1:
        problems.append(f"{names['fetch_ready']} fetch_ready regions")
    problems += [f"no region {name}" for name in sorted(banks_planned - set(names))]
    problems += [f"{name} listed {count} times" for name, count in sorted(names.items()) if count > 1]
    problems += [f"unknown region {name}" for name in sorted(names)
                 if name != "fetch_ready" and name not in banks_planned and not SPREAD_NAME.match(name)]
    spread = sum(1 for name in names if SPREAD_NAME.match(name))
    if not spread:
        problems.append("no spread regions")
    report.check(not problems, "spare plan",
                 f"{len(regions)} regions: fetch_ready, {len(banks_planned)} banks, {spread} spread points"
                 if not problems else "; ".join(problems[:8]))


def check_spare_mix(spares, regions, settings, report):
    try:
        mixes = {kind: planned_mix(settings, key) for kind, key in SPARE_MIXES}
    except ValueError as error:
        report.check(False, "spare mix", f"no planned mix: {error}")
        return
    found, names = {}, {}
    for component in spares:
        region = spare_region(component)
        found.setdefault(region, Counter())[component.master] += 1
        names.setdefault(region, set()).add(plain(component.name))

    problems = []
    for region in regions:
        kind = region_kind(region.name)
        if kind is None:
            continue
        cells = found.get(region.name)
        if not cells:
            problems.append(f"{region.name} has no spares")
            continue
        if cells != mixes[kind]:
            short = ", ".join(f"{count} {master}" for master, count in sorted((mixes[kind] - cells).items()))
            extra = ", ".join(f"{count} {master}" for master, count in sorted((cells - mixes[kind]).items()))
            problems.append(f"{region.name} lacks {short or 'nothing'} and has {extra or 'nothing'} too many")
        listed = {instance for instance, _ in region.members}
        if listed != names[region.name]:
            problems.append(f"{region.name} lists {len(listed)} spares and the DEF holds {len(names[region.name])}")
    report.check(not problems, "spare mix",
                 f"{len(regions)} regions, each with the mix of its kind and one tie cell"
                 if not problems else "; ".join(problems[:8]))


def check_spares_in_regions(design, sizes, spares, regions, report):
    boxes = {region.name: region.box for region in regions}
    problems = []
    for component in spares:
        region = spare_region(component)
        if region not in boxes:
            problems.append(f"{plain(component.name)} is in no listed region")
            continue
        if not is_placed(component):
            problems.append(f"{plain(component.name)} is not placed")
            continue
        if component.master not in sizes:
            problems.append(f"no LEF size for {component.master}")
            continue
        width, height = oriented_size(component, sizes)
        x, y = design.um(component.x), design.um(component.y)
        x1, y1, x2, y2 = boxes[region]
        if x < x1 - SITE or y < y1 - SITE or x + width > x2 + SITE or y + height > y2 + SITE:
            problems.append(f"{plain(component.name)} at ({x:.3f}, {y:.3f}) is outside {region} "
                            f"({x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f})")
    if not spares:
        report.check(False, "spares in regions", "the design has no spare cells")
        return
    report.check(not problems, "spares in regions",
                 f"{len(spares)} spares, each inside its own region's box" if not problems
                 else f"{len(problems)} of {len(spares)} spares astray: " + "; ".join(problems[:6]))


def check_bank_spares(design, sizes, lef_paths, banks, regions, report):
    try:
        pins = read_lef_pins(lef_paths, BANK_MASTER)
        ordered = by_index(banks)
    except (OSError, ValueError) as error:
        report.check(False, "bank spares", str(error))
        return
    rects = [rect for name, shapes in pins.items() if name.startswith("raddr_in") for rect in shapes]
    if not rects or not banks:
        report.check(False, "bank spares", f"{len(rects)} raddr_in shapes in the LEF of {BANK_MASTER}, "
                     f"{len(banks)} banks in the DEF")
        return

    by_name = {region.name: region for region in regions}
    problems, figures = [], []
    for index, bank in enumerate(ordered):
        region = by_name.get(f"bank{index}")
        if region is None:
            problems.append(f"bank{index} has no region")
            continue
        try:
            band = [placed_box(design, bank, sizes, rect) for rect in rects]
        except ValueError as error:
            problems.append(str(error))
            continue
        band_centre = (min(box[1] for box in band) + max(box[3] for box in band)) / 2
        west = design.um(bank.x)
        x1, y1, x2, y2 = region.box
        offset = centre(region.box)[1] - band_centre
        figure = f"bank{index} {west - x2:.2f} to {west - x1:.2f} um west, {offset:+.2f} um from the raddr band"
        figures.append((west - x1, abs(offset)))
        if x2 > west or west - x1 > BANK_REACH or abs(offset) > BANK_BAND_OFFSET:
            problems.append(figure)
    if problems:
        report.check(False, "bank spares", "; ".join(problems[:9]))
        return
    report.check(True, "bank spares",
                 f"{len(figures)} regions west of their bank, at most {max(f[0] for f in figures):.2f} um "
                 f"from its edge and {max(f[1] for f in figures):.2f} um off its raddr band centre")


def check_fetch_ready_spares(design, sizes, regions, report):
    flops = [c for c in design.components.values()
             if fnmatch.fnmatchcase(plain(c.name), FETCH_READY_FLOP) and re.match(r"^(SDF|DFF)", c.master)]
    region = next((region for region in regions if region.name == "fetch_ready"), None)
    if len(flops) != 1 or region is None:
        report.check(False, "fetch_ready spares", f"{len(flops)} {FETCH_READY_FLOP} flops, "
                     f"{'a' if region else 'no'} fetch_ready region")
        return
    flop = flops[0]
    if not is_placed(flop) or flop.master not in sizes:
        report.check(False, "fetch_ready spares", f"{plain(flop.name)} is not placed or has no LEF size")
        return
    width, height = oriented_size(flop, sizes)
    flop_x, flop_y = design.um(flop.x) + width / 2, design.um(flop.y) + height / 2
    region_x, region_y = centre(region.box)
    distance = abs(region_x - flop_x) + abs(region_y - flop_y)
    report.check(distance <= FETCH_READY_REACH, "fetch_ready spares",
                 f"region centre ({region_x:.2f}, {region_y:.2f}) {distance:.2f} um (Manhattan) from "
                 f"{plain(flop.name)} at ({flop_x:.2f}, {flop_y:.2f}), at most {FETCH_READY_REACH:.0f}")


def check_spread_spares(design, sizes, settings, regions, report):
    try:
        pitch, lines = float(settings["BPU_SPARES_PITCH"]), int(settings["BPU_SPARES_LINES"])
        xl, yl, xh, yh = (design.um(value) for value in core_box(design, sizes))
    except (KeyError, ValueError) as error:
        report.check(False, "spread spares", f"no spread grid: {error}")
        return
    columns = int((xh - xl) / pitch) if pitch > 0 else 0
    if columns < 1 or lines < 1:
        report.check(False, "spread spares", f"a {pitch:g} um pitch and {lines} lines give no grid")
        return
    spread = [region for region in regions if SPREAD_NAME.match(region.name)]
    problems, worst = [], 0.0
    for region in spread:
        column, line = (int(value) for value in SPREAD_NAME.match(region.name).groups())
        x = xl + (column + 0.5) * (xh - xl) / columns
        y = yl + (line + 0.5) * (yh - yl) / lines
        anchor_x, anchor_y = region.anchor
        if column >= columns or line >= lines:
            problems.append(f"{region.name} is off the {columns} x {lines} grid")
        elif abs(anchor_x - x) > ANCHOR_TOLERANCE or abs(anchor_y - y) > ANCHOR_TOLERANCE:
            problems.append(f"{region.name} anchor ({anchor_x:.3f}, {anchor_y:.3f}) is not the grid point "
                            f"({x:.3f}, {y:.3f})")
        region_x, region_y = centre(region.box)
        distance = abs(region_x - anchor_x) + abs(region_y - anchor_y)
        worst = max(worst, distance)
        if distance > SPREAD_REACH:
            problems.append(f"{region.name} centre {distance:.2f} um from its anchor")
    if not spread:
        problems.append("no spread regions")
    report.check(not problems, "spread spares",
                 f"{len(spread)} regions on the {columns} x {lines} grid of {pitch:g} um pitch, centres at most "
                 f"{worst:.2f} um (Manhattan) from their anchors" if not problems else "; ".join(problems[:8]))


def check_spare_share(design, report):
    functional, spares = cell_groups(design)
    placed = sum(1 for c in functional if is_placed(c))
    placed_spares = sum(1 for c in spares if is_placed(c))
    share = 100.0 * placed_spares / placed if placed else float("inf")
    report.check(share <= SPARE_SHARE, "spare share",
                 f"{placed_spares:,} spare cells, {share:.2f}% of {placed:,} functional cells "
                 f"(at most {SPARE_SHARE:g}%)")


def check_spares(design, sizes, settings, lef_paths, banks, spares_path, report):
    try:
        regions = read_spares(spares_path)
    except (OSError, ValueError) as error:
        report.check(False, "spare plan", f"cannot read the spare report: {error}")
        for item in SPARE_ITEMS[1:]:
            report.check(False, item, "not checked without the spare report")
        check_spare_share(design, report)
        return
    spares = [c for c in design.components.values() if plain(c.name).startswith(SPARE_PREFIX)]
    check_spare_plan(regions, banks, report)
    check_spare_mix(spares, regions, settings, report)
    check_spares_in_regions(design, sizes, spares, regions, report)
    check_bank_spares(design, sizes, lef_paths, banks, regions, report)
    check_fetch_ready_spares(design, sizes, regions, report)
    check_spread_spares(design, sizes, settings, regions, report)
    check_spare_share(design, report)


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
    parser.add_argument("--spares", required=True, help="spare report of the placement (spares.txt)")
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
    check_spares(design, sizes, settings, args.lef, banks, args.spares, report)
    check_pins(design, report)
    check_chains(design, report)

    if report.misses:
        print(f"check_floorplan: FAIL: {len(report.misses)} misses: {', '.join(report.misses)}")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
