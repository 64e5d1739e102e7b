# ==================================================================
# test_train_rate.py  The fetch-rate run with training waiting fails
# when no training request waits
# ==================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def run_check(out, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "train_rate.py"), "--rtl", str(ROOT / "rtl"),
               "--out", str(out), *extra]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=600)


def test_base_rate(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "train_rate: 60000 blocks accepted in 60000 cycles, 1.000 a cycle" in result.stdout
    assert result.stdout.rstrip().splitlines()[-1] == "train_rate: PASS: rate with training waiting 1.000"


def test_no_training_waiting_fails(tmp_path):
    result = run_check(tmp_path, "--no-retire")
    assert result.returncode == 1, result.stdout
    assert "train_rate: FAIL: a training request waited in only 0 of 60000 cycles" in result.stdout


def test_unparsed_line_fails():
    sys.path.insert(0, str(ROOT / "scripts"))
    from train_rate import read_results
    try:
        read_results("train_rate_tb: RATE cycles 1\n")
    except ValueError as error:
        assert "cannot parse" in str(error)
    else:
        raise AssertionError("a garbled line was read")
