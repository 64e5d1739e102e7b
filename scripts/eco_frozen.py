#!/usr/bin/env python3
# ==================================================================
# eco_frozen.py  Frozen-table exceptions from the ECO change list
# ==================================================================
"""Check or write the cells of [frozen].except that the ECO removed, moved or renamed."""

# Only the names between the two marker lines of the except array are
# written, and every other entry of the array is kept as it stands.

import argparse
import os
import re
import sys
import tomllib
from fnmatch import fnmatchcase
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
REPORT = ROOT / "build" / "flow" / "reports" / "asap7" / "bpu" / "eco" / "eco_revision.txt"
CONFIG = ROOT / "signoff" / "bpu_eco.toml"

KINDS = ("added", "removed", "resized", "moved", "renamed", "nets")
# A renamed register is a removed cell under its old name and an added
# one under its new name, so both names are needed
EXCEPTED = ("removed", "moved", "renamed")
PAIRED = ("renamed",)
BEGIN = "# Removed or moved by the ECO, written by make eco-frozen"
END = "# End of the written names"
RENEW = "make eco-frozen (python3 scripts/eco_frozen.py --write)"
PER_LINE = 6


class InputError(Exception):
    pass


def shown(path):
    path = Path(os.path.abspath(path))
    return path.relative_to(ROOT).as_posix() if path.is_relative_to(ROOT) else str(path)


def say(message):
    print(f"eco_frozen: {message}")


# ------------------------------------------------------------------
# ECO report: a count line for each kind, then one name a line, or
# for a renamed register its old and its new name
# ------------------------------------------------------------------

def read_report(path):
    if not Path(path).is_file():
        raise InputError(f"ECO report {shown(path)} does not exist (written by make eco-revision)")
    sections, current = {}, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if match := re.fullmatch(r"(\w+) (\d+)", line):
            kind = match.group(1)
            if kind not in KINDS or kind in sections:
                raise InputError(f"{shown(path)}:{number}: unexpected section '{line}'")
            current = sections[kind] = {"count": int(match.group(2)), "names": [], "kind": kind}
        elif current is not None and current["kind"] in PAIRED and (match := re.fullmatch(r"  (\S+) (\S+)", line)):
            current["names"].append((match.group(1), match.group(2)))
        elif current is not None and current["kind"] not in PAIRED and (match := re.fullmatch(r"  (\S+)", line)):
            current["names"].append(match.group(1))
        elif line.strip():
            raise InputError(f"{shown(path)}:{number}: cannot parse '{line}'")
    for kind in KINDS:
        if kind not in sections:
            raise InputError(f"{shown(path)}: no '{kind}' section")
        if len(sections[kind]["names"]) != sections[kind]["count"]:
            raise InputError(f"{shown(path)}: '{kind}' states {sections[kind]['count']} and lists "
                             f"{len(sections[kind]['names'])}")
    return sections


# ------------------------------------------------------------------
# Sign-off configuration: the marked block of [frozen].except
# ------------------------------------------------------------------

class Config:
    def __init__(self, path):
        if not Path(path).is_file():
            raise InputError(f"configuration {shown(path)} does not exist")
        self.path = Path(path)
        self.lines = self.path.read_text().splitlines(keepends=True)
        try:
            table = tomllib.loads("".join(self.lines)).get("frozen")
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{shown(path)}: {error}") from None
        if not isinstance(table, dict) or not isinstance(table.get("except"), list):
            raise InputError(f"{shown(path)}: no [frozen] table with an except list")
        self.entries = table["except"]

        begins = [index for index, line in enumerate(self.lines) if line.strip() == BEGIN]
        ends = [index for index, line in enumerate(self.lines) if line.strip() == END]
        if len(begins) != 1 or len(ends) != 1 or begins[0] > ends[0]:
            raise InputError(f"{shown(path)}: the except list needs one line '{BEGIN}' and, "
                             f"after it, one line '{END}'")
        self.begin, self.end = begins[0], ends[0]
        self.indent = re.match(r"\s*", self.lines[self.begin]).group(0)

        self.written = []
        for number in range(self.begin + 1, self.end):
            text = self.lines[number].strip()
            if not re.fullmatch(r'("(?:[^"\\]|\\.)*",\s*)*', text):
                raise InputError(f"{shown(path)}:{number + 1}: cannot parse '{text}' between the marker lines")
            self.written += tomllib.loads(f"names = [{text}]")["names"]

        # The written names must be entries of the except list, which
        # places the marker lines inside it
        self.fixed = list(self.entries)
        for name in self.written:
            if name not in self.fixed:
                raise InputError(f"{shown(path)}: the marker lines are not inside [frozen].except")
            self.fixed.remove(name)

    def write(self, names):
        body = []
        for start in range(0, len(names), PER_LINE):
            quoted = ", ".join(quote(name) for name in names[start:start + PER_LINE])
            body.append(f"{self.indent}{quoted},\n")
        text = "".join(self.lines[:self.begin + 1] + body + self.lines[self.end:])
        try:
            entries = tomllib.loads(text)["frozen"]["except"]
        except (tomllib.TOMLDecodeError, KeyError, TypeError):
            entries = None
        if entries is None or sorted(entries) != sorted(self.fixed + names):
            raise InputError(f"{shown(self.path)}: the written except list does not read back")
        self.path.write_text(text)


def quote(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


# ------------------------------------------------------------------
# Names that the except list needs
# ------------------------------------------------------------------

def needed(sections, fixed):
    names = set()
    for kind in EXCEPTED:
        for entry in sections[kind]["names"]:
            names.update(entry if kind in PAIRED else (entry,))
    names = sorted(names)
    names = [name for name in names if not any(fnmatchcase(name, pattern) for pattern in fixed)]
    special = [name for name in names if re.search(r'[*?\[\]\\"]', name)]
    if special:
        raise InputError(f"{', '.join(special)}: a wildcard or escape character in a cell name can't be "
                         "listed exactly; add a pattern that matches it outside the marked block")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", default=REPORT, help="change list of the ECO script")
    parser.add_argument("--config", default=CONFIG, help="sign-off configuration of the ECO revision")
    parser.add_argument("--write", action="store_true", help="write the names instead of checking them")
    args = parser.parse_args()

    try:
        sections = read_report(args.report)
        config = Config(args.config)
        names = needed(sections, config.fixed)
        if args.write:
            config.write(names)
            say(f"wrote {len(names)} names into {shown(args.config)} from {shown(args.report)}")
            return 0
    except InputError as error:
        say(f"FAIL: {error}")
        return 1

    counts = ", ".join(f"{len(sections[kind]['names'])} {kind}" for kind in EXCEPTED)
    say(f"{shown(args.report)}: {counts}; {shown(args.config)}: {len(config.written)} written names, "
        f"{len(config.fixed)} kept entries")
    twice = sorted({name for name in config.written if config.written.count(name) > 1})
    missing = [name for name in names if name not in config.written]
    stale = sorted(set(config.written) - set(names))
    if twice:
        say(f"listed twice: {', '.join(twice)}")
    if missing:
        say(f"only in the ECO report: {', '.join(missing)}")
    if stale:
        say(f"only in {shown(args.config)}: {', '.join(stale)}")
    if twice or missing or stale:
        say(f"FAIL: the [frozen] exceptions do not match the ECO report; renew them with {RENEW}, "
            "then review and commit the configuration")
        return 1
    say("ok: the [frozen] exceptions match the ECO report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
