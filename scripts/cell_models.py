# ----------------------------------------------------------------------
# cell_models.py  ASAP7 cell models of every flavour for Icarus
# ----------------------------------------------------------------------

import os
import re
from pathlib import Path

STDCELL = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
SOURCES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
           "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
           "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
FLAVOURS = ("R", "L", "SL")

# The project's own clock gate model replaces the kit's.
OWN_MODELS = {"ICGx1_ASAP7_75t_L"}

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b\n?", re.S | re.M)
DELAYED = re.compile(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", re.M)
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((Q|QN), ", re.M)


def flavoured(text, flavour):
    """One kit module for one flavour, without timing, storage output delayed."""
    # The timing checks drove the delayed_* copies of the inputs.
    delayed = [name.strip()[len("delayed_"):] for line in DELAYED.findall(text) for name in line.split(",")]
    aliases = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    text = SPECIFY.sub(aliases, text)
    if "altos_dff" in text or "altos_latch" in text:
        # Every clock buffer has zero delay, so a flop output that changed in
        # the same time step as the clock would race a later leaf of the tree.
        text = STORAGE_OUTPUT.sub(r"\1buf #0.02 (\2, ", text)
    return re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text, count=1)


def build(destination):
    """Writes the models of the three flavours into one file and returns it."""
    destination = Path(destination)
    destination.parent.mkdir(parents=True, exist_ok=True)
    sources = [STDCELL / name for name in SOURCES]
    newest = max(path.stat().st_mtime for path in sources)
    if destination.exists() and destination.stat().st_mtime > max(newest, Path(__file__).stat().st_mtime):
        return destination
    pieces = ["`timescale 1ns/10ps\n"]
    for path in sources:
        text = path.read_text()
        # primitives carry their own include guards: keep everything else once
        pieces.append(MODULE.sub("", text))
        for match in MODULE.finditer(text):
            for flavour in FLAVOURS:
                if f"{match.group(1)}_ASAP7_75t_{flavour}" in OWN_MODELS:
                    continue
                pieces.append(flavoured(match.group(0), flavour) + "\n")
    # written aside and renamed, for checks that run side by side
    partial = destination.with_suffix(f".{os.getpid()}.partial")
    partial.write_text("".join(pieces))
    partial.replace(destination)
    return destination
