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
    # Verilator adds its own report after $finish, in lines that begin with "- ".
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return bool(lines) and "BENCH FAIL" not in text and lines[-1] == "BENCH PASS"


def saif_window(first, last, window):
    # Subtract the dump that ends at the window start from the one that ends
    # at the window end. Both come from the same model, so their lines match
    # one for one apart from the counts and the duration.
    print(f"idle_power: window activity {last.name} minus {first.name} > {window.name}", flush=True)
    count = 0
    with open(first) as early, open(last) as late, open(window, "w") as out:
        for number, (before, after) in enumerate(zip(early, late, strict=True), 1):
            if before == after:
                out.write(after)
                continue
            head_before, _, tail_before = before.partition("(T0 ")
            head_after, _, tail_after = after.partition("(T0 ")
            duration_before = re.fullmatch(r"\(DURATION (\d+)\)\s*", before)
            duration_after = re.fullmatch(r"\(DURATION (\d+)\)\s*", after)
            if duration_before and duration_after:
                out.write(f"(DURATION {int(duration_after[1]) - int(duration_before[1])})\n")
                continue
            if not tail_before or head_before != head_after:
                raise CheckError(f"activity files {first.name} and {last.name} differ in structure at line {number}")
            counts_before = re.findall(r"\((T0|T1|TZ|TX|TB|TC|IG) (\d+)\)", "(T0 " + tail_before)
            counts_after = re.findall(r"\((T0|T1|TZ|TX|TB|TC|IG) (\d+)\)", "(T0 " + tail_after)
            if [key for key, _ in counts_before] != [key for key, _ in counts_after]:
                raise CheckError(f"activity files {first.name} and {last.name} differ in structure at line {number}")
            counts = [(key, int(value) - int(old)) for (key, value), (_, old) in zip(counts_after, counts_before)]
            if any(value < 0 for _, value in counts):
                raise CheckError(f"activity at line {number} of {last.name} is below that of {first.name}")
            out.write(head_after + " ".join(f"({key} {value})" for key, value in counts) + ")\n")
            count += 1
    if not count:
        raise CheckError(f"activity files {first.name} and {last.name} do not differ")
    return window


def spef_design(path):
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                return line.split()[1].strip('"')
            if line.startswith("*D_NET"):
                break
    raise CheckError(f"no *DESIGN line in {path}")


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
    code, _ = run(["verilator", "--cc", "--exe", "--main", "--timing", "--trace-saif", "--trace-underscore", "-j", options.threads,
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
    spef = " ".join(f"{design} {path}" for design, path in options.parasitics.items())
    env = dict(os.environ, POWER_LIBS=" ".join(map(str, libs)), POWER_NETLISTS=" ".join(map(str, options.netlists)),
               POWER_TOP="pea_top", POWER_SDC=str(options.root / "constraints/pea_top.sdc"),
               POWER_SPEF=spef, POWER_SAIF=str(saif), POWER_SCOPE=SCOPE)
    code, text = run(["sta", "-no_init", "-no_splash", "-threads", options.threads, "-exit",
                      options.root / "scripts/idle_power.tcl"], work / f"{name}_power.log", env=env)
    if code or re.search(r"^Error", text, re.M):
        raise CheckError(f"sta failed on run {name}; see {work / name}_power.log")

    # check the pins with activity from the run
    annotated = re.search(r"^saif\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"no activity annotation count in {work / name}_power.log")
    share = 100.0 * int(annotated[1]) / max(1, int(annotated[1]) + int(unannotated[1]))
    print(f"idle_power: run {name}: the activity file annotates {annotated[1]} pins, {share:.2f}%", flush=True)
    if share < options.annotation:
        raise CheckError(f"run {name}: the activity file annotates {share:.1f}% of the pins, below {options.annotation:g}%")

    # check the wires with parasitics
    wires = {}
    for design in options.parasitics:
        found = re.search(rf"^idle_power: spef {design} on (\d+) instances?\s*$", text, re.M)
        if not found or int(found[1]) == 0:
            raise CheckError(f"parasitics of {design} not read onto any instance; see {work / name}_power.log")
    if options.parasitics:
        found = re.search(r"^Found (\d+) unannotated drivers\.\s*$", text, re.M)
        if not found:
            raise CheckError(f"no parasitic annotation count in {work / name}_power.log")
        wires["unannotated"] = int(found[1])

    rows = {group: [float(value) for value in values.split()]
            for group, values in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-+\d.eE\s]+?)\s+[\d.]+%\s*$", text, re.M)}
    if "Total" not in rows or "Macro" not in rows or len(rows["Total"]) != 4:
        raise CheckError(f"no power table in {work / name}_power.log")
    total, macro, pad = rows["Total"][3], rows["Macro"][3], rows.get("Pad", [0, 0, 0, 0])[3]
    return {"total": total, "cells": total - macro - pad, "macros": macro, "annotation": share, **wires}


def main():
    parser = argparse.ArgumentParser(description="Idle power of the block over its standard-cell power under the power virus")
    parser.add_argument("--netlists", nargs="+", type=Path, required=True, help="the partition's netlist and the top's")
    parser.add_argument("--bench", type=Path, default=Path("tb/pea_tb.sv"))
    parser.add_argument("--spef", nargs="*", type=Path, default=[], help="SPEF files, each read onto every instance of its design")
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

    try:
        # check the inputs
        missing = [str(path) for path in [*options.netlists, *options.spef] if not path.is_file()]
        if missing:
            raise CheckError("missing " + ", ".join(missing))
        options.parasitics = {}
        for path in options.spef:
            design = spef_design(path)
            if design in options.parasitics:
                raise CheckError(f"two SPEF files for {design}")
            options.parasitics[design] = path.resolve()
        notes = []
        if options.estimate:
            notes.append("--estimate given")
        for design in ("pea_part", "pea_top"):
            if design not in options.parasitics:
                notes.append(f"no parasitics for {design}")
                print(f"idle_power: no SPEF for {design}, so its wires are not annotated", flush=True)
            else:
                print(f"idle_power: parasitics of {design} from {options.parasitics[design]}", flush=True)
        if any("synth" in path.name for path in options.netlists):
            notes.append("synthesized netlist")

        simulator = build(options, work)

        # find the idle window on a full run
        text = simulate(options, simulator, work, "idle_window", ["+test=idle", f"+dump_file={work}/idle_full.saif"])
        (work / "idle_full.saif").unlink(missing_ok=True)
        found = figures(text)
        if not bench_passed(text):
            raise CheckError(f"run idle did not pass on the netlist; see {work}/idle_window.log")
        if not {"idle_start_ns", "idle_end_ns"} <= found.keys() or found["idle_end_ns"] <= found["idle_start_ns"]:
            raise CheckError("run idle printed no idle window (FIGURE idle_start_ns and idle_end_ns)")
        start, end = found["idle_start_ns"], found["idle_end_ns"]
        print(f"idle_power: idle window {start:.1f} to {end:.1f} ns", flush=True)

        # dump to each end of the window
        forced = [f"+force_clock_gates_ns={start}"] if options.force_clock_gates else []
        for name, stop in (("idle_to_start", start), ("idle_to_end", end)):
            text = simulate(options, simulator, work, name, ["+test=idle", f"+dump_to_ns={stop}", f"+dump_file={work}/{name}.saif", *forced])
            if f"harness: dump ends at {stop:.3f} ns" not in text:
                raise CheckError(f"run {name} did not reach {stop:.3f} ns; see {work}/{name}.log")
        saif_window(work / "idle_to_start.saif", work / "idle_to_end.saif", work / "idle.saif")

        # workload: the whole run, as for sign-off's power
        text = simulate(options, simulator, work, "workload", ["+test=workload", f"+dump_file={work}/workload.saif"])
        if not bench_passed(text):
            raise CheckError(f"run workload did not pass on the netlist; see {work}/workload.log")

        idle = power(options, work, "idle", work / "idle.saif")
        virus = power(options, work, "workload", work / "workload.saif")
    except CheckError as error:
        print(f"FAIL input: {error}")
        return 2

    for name, result in (("workload", virus), ("idle", idle)):
        if result.get("unannotated"):
            notes.append(f"{result['unannotated']} drivers without parasitics in run {name}")
    mark = " (estimate: " + ", ".join(notes) + ")" if notes else ""
    ratio = 100.0 * idle["total"] / virus["cells"]
    for name, result in (("workload", virus), ("idle", idle)):
        print(f"idle_power: {name:<8} cells {1e3 * result['cells']:9.4f} mW  SRAMs {1e3 * result['macros']:9.4f} mW  "
              f"total {1e3 * result['total']:9.4f} mW  annotation {result['annotation']:.1f}%")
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
