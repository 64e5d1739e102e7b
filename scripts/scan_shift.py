#!/usr/bin/env python3
# ==================================================================
# scan_shift.py  Scan shift simulation through every chain
# ==================================================================
"""Shift a known pattern through every scan chain of a gate-level netlist."""

import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import macro_models, write_models  # noqa: E402
from gate_netlist import read_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
TESTBENCH = ROOT / "sim" / "scan_shift_tb.sv"
CHAINS = 16
CHAIN_CLOCKS = {index: "clk" for index in range(15)} | {15: "hclk"}
MAX_CYCLES = 4096
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
OUTPUT_POLARITY = {"QN": 1, "Q": 0}


class Report:
    def __init__(self):
        self.misses = []

    def check(self, ok, item, detail):
        print(f"scan_shift: {'ok  ' if ok else 'MISS'} {item}: {detail}")
        if not ok:
            self.misses.append(item)


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    return 1


# ------------------------------------------------------------------
# Chain report written by the flow
# ------------------------------------------------------------------

def read_chains(path):
    chains, current = {}, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.match(r"^chain\s+(\d+)\s+(\w+)\s+(\d+)\s*$", line)
        if header:
            index = int(header.group(1))
            if index in chains:
                raise ValueError(f"{path}:{number}: chain {index} appears twice")
            current = {"clock": header.group(2), "length": int(header.group(3)), "members": []}
            chains[index] = current
        elif re.match(r"^\s+\S+\s*$", line) and current is not None:
            current["members"].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise ValueError(f"{path}:{number}: cannot parse '{line.strip()}'")
    for index, chain in chains.items():
        if len(chain["members"]) != chain["length"]:
            raise ValueError(f"{path}: chain {index} states {chain['length']} flops and lists {len(chain['members'])}")
    return chains


# ------------------------------------------------------------------
# Chain order and polarity from the netlist
# ------------------------------------------------------------------

def next_stops(netlist, net, parity, port):
    """Scan inputs and the chain's port reached from a net through buffers and inverters."""
    found, seen, queue = [], set(), [(net, parity)]
    while queue:
        current, polarity = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port:
            found.append(("port", port, polarity))
        for alias in netlist.aliases.get(current, []):
            queue.append((alias, polarity))
        for name, pin in netlist.loads.get(current, []):
            master = netlist.instances[name].master
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, polarity))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                following = netlist.pin_net(name, "Y")
                if following:
                    queue.append((following, polarity ^ (1 if INVERTER.match(master) else 0)))
    return found


def trace_chain(netlist, index):
    """Flops from scan_in[index] to scan_out[index] and the number of inversions, mod 2."""
    port = f"scan_out[{index}]"
    net, parity, members = f"scan_in[{index}]", 0, []
    for _ in range(MAX_CYCLES):
        stops = next_stops(netlist, net, parity, port)
        if len(stops) != 1:
            where = members[-1] if members else f"scan_in[{index}]"
            return members, None, f"after {where} the chain reaches {len(stops)} scan inputs or ports"
        kind, name, parity = stops[0]
        if kind == "port":
            return members, parity, None
        members.append(name)
        outputs = [pin for pin in OUTPUT_POLARITY if netlist.pin_net(name, pin)]
        if len(outputs) != 1:
            return members, None, f"{name} drives {len(outputs)} scan outputs"
        parity ^= OUTPUT_POLARITY[outputs[0]]
        net = netlist.pin_net(name, outputs[0])
    return members, None, f"longer than {MAX_CYCLES} flops"


def gated_flops(netlist, flops):
    """Flops whose clock passes a clock gate, and the gates passed."""
    drivers = {}
    for instance in netlist.instances.values():
        for pin in ("Y", "GCLK"):
            if pin in instance.pins:
                drivers[instance.pins[pin]] = instance
    gated, gates = 0, set()
    for flop in flops:
        net, passed = netlist.pin_net(flop, "CLK"), set()
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            if driver.master.startswith("ICG"):
                passed.add(driver.name)
                net = driver.pins.get("CLK")
            else:
                net = driver.pins.get("A")
        gated += bool(passed)
        gates |= passed
    return gated, len(gates)


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

def run(command, log, timeout):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, check=False)


def simulate(netlist_path, out, patterns, cycles, timeout):
    models = write_models(out / "models")
    binary = out / "scan_shift.vvp"
    pattern_file = out / "patterns.mem"
    observed_file = out / "observed.txt"
    pattern_file.write_text("".join(
        "".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n" for cycle in range(cycles)))
    observed_file.unlink(missing_ok=True)

    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
                       str(TESTBENCH), str(netlist_path)] + [str(m) for m in models + macro_models()]
    started = time.monotonic()
    if run(compile_command, out / "compile.log", timeout).returncode != 0:
        raise RuntimeError(f"iverilog failed, see {out / 'compile.log'}")
    left = timeout - (time.monotonic() - started)
    result = run(["vvp", "-n", str(binary), f"+patterns={pattern_file}", f"+observed={observed_file}",
                  f"+cycles={cycles}"], out / "simulate.log", left)
    log = (out / "simulate.log").read_text()
    if result.returncode != 0 or "scan_shift_tb: DONE" not in log:
        raise RuntimeError(f"the simulation did not finish, see {out / 'simulate.log'}")

    observed = {}
    for line in observed_file.read_text().splitlines():
        match = re.match(r"^(\d+) ([01xzXZ]{%d})$" % CHAINS, line)
        if not match:
            raise ValueError(f"{observed_file}: cannot parse '{line}'")
        observed[int(match.group(1))] = match.group(2)[::-1].lower()
    if sorted(observed) != list(range(cycles)):
        raise ValueError(f"{observed_file}: {len(observed)} of {cycles} cycles observed")
    return observed, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="gate-level netlist of bpu")
    parser.add_argument("--chains", required=True, help="scan chain report of the flow (scan_chains.txt)")
    parser.add_argument("--out", default="build/checks/scan_shift", help="work folder")
    parser.add_argument("--compare", type=int, default=128, help="bits compared after each chain is full")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for compile and simulation")
    args = parser.parse_args()

    netlist_path, chains_path = Path(args.netlist), Path(args.chains)
    print(f"scan_shift: netlist {netlist_path.resolve()}")
    print(f"scan_shift: chain report {chains_path.resolve()}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} not found")
    try:
        chains = read_chains(chains_path)
        netlist = read_netlist(netlist_path)
    except (OSError, ValueError) as error:
        return fail(f"cannot read the inputs: {error}")

    report = Report()
    report.check(sorted(chains) == list(range(CHAINS)), "chain count",
                 f"report lists chains {sorted(chains)}, the plan {CHAINS} (0 to {CHAINS - 1})")

    # Order and polarity
    polarity = {}
    for index in range(CHAINS):
        members, parity, problem = trace_chain(netlist, index)
        chain = chains.get(index)
        if problem:
            report.check(False, f"chain {index} netlist", problem)
            continue
        polarity[index] = parity
        if chain is None:
            continue
        report.check(chain["clock"] == CHAIN_CLOCKS[index], f"chain {index} clock",
                     f"report puts it on {chain['clock']}, the plan on {CHAIN_CLOCKS[index]}")
        report.check(members == chain["members"], f"chain {index} order",
                     f"netlist {len(members)} flops, report {chain['length']}, "
                     f"{'same order' if members == chain['members'] else 'order differs'}, "
                     f"{'inverting' if parity else 'non-inverting'} from scan_in to scan_out")

    if not chains:
        return fail("the chain report lists no chain")
    members = [flop for chain in chains.values() for flop in chain["members"] if flop in netlist.instances]
    gated, gates = gated_flops(netlist, members)
    print(f"scan_shift: {gated} of {len(members)} chain flops are clocked through {gates} clock gates")
    lengths = {index: chain["length"] for index, chain in chains.items() if index < CHAINS}
    cycles = max(lengths.values()) + args.compare
    if cycles > MAX_CYCLES:
        return fail(f"{cycles} shift cycles exceed the testbench's {MAX_CYCLES}")

    # Pattern: a random stream per chain, fixed seed
    generator = random.Random(2024)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        observed, seconds = simulate(netlist_path, out, patterns, cycles, args.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"compile and simulation took more than {args.timeout} s")
    except (OSError, RuntimeError, ValueError) as error:
        return fail(str(error))
    print(f"scan_shift: {cycles} shift cycles at 10 ns, scan_en = 1, test_mode = 1, {seconds:.0f} s")

    # Delay by the chain length, inverted where the netlist inverts
    for index in sorted(lengths):
        length = lengths[index]
        invert = polarity.get(index, length % 2)
        wrong = [cycle for cycle in range(length, cycles)
                 if observed[cycle][index] != str(patterns[index][cycle - length] ^ invert)]
        unknown = sum(1 for cycle in range(length, cycles) if observed[cycle][index] in "xz")
        detail = (f"{cycles - length} bits out after {length} shifts, {len(wrong)} wrong ({unknown} X or Z)"
                  + (f", first at shift {wrong[0]}" if wrong else ""))
        report.check(not wrong, f"chain {index} shift", detail)

    if report.misses:
        return fail(f"{len(report.misses)} misses: {', '.join(report.misses)}")
    print(f"scan_shift: PASS: {len(lengths)} chains, {sum(lengths.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
