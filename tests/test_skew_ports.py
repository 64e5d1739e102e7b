# ==================================================================
# test_skew_ports.py  The port-register arrival check fails when blind
# ==================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))
from skew_ports import read_session  # noqa: E402


def run_check(arguments, out):
    command = [sys.executable, str(ROOT / "scripts" / "skew_ports.py"), *arguments, "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=600)


def test_missing_groups_and_tree_fail(tmp_path):
    # No redirect or retire ports, and the fabric register hangs on the hclk port's net
    result = run_check(["--def", str(CASES / "skew_ports_bad.def"), "--sdc", str(CASES / "skew_ports_bad.sdc")], tmp_path)
    assert result.returncode == 1, result.stdout
    for corner in ("slow", "fast"):
        assert f"skew_ports: MISS {corner} hclk tree: 1 registers, 1 on the port's own net" in result.stdout
        assert f"skew_ports: MISS {corner} redirect: no ports match" in result.stdout
        assert f"skew_ports: MISS {corner} retire: no ports match" in result.stdout
        assert f"skew_ports: ok   {corner} fetch: 2 registers on clk (1 capture, 1 launch)" in result.stdout
    assert result.stdout.rstrip().splitlines()[-1].startswith("skew_ports: FAIL: 6 misses")


def test_missing_database_fails(tmp_path):
    result = run_check(["--odb", str(tmp_path / "absent.odb")], tmp_path)
    assert result.returncode == 1
    assert "absent.odb not found" in result.stdout


def test_unparsed_line_fails():
    with pytest.raises(ValueError, match="cannot parse"):
        read_session("SESSION slow estimated\nPORTREG fetch input clk 12.5 13.0\nDONE\n")
