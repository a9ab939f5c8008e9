#!/usr/bin/env python3
"""Four-state simulation of the top's netlist after reset."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
SRAMS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}
# Flop outputs change this long after the clock edge. Without it, a register
# behind a deeper chain of clock buffers or gates takes its input after the
# register before it has already changed.
CLOCK_TO_Q_NS = "0.05"


def run(command, log):
    print("fourstate: " + " ".join(str(word) for word in command[:3]) + " ...", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run([str(word) for word in command], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.stdout.write("".join(open(log).readlines()[-20:]))
        print(f"FAIL run: {command[0]} exited with {result.returncode} (log {log})")
        sys.exit(1)


def write_cell_models(work):
    """Write functional models of the standard cells from their Liberty."""
    raw = work / "cells_raw.v"
    run(["yosys", "-q", "-l", work / "cells.log", "-p",
         f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {raw}"], work / "cells_run.log")

    # Delay every output of a sequential cell
    models = ["`timescale 1ns / 1ps\n"]
    for module in re.split(r"(?m)^(?=module )", raw.read_text()):
        if "always @" in module:
            outputs = set(re.findall(r"(?m)^\s*output (\w+);", module))
            module = re.sub(r"(?m)^(\s*)assign (\w+) = ",
                            lambda match: f"{match[1]}assign #{CLOCK_TO_Q_NS} {match[2]} = "
                            if match[2] in outputs else match[0], module)
        models.append(module)
    cells = work / "cells.v"
    cells.write_text("".join(models))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of pea_top")
    parser.add_argument("--part", required=True, help="netlist of pea_part")
    parser.add_argument("--work", required=True, help="folder for models, simulator and logs")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    for name, path in (("top", args.top), ("part", args.part)):
        if not Path(path).is_file():
            print(f"FAIL input/{name}: {path} is missing")
            sys.exit(1)
    print(f"fourstate: {args.top} with {args.part}")

    # Build the simulator
    cells = write_cell_models(work)
    srams = []
    for name, core in SRAMS.items():
        srams += [SRAM_MODELS / f"{name}.v", SRAM_MODELS / core]
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "fourstate_tb", "-o", work / "fourstate.vvp",
         SCRIPTS / "fourstate_tb.sv", SCRIPTS / "fourstate_cells.v", cells, *srams, args.part, args.top],
        work / "compile.log")

    # Run it and judge every output
    run(["vvp", "-n", work / "fourstate.vvp"], work / "sim.log")
    lines = (work / "sim.log").read_text().splitlines()
    results = [line for line in lines if re.match(r"(PASS|FAIL) \S+: ", line)]
    for line in lines:
        if line.startswith(("PASS ", "FAIL ", "fourstate: ")):
            print(line)
    failed = [line for line in results if line.startswith("FAIL")]
    finished = any(re.match(r"fourstate: \d+ of \d+ control outputs unknown", line) for line in lines)
    if not finished or not results:
        print(f"FAIL run: no verdict from the simulation (log {work / 'sim.log'})")
        sys.exit(1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
