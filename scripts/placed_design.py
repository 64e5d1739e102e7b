# ==================================================================
# placed_design.py  DEF and LEF reader for the project's checks
# ==================================================================
"""Read the parts of a placed DEF and of LEF macros that the checks need."""

import re
from dataclasses import dataclass, field
from pathlib import Path

LEF_RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"
    halo: tuple = ()


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    layer: str = ""
    x: int = 0
    y: int = 0
    status: str = ""


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    rows: list = field(default_factory=list)

    def um(self, value):
        return value / self.units


def _section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def _statements(body):
    """Split a DEF section body into its '- ...;' statements."""
    if body is None:
        return []
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = Design()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    design.units = int(units.group(1))

    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise ValueError(f"{path}: no DIEAREA line")
    design.die = tuple(int(value) for value in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        design.rows.append((site, x, y, x + count_x * step_x, y, count_y, step_y))

    components = _section(text, "COMPONENTS")
    if components is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    for statement in _statements(components):
        words = statement.split()
        component = Component(name=words[1], master=words[2])
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed:
            component.status = placed.group(1)
            component.x, component.y = int(placed.group(2)), int(placed.group(3))
            component.orient = placed.group(4)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        if halo:
            component.halo = tuple(int(value) for value in halo.groups())
        design.components[component.name] = component

    for statement in _statements(_section(text, "PINS")):
        words = statement.split()
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        pin = Pin(name=words[1], net=net.group(1) if net else words[1])
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        pin.direction = direction.group(1) if direction else ""
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        pin.layer = layer.group(1) if layer else ""
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if placed:
            pin.status = placed.group(1)
            pin.x, pin.y = int(placed.group(2)), int(placed.group(3))
        design.pins[pin.name] = pin

    for statement in _statements(_section(text, "BLOCKAGES")):
        kind = "PLACEMENT" if "PLACEMENT" in statement.split()[1:2] else statement.split()[1]
        density = re.search(r"\+\s+PARTIAL\s+([\d.]+)", statement)
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            design.blockages.append({
                "kind": kind,
                "partial": float(density.group(1)) if density else None,
                "soft": "+ SOFT" in statement,
                "box": tuple(int(value) for value in rect.groups()),
            })

    for statement in _statements(_section(text, "NETS")):
        name = statement.split()[1]
        design.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    return design


def read_lef_sizes(paths):
    """Width and height in um of every macro and site in the given LEF files."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_lef_pins(paths, master):
    """Pin rectangles of one LEF macro in um, in the macro's own frame."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        macro = re.search(rf"^MACRO\s+{re.escape(master)}\s*$(.*?)^END\s+{re.escape(master)}\s*$", text, re.S | re.M)
        if not macro:
            continue
        current = None
        for line in macro.group(1).splitlines():
            words = line.split()
            if words[:1] == ["PIN"]:
                current = words[1]
                pins[current] = []
            elif words[:1] == ["OBS"] or (current and words[:2] == ["END", current]):
                current = None
            elif current and (rect := LEF_RECT.search(line)):
                pins[current].append(tuple(float(value) for value in rect.groups()))
    return pins


def core_box(design, sizes):
    """Bounding box of the rows, in database units."""
    if not design.rows:
        raise ValueError("no ROW statements, so no core")
    boxes = []
    for site, x1, y1, x2, y, count_y, step_y in design.rows:
        if site not in sizes:
            raise ValueError(f"no LEF size for site {site}")
        height = round(sizes[site][1] * design.units)
        boxes.append((x1, y1, x2, y + (count_y - 1) * step_y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def placed_box(design, component, sizes, box):
    """A box given in a master's own frame, in um on the die, for a placed component."""
    width, height = sizes[component.master]
    x1, y1, x2, y2 = box
    flips = {"N": (x1, y1, x2, y2), "S": (width - x2, height - y2, width - x1, height - y1),
             "FN": (width - x2, y1, width - x1, y2), "FS": (x1, height - y2, x2, height - y1)}
    if component.orient not in flips:
        raise ValueError(f"{component.name}: orientation {component.orient} is not read")
    bx1, by1, bx2, by2 = flips[component.orient]
    x, y = design.um(component.x), design.um(component.y)
    return (x + bx1, y + by1, x + bx2, y + by2)


def oriented_size(component, sizes):
    width, height = sizes[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        return height, width
    return width, height
