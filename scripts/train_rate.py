#!/usr/bin/env python3
# ==================================================================
# train_rate.py  Fetch rate with a training request always waiting
# ==================================================================
"""Run sim/train_rate_tb.sv on an RTL folder and report fetch blocks per cycle."""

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
TESTBENCH = ROOT / "sim" / "train_rate_tb.sv"
RATE = ("cycles", "accepted", "waiting", "granted", "train_count", "train_drop_count", "errors")
WINDOW = 60000


def fail(message):
    print(f"train_rate: FAIL: {message}")
    return 1


def run(command, log, timeout):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, check=False)


def read_results(log):
    """Window counts, error lines and whether the bench ended."""
    rate, errors, done = None, [], False
    pattern = re.compile(r"^RATE" + "".join(rf" {name} (\d+)" for name in RATE) + "$")
    for line in log.splitlines():
        if not line.startswith("train_rate_tb: "):
            continue
        body = line[len("train_rate_tb: "):]
        if pattern.match(body):
            rate = dict(zip(RATE, (int(value) for value in pattern.match(body).groups())))
        elif body.startswith("ERROR "):
            errors.append(body[len("ERROR "):])
        elif body == "DONE":
            done = True
        else:
            raise ValueError(f"cannot parse '{line}'")
    return rate, errors, done


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL (*.sv)")
    parser.add_argument("--out", default="build/checks/train_rate", help="work folder")
    parser.add_argument("--no-retire", action="store_true", help="retire nothing, so that no request waits")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for compile and simulation")
    args = parser.parse_args()

    sources = sorted(Path(args.rtl).glob("*.sv"))
    print(f"train_rate: RTL {Path(args.rtl).resolve()} ({len(sources)} files)")
    if not sources:
        return fail(f"no RTL in {args.rtl}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} not found")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "train_rate.vvp"
    started = time.monotonic()
    try:
        models = write_models(out / "models") + macro_models()
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "train_rate_tb", str(TESTBENCH)]
        if run(command + [str(path) for path in sources + models], out / "compile.log", args.timeout).returncode:
            return fail(f"iverilog failed, see {out / 'compile.log'}")
        left = args.timeout - (time.monotonic() - started)
        plusargs = ["+no_retire"] if args.no_retire else []
        result = run(["vvp", "-n", str(binary)] + plusargs, out / "simulate.log", left)
        rate, errors, done = read_results((out / "simulate.log").read_text())
    except subprocess.TimeoutExpired:
        return fail(f"compile and simulation took more than {args.timeout} s")
    except (OSError, ValueError) as error:
        return fail(str(error))
    if result.returncode != 0 or not done or rate is None:
        return fail(f"the simulation did not finish, see {out / 'simulate.log'}")
    for error in errors:
        print(f"train_rate: MISS {error}")
    if errors or rate["errors"]:
        return fail(f"{max(len(errors), rate['errors'])} bench errors")
    if rate["cycles"] != WINDOW:
        return fail(f"the window holds {rate['cycles']} cycles, not {WINDOW}")
    print(f"train_rate: {rate['accepted']} blocks accepted in {rate['cycles']} cycles, "
          f"{rate['accepted'] / rate['cycles']:.3f} a cycle; a training request waited in {rate['waiting']} cycles "
          f"and was granted in {rate['granted']}; TRAIN_COUNT {rate['train_count']}, "
          f"TRAIN_DROP_COUNT {rate['train_drop_count']}, {time.monotonic() - started:.0f} s")
    if rate["waiting"] != rate["cycles"]:
        return fail(f"a training request waited in only {rate['waiting']} of {rate['cycles']} cycles, "
                    "so the rate is not the one with training waiting")
    print(f"train_rate: PASS: rate with training waiting {rate['accepted'] / rate['cycles']:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
