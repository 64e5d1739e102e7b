# ==================================================================
# test_check_vt_mix.py  The Vt mix check fails on an SLVT-heavy netlist
# ==================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def run_check(netlist):
    command = [sys.executable, str(ROOT / "scripts" / "check_vt_mix.py"), str(netlist)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_slvt_heavy_netlist_fails():
    result = run_check(ROOT / "tests" / "cases" / "vt_mix_bad.v")
    assert result.returncode == 1, result.stdout
    assert "SLVT on 60.0% of cells, above 35%" in result.stdout


def test_empty_netlist_fails(tmp_path):
    empty = tmp_path / "empty.v"
    empty.write_text("module bpu ();\nendmodule\n")
    result = run_check(empty)
    assert result.returncode != 0
    assert "no standard cells" in result.stdout + result.stderr
