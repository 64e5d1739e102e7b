# ==================================================================
# cell_models.py  ASAP7 simulation models for every flavour
# ==================================================================
"""Write the kit's cell models for the R, L and SL flavours into a build folder."""

import os
import re
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
MACRO_MODELS = Path(__file__).resolve().parents[1] / "macros"

# Flop and latch outputs get 50 ps. The models have no delays of their own,
# so without it a flop behind a deeper zero-delay clock buffer chain would
# sample its neighbour's new value in the same time step.
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
OUTPUT_DELAY = "0.05"


def write_models(folder):
    """Models of every kit cell in the three flavours; returns the file list."""
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v"))
    if not sources:
        raise FileNotFoundError(f"no ASAP7 cell models in {KIT_MODELS}")
    empty = KIT_MODELS / "empty.v"
    if not empty.is_file():
        raise FileNotFoundError(f"{empty} not found")

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for flavour in FLAVOURS:
        for source in sources + [empty]:
            text = source.read_text()
            if source == empty:
                text = "`timescale 1ns/10ps\n" + text
            text, delayed = STORAGE_OUTPUT.subn(rf"\1buf #({OUTPUT_DELAY}) (\2, \3);", text)
            if "_SEQ_" in source.name and delayed == 0:
                raise ValueError(f"{source}: no flop output found to delay")
            text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ").replace("_ASAP7_75t_R;", f"_ASAP7_75t_{flavour};")
            target = folder / f"{source.stem}_{flavour}.v"
            target.write_text(text)
            written.append(target)
    return written


def macro_models():
    models = sorted(MACRO_MODELS.glob("*.sv"))
    if len(models) < 2:
        raise FileNotFoundError(f"the macro models are missing from {MACRO_MODELS}")
    return models
