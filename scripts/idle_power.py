#!/usr/bin/env python3
# Idle power against the power virus

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
SRAM_MODELS = [KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
SCOPE = "idle_power_harness/tb/dut"


class CheckError(Exception):
    pass


def run(command, log, cwd=None, env=None):
    print("idle_power: " + " ".join(str(part) for part in command[:3]) + " ... > " + str(log), flush=True)
    with open(log, "w") as stream:
        done = subprocess.run([str(part) for part in command], stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=env)
    return done.returncode, Path(log).read_text(errors="replace")


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-+\d.eE]+)\s*$", text, re.M)}


def bench_passed(text):
    lines = [line for line in text.splitlines() if line.strip()]
    return bool(lines) and "BENCH FAIL" not in text and any(line.strip() == "BENCH PASS" for line in lines[-3:])


def build(options, work):
    cells = work / "cells.v"
    print(f"idle_power: cell models from {CELL_LIB.name}", flush=True)
    code, text = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIB}; write_verilog -noattr {cells}"],
                     work / "cells.log", env=dict(os.environ, TMPDIR="/tmp"))
    if code or not cells.is_file():
        raise CheckError(f"yosys could not write the cell models; see {work / 'cells.log'}")

    sources = [cells, options.root / "scripts/idle_power_cells.v", *SRAM_MODELS]
    sources += [KIT / f"sg13g2_sram/verilog/{name}.v" for name in SRAMS]
    sources += [*options.netlists, options.bench, options.root / "scripts/idle_power_harness.sv"]
    missing = [str(path) for path in sources if not Path(path).is_file()]
    if missing:
        raise CheckError("missing " + ", ".join(missing))
    print(f"idle_power: building the netlist bench from {', '.join(str(path) for path in options.netlists)}", flush=True)
    # Split the generated functions, or one file of the netlist takes the compiler an hour.
    code, _ = run(["verilator", "--cc", "--exe", "--main", "--timing", "--trace-saif", "-j", options.threads,
                   "--output-split", "8000", "--output-split-cfuncs", "8000",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
                   "--top-module", "idle_power_harness", "-Mdir", work / "obj", "-o", "sim", *sources],
                  work / "verilate.log", env=dict(os.environ, TMPDIR="/tmp"))
    if code:
        raise CheckError(f"verilator failed; see {work / 'verilate.log'}")

    # The bench's main process is one coroutine of over 100,000 lines, which
    # takes the compiler most of an hour with optimization, so its files are
    # compiled without.
    # The precompiled headers then match only one of the two passes, so the
    # plain header is put where the compiler looks when a header does not match.
    make = ["make", "-C", work / "obj", "-f", "Vidle_power_harness.mk", "-j", options.threads]
    for kind in ("fast", "slow"):
        (work / f"obj/Vidle_power_harness__pch.h.{kind}").write_text((work / "obj/Vidle_power_harness__pch.h").read_text())
    bench_objects = [path.with_suffix(".o").name for path in sorted((work / "obj").glob("*.cpp"))
                     if "VlCoroutine" in path.read_text(errors="replace")]
    code, _ = run(make + ["OPT_FAST=-O0", "OPT_SLOW=-O0", *bench_objects], work / "compile_bench.log")
    if code:
        raise CheckError(f"the bench did not compile; see {work / 'compile_bench.log'}")
    code, _ = run(make + ["OPT_FAST=-O1", "OPT_SLOW=-O0", "OPT_GLOBAL=-O1", "sim"], work / "compile.log")
    if code:
        raise CheckError(f"the netlist bench did not compile; see {work / 'compile.log'}")
    return work / "obj/sim"


def simulate(options, simulator, work, name, plusargs):
    code, text = run([simulator, *plusargs], work / f"{name}.log", cwd=options.root)
    if code:
        raise CheckError(f"run {name} stopped with code {code}; see {work / name}.log")
    return text


def power(options, work, name, saif):
    if not saif.is_file() or saif.stat().st_size == 0:
        raise CheckError(f"run {name} left no activity file {saif}")
    libs = [CELL_LIB] + [KIT / f"sg13g2_sram/lib/{sram}_typ_1p20V_25C.lib" for sram in SRAMS]
    env = dict(os.environ, POWER_LIBS=" ".join(map(str, libs)), POWER_NETLISTS=" ".join(map(str, options.netlists)),
               POWER_TOP="pea_top", POWER_SDC=str(options.root / "constraints/pea_top.sdc"),
               POWER_SPEF=" ".join(options.spef), POWER_SAIF=str(saif), POWER_SCOPE=SCOPE)
    code, text = run(["sta", "-no_init", "-no_splash", "-threads", options.threads, "-exit",
                      options.root / "scripts/idle_power.tcl"], work / f"{name}_power.log", env=env)
    if code or "Error" in text:
        raise CheckError(f"sta failed on run {name}; see {work / name}_power.log")

    # annotation: every pin with activity from the run, or the figure means little
    annotated = re.search(r"^saif\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"no activity annotation count in {work / name}_power.log")
    share = 100.0 * int(annotated[1]) / max(1, int(annotated[1]) + int(unannotated[1]))
    if share < options.annotation:
        raise CheckError(f"run {name}: the activity file annotates {share:.1f}% of the pins, below {options.annotation:g}%")
    rows = {group: [float(value) for value in values.split()]
            for group, values in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-+\d.eE\s]+?)\s+[\d.]+%\s*$", text, re.M)}
    if "Total" not in rows or "Macro" not in rows or len(rows["Total"]) != 4:
        raise CheckError(f"no power table in {work / name}_power.log")
    total, macro, pad = rows["Total"][3], rows["Macro"][3], rows.get("Pad", [0, 0, 0, 0])[3]
    return {"total": total, "cells": total - macro - pad, "macros": macro, "annotation": share}


def main():
    parser = argparse.ArgumentParser(description="Idle power of the block over its standard-cell power under the power virus")
    parser.add_argument("--netlists", nargs="+", type=Path, default=[Path("build/pea_part/1_synth.v"), Path("build/pea_top/1_synth.v")])
    parser.add_argument("--bench", type=Path, default=Path("tb/pea_tb.sv"))
    parser.add_argument("--spef", nargs="*", default=[], help="pairs of instance path and SPEF file, '.' for the top")
    parser.add_argument("--work", type=Path, default=Path("build/idle_power"))
    parser.add_argument("--limit", type=float, default=15.0, help="percent")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--annotation", type=float, default=95.0, help="least share of pins with activity from the run, percent")
    parser.add_argument("--force-clock-gates", action="store_true", help="hold the root clock gates open over the idle window")
    parser.add_argument("--estimate", action="store_true", help="mark the figures as estimates")
    options = parser.parse_args()
    options.root = Path.cwd()
    options.work.mkdir(parents=True, exist_ok=True)
    work = options.work.resolve()
    if len(options.spef) % 2:
        print("FAIL input: --spef takes pairs of instance and file")
        return 2

    try:
        simulator = build(options, work)

        # idle: find the window, then dump only inside it
        text = simulate(options, simulator, work, "idle_window", ["+test=idle", "+dump_from_ns=1e15", f"+dump_file={work}/unused.saif"])
        found = figures(text)
        if not bench_passed(text):
            raise CheckError(f"run idle did not pass on the netlist; see {work}/idle_window.log")
        if not {"idle_start_ns", "idle_end_ns"} <= found.keys() or found["idle_end_ns"] <= found["idle_start_ns"]:
            raise CheckError("run idle printed no idle window (FIGURE idle_start_ns and idle_end_ns)")
        start, end = found["idle_start_ns"], found["idle_end_ns"]
        print(f"idle_power: idle window {start:.1f} to {end:.1f} ns", flush=True)
        plusargs = ["+test=idle", f"+dump_from_ns={start}", f"+dump_to_ns={end}", f"+dump_file={work}/idle.saif"]
        if options.force_clock_gates:
            plusargs.append(f"+force_clock_gates_ns={start}")
        simulate(options, simulator, work, "idle", plusargs)

        # workload: the whole run, as for sign-off's power
        text = simulate(options, simulator, work, "workload", ["+test=workload", f"+dump_file={work}/workload.saif"])
        if not bench_passed(text):
            raise CheckError(f"run workload did not pass on the netlist; see {work}/workload.log")

        idle = power(options, work, "idle", work / "idle.saif")
        virus = power(options, work, "workload", work / "workload.saif")
    except CheckError as error:
        print(f"FAIL input: {error}")
        return 2

    mark = " (estimate)" if options.estimate else ""
    ratio = 100.0 * idle["total"] / virus["cells"]
    for name, figures_of in (("workload", virus), ("idle", idle)):
        print(f"idle_power: {name:<8} cells {1e3 * figures_of['cells']:9.4f} mW  SRAMs {1e3 * figures_of['macros']:9.4f} mW  "
              f"total {1e3 * figures_of['total']:9.4f} mW  annotation {figures_of['annotation']:.1f}%{mark}")
    print(f"FIGURE idle_power_mw {1e3 * idle['total']:.6g}")
    print(f"FIGURE virus_cell_power_mw {1e3 * virus['cells']:.6g}")
    print(f"FIGURE idle_power_pct {ratio:.6g}")
    verdict = "PASS" if ratio <= options.limit else "FAIL"
    print(f"idle_power: idle {1e3 * idle['total']:.4f} mW is {ratio:.3f}% of {1e3 * virus['cells']:.4f} mW, "
          f"limit {options.limit:g}%: {verdict}{mark}")
    if verdict != "PASS":
        print(f"FAIL idle_power: {ratio:.3f}% over {options.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
