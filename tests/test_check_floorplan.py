# ==================================================================
# test_check_floorplan.py  The floorplan check fails on a bad layout
# ==================================================================

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def run_check(def_file, config):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--def", str(def_file), "--config", str(config),
               "--lef", str(LEF / "asap7sc7p5t_28_R_1x_220121a.lef"),
               str(LEF / "fakeregfile_128x64.lef"), str(LEF / "fakeram7_64x256.lef")]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_bad_floorplan_fails():
    # One bank turned R180, no keep-outs on the checkpoints, no ECO space,
    # redirect and retire pins off their edge, one chain, routing up to M9
    result = run_check(CASES / "floorplan_bad.def", CASES / "floorplan_bad_config.mk")
    assert result.returncode == 1, result.stdout
    misses = [line for line in result.stdout.splitlines() if " MISS " in line]
    for item in ("routing layers", "macro orientation", "macro keep-outs", "ECO space at banks",
                 "pin sides", "chain count"):
        assert any(f"MISS {item}:" in line for line in misses), f"{item} not reported:\n{result.stdout}"
    assert result.stdout.rstrip().splitlines()[-1].startswith("check_floorplan: FAIL")


def test_unreadable_input_fails(tmp_path):
    missing = tmp_path / "absent.def"
    result = run_check(missing, CASES / "floorplan_bad_config.mk")
    assert result.returncode == 1
    assert "cannot read the inputs" in result.stdout
