# ==================================================================
# test_four_state.py  The four-state reset simulation fails on X
# ==================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run_check(netlist, out):
    command = [sys.executable, str(ROOT / "scripts" / "four_state.py"), "--netlist", str(netlist), "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=300)


def test_unreset_flops_fail(tmp_path):
    # fetch_ready, fetch_resp_valid and ahb_hresp come from flops that no reset reaches
    result = run_check(CASES / "four_state_bad.sv", tmp_path)
    assert result.returncode == 1, result.stdout
    for name in ("fetch_ready", "fetch_resp_valid", "ahb_hresp"):
        assert f"four_state: MISS {name}:" in result.stdout, result.stdout
    assert "four_state: ok   redirect_ready:" in result.stdout
    assert "four_state: MISS testbench: fetch_ready is x after 400 cycles" in result.stdout
    assert result.stdout.rstrip().splitlines()[-1].startswith("four_state: FAIL: 5 misses")


def test_missing_netlist_fails(tmp_path):
    result = run_check(tmp_path / "absent.v", tmp_path)
    assert result.returncode == 1
    assert "absent.v not found" in result.stdout


def test_unparsed_line_fails():
    sys.path.insert(0, str(ROOT / "scripts"))
    from four_state import read_results

    with pytest.raises(ValueError, match="cannot parse"):
        read_results("four_state_tb: OUTPUT fetch_ready checked many\nfour_state_tb: DONE\n")
