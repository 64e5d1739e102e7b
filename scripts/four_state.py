#!/usr/bin/env python3
# ==================================================================
# four_state.py  Control outputs known after reset, four-state
# ==================================================================
"""Run the four-state reset simulation on the RTL or a gate-level netlist."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import macro_models, write_models  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
TESTBENCH = ROOT / "sim" / "four_state_tb.sv"
OUTPUTS = ("fetch_ready", "fetch_resp_valid", "redirect_ready", "retire_ready", "ahb_hreadyout", "ahb_hresp")
TRAFFIC = {"accepted": 8, "delivered": 8, "redirects": 1, "retires": 4, "ahb": 2}


def fail(message):
    print(f"four_state: FAIL: {message}")
    return 1


def run(command, log, timeout):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, check=False)


def read_results(log):
    outputs, traffic, errors, done = {}, None, [], False
    for line in log.splitlines():
        if not line.startswith("four_state_tb: "):
            continue
        body = line[len("four_state_tb: "):]
        output = re.match(r"^OUTPUT (\w+) checked (\d+) unknown (\d+) first (-?\d+)$", body)
        counts = re.match(r"^TRAFFIC" + "".join(rf" {name} (\d+)" for name in TRAFFIC) + "$", body)
        if output:
            outputs[output.group(1)] = tuple(int(value) for value in output.groups()[1:])
        elif counts:
            traffic = dict(zip(TRAFFIC, (int(value) for value in counts.groups())))
        elif body.startswith("ERROR "):
            errors.append(body[len("ERROR "):])
        elif body == "DONE":
            done = True
        else:
            raise ValueError(f"cannot parse '{line}'")
    return outputs, traffic, errors, done


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--rtl", action="store_true", help="simulate rtl/*.sv")
    design.add_argument("--netlist", help="gate-level netlist of bpu")
    parser.add_argument("--out", default="build/checks/four_state", help="work folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for compile and simulation")
    args = parser.parse_args()

    if args.rtl:
        sources = sorted((ROOT / "rtl").glob("*.sv"))
        print(f"four_state: RTL {ROOT / 'rtl'} ({len(sources)} files)")
        if not sources:
            return fail("no RTL in rtl/")
    else:
        sources = [Path(args.netlist)]
        print(f"four_state: netlist {sources[0].resolve()}")
        if not sources[0].is_file():
            return fail(f"{sources[0]} not found")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} not found")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "four_state.vvp"
    started = time.monotonic()
    try:
        models = write_models(out / "models") + macro_models()
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "four_state_tb", str(TESTBENCH)]
        if run(command + [str(path) for path in sources + models], out / "compile.log", args.timeout).returncode:
            return fail(f"iverilog failed, see {out / 'compile.log'}")
        left = args.timeout - (time.monotonic() - started)
        result = run(["vvp", "-n", str(binary)], out / "simulate.log", left)
        outputs, traffic, errors, done = read_results((out / "simulate.log").read_text())
    except subprocess.TimeoutExpired:
        return fail(f"compile and simulation took more than {args.timeout} s")
    except (OSError, ValueError) as error:
        return fail(str(error))
    if result.returncode != 0 or not done:
        return fail(f"the simulation did not finish, see {out / 'simulate.log'}")
    print(f"four_state: rst_n low for 4 clk cycles, hresetn low for 4 hclk cycles, payloads and macros X, "
          f"{time.monotonic() - started:.0f} s")

    misses = []
    for error in errors:
        print(f"four_state: MISS testbench: {error}")
        misses.append("testbench")
    for name in OUTPUTS:
        if name not in outputs:
            print(f"four_state: MISS {name}: not reported")
            misses.append(name)
            continue
        checked, unknown, first = outputs[name]
        ok = checked > 0 and unknown == 0
        detail = f"{checked} cycles after release, {unknown} X or Z" + (f", first in cycle {first}" if unknown else "")
        print(f"four_state: {'ok  ' if ok else 'MISS'} {name}: {detail}")
        if not ok:
            misses.append(name)
    ran = traffic == TRAFFIC
    summary = ", ".join(f"{name} {value}" for name, value in (traffic or {}).items()) or "none reported"
    print(f"four_state: {'ok  ' if ran else 'MISS'} traffic after release: {summary}")
    if not ran:
        misses.append("traffic")

    if misses:
        return fail(f"{len(misses)} misses: {', '.join(misses)}")
    print("four_state: PASS: every control output known in every cycle after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
