# ==================================================================
# test_check_floorplan.py  The floorplan check fails on a bad layout
# ==================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
SPARE_ITEMS = ("spare cells", "spare plan", "spare mix", "spares in regions", "bank spares",
               "fetch_ready spares", "spread spares", "spare share")


def run_check(def_file, config, spares=CASES / "spares.txt"):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--def", str(def_file), "--config", str(config), "--spares", str(spares),
               "--lef", str(LEF / "asap7sc7p5t_28_L_1x_220121a.lef"), str(LEF / "asap7sc7p5t_28_R_1x_220121a.lef"),
               str(LEF / "fakeregfile_128x64.lef"), str(LEF / "fakeram7_64x256.lef")]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def items(result):
    found = {}
    for line in result.stdout.splitlines():
        match = re.match(r"check_floorplan: (ok  |MISS) ([^:]+): (.*)$", line)
        if match:
            found[match.group(2)] = (match.group(1).strip(), match.group(3))
    return found


def test_bad_floorplan_fails():
    # One bank turned R180, no keep-outs on the checkpoints, no spare cells,
    # redirect and retire pins off their edge, one chain, routing up to M9
    result = run_check(CASES / "floorplan_bad.def", CASES / "floorplan_bad_config.mk")
    assert result.returncode == 1, result.stdout
    misses = [line for line in result.stdout.splitlines() if " MISS " in line]
    for item in ("routing layers", "macro orientation", "macro keep-outs", "spare mix", "pin sides",
                 "chain count"):
        assert any(f"MISS {item}:" in line for line in misses), f"{item} not reported:\n{result.stdout}"
    assert result.stdout.rstrip().splitlines()[-1].startswith("check_floorplan: FAIL")


def test_unreadable_input_fails(tmp_path):
    missing = tmp_path / "absent.def"
    result = run_check(missing, CASES / "floorplan_bad_config.mk")
    assert result.returncode == 1
    assert "cannot read the inputs" in result.stdout


# ------------------------------------------------------------------
# Spare regions
# ------------------------------------------------------------------

def spare_case(tmp_path, edit=None):
    """The spare case with enough functional cells for the share, after an optional edit of its DEF."""
    text = (CASES / "spares.def").read_text()
    logic = "".join(f"    - logic_{index} INVx1_ASAP7_75t_R + PLACED ( {1080 + 162 * (index % 300)} "
                    f"{1080 + 270 * (index // 300)} ) N ;\n" for index in range(1200))
    text = text.replace("END COMPONENTS", logic + "END COMPONENTS")
    if edit:
        text = edit(text)
    path = tmp_path / "spares.def"
    path.write_text(text)
    return path


def test_spares_as_planned_pass(tmp_path):
    found = items(run_check(spare_case(tmp_path), CASES / "spares_config.mk"))
    for item in SPARE_ITEMS:
        assert found.get(item, ("absent",))[0] == "ok", f"{item}: {found.get(item)}"
    assert found["placed cells"][1].startswith("1,201 of 1,201 functional cells placed")
    assert found["spare cells"][1].startswith("23 of 23 spare cells placed")


def test_region_without_its_spares_fails(tmp_path):
    def drop_bank1(text):
        return "".join(line for line in text.splitlines(True) if "spares.bank1." not in line)
    result = run_check(spare_case(tmp_path, drop_bank1), CASES / "spares_config.mk")
    assert result.returncode == 1
    status, detail = items(result)["spare mix"]
    assert status == "MISS" and "bank1 has no spares" in detail, detail


def test_spare_outside_its_region_fails(tmp_path):
    def move(text):
        return text.replace("spares.spread_2_1.cell1 NOR2x1_ASAP7_75t_R + FIXED ( 45900 31320 )",
                            "spares.spread_2_1.cell1 NOR2x1_ASAP7_75t_R + FIXED ( 45900 11070 )")
    result = run_check(spare_case(tmp_path, move), CASES / "spares_config.mk")
    assert result.returncode == 1
    status, detail = items(result)["spares in regions"]
    assert status == "MISS" and "spares.spread_2_1.cell1 at (45.900, 11.070) is outside spread_2_1" in detail, detail


def test_wrong_mix_fails(tmp_path):
    def swap(text):
        return text.replace("spares.fetch_ready.cell3 NAND2x1_ASAP7_75t_R",
                            "spares.fetch_ready.cell3 NOR2x1_ASAP7_75t_R")
    result = run_check(spare_case(tmp_path, swap), CASES / "spares_config.mk")
    assert result.returncode == 1
    status, detail = items(result)["spare mix"]
    assert status == "MISS"
    assert "fetch_ready lacks 1 NAND2x1_ASAP7_75t_R and has 1 NOR2x1_ASAP7_75t_R too many" in detail, detail


def test_unreadable_spare_report_fails(tmp_path):
    result = run_check(spare_case(tmp_path), CASES / "spares_config.mk", spares=tmp_path / "absent.txt")
    assert result.returncode == 1
    found = items(result)
    assert found["spare plan"][0] == "MISS" and "cannot read the spare report" in found["spare plan"][1]
    assert all(found[item][0] == "MISS" for item in ("spare mix", "bank spares", "spread spares"))
    assert result.stdout.rstrip().splitlines()[-1].startswith("check_floorplan: FAIL")

    garbled = tmp_path / "garbled.txt"
    garbled.write_text((CASES / "spares.txt").read_text().replace("region bank1 29.160", "region bank1 west"))
    status, detail = items(run_check(spare_case(tmp_path), CASES / "spares_config.mk", spares=garbled))["spare plan"]
    assert status == "MISS" and "cannot parse 'region bank1 west" in detail, detail


def test_region_far_from_its_bank_fails(tmp_path):
    def shift(text):
        return text.replace("( 20000 4320 ) N", "( 30000 4320 ) N")
    status, detail = items(run_check(spare_case(tmp_path, shift), CASES / "spares_config.mk"))["bank spares"]
    assert status == "MISS" and detail.startswith("bank0 14.45 to 15.31 um west"), detail


def test_spread_anchor_off_grid_fails(tmp_path):
    spares = tmp_path / "spares.txt"
    text = (CASES / "spares.txt").read_text()
    spares.write_text(text.replace("region spread_2_0 46.080", "region spread_2_0 40.080"))
    status, detail = items(run_check(spare_case(tmp_path), CASES / "spares_config.mk", spares=spares))["spread spares"]
    assert status == "MISS" and "spread_2_0 anchor (40.080, 11.205) is not the grid point (46.080, 11.205)" in detail


def test_too_many_spares_fail():
    # The case without its functional cells: 23 spares beside one flop
    status, detail = items(run_check(CASES / "spares.def", CASES / "spares_config.mk"))["spare share"]
    assert status == "MISS" and detail.startswith("23 spare cells, 2300.00% of 1 functional cells"), detail
