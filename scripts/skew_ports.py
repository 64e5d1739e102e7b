#!/usr/bin/env python3
# ==================================================================
# skew_ports.py  Insertion delay and skew at the port registers
# ==================================================================
"""Clock arrival at the registers of each port group, at the slow and fast corners."""

import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path
from statistics import mean

ROOT = Path(__file__).resolve().parents[1]
SESSION = ROOT / "scripts" / "skew_ports.tcl"
GROUPS = {"fetch": "clk", "redirect": "clk", "retire": "clk", "ahb": "hclk"}
CLOCKS = ("clk", "hclk")


class Report:
    def __init__(self):
        self.misses = []

    def check(self, ok, item, detail):
        print(f"skew_ports: {'ok  ' if ok else 'MISS'} {item}: {detail}")
        if not ok:
            self.misses.append(item)


def fail(message):
    print(f"skew_ports: FAIL: {message}")
    return 1


def midpoint(words):
    """Arrival midway between the early and the late one, in ps."""
    early, late = float(words[0]), float(words[1])
    return (early + late) / 2


def read_session(text):
    """Figures of one corner from the lines that skew_ports.tcl prints."""
    session = {"groups": {}, "ports": {}, "others": {}, "trees": {}, "roots": {}, "macros": [], "done": False}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("SESSION", "ROOT", "TREE", "MACRO", "GROUP", "PORTREG", "OTHER", "DONE"):
            continue
        kind = words[0]
        if kind == "SESSION" and len(words) >= 3:
            session["parasitics"] = " ".join(words[2:])
        elif kind == "ROOT" and len(words) == 4:
            session["roots"][words[1]] = (int(words[2]), int(words[3]))
        elif kind == "TREE" and len(words) == 5:
            session["trees"].setdefault(words[1], []).append(midpoint(words[2:4]))
        elif kind == "MACRO" and len(words) == 5:
            session["macros"].append((words[4], midpoint(words[2:4])))
        elif kind == "GROUP" and len(words) == 5:
            session["ports"][words[1]] = tuple(int(value) for value in words[2:5])
        elif kind == "PORTREG" and len(words) == 7:
            session["groups"].setdefault(words[1], []).append((words[2], words[3], midpoint(words[4:6]), words[6]))
        elif kind == "OTHER" and len(words) == 5:
            session["others"].setdefault(words[1], []).append(words[3])
        elif kind == "DONE" and len(words) == 1:
            session["done"] = True
        else:
            raise ValueError(f"cannot parse '{line}'")
    return session


def spread(values):
    return min(values), max(values), mean(values)


def judge(corner, session, report):
    print(f"skew_ports: {corner}: parasitics {session.get('parasitics', 'not stated')}")

    # Whole trees
    means = {}
    for clock in CLOCKS:
        registers, direct = session["roots"].get(clock, (0, 0))
        arrivals = session["trees"].get(clock, [])
        built = registers > 0 and direct < registers and len(arrivals) == registers
        detail = f"{registers} registers, {direct} on the port's own net"
        if arrivals:
            low, high, average = spread(arrivals)
            means[clock] = average
            detail += f", insertion {low:.1f} to {high:.1f} ps, mean {average:.1f} ps"
        report.check(built, f"{corner} {clock} tree", detail)

    # Port groups
    for group, clock in GROUPS.items():
        ports = session["ports"].get(group)
        registers = session["groups"].get(group, [])
        if not ports or ports[0] == 0:
            report.check(False, f"{corner} {group}", "no ports match")
            continue
        if not registers:
            report.check(False, f"{corner} {group}", f"{ports[0]} ports, no register found on their paths")
            continue
        clocks = {entry[1] for entry in registers}
        inputs = len({entry[3] for entry in registers if entry[0] == "input"})
        outputs = len({entry[3] for entry in registers if entry[0] == "output"})
        registers = list({entry[3]: entry for entry in registers}.values())
        arrivals = [entry[2] for entry in registers]
        low, high, average = spread(arrivals)
        offset = f", {average - means[clock]:+.1f} ps from the {clock} tree's mean" if clock in means else ""
        others = session["others"].get(group, [])
        report.check(clocks == {clock}, f"{corner} {group}",
                     f"{len(registers)} registers on {', '.join(sorted(clocks))} ({inputs} capture, "
                     f"{outputs} launch), insertion {low:.1f} to {high:.1f} ps, mean {average:.1f} ps, "
                     f"skew {high - low:.1f} ps{offset}"
                     + (f"; {len(others)} other endpoints ({', '.join(sorted(set(others)))})" if others else ""))

    # Macro clock pins against the register tree
    if session["macros"] and "clk" in means:
        arrivals = [arrival for _, arrival in session["macros"]]
        low, high, average = spread(arrivals)
        print(f"skew_ports: {corner}: {len(arrivals)} macro clock pins, insertion {low:.1f} to {high:.1f} ps, "
              f"mean {average:.1f} ps, {average - means['clk']:+.1f} ps from the clk tree's mean")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--odb", help="database after the clock tree (4_cts.odb or 6_final.odb)")
    design.add_argument("--def", dest="def_file", help="DEF after the clock tree, read with the kit's LEF")
    parser.add_argument("--spef", help="extracted parasitics; without it they are estimated from placement")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "bpu.sdc"), help="constraints, read in func")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--out", default="build/checks/skew_ports", help="work folder for the session logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the sessions")
    args = parser.parse_args()

    inputs = {"BPU_ODB": args.odb, "BPU_DEF": args.def_file, "BPU_SPEF": args.spef, "BPU_SDC": args.sdc}
    for name, path in inputs.items():
        if path is not None:
            print(f"skew_ports: {name[4:].lower()} {Path(path).resolve()}")
            if not Path(path).is_file():
                return fail(f"{path} not found")
    if shutil.which("openroad") is None:
        return fail("openroad not found")
    print("skew_ports: the specification states no skew limit at the port registers, "
          "so the figures are reported and only a part that cannot be measured fails")

    # One session per corner, side by side
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    environment.update({name: str(Path(path).resolve()) for name, path in inputs.items() if path is not None})
    started = time.monotonic()
    sessions = {}
    for corner in args.corners:
        log = open(out / f"{corner}.log", "w")
        command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", str(SESSION)]
        sessions[corner] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                             env=dict(environment, BPU_CORNER=corner)), log)
    report = Report()
    for corner, (process, log) in sessions.items():
        try:
            code = process.wait(timeout=max(1, args.timeout - (time.monotonic() - started)))
        except subprocess.TimeoutExpired:
            for other, _ in sessions.values():
                other.kill()
            return fail(f"the {corner} session took more than {args.timeout} s")
        finally:
            log.close()
        try:
            session = read_session((out / f"{corner}.log").read_text())
        except ValueError as error:
            return fail(f"{corner}: {error}")
        if code != 0 or not session["done"]:
            report.check(False, f"{corner} session", f"openroad stopped with code {code}, see {out / f'{corner}.log'}")
            continue
        judge(corner, session, report)
    print(f"skew_ports: {len(sessions)} sessions in {time.monotonic() - started:.0f} s")

    if report.misses:
        return fail(f"{len(report.misses)} misses: {', '.join(report.misses)}")
    print(f"skew_ports: PASS: {len(GROUPS)} port groups measured at {' and '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
