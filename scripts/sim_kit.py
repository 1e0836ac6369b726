"""Kit models for Icarus runs."""

import os
import pathlib
import re

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def kit_dir():
    return pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"


def cell_models():
    cells = kit_dir() / "sky130_fd_sc_hd/verilog"
    return [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]


def missing_models():
    return [path for path in cell_models() + [sram_model()] if not path.exists()]


def sram_model():
    return kit_dir() / f"sky130_sram_macros/verilog/{SRAM}.v"


# Write the SRAM model's run-time copy with VERBOSE at 0, and with the memory
# declared before the port processes, since Icarus refuses its use ahead of
# the declaration.
def sram_copy(work):
    text = sram_model().read_text()
    text = re.sub(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", text)
    declaration = re.search(r"\n(\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];)", text)
    if declaration is None or "parameter VERBOSE = 0" not in text:
        raise RuntimeError(f"{sram_model()} is not laid out as expected")
    text = text.replace(declaration.group(0), "\n", 1)
    text = text.replace("  reg  csb0_reg;", declaration.group(1).strip().join(["  ", "\n  reg  csb0_reg;"]), 1)
    copy = pathlib.Path(work) / f"{SRAM}.v"
    copy.write_text(text)
    return copy
