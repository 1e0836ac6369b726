#!/usr/bin/env python3
"""Four-state reset check of the tile."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time

import sim_kit

BENCH = pathlib.Path("tests/four_state_tb.sv")
PACKAGE = pathlib.Path("rtl/edt_pkg.sv")
SRAM_LIBERTY = f"sky130_sram_macros/lib/{sim_kit.SRAM}_TT_1p8V_25C.lib"

# The control flop whose reset the self-test removes, and the line that resets it
MUTANT_FILE = "merger.sv"
MUTANT_LINE = "      open_valid <= '0;\n"


def say(text):
    print(f"check-four-state: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode


def rtl_files():
    return [pathlib.Path(name) for name in json.loads(pathlib.Path("design.json").read_text())["files"]]


# Elaborate the RTL with Yosys, processes only and nothing optimised.
# Icarus cannot index the RTL's packed arrays of arrays with a variable, so
# the RTL enters the simulation as this elaboration; its multiplexers carry
# an unknown select to the output, where the RTL's if statements would not.
def elaborate(files, work):
    kit = sim_kit.kit_dir()
    netlist = work / "edt_tile_rtl.v"
    script = work / "elaborate.tcl"
    script.write_text("\n".join([
        "yosys -import",
        f"read_verilog -lib {kit / 'sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v'}",
        f"read_liberty -lib {kit / SRAM_LIBERTY}",
        f"read_slang --top edt_tile {' '.join(str(path) for path in files)}",
        "hierarchy -check -top edt_tile",
        "yosys proc",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {netlist}",
        "",
    ]))
    say(f"elaborating {len(files)} RTL files with Yosys")
    if run(["yosys", "-m", "slang", "-q", "-c", str(script)], work / "elaborate.log") != 0 or not netlist.exists():
        fail(f"Yosys could not elaborate the RTL, see {work / 'elaborate.log'}")
    return [netlist]


def simulate(name, design, work):
    image = work / f"{name}.vvp"
    sram = sim_kit.sram_copy(work)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", str(image), "-s", "four_state_tb"]
    command += [str(path) for path in sim_kit.cell_models()] + [str(sram), str(PACKAGE)]
    command += [str(path) for path in design] + [str(BENCH)]
    say(f"{name}: compiling {' '.join(str(path) for path in design)}")
    if run(command, work / f"{name}_compile.log") != 0:
        fail(f"{name}: iverilog failed, see {work / f'{name}_compile.log'}")

    started = time.time()
    passed = False
    process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(work / f"{name}_simulate.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith("four_state_tb:"):
                print(f"  {name}: {line}", end="", flush=True)
            if line.strip() == "four_state_tb: PASS":
                passed = True
    status = process.wait()
    say(f"{name}: {'passed' if passed and status == 0 else 'failed'} in {time.time() - started:.0f} s")
    return passed and status == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--designs", default="rtl,synth", help="rtl, synth or both, comma separated")
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--drop-reset", action="store_true",
                        help=f"remove the reset of open_valid in a scratch copy of rtl/{MUTANT_FILE}")
    options = parser.parse_args()

    started = time.time()
    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    missing = sim_kit.missing_models() + [path for path in (BENCH, PACKAGE) if not path.exists()]
    if missing:
        fail(f"{missing[0]} is missing")

    # Copy the RTL to a scratch folder and drop one reset when asked
    files = rtl_files()
    if options.drop_reset:
        scratch = work / "rtl"
        scratch.mkdir(exist_ok=True)
        copies = []
        for path in files:
            copy = scratch / path.name
            text = path.read_text()
            if path.name == MUTANT_FILE:
                if text.count(MUTANT_LINE) != 1:
                    fail(f"rtl/{MUTANT_FILE} no longer holds the reset of open_valid")
                text = text.replace(MUTANT_LINE, "")
                say(f"scratch copy {copy}: reset of open_valid removed")
            copy.write_text(text)
            copies.append(copy)
        files = copies

    results = {}
    for name in options.designs.split(","):
        if name == "rtl":
            design = elaborate(files, work)
        elif name == "synth":
            design = [pathlib.Path("build/edt_tile/1_synth.v"), pathlib.Path("build/edt_lane/1_synth.v")]
            absent = [path for path in design if not path.exists()]
            if absent:
                fail(f"{absent[0]} is missing; build it with make tile-synth lane-synth")
        else:
            fail(f"unknown design {name}")
        results[name] = simulate(name, design, work)

    seconds = time.time() - started
    failed = [name for name, passed in results.items() if not passed]
    if failed:
        fail(f"control outputs unknown after reset in {', '.join(failed)} ({seconds:.0f} s)")
    say(f"PASS evt_valid, evt_end_of_row and ring_out_valid known after reset in {', '.join(results)} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
