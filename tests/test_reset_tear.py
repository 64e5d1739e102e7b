# ==================================================================
# test_reset_tear.py  The torn-capture reset run fails on the RTL from
# before the core reset was asserted on a clock edge
# ==================================================================

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run_check(rtl, out):
    command = [sys.executable, str(ROOT / "scripts" / "reset_tear.py"), "--rtl", str(rtl), "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=300)


def test_rtl_passes(tmp_path):
    result = run_check(ROOT / "rtl", tmp_path)
    assert result.returncode == 0, result.stdout
    assert result.stdout.rstrip().splitlines()[-1] == "reset_tear: PASS: no counter read returned a torn capture"


def test_asynchronous_state_reset_fails(tmp_path):
    # The RTL with the counters reset straight from the asynchronously
    # asserted synchronizer output, as before the mend
    rtl = tmp_path / "src"
    shutil.copytree(ROOT / "rtl", rtl / "rtl")
    patch = ["patch", "-p1", "--batch", "--fuzz=0", "-d", str(rtl), "-i", str(CASES / "reset_tear_unmended.patch")]
    assert subprocess.run(patch, capture_output=True, check=False).returncode == 0
    result = run_check(rtl / "rtl", tmp_path / "out")
    assert result.returncode == 1, result.stdout
    assert "reset_tear: MISS PRED_COUNT read returned the marker a5c30f69" in result.stdout
    assert result.stdout.rstrip().splitlines()[-1].startswith("reset_tear: FAIL:")


def test_missing_rtl_fails(tmp_path):
    result = run_check(tmp_path / "absent", tmp_path / "out")
    assert result.returncode == 1
    assert "reset_tear: FAIL: no RTL in" in result.stdout


def test_unparsed_line_fails():
    sys.path.insert(0, str(ROOT / "scripts"))
    from reset_tear import read_results
    try:
        read_results("reset_tear_tb: SUMMARY trials 1\n")
    except ValueError as error:
        assert "cannot parse" in str(error)
    else:
        raise AssertionError("a garbled summary was read")
