# ==================================================================
# test_placed_targets.py  Cell count and pins fail on an empty layout
# ==================================================================

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def test_unplaced_cells_and_missing_pins_fail():
    # Both standard cells unplaced and no PINS entries
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--def", str(CASES / "floorplan_unplaced.def"), "--config", str(ROOT / "flow" / "config.mk"),
               "--spares", str(CASES / "spares.txt"),
               "--lef", str(LEF / "asap7sc7p5t_28_R_1x_220121a.lef"),
               str(LEF / "fakeregfile_128x64.lef"), str(LEF / "fakeram7_64x256.lef")]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    assert result.returncode == 1, result.stdout
    assert "MISS placed cells: 0 of 2 functional cells placed" in result.stdout
    assert "MISS pins placed: the design has no signal pins" in result.stdout
    assert result.stdout.rstrip().splitlines()[-1].startswith("check_floorplan: FAIL")
