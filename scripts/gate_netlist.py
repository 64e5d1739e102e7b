# ==================================================================
# gate_netlist.py  Flat gate-level Verilog reader for the checks
# ==================================================================
"""Read the instances, pins and nets of a flat netlist written by OpenROAD."""

import re
from dataclasses import dataclass, field
from pathlib import Path

INSTANCE = re.compile(r"(?P<master>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<pins>.*?)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\].]+)\s*=\s*(\\\S+|[\w$\[\].']+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def plain(name):
    """Name without the escape and the trailing blank of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


@dataclass
class Instance:
    name: str
    master: str
    pins: dict = field(default_factory=dict)


@dataclass
class Netlist:
    module: str
    instances: dict = field(default_factory=dict)
    loads: dict = field(default_factory=dict)
    aliases: dict = field(default_factory=dict)

    def pin_net(self, instance, pin):
        return self.instances[instance].pins.get(pin)


def read_netlist(path, module="bpu"):
    text = Path(path).read_text()
    body = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path}: no module {module}")
    body = body.group(1)
    header_end = body.find(";")
    if header_end < 0:
        raise ValueError(f"{path}: module {module} has no port list")
    statements = body[header_end + 1:]

    netlist = Netlist(module=module)
    for match in INSTANCE.finditer(statements):
        master = match.group("master")
        if master in KEYWORDS:
            continue
        instance = Instance(name=plain(match.group("name")), master=master)
        for pin, net in PIN.findall(match.group("pins")):
            if net:
                instance.pins[pin] = plain(net)
        netlist.instances[instance.name] = instance
        for pin, net in instance.pins.items():
            netlist.loads.setdefault(net, []).append((instance.name, pin))
    for target, source in ASSIGN.findall(statements):
        netlist.aliases.setdefault(plain(source), []).append(plain(target))
    if not netlist.instances:
        raise ValueError(f"{path}: module {module} has no instances")
    return netlist
