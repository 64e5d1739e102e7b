#!/usr/bin/env python3
# ==================================================================
# eco_frozen.py  Frozen layers and exceptions of the ECO revision
# ==================================================================
"""Check or write the [frozen] layers and exceptions of the metal-only ECO revision."""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
REPORT = ROOT / "build" / "flow" / "reports" / "asap7" / "bpu" / "eco" / "eco_revision.txt"
CONFIG = ROOT / "signoff" / "bpu_eco.toml"
BASE_DEF = ROOT / "build" / "flow" / "results" / "asap7" / "bpu" / "base" / "6_final.def"
ECO_DEF = ROOT / "build" / "flow" / "results" / "asap7" / "bpu" / "eco" / "6_final.def"
TECH_LEF = FLOW_HOME / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef"

# Report sections whose cells go into [frozen].except. Keep to the
# sections whose cells the sign-off's frozen check reports as changed,
# because an except name that matches no change fails that check.
EXCEPTED = ()
DEFAULT_EXCEPTED = EXCEPTED

SECTIONS = ("added", "removed", "resized", "moved", "spares", "retired", "nets")
CELL_CHANGES = ("added", "removed", "resized", "moved")
WITH_MASTER = ("spares", "retired")
MEANING = {
    "spares": "the spare cells of the base that now carry the new logic",
    "retired": "the cells of the old logic, left in place with tied inputs",
}

BEGIN = "# Written by make eco-frozen from the ECO report and both final DEFs"
END = "# End of the written keys"
WRITTEN = ("layers", "except", "reason")
KEPT = "base_layers"
RENEW = "make eco-frozen (python3 scripts/eco_frozen.py --write)"
PER_LINE = 6

MASK64 = (1 << 64) - 1
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
LEF_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO")


class InputError(Exception):
    pass


def shown(path):
    path = Path(os.path.abspath(path))
    return path.relative_to(ROOT).as_posix() if path.is_relative_to(ROOT) else str(path)


def say(message):
    print(f"eco_frozen: {message}")


def plain(name):
    return name.replace("\\", "")


def existing(path, what):
    if not Path(path).is_file():
        raise InputError(f"{what} {shown(path)} does not exist")
    return Path(path)


# ------------------------------------------------------------------
# ECO report
# ------------------------------------------------------------------

def read_report(path):
    path = existing(path, "ECO report")
    sections, current = {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := re.fullmatch(r"(\w+) (\d+)", line):
            kind = match.group(1)
            if kind not in SECTIONS or kind in sections:
                raise InputError(f"{shown(path)}:{number}: unexpected section '{line}'")
            current = sections[kind] = {"kind": kind, "count": int(match.group(2)), "items": []}
        elif current is not None and current["kind"] in WITH_MASTER and (match := re.fullmatch(r"  (\S+) (\S+)", line)):
            current["items"].append((match.group(1), match.group(2)))
        elif current is not None and current["kind"] not in WITH_MASTER and (match := re.fullmatch(r"  (\S+)", line)):
            current["items"].append((match.group(1), None))
        elif line.strip():
            raise InputError(f"{shown(path)}:{number}: cannot parse '{line}'")

    for kind in SECTIONS:
        if kind not in sections:
            raise InputError(f"{shown(path)}: no '{kind}' section")
        if len(sections[kind]["items"]) != sections[kind]["count"]:
            raise InputError(f"{shown(path)}: '{kind}' states {sections[kind]['count']} and lists "
                             f"{len(sections[kind]['items'])}")

    # A metal-only change leaves every cell of the base as it was
    changed = [f"{len(sections[kind]['items'])} {kind} ({', '.join(name for name, _ in sections[kind]['items'][:5])})"
               for kind in CELL_CHANGES if sections[kind]["items"]]
    if changed:
        raise InputError(f"{shown(path)}: cells {'; '.join(changed)}, which a metal-only ECO must not do")
    return sections


# ------------------------------------------------------------------
# Technology LEF: routing and cut layers, and the vias on them
# ------------------------------------------------------------------

# Strings go first, since the rule properties hold LAYER and ";" inside
# quotes, and a # inside a string starts no comment
def lef_tokens(text):
    text = re.sub(r'"[^"]*"|#[^\n]*', lambda match: ' "" ' if match.group(0)[0] == '"' else " ", text)
    return text.replace(";", " ; ").split()


def read_lef(path):
    tokens = lef_tokens(existing(path, "technology LEF").read_text())
    layers, vias = {}, {}
    index = 0
    while index < len(tokens):
        keyword = tokens[index]
        if keyword not in LEF_BLOCKS:
            try:
                index = tokens.index(";", index) + 1
            except ValueError:
                index = len(tokens)
            continue
        name = keyword if keyword in LEF_BLOCKS[:3] else tokens[index + 1]
        first = index + 1 if name == keyword else index + 2
        end = next((at for at in range(first, len(tokens) - 1) if tokens[at] == "END" and tokens[at + 1] == name), None)
        if end is None:
            raise InputError(f"{shown(path)}: {keyword} {name} has no END {name}")
        body = tokens[first:end]
        if keyword == "VIA" and body and body[0].upper() in ("DEFAULT", "GENERATED"):
            body = body[1:]
        starts = [0] + [at + 1 for at, token in enumerate(body) if token == ";"]
        if keyword == "LAYER":
            kinds = {body[at + 1] for at in starts if at + 1 < len(body) and body[at] == "TYPE"}
            layers[name] = kinds.pop() if len(kinds) == 1 else None
        elif keyword == "VIA":
            on = [body[at + 1] for at in starts if at + 1 < len(body) and body[at] == "LAYER"]
            on += [layer for at in starts if at < len(body) and body[at] == "LAYERS" for layer in body[at + 1:at + 4]]
            vias[name] = (tuple(dict.fromkeys(on)), name)
        index = end + 2

    wiring = [name for name, kind in layers.items() if kind in ("ROUTING", "CUT")]
    if not wiring:
        raise InputError(f"{shown(path)}: no routing or cut layer")
    unknown = sorted(name for name, (on, _) in vias.items() if not set(on) <= set(wiring))
    if unknown:
        raise InputError(f"{shown(path)}: via {unknown[0]} is on a layer that is neither routing nor cut")
    return wiring, {name for name in wiring if layers[name] == "ROUTING"}, vias


# ------------------------------------------------------------------
# DEF: every shape of the routed wiring, by layer
# ------------------------------------------------------------------

class Layout:
    """Wiring of one DEF as a count and a sum of shape hashes per layer, so that memory stays small."""

    def __init__(self, path, layers, metals, vias, cells=False):
        self.path = existing(path, "DEF")
        self.layers, self.metals = set(layers), metals
        self.vias = dict(vias)
        self.units = None
        self.shapes = {}
        self.cells = {} if cells else None
        self.read()

    def fail(self, message):
        raise InputError(f"{shown(self.path)}: {message}")

    def add(self, layer, shape):
        count, total = self.shapes.get(layer, (0, 0))
        self.shapes[layer] = (count + 1, (total + hash(shape)) & MASK64)

    # Statements split at ";", a line at a time
    def read(self):
        section, tokens = None, []
        with open(self.path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if not tokens and words[0] == "END":
                    section = None
                    continue
                if ";" not in words:
                    tokens += words
                    continue
                for word in words:
                    if word != ";":
                        tokens.append(word)
                        continue
                    if section is None:
                        section = self.heading(tokens) or section
                    elif tokens and tokens[0] == "-":
                        try:
                            self.statement(section, tokens)
                        except (ValueError, IndexError):
                            self.fail(f"cannot read '{' '.join(tokens[:8])} ...' in {section}")
                    tokens = []
        if tokens:
            self.fail("ends inside a statement")
        if self.units is None:
            self.fail("no UNITS DISTANCE MICRONS")

    def heading(self, tokens):
        if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = int(tokens[3])
        elif len(tokens) == 2 and tokens[1].isdigit() and tokens[0] not in ("VERSION", "DESIGN"):
            return tokens[0]
        return None

    def statement(self, section, tokens):
        if section == "VIAS":
            self.via_definition(tokens)
        elif section == "COMPONENTS" and self.cells is not None:
            self.cells[plain(tokens[1])] = tokens[2]
        elif section in ("NETS", "SPECIALNETS"):
            self.net(tokens, section == "SPECIALNETS")
        elif section == "FILLS":
            self.fill(tokens)

    def via_definition(self, tokens):
        on = []
        for at, token in enumerate(tokens[:-1]):
            if tokens[at - 1] == "+" and token in ("RECT", "POLYGON"):
                on.append(tokens[at + 1])
            elif tokens[at - 1] == "+" and token == "LAYERS":
                on += tokens[at + 1:at + 4]
        on = tuple(dict.fromkeys(on))
        if not on or not set(on) <= self.layers:
            self.fail(f"via {tokens[1]} has no layers of the technology LEF")
        self.vias[tokens[1]] = (on, " ".join(tokens[2:]))

    def point(self, tokens, at, last):
        end = tokens.index(")", at)
        values = tokens[at + 1:end]
        if len(values) not in (2, 3) or last is None and "*" in values[:2]:
            self.fail(f"cannot read the point ( {' '.join(values)} )")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        return (x, y, int(values[2]) if len(values) == 3 else None), end + 1

    def box(self, tokens, at):
        if tokens[at] != "(":
            self.fail(f"cannot read '{' '.join(tokens[at - 1:at + 5])}'")
        end = tokens.index(")", at)
        values = tokens[at + 1:end]
        if not all(re.fullmatch(r"-?\d+", value) for value in values):
            self.fail(f"cannot read the box ( {' '.join(values)} )")
        return tuple(map(int, values)), end + 1

    # A via counts for every layer of its definition: its cut layer and
    # the two metal layers that it joins
    def via(self, name, x, y, extra, layer):
        on, definition = self.vias[name]
        for each in on:
            self.add(each, ("via", name, definition, x, y, extra))
        if layer not in on:
            return None
        other = [each for each in on if each in self.metals and each != layer]
        return other[0] if len(other) == 1 else None

    def net(self, tokens, special):
        name = tokens[1]
        at = 2
        while at < len(tokens) and tokens[at] != "+":
            at = tokens.index(")", at) + 1 if tokens[at] == "(" else at + 1
        rule = next((tokens[index + 1] for index in range(at, len(tokens) - 1)
                     if tokens[index] == "NONDEFAULTRULE" and tokens[index - 1] == "+"), "")
        while at < len(tokens):
            if tokens[at] != "+" or at + 1 >= len(tokens):
                self.fail(f"net {name}: cannot read '{' '.join(tokens[at:at + 6])}'")
            keyword = tokens[at + 1]
            at += 2
            if keyword == "SHIELD":
                at = self.route(tokens, at + 1, special, rule, name)
            elif keyword in ROUTE_STARTS:
                at = self.route(tokens, at, special, rule, name)
            elif special and keyword in ("RECT", "POLYGON", "VIA"):
                at = self.special_shape(tokens, at, keyword, name)
            else:
                while at < len(tokens) and tokens[at] != "+":
                    if tokens[at] in ROUTE_STARTS or tokens[at] == "NEW":
                        self.fail(f"net {name}: wiring inside + {keyword} is not read")
                    at += 1

    # Each pass reads one run: a layer, its width or rule, then points,
    # patches and vias. After a via the run goes on at its far metal.
    def route(self, tokens, at, special, rule, name):
        while at < len(tokens):
            layer = tokens[at]
            if layer not in self.layers:
                self.fail(f"net {name}: {layer} is no routing or cut layer of the technology LEF")
            at += 1
            what = "wire " + rule
            if special:
                if not re.fullmatch(r"\d+", tokens[at] if at < len(tokens) else ""):
                    self.fail(f"net {name}: no width after {layer}")
                what = "wire " + tokens[at]
                at += 1
            style, mask, last, virtual = "", "", None, False
            while at < len(tokens) and tokens[at] != "NEW":
                token = tokens[at]
                if token == "+":
                    keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
                    if not (special and keyword in ("SHAPE", "STYLE", "MASK")):
                        return at
                    if keyword == "MASK":
                        mask = tokens[at + 2]
                    elif keyword == "STYLE":
                        style = tokens[at + 2]
                    at += 3
                elif token == "(":
                    point, at = self.point(tokens, at, last)
                    if last is not None and not virtual:
                        self.wire(layer, (what, style, mask, min(last, point), max(last, point)), name)
                    last, virtual = point, False
                elif token == "RECT" and last is not None:
                    box, at = self.box(tokens, at + 1)
                    if len(box) != 4:
                        self.fail(f"net {name}: a RECT needs four offsets")
                    x, y = last[0], last[1]
                    self.wire(layer, ("patch", mask, x + box[0], y + box[1], x + box[2], y + box[3]), name)
                elif token == "VIRTUAL":
                    virtual = True
                    at += 1
                elif token in ("MASK", "STYLE", "TAPERRULE") and at + 1 < len(tokens):
                    if token == "MASK":
                        mask = tokens[at + 1]
                    elif token == "STYLE":
                        style = tokens[at + 1]
                    else:
                        what = "wire " + tokens[at + 1]
                    at += 2
                elif token == "TAPER":
                    what = "wire"
                    at += 1
                elif token in self.vias and last is not None:
                    at += 1
                    extra = [mask]
                    if at < len(tokens) and tokens[at] in ORIENTATIONS:
                        extra.append(tokens[at])
                        at += 1
                    if at < len(tokens) and tokens[at] == "DO":
                        extra += tokens[at:at + 7]
                        at += 7
                    layer = self.via(token, last[0], last[1], tuple(extra), layer)
                    mask = ""
                else:
                    self.fail(f"net {name}: cannot read '{' '.join(tokens[at:at + 6])}'")
            at += 1
        return at

    def wire(self, layer, shape, name):
        if layer is None:
            self.fail(f"net {name}: a wire follows a via that does not land on its layer")
        self.add(layer, shape)

    def special_shape(self, tokens, at, keyword, name):
        target = tokens[at]
        at += 1
        mask = ""
        if tokens[at:at + 2] == ["+", "MASK"]:
            mask = tokens[at + 2]
            at += 3
        extra = ""
        if keyword == "VIA" and tokens[at] in ORIENTATIONS:
            extra = tokens[at]
            at += 1
        points, last = [], None
        while at < len(tokens) and tokens[at] == "(":
            last, at = self.point(tokens, at, last)
            points.append(last)
        if not points:
            self.fail(f"net {name}: + {keyword} {target} has no points")
        if keyword == "VIA":
            if target not in self.vias:
                self.fail(f"net {name}: via {target} is defined neither in the technology LEF nor in VIAS")
            for x, y, _ in points:
                self.via(target, x, y, (mask, extra), None)
        elif target not in self.layers:
            self.fail(f"net {name}: {target} is no routing or cut layer of the technology LEF")
        else:
            self.add(target, (keyword.lower(), mask, tuple(points)))
        return at

    def fill(self, tokens):
        kind, target = tokens[1], tokens[2]
        if kind == "VIA":
            if target not in self.vias:
                self.fail(f"fill via {target} is defined neither in the technology LEF nor in VIAS")
            for at in (at for at, token in enumerate(tokens) if token == "("):
                point, _ = self.point(tokens, at, None)
                self.via(target, point[0], point[1], ("fill",), None)
            return
        if kind != "LAYER" or target not in self.layers:
            self.fail(f"cannot read the fill '{' '.join(tokens[:6])}'")
        shape, points = None, []
        for at, token in enumerate(tokens + ["RECT"]):
            if token in ("RECT", "POLYGON"):
                if shape:
                    self.add(target, ("fill", shape, tuple(points)))
                shape, points = token, []
            elif token == "(":
                points.append(self.box(tokens, at)[0])


# ------------------------------------------------------------------
# Sign-off configuration: the written keys of [frozen]
# ------------------------------------------------------------------

class Config:
    def __init__(self, path):
        self.path = existing(path, "configuration")
        self.lines = self.path.read_text().splitlines(keepends=True)
        try:
            table = tomllib.loads("".join(self.lines)).get("frozen")
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{shown(path)}: {error}") from None
        if not isinstance(table, dict):
            raise InputError(f"{shown(path)}: no [frozen] table")
        if KEPT not in table.get("keep", []):
            raise InputError(f"{shown(path)}: [frozen].keep lacks \"{KEPT}\", which holds every cell of the base "
                             "in its place in a metal-only ECO")

        headers = [index for index, line in enumerate(self.lines) if line.startswith("[")]
        start = next((index for index in headers if self.lines[index].strip() == "[frozen]"), None)
        stop = next((index for index in headers if start is not None and index > start), len(self.lines))
        begins = [index for index, line in enumerate(self.lines) if line.strip() == BEGIN]
        ends = [index for index, line in enumerate(self.lines) if line.strip() == END]
        if len(begins) != 1 or len(ends) != 1 or not (start is not None and start < begins[0] < ends[0] < stop):
            raise InputError(f"{shown(path)}: [frozen] needs one line '{BEGIN}' and, after it, one line '{END}'")
        self.begin, self.end = begins[0], ends[0]

        try:
            self.written = tomllib.loads("".join(self.lines[self.begin + 1:self.end]))
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{shown(path)}: between the marker lines: {error}") from None
        others = sorted(set(self.written) - set(WRITTEN))
        outside = sorted(key for key in WRITTEN if key in table and key not in self.written)
        if others:
            raise InputError(f"{shown(path)}: {', '.join(others)} between the marker lines, where only "
                             f"{', '.join(WRITTEN)} are written")
        if outside:
            raise InputError(f"{shown(path)}: [frozen].{outside[0]} stands outside the marker lines")

    def write(self, values):
        text = "".join(self.lines[:self.begin + 1]) + block(values) + "".join(self.lines[self.end:])
        try:
            table = tomllib.loads(text)["frozen"]
        except (tomllib.TOMLDecodeError, KeyError):
            table = {}
        if any(table.get(key) != value for key, value in values.items()):
            raise InputError(f"{shown(self.path)}: the written keys do not read back")
        self.path.write_text(text)


def quote(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def array(key, values):
    if not values:
        return f"{key} = []\n"
    rows = [", ".join(quote(value) for value in values[start:start + PER_LINE])
            for start in range(0, len(values), PER_LINE)]
    return f"{key} = [\n" + "".join(f"    {row},\n" for row in rows) + "]\n"


def block(values):
    return array("layers", values["layers"]) + array("except", values["except"]) + f"reason = {quote(values['reason'])}\n"


def reason(names):
    text = ("The ECO changes metal only, so base_layers holds every cell of the base in its place and layers "
            "names each routing and cut layer whose wiring the ECO left as it was.")
    if names:
        return text + f" except names {' and '.join(MEANING[kind] for kind in EXCEPTED)}, whose connections the ECO changed."
    if EXCEPTED:
        return text + f" No cell is excepted, because the ECO report lists no {' or '.join(EXCEPTED)} cells."
    return text + " No cell is excepted."


# ------------------------------------------------------------------
# Values of the written keys
# ------------------------------------------------------------------

def excepted(sections, cells, path):
    unknown = [kind for kind in EXCEPTED if kind not in WITH_MASTER]
    if unknown:
        raise InputError(f"EXCEPTED holds {', '.join(unknown)}, but only {' and '.join(WITH_MASTER)} list cells")
    names, missing, other = {}, [], []
    for kind in EXCEPTED:
        for name, master in sections[kind]["items"]:
            if "*" in name:
                raise InputError(f"{name}: a * in a cell name would be read as a wildcard")
            if plain(name) not in cells:
                missing.append(name)
            elif cells[plain(name)] != master:
                other.append(f"{name} ({master} in the report, {cells[plain(name)]} in the DEF)")
            names[plain(name)] = kind
    if missing:
        raise InputError(f"{', '.join(missing)}: no cell of {shown(path)} has this name")
    if other:
        raise InputError(f"{', '.join(other)}: the master differs")
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", default=REPORT, help="change list of the ECO script")
    parser.add_argument("--config", default=CONFIG, help="sign-off configuration of the ECO revision")
    parser.add_argument("--base-def", default=BASE_DEF, help="final DEF of the base revision")
    parser.add_argument("--eco-def", default=ECO_DEF, help="final DEF of the ECO revision")
    parser.add_argument("--tech-lef", default=TECH_LEF, help="technology LEF of the platform")
    parser.add_argument("--write", action="store_true", help="write the keys instead of checking them")
    parser.add_argument("--held", default="", help="layers that the ECO must not change, comma-separated")
    parser.add_argument("--excepted", default=",".join(DEFAULT_EXCEPTED),
                        help="report sections whose cells are excepted, comma-separated")
    args = parser.parse_args()

    global EXCEPTED
    EXCEPTED = tuple(kind for kind in args.excepted.split(",") if kind)

    try:
        sections = read_report(args.report)
        config = Config(args.config)
        layers, metals, vias = read_lef(args.tech_lef)
        if Path(args.base_def).resolve() == Path(args.eco_def).resolve():
            raise InputError(f"{shown(args.eco_def)} is given as both the base and the ECO DEF")
        base = Layout(args.base_def, layers, metals, vias)
        eco = Layout(args.eco_def, layers, metals, vias, cells=True)
        if base.units != eco.units:
            raise InputError(f"the DEFs have {base.units} and {eco.units} units a micron")
        names = excepted(sections, eco.cells, args.eco_def)
    except InputError as error:
        say(f"FAIL: {error}")
        return 1

    changed = [layer for layer in layers if base.shapes.get(layer, (0, 0)) != eco.shapes.get(layer, (0, 0))]
    for layer in changed:
        say(f"{layer} changed: {base.shapes.get(layer, (0, 0))[0]} shapes in the base, "
            f"{eco.shapes.get(layer, (0, 0))[0]} in the ECO revision")
    values = {"layers": [layer for layer in layers if layer not in changed], "except": names, "reason": reason(names)}

    # The planned held layers are the ECO's own bar: a route that strays
    # onto one of them fails here, whatever the list would say
    held = [layer for layer in args.held.split(",") if layer]
    unknown = [layer for layer in held if layer not in layers]
    strayed = [layer for layer in held if layer in changed]
    if unknown or strayed:
        say(f"FAIL: planned held layers " + (f"unknown to the LEF: {', '.join(unknown)}" if unknown else "")
            + ("; " if unknown and strayed else "") + (f"changed by the ECO: {', '.join(strayed)}" if strayed else ""))
        return 1

    if args.write:
        try:
            config.write(values)
        except InputError as error:
            say(f"FAIL: {error}")
            return 1
        say(f"wrote {len(values['layers'])} layers and {len(names)} names into {shown(args.config)}")
        return 0

    counts = ", ".join(f"{len(sections[kind]['items'])} {kind}" for kind in EXCEPTED)
    say(f"{shown(args.report)}: {counts or 'no excepted section'}; {len(changed)} of {len(layers)} layers changed")
    wrong = []
    for key in WRITTEN:
        have, want = config.written.get(key), values[key]
        if have == want:
            continue
        wrong.append(key)
        if have is None:
            say(f"{key}: not written")
        elif isinstance(want, list):
            extra = [item for item in have if item not in want]
            lacking = [item for item in want if item not in have]
            twice = sorted({item for item in have if have.count(item) > 1})
            say(f"{key}: written but not found: {', '.join(extra) or 'none'}; found but not written: "
                f"{', '.join(lacking) or 'none'}" + (f"; listed twice: {', '.join(twice)}" if twice else ""))
        else:
            say(f"{key}: differs from the text that the script writes")
    if wrong:
        say(f"FAIL: [frozen] {', '.join(wrong)} of {shown(args.config)} do not match the inputs; renew them with "
            f"{RENEW}, then review and commit the configuration")
        return 1
    say("ok: the [frozen] layers and exceptions match the ECO report and the final DEFs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
