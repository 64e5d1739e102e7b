# ==================================================================
# test_power_sources.py  Feed points fail on broken or missing straps
# ==================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "power_straps_short.def"


def run_script(*arguments):
    command = [sys.executable, str(ROOT / "scripts" / "power_sources.py"), *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_short_strap_fails():
    result = run_script(CASE)
    assert result.returncode == 1
    assert "does not reach y=52.0 um" in result.stderr


def test_missing_straps_fail(tmp_path):
    bare = tmp_path / "bare.def"
    bare.write_text("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1000 1000 ) ;\n")
    result = run_script(bare)
    assert result.returncode == 1
    assert "no M7 straps on VDD" in result.stderr


def test_strap_count_is_checked(tmp_path):
    good = tmp_path / "good.def"
    good.write_text(CASE.read_text().replace("( 19980 40000 )", "( 19980 76149 )"))
    assert run_script(good).returncode == 0
    result = run_script(good, "--straps", "35")
    assert result.returncode == 1
    assert "VDD has 2 M7 straps, expected 35" in result.stderr
