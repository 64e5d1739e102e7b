# ==================================================================
# test_eco_frozen.py  Frozen layers and exceptions of the ECO
# ==================================================================

import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
CONFIG = CASES / "eco_frozen.toml"
REPORT = CASES / "eco_frozen_revision.txt"
BASE_DEF = CASES / "eco_frozen_base.def"
ECO_DEF = CASES / "eco_frozen_eco.def"
TECH_LEF = CASES / "eco_frozen_tech.lef"
EVERY_LAYER = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4"]

sys.path.insert(0, str(ROOT / "scripts"))
import eco_frozen  # noqa: E402


def arguments(report, config, base, eco, lef):
    return ["--report", str(report), "--config", str(config), "--base-def", str(base), "--eco-def", str(eco),
            "--tech-lef", str(lef)]


# The cases except both sections, so that every path of the exception
# list is exercised; the project's own setting is in the script
def run_script(*extra, report=REPORT, config=CONFIG, base=BASE_DEF, eco=ECO_DEF, lef=TECH_LEF,
               excepted="spares,retired"):
    command = [sys.executable, str(ROOT / "scripts" / "eco_frozen.py"),
               *arguments(report, config, base, eco, lef), "--excepted", excepted, *extra]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=120)


def copy(tmp_path, text, name):
    path = tmp_path / name
    path.write_text(text)
    return path


def written(config):
    return tomllib.loads(config.read_text())["frozen"]


# ------------------------------------------------------------------
# Matching keys
# ------------------------------------------------------------------

def test_matching_keys_pass():
    result = run_script()
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert "eco_frozen: M3 changed: 8 shapes in the base, 8 in the ECO revision" in lines
    assert "2 spares, 2 retired; 1 of 8 layers changed" in result.stdout
    assert lines[-1] == "eco_frozen: ok: the [frozen] layers and exceptions match the ECO report and the final DEFs"


def test_stale_keys_fail(tmp_path):
    stale = CONFIG.read_text().replace('"hold8686", ', "").replace('"V3",', '"M3", "V3",')
    config = copy(tmp_path, stale, "bpu_eco.toml")
    result = run_script(config=config)
    assert result.returncode == 1, result.stdout
    lines = result.stdout.splitlines()
    assert "eco_frozen: layers: written but not found: M3; found but not written: none" in lines
    assert "eco_frozen: except: written but not found: none; found but not written: hold8686" in lines
    assert lines[-1].startswith("eco_frozen: FAIL: [frozen] layers, except of ")
    assert "make eco-frozen (python3 scripts/eco_frozen.py --write)" in lines[-1]


def test_write_renews_stale_keys(tmp_path):
    stale = CONFIG.read_text().replace('"hold8686", ', "").replace('"V0", ', "")
    config = copy(tmp_path, stale, "bpu_eco.toml")
    result = run_script("--write", config=config)
    assert result.returncode == 0, result.stdout
    assert config.read_text() == CONFIG.read_text()
    assert run_script(config=config).returncode == 0


def test_escaped_name_is_written_plain():
    assert "spares.bank[2].cell1" in written(CONFIG)["except"]


# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

def test_change_on_m3_alone_leaves_out_m3(tmp_path):
    config = copy(tmp_path, CONFIG.read_text(), "bpu_eco.toml")
    assert run_script("--write", config=config).returncode == 0
    assert written(config)["layers"] == [layer for layer in EVERY_LAYER if layer != "M3"]


def test_identical_pair_lists_every_layer(tmp_path):
    eco = copy(tmp_path, BASE_DEF.read_text(), "6_final.def")
    config = copy(tmp_path, CONFIG.read_text(), "bpu_eco.toml")
    result = run_script("--write", config=config, eco=eco)
    assert result.returncode == 0, result.stdout
    assert written(config)["layers"] == EVERY_LAYER
    assert "changed" not in result.stdout


def test_moved_via_changes_its_cut_and_both_metals(tmp_path):
    text = BASE_DEF.read_text().replace("NEW M2 ( 33633 4827 ) VIA23", "NEW M2 ( 33633 4863 ) VIA23")
    eco = copy(tmp_path, text, "6_final.def")
    config = copy(tmp_path, CONFIG.read_text(), "bpu_eco.toml")
    assert run_script("--write", config=config, eco=eco).returncode == 0
    assert written(config)["layers"] == ["V0", "M1", "V1", "V3", "M4"]


def test_redefined_via_changes_its_layers(tmp_path):
    text = BASE_DEF.read_text().replace("+ RECT V3 ( 17 -12 ) ( 35 12 )", "+ RECT V3 ( 19 -12 ) ( 37 12 )")
    eco = copy(tmp_path, text, "6_final.def")
    config = copy(tmp_path, CONFIG.read_text(), "bpu_eco.toml")
    assert run_script("--write", config=config, eco=eco).returncode == 0
    assert written(config)["layers"] == ["V0", "M1", "V1", "M2", "V2"]


def test_net_connections_are_not_wiring(tmp_path):
    text = BASE_DEF.read_text().replace("( _80187_ Y ) ( _89306_ A )", "( _80187_ Y ) ( spares.fetch_ready.cell12 A )")
    eco = copy(tmp_path, text, "6_final.def")
    config = copy(tmp_path, CONFIG.read_text(), "bpu_eco.toml")
    assert run_script("--write", config=config, eco=eco).returncode == 0
    assert written(config)["layers"] == EVERY_LAYER


def test_unreadable_route_fails(tmp_path):
    text = ECO_DEF.read_text().replace("( 7000 1200 ) ( 7600 * )", "( 7000 1200 ) BEND ( 7600 * )")
    eco = copy(tmp_path, text, "6_final.def")
    result = run_script(eco=eco)
    assert result.returncode == 1
    assert "net spares.bank\\[2\\].tie_lo: cannot read 'BEND ( 7600 * )'" in result.stdout


def test_unknown_layer_fails(tmp_path):
    eco = copy(tmp_path, ECO_DEF.read_text().replace("+ ROUTED M1 ( 33700 4700 )", "+ ROUTED M7 ( 33700 4700 )"),
               "6_final.def")
    result = run_script(eco=eco)
    assert result.returncode == 1
    assert "M7 is no routing or cut layer of the technology LEF" in result.stdout


def test_same_def_twice_fails():
    result = run_script(eco=BASE_DEF)
    assert result.returncode == 1
    assert "is given as both the base and the ECO DEF" in result.stdout


def test_missing_def_fails(tmp_path):
    result = run_script(base=tmp_path / "absent.def")
    assert result.returncode == 1
    assert "does not exist" in result.stdout


# ------------------------------------------------------------------
# ECO report
# ------------------------------------------------------------------

def test_added_cell_fails(tmp_path):
    report = copy(tmp_path, REPORT.read_text().replace("added 0\n", "added 1\n  eco_cell_1\n"), "eco_revision.txt")
    result = run_script(report=report)
    assert result.returncode == 1
    assert "cells 1 added (eco_cell_1), which a metal-only ECO must not do" in result.stdout


def test_moved_cell_fails(tmp_path):
    report = copy(tmp_path, REPORT.read_text().replace("\nmoved 0\n", "\nmoved 1\n  _89500_\n"), "eco_revision.txt")
    result = run_script(report=report)
    assert result.returncode == 1
    assert "1 moved (_89500_)" in result.stdout


def test_unparsed_line_fails(tmp_path):
    report = copy(tmp_path, REPORT.read_text().replace("  hold8686 BUFx2_ASAP7_75t_R\n", "  hold8686\n"),
                  "eco_revision.txt")
    result = run_script(report=report)
    assert result.returncode == 1
    assert "cannot parse '  hold8686'" in result.stdout


def test_garbled_section_fails(tmp_path):
    report = copy(tmp_path, REPORT.read_text().replace("\nmoved 0\n", "\nmoved: 0\n"), "eco_revision.txt")
    result = run_script(report=report)
    assert result.returncode == 1
    assert "cannot parse 'moved: 0'" in result.stdout


def test_missing_section_fails(tmp_path):
    text = REPORT.read_text()
    report = copy(tmp_path, text[:text.index("retired")] + text[text.index("nets"):], "eco_revision.txt")
    result = run_script(report=report)
    assert result.returncode == 1
    assert "no 'retired' section" in result.stdout


def test_short_section_fails(tmp_path):
    report = copy(tmp_path, REPORT.read_text().replace("spares 2\n", "spares 3\n"), "eco_revision.txt")
    result = run_script(report=report)
    assert result.returncode == 1
    assert "'spares' states 3 and lists 2" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run_script(report=tmp_path / "absent.txt")
    assert result.returncode == 1
    assert "does not exist" in result.stdout


# ------------------------------------------------------------------
# Exceptions
# ------------------------------------------------------------------

def test_name_without_cell_fails(tmp_path):
    report = copy(tmp_path, REPORT.read_text().replace("spares.fetch_ready.cell12 ", "spares.fetch_ready.cell13 "),
                  "eco_revision.txt")
    result = run_script(report=report)
    assert result.returncode == 1
    assert "spares.fetch_ready.cell13: no cell of " in result.stdout


def test_other_master_fails(tmp_path):
    report = copy(tmp_path, REPORT.read_text().replace("hold8686 BUFx2_", "hold8686 BUFx4_"), "eco_revision.txt")
    result = run_script(report=report)
    assert result.returncode == 1
    assert "hold8686 (BUFx4_ASAP7_75t_R in the report, BUFx2_ASAP7_75t_R in the DEF): the master differs" in result.stdout


def test_no_excepted_cells_write_an_empty_list(tmp_path):
    text = REPORT.read_text()
    text = text[:text.index("spares")] + "spares 0\nretired 0\n" + text[text.index("nets"):]
    report = copy(tmp_path, text, "eco_revision.txt")
    config = copy(tmp_path, CONFIG.read_text(), "bpu_eco.toml")
    assert run_script("--write", report=report, config=config).returncode == 0
    assert "except = []\n" in config.read_text()
    assert "No cell is excepted, because the ECO report lists no spares or retired cells." in written(config)["reason"]
    assert run_script(report=report, config=config).returncode == 0


def test_excepted_sections_follow_the_setting(tmp_path, monkeypatch, capsys):
    config = copy(tmp_path, CONFIG.read_text(), "bpu_eco.toml")
    monkeypatch.setattr(sys, "argv", ["eco_frozen.py", *arguments(REPORT, config, BASE_DEF, ECO_DEF, TECH_LEF),
                                      "--excepted", "retired", "--write"])
    assert eco_frozen.main() == 0, capsys.readouterr().out
    table = written(config)
    assert table["except"] == ["_89306_", "hold8686"]
    assert "spare" not in table["reason"]


# ------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------

def test_missing_base_layers_fails(tmp_path):
    config = copy(tmp_path, CONFIG.read_text().replace(', "base_layers"', ""), "bpu_eco.toml")
    result = run_script(config=config)
    assert result.returncode == 1
    assert 'lacks "base_layers"' in result.stdout


def test_missing_marker_fails(tmp_path):
    config = copy(tmp_path, CONFIG.read_text().replace("# End of the written keys\n", ""), "bpu_eco.toml")
    result = run_script(config=config)
    assert result.returncode == 1
    assert "[frozen] needs one line" in result.stdout


def test_marker_outside_frozen_fails(tmp_path):
    text = CONFIG.read_text().replace("# End of the written keys\n", "")
    config = copy(tmp_path, text.replace("max    = 300\n", "max    = 300\n# End of the written keys\n"),
                  "bpu_eco.toml")
    result = run_script(config=config)
    assert result.returncode == 1
    assert "[frozen] needs one line" in result.stdout


def test_hand_kept_key_between_markers_fails(tmp_path):
    text = CONFIG.read_text().replace("reason = ", 'start2 = "x"\nreason = ')
    config = copy(tmp_path, text, "bpu_eco.toml")
    result = run_script(config=config)
    assert result.returncode == 1
    assert "start2 between the marker lines" in result.stdout


def test_committed_configuration_is_marked(tmp_path):
    # Only the marked keys of the committed configuration are written
    committed = (ROOT / "signoff" / "bpu_eco.toml").read_text()
    config = copy(tmp_path, committed, "bpu_eco.toml")
    result = run_script("--write", config=config)
    assert result.returncode == 0, result.stdout
    begin, end = eco_frozen.BEGIN + "\n", eco_frozen.END + "\n"
    text = config.read_text()
    assert text[:text.index(begin)] == committed[:committed.index(begin)]
    assert text[text.index(end):] == committed[committed.index(end):]
    assert written(config)["except"] == written(CONFIG)["except"]


# ------------------------------------------------------------------
# Planned held layers
# ------------------------------------------------------------------

def test_held_layer_changed_fails(tmp_path):
    config = copy(tmp_path, CONFIG.read_text(), "bpu_eco.toml")
    result = run_script("--write", "--held", "M3", config=config)
    assert result.returncode == 1
    assert "changed by the ECO: M3" in result.stdout


def test_held_layer_unknown_fails(tmp_path):
    config = copy(tmp_path, CONFIG.read_text(), "bpu_eco.toml")
    result = run_script("--write", "--held", "M99", config=config)
    assert result.returncode == 1
    assert "unknown to the LEF: M99" in result.stdout


def test_held_layer_unchanged_passes(tmp_path):
    config = copy(tmp_path, CONFIG.read_text(), "bpu_eco.toml")
    result = run_script("--write", "--held", "M4", config=config)
    assert result.returncode == 0, result.stdout
