#!/usr/bin/env python3
# ==================================================================
# stage_hash.py  Content hash of one flow stage's inputs
# ==================================================================
"""Print a short hash of a flow stage's inputs."""

# The hash covers the previous stage's hash, the named sections of the
# design config (by their ruled titles), the given files and settings,
# so a stage is rebuilt when its inputs change, whatever their dates.

import argparse
import hashlib
import re
import sys
from pathlib import Path


def config_sections(path):
    """Split a config file into its ruled sections, by title."""
    sections = {}
    title = None
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        ruled = re.fullmatch(r"#\s*-{20,}", line)
        if ruled and index + 2 < len(lines) and re.fullmatch(r"#\s*-{20,}", lines[index + 2]):
            title = lines[index + 1].lstrip("#").strip()
            sections.setdefault(title, [])
            index += 3
            continue
        if title is not None:
            sections[title].append(line)
        index += 1
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--previous", default="", help="hash of the stage before")
    parser.add_argument("--config", help="design config with ruled sections")
    parser.add_argument("--section", action="append", default=[], help="config section title")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE given on the command line")
    parser.add_argument("files", nargs="*", help="input files")
    args = parser.parse_args()

    digest = hashlib.sha256()
    digest.update(args.previous.encode())
    if args.section:
        sections = config_sections(args.config)
        for title in args.section:
            if title not in sections:
                sys.exit(f"stage_hash: no section '{title}' in {args.config}")
            digest.update(f"[{title}]\n".encode())
            digest.update("\n".join(sections[title]).encode())
    for setting in args.setting:
        digest.update(f"\n{setting}".encode())
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage_hash: missing input {name}")
        digest.update(f"\n<{path.name}>\n".encode())
        digest.update(path.read_bytes())
    print(digest.hexdigest()[:16])


if __name__ == "__main__":
    main()
