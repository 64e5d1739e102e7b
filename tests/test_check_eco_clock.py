# ==================================================================
# test_check_eco_clock.py  The ECO clock check fails on a changed tree
# ==================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run_check(base, eco):
    command = [sys.executable, str(ROOT / "scripts" / "check_eco_clock.py"), "--base", str(base), "--eco", str(eco)]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=120)


def test_changed_tree_fails():
    # A leaf driver resized and another moved, a buffer added for one new
    # flop, a second new flop hung on the trunk and a third on a leaf
    result = run_check(CASES / "eco_clock_base.def", CASES / "eco_clock_bad.def")
    assert result.returncode == 1, result.stdout
    lines = result.stdout.splitlines()
    assert "check_eco_clock: MISS clock cells added: 1 clock cells, first eco_clkbuf" in lines
    assert "check_eco_clock: MISS clock cells resized: 1 clock cells, first clkbuf_leaf_0_clk" in lines
    assert "check_eco_clock: MISS clock cells moved: 1 clock cells, first clkbuf_leaf_1_clk" in lines
    assert ("check_eco_clock: MISS flops added: 3 flops in the ECO that the base lacks, "
            "first fetch.starvation_count_q\\[0\\]") in lines
    assert "check_eco_clock: MISS leaf sinks: 1 of 4 leaf nets with other sinks, first clknet_leaf_0_clk" in lines
    assert "check_eco_clock: MISS spare flops used: 0 spare flops whose D the ECO connected" in lines
    assert lines[-1].startswith("check_eco_clock: FAIL: 6 misses")


def test_spare_flop_on_its_leaf_passes():
    result = run_check(CASES / "eco_clock_spare_base.def", CASES / "eco_clock_spare_good.def")
    assert result.returncode == 0, result.stdout
    assert "check_eco_clock: ok   spare flops used: 1 spare flops whose D the ECO connected" in result.stdout


def test_spare_flop_on_another_leaf_fails():
    result = run_check(CASES / "eco_clock_spare_base.def", CASES / "eco_clock_spare_moved.def")
    assert result.returncode == 1, result.stdout
    assert "check_eco_clock: MISS spares.fetch_ready.cell1 clock: on clknet_leaf_1_clk, not its leaf" in result.stdout


def test_unchanged_design_fails():
    # An ECO that uses no spare flop shows nothing about leaves
    result = run_check(CASES / "eco_clock_spare_base.def", CASES / "eco_clock_spare_base.def")
    assert result.returncode == 1
    assert "check_eco_clock: MISS spare flops used: 0 spare flops whose D the ECO connected" in result.stdout


def test_missing_def_fails(tmp_path):
    result = run_check(CASES / "eco_clock_base.def", tmp_path / "absent.def")
    assert result.returncode == 1
    assert "cannot read the inputs" in result.stdout


def test_def_without_clock_port_fails(tmp_path):
    text = (CASES / "eco_clock_spare_good.def").read_text().replace("- hclk + NET hclk", "- hclk_in + NET hclk")
    renamed = tmp_path / "renamed.def"
    renamed.write_text(text)
    result = run_check(CASES / "eco_clock_spare_base.def", renamed)
    assert result.returncode == 1
    assert "cannot trace the clock tree: no clock port hclk" in result.stdout
