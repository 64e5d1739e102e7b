#!/usr/bin/env python3
# ==================================================================
# memory_names.py  RTL register names for widened memories
# ==================================================================
"""Yosys maps an RTL array that it infers as a memory to flip-flops named
after the memory's words, and it widens those words: the response queue's
entries 0 to 3 become response.entry_q[0][0..39] and entries 4 to 6
response.entry_q[1][0..29]. Each memory given as NAME:WIDTH takes the RTL's
names here, word w, bit b of a first word of F RTL words becoming entry
w*F + b/WIDTH, bit b%WIDTH, so that the registers pair by name with the RTL.
"""

import argparse
import re
import sys


def rtl_names(names, memory, width):
    """Map of old instance name to new one for one memory."""
    pattern = re.compile(r"^\\" + re.escape(memory) + r"\[(\d+)\]\[(\d+)\](\S*)$")
    found = []
    for name in names:
        match = pattern.match(name)
        if match:
            found.append((name, int(match.group(1)), int(match.group(2)), match.group(3)))
    if not found:
        raise ValueError(f"no register of the memory {memory} in the netlist")

    first = [bit for _, word, bit, _ in found if word == 0]
    first_bits = max(first) + 1 if first else 0
    if first_bits == 0 or first_bits % width:
        raise ValueError(f"the first word of {memory} holds {first_bits} bits, no multiple of {width}")
    factor = first_bits // width

    renamed = {}
    taken = set()
    for name, word, bit, suffix in found:
        new = f"\\{memory}[{word * factor + bit // width}][{bit % width}]{suffix}"
        if new in taken:
            raise ValueError(f"two registers of {memory} would be named {new}")
        taken.add(new)
        if new != name:
            renamed[name] = new
    return renamed, len(found), factor


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--memory", action="append", default=[], help="NAME:WIDTH")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Instance lines: master, escaped name, open parenthesis
    instance = re.compile(r"^(\s+\S+\s+)(\\\S+)(\s+\()", re.MULTILINE)
    names = [match.group(2) for match in instance.finditer(text)]

    renamed = {}
    for item in args.memory:
        match = re.fullmatch(r"([^:]+):(\d+)", item)
        if not match or int(match.group(2)) < 1:
            sys.exit(f"memory_names: '{item}' is not NAME:WIDTH")
        try:
            pairs, count, factor = rtl_names(names, match.group(1), int(match.group(2)))
        except ValueError as error:
            sys.exit(f"memory_names: {error}")
        renamed.update(pairs)
        print(f"memory_names: {match.group(1)}: {count} registers, {factor} RTL words in a word, {len(pairs)} renamed")

    text = instance.sub(lambda m: m.group(1) + renamed.get(m.group(2), m.group(2)) + m.group(3), text)
    with open(args.netlist, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
