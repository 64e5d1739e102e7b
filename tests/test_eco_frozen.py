# ==================================================================
# test_eco_frozen.py  Frozen exceptions against the ECO change list
# ==================================================================

import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
CONFIG = CASES / "eco_frozen.toml"
REPORT = CASES / "eco_frozen_revision.txt"


def run_script(*extra, report=REPORT, config=CONFIG):
    command = [sys.executable, str(ROOT / "scripts" / "eco_frozen.py"),
               "--report", str(report), "--config", str(config), *extra]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)


def copy(tmp_path, text, name="bpu_eco.toml"):
    path = tmp_path / name
    path.write_text(text)
    return path


def test_matching_list_passes():
    result = run_script()
    assert result.returncode == 0, result.stdout
    assert "3 removed, 1 moved, 1 renamed" in result.stdout
    assert "4 written names, 3 kept entries" in result.stdout
    assert result.stdout.splitlines()[-1] == "eco_frozen: ok: the [frozen] exceptions match the ECO report"


def test_stale_list_fails(tmp_path):
    # The names of an earlier base: one cell renumbered, one gone
    stale = CONFIG.read_text().replace('"_89306_", ', '"_88001_", ').replace(', "hold8686"', "")
    config = copy(tmp_path, stale)
    result = run_script(config=config)
    assert result.returncode == 1, result.stdout
    lines = result.stdout.splitlines()
    assert "eco_frozen: only in the ECO report: _89306_, hold8686" in lines
    assert f"eco_frozen: only in {config}: _88001_" in lines
    assert lines[-1].startswith("eco_frozen: FAIL: the [frozen] exceptions do not match the ECO report")
    assert "make eco-frozen (python3 scripts/eco_frozen.py --write)" in lines[-1]


def test_write_renews_stale_list(tmp_path):
    stale = CONFIG.read_text().replace('"_89306_", ', "")
    config = copy(tmp_path, stale)
    result = run_script("--write", config=config)
    assert result.returncode == 0, result.stdout
    assert config.read_text() == CONFIG.read_text()
    assert run_script(config=config).returncode == 0


def test_written_list_keeps_other_entries(tmp_path):
    config = copy(tmp_path, CONFIG.read_text())
    report = copy(tmp_path, REPORT.read_text().replace("moved 1\n  _89500_\n", "moved 0\n"), "eco_revision.txt")
    assert run_script("--write", report=report, config=config).returncode == 0
    table = tomllib.loads(config.read_text())["frozen"]
    assert table["except"] == ["fetch.starvation_count_q*", "_89306_", "_89307_", "hold8686", "spare_*",
                               "response.entry_q*"]
    assert table["reason"] == tomllib.loads(CONFIG.read_text())["frozen"]["reason"]


def test_moved_cell_is_needed(tmp_path):
    config = copy(tmp_path, CONFIG.read_text().replace('"_89500_", ', ""))
    result = run_script(config=config)
    assert result.returncode == 1
    assert "eco_frozen: only in the ECO report: _89500_" in result.stdout.splitlines()


def test_name_under_kept_pattern_is_left_out(tmp_path):
    report = copy(tmp_path, REPORT.read_text().replace("removed 3\n", "removed 4\n  spare_7\n"), "eco_revision.txt")
    result = run_script(report=report)
    assert result.returncode == 0, result.stdout


def test_escaped_name_fails(tmp_path):
    report = copy(tmp_path, REPORT.read_text().replace("removed 3\n", "removed 4\n  fetch.count_q\\[1\\]$_DFF_P_\n"),
                  "eco_revision.txt")
    result = run_script(report=report)
    assert result.returncode == 1
    assert "can't be listed exactly" in result.stdout


def test_renamed_register_needs_both_names(tmp_path):
    # Without the pattern, the old and the new name of the renamed
    # register are needed, and escaped names can't be listed exactly
    config = copy(tmp_path, CONFIG.read_text().replace('    "response.entry_q*",\n', ""))
    result = run_script(config=config)
    assert result.returncode == 1
    assert "response.entry_q\\[0\\]\\[10\\]$_DFFE_PP_, response.entry_q\\[1\\]\\[0\\]$_DFFE_PP_" in result.stdout
    assert "can't be listed exactly" in result.stdout


def test_renamed_plain_names_are_written(tmp_path):
    report = copy(tmp_path, REPORT.read_text().replace(
        "renamed 1\n", "renamed 2\n  queue_a queue_b\n"), "eco_revision.txt")
    config = copy(tmp_path, CONFIG.read_text())
    assert run_script("--write", report=report, config=config).returncode == 0
    table = tomllib.loads(config.read_text())["frozen"]
    assert "queue_a" in table["except"] and "queue_b" in table["except"]
    assert run_script(report=report, config=config).returncode == 0
    assert run_script(config=config).returncode == 1


def test_renamed_line_with_one_name_fails(tmp_path):
    report = copy(tmp_path, REPORT.read_text().replace(
        "renamed 1\n", "renamed 2\n  queue_a\n"), "eco_revision.txt")
    result = run_script(report=report)
    assert result.returncode == 1
    assert "cannot parse '  queue_a'" in result.stdout


def test_garbled_report_fails(tmp_path):
    report = copy(tmp_path, REPORT.read_text().replace("moved 1\n", "moved: 1\n"), "eco_revision.txt")
    result = run_script(report=report)
    assert result.returncode == 1
    assert "cannot parse 'moved: 1'" in result.stdout


def test_short_report_fails(tmp_path):
    report = copy(tmp_path, REPORT.read_text().replace("removed 3\n", "removed 4\n"), "eco_revision.txt")
    result = run_script(report=report)
    assert result.returncode == 1
    assert "'removed' states 4 and lists 3" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run_script(report=tmp_path / "absent.txt")
    assert result.returncode == 1
    assert "does not exist" in result.stdout


def test_missing_marker_fails(tmp_path):
    config = copy(tmp_path, CONFIG.read_text().replace("    # End of the written names\n", ""))
    result = run_script(config=config)
    assert result.returncode == 1
    assert "the except list needs one line" in result.stdout


def test_marker_outside_except_fails(tmp_path):
    text = CONFIG.read_text()
    block = text[text.index("    # Removed or moved"):text.index("    \"spare_*\"")]
    moved = text.replace(block, "").replace("[[goal]]\n", "[[goal]]\nnames = [\n" + block + "]\n")
    config = copy(tmp_path, moved)
    result = run_script(config=config)
    assert result.returncode == 1
    assert "not inside [frozen].except" in result.stdout


def test_committed_configuration_is_marked(tmp_path):
    # A report that lists the committed names as removed matches them
    config = ROOT / "signoff" / "bpu_eco.toml"
    lines = config.read_text().splitlines()
    begin = lines.index("    # Removed or moved by the ECO, written by make eco-frozen")
    end = lines.index("    # End of the written names")
    names = tomllib.loads("names = [" + "".join(lines[begin + 1:end]) + "]")["names"]
    assert names
    text = "added 0\nremoved {}\n{}resized 0\nmoved 0\nrenamed 0\nnets 0\n".format(
        len(names), "".join(f"  {name}\n" for name in names))
    report = copy(tmp_path, text, "eco_revision.txt")
    result = run_script(report=report, config=config)
    assert result.returncode == 0, result.stdout
