#!/usr/bin/env python3
# ==================================================================
# reset_tear.py  No counter read returns a torn capture of a core reset
# ==================================================================
"""Run sim/reset_tear_tb.sv on an RTL folder and judge its summary."""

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
TESTBENCH = ROOT / "sim" / "reset_tear_tb.sv"
SUMMARY = ("trials", "hits", "torn_edges", "reads", "marker_reads", "errors")


def fail(message):
    print(f"reset_tear: FAIL: {message}")
    return 1


def run(command, log, timeout):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, check=False)


def read_results(log):
    """Summary counts, error lines, trial count and whether the bench ended."""
    summary, errors, trials, done = None, [], 0, False
    for line in log.splitlines():
        if not line.startswith("reset_tear_tb: "):
            continue
        body = line[len("reset_tear_tb: "):]
        counts = re.match(r"^SUMMARY" + "".join(rf" {name} (\d+)" for name in SUMMARY) + "$", body)
        if counts:
            summary = dict(zip(SUMMARY, (int(value) for value in counts.groups())))
        elif re.match(r"^TRIAL \d+ send_at_second_edge [01]$", body):
            trials += 1
        elif body.startswith("ERROR "):
            errors.append(body[len("ERROR "):])
        elif body == "DONE":
            done = True
        else:
            raise ValueError(f"cannot parse '{line}'")
    return summary, errors, trials, done


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL (*.sv)")
    parser.add_argument("--out", default="build/checks/reset_tear", help="work folder")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for compile and simulation")
    args = parser.parse_args()

    sources = sorted(Path(args.rtl).glob("*.sv"))
    print(f"reset_tear: RTL {Path(args.rtl).resolve()} ({len(sources)} files)")
    if not sources:
        return fail(f"no RTL in {args.rtl}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} not found")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "reset_tear.vvp"
    started = time.monotonic()
    try:
        models = write_models(out / "models") + macro_models()
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "reset_tear_tb", str(TESTBENCH)]
        if run(command + [str(path) for path in sources + models], out / "compile.log", args.timeout).returncode:
            return fail(f"iverilog failed, see {out / 'compile.log'}")
        left = args.timeout - (time.monotonic() - started)
        result = run(["vvp", "-n", str(binary)], out / "simulate.log", left)
        summary, errors, trials, done = read_results((out / "simulate.log").read_text())
    except subprocess.TimeoutExpired:
        return fail(f"compile and simulation took more than {args.timeout} s")
    except (OSError, ValueError) as error:
        return fail(str(error))
    if result.returncode != 0 or not done or summary is None:
        return fail(f"the simulation did not finish, see {out / 'simulate.log'}")
    if trials != summary["trials"]:
        return fail(f"{trials} trial lines for {summary['trials']} trials, see {out / 'simulate.log'}")
    print(f"reset_tear: {summary['trials']} core resets asserted 40% into a cycle under traffic, "
          f"{summary['hits']} of them with a counter-mailbox load at the second edge, "
          f"{summary['torn_edges']} torn captures modelled, {summary['reads']} PRED_COUNT reads, "
          f"{time.monotonic() - started:.0f} s")

    for error in errors:
        print(f"reset_tear: MISS {error}")
    if errors or summary["errors"] or summary["marker_reads"]:
        return fail(f"{max(len(errors), summary['errors'])} misses, {summary['marker_reads']} reads returned a marker")
    print("reset_tear: PASS: no counter read returned a torn capture")
    return 0


if __name__ == "__main__":
    sys.exit(main())
