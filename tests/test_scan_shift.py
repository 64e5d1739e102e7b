# ==================================================================
# test_scan_shift.py  The scan shift simulation fails on bad chains
# ==================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run_check(netlist, chains, out):
    command = [sys.executable, str(ROOT / "scripts" / "scan_shift.py"),
               "--netlist", str(netlist), "--chains", str(chains), "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=300)


def test_bad_chains_fail(tmp_path):
    # Chain 3 sits behind a clock gate whose test enable is tied low, chain 9
    # leaves its second flop out, and chain 7 inverts once more between flops
    result = run_check(CASES / "scan_shift_bad.v", CASES / "scan_shift_bad_chains.txt", tmp_path)
    assert result.returncode == 1, result.stdout
    lines = result.stdout.splitlines()
    assert any(line.startswith("scan_shift: MISS chain 3 shift: 128 bits out after 2 shifts, 128 wrong")
               for line in lines), result.stdout
    assert any(line.startswith("scan_shift: MISS chain 9 netlist:") for line in lines), result.stdout
    assert any(line.startswith("scan_shift: MISS chain 9 shift:") for line in lines), result.stdout
    assert "scan_shift: ok   chain 7 order: netlist 2 flops, report 2, same order, inverting" in result.stdout
    assert any(line.startswith("scan_shift: ok   chain 7 shift:") for line in lines), result.stdout
    assert lines[-1].startswith("scan_shift: FAIL: 3 misses")


def test_missing_report_fails(tmp_path):
    result = run_check(CASES / "scan_shift_bad.v", tmp_path / "absent.txt", tmp_path)
    assert result.returncode == 1
    assert "cannot read the inputs" in result.stdout


def test_garbled_report_fails(tmp_path):
    result = run_check(CASES / "scan_shift_bad.v", CASES / "scan_shift_garbled_chains.txt", tmp_path)
    assert result.returncode == 1
    assert "cannot parse 'chain 1 clk two'" in result.stdout
