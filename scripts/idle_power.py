#!/usr/bin/env python3
# Idle power against the power virus

import argparse
import hashlib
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
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]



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
    # Verilator adds its own report after $finish, in lines that begin with "- ",
    # and the harness its beat counts.
    lines = [line.strip() for line in text.splitlines()
             if line.strip() and not line.startswith("- ") and not line.startswith("harness: ")]
    return bool(lines) and "BENCH FAIL" not in text and lines[-1] == "BENCH PASS"


def saif_window(first, last, window):
    # Subtract the dump that ends at the window start from the one that ends
    # at the window end. Both come from the same model, so their lines match
    # one for one apart from the counts and the duration. The harness's own
    # variables lie outside the block and differ between the runs, so their
    # counts are only kept from going negative.
    print(f"idle_power: window activity {last.name} minus {first.name} > {window.name}", flush=True)
    count = 0
    stack = []
    with open(first) as early, open(last) as late, open(window, "w") as out:
        for number, (before, after) in enumerate(zip(early, late, strict=True), 1):
            text = after.strip()
            if text == ")" and stack:
                stack.pop()
            elif text.startswith("(INSTANCE "):
                stack.append(text.split()[1])
            elif text == "(NET":
                stack.append(None)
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
            inside = "/".join(name for name in stack if name).startswith(SCOPE)
            if inside and any(value < 0 for _, value in counts):
                raise CheckError(f"activity at line {number} of {last.name} is below that of {first.name}")
            counts = [(key, max(0, value)) for key, value in counts]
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

    # take the bench of an earlier run when it was built from the same files
    digest = hashlib.sha256()
    for path in [CELL_LIB, *sources[1:]]:
        digest.update(Path(path).read_bytes())
    stamp = digest.hexdigest() + "\n"
    if options.bench_from:
        earlier = options.bench_from.resolve()
        if (earlier / "bench.sha").is_file() and (earlier / "bench.sha").read_text() == stamp and (earlier / "obj/sim").is_file():
            print(f"idle_power: netlist bench of {earlier} built from the same files", flush=True)
            return earlier / "obj/sim"
        print(f"idle_power: the netlist bench of {earlier} differs or is missing, so it is built again", flush=True)
    (work / "bench.sha").unlink(missing_ok=True)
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
    (work / "bench.sha").write_text(stamp)
    return work / "obj/sim"


def simulate(options, simulator, work, name, plusargs):
    code, text = run([simulator, *plusargs], work / f"{name}.log", cwd=options.root)
    if code:
        raise CheckError(f"run {name} stopped with code {code}; see {work / name}.log")
    return text


def simulate_together(options, simulator, work, runs):
    # Each run takes one thread, so up to the thread count run at once.
    texts = {}
    pending = list(runs.items())
    while pending:
        batch, pending = pending[:max(1, int(options.threads))], pending[max(1, int(options.threads)):]
        started = []
        for name, plusargs in batch:
            print(f"idle_power: {simulator} {' '.join(plusargs[:2])} ... > {work / name}.log", flush=True)
            stream = open(work / f"{name}.log", "w")
            started.append((name, stream, subprocess.Popen([str(simulator), *plusargs], stdout=stream,
                                                           stderr=subprocess.STDOUT, cwd=options.root)))
        for name, stream, process in started:
            code = process.wait()
            stream.close()
            if code:
                raise CheckError(f"run {name} stopped with code {code}; see {work / name}.log")
            texts[name] = (work / f"{name}.log").read_text(errors="replace")
    return texts


def saif_subtree(source, path, target):
    # Copy one instance of the dump under a root named after the bench, so
    # that the file reads with the scope pea_tb/dut or pea_tb/dut/u_partN.
    print(f"idle_power: activity of {'/'.join(path[2:])} > {target}", flush=True)
    depth = 0
    copying = False
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            if depth == 0 and not line.lstrip().startswith("(INSTANCE"):
                out.write(line)
                continue
            indent = len(line) - len(line.lstrip(" "))
            if not copying and line.strip() == f"(INSTANCE {path[depth]}" and indent == depth + 1:
                depth += 1
                if depth == len(path):
                    copying = True
                    out.write(" (INSTANCE pea_tb\n")
                    for number, name in enumerate(path[2:-1], 2):
                        out.write(" " * number + f"(INSTANCE {name}\n")
                    out.write(line)
                continue
            if copying:
                out.write(line)
                if line.strip() == ")" and indent == depth:
                    for number in range(len(path) - 2, 0, -1):
                        out.write(" " * number + ")\n")
                    out.write(")\n")
                    return target
    raise CheckError(f"no instance {'/'.join(path)} in {source}")


def supply_voltage():
    found = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", CELL_LIB.read_text(errors="replace"), re.M)
    if not found:
        raise CheckError(f"no nom_voltage in {CELL_LIB}")
    return float(found[1])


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

    rows = {group: [float(value) for value in values.split()]
            for group, values in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-+\d.eE\s]+?)\s+[\d.]+%\s*$", text, re.M)}
    if "Total" not in rows or "Macro" not in rows or len(rows["Total"]) != 4:
        raise CheckError(f"no power table in {work / name}_power.log")
    total, macro, pad = rows["Total"][3], rows["Macro"][3], rows.get("Pad", [0, 0, 0, 0])[3]
    result = {"total": total, "cells": total - macro - pad, "macros": macro, "annotation": share}
    if options.parasitics:
        result.update(wires(options, work, name, text, total))
    return result


def wires(options, work, name, text, total):
    for design in options.parasitics:
        found = re.search(rf"^idle_power: spef {design} on (\d+) instances?\s*$", text, re.M)
        if not found or int(found[1]) == 0:
            raise CheckError(f"parasitics of {design} not read onto any instance; see {work / name}_power.log")
    counts = re.search(r"^idle_power: drivers without parasitics: (\d+) loaded, (\d+) unloaded\s*$", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers\.\s*$", text, re.M)
    if not counts or not partial:
        raise CheckError(f"no parasitic annotation count in {work / name}_power.log")
    if int(partial[1]):
        raise CheckError(f"run {name}: {partial[1]} drivers have parasitics for part of their net; see {work / name}_power.log")

    # Bound what the drivers without parasitics leave out by the switching
    # power of their pin loads alone.
    voltage = supply_voltage()
    loaded = [(pin, int(loads), float(farads) * 1e-12, float(density)) for pin, loads, farads, density in
              re.findall(r"^idle_power: loaded driver (\S+) loads (\d+) pin_pf (\S+) density (\S+)\s*$", text, re.M)]
    if len(loaded) != int(counts[1]):
        raise CheckError(f"run {name}: {counts[1]} loaded drivers without parasitics counted, {len(loaded)} listed")
    bound = sum(0.5 * capacitance * voltage ** 2 * density for _, _, capacitance, density in loaded)
    listing = work / f"{name}_unannotated.txt"
    with open(listing, "w") as out:
        for pin, loads, capacitance, density in sorted(loaded, key=lambda item: -item[2] * item[3]):
            out.write(f"{pin}\t{loads} loads\t{1e15 * capacitance:.2f} fF\t{density:.4g} /s\n")
    share = 100.0 * bound / total if total > 0 else 0.0
    print(f"idle_power: run {name}: {counts[1]} drivers of loaded nets and {counts[2]} of unloaded nets lack parasitics, "
          f"their pin loads draw {1e3 * bound:.4f} mW, {share:.3f}% of {1e3 * total:.4f} mW", flush=True)
    for pin, loads, capacitance, density in loaded[:10]:
        print(f"idle_power:   {pin} ({loads} loads, {1e15 * capacitance:.2f} fF)", flush=True)
    if len(loaded) > 10:
        print(f"idle_power:   and {len(loaded) - 10} more in {listing}", flush=True)
    return {"loaded": len(loaded), "unloaded": int(counts[2]), "unannotated_pct": share}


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
    parser.add_argument("--bench-from", type=Path, help="work folder of an earlier run whose netlist bench may be reused")
    parser.add_argument("--unannotated-limit", type=float, default=1.0,
                        help="most power that drivers without parasitics may carry, by their pin loads, percent")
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
        beats = re.search(r"^harness: (\d+) input beats and (\d+) result beats\s*$", text, re.M)
        if not beats or int(beats[1]) == 0 or int(beats[2]) == 0:
            raise CheckError(f"run workload counted no stream beats; see {work}/workload.log")

        # The virus window runs from the first result beat to the last input
        # beat. Every lane then multiplies, accumulates and shifts in every
        # cycle, the mover fills and drains, and the sequencer loops.
        stops = {"virus_to_start": "+dump_to_result_beat=1", "virus_to_end": f"+dump_to_input_beat={beats[1]}"}
        runs = {name: ["+test=workload", stop, f"+dump_file={work}/{name}.saif"] for name, stop in stops.items()}
        texts = simulate_together(options, simulator, work, runs)
        ends = []
        for name in stops:
            found = re.search(r"^harness: dump ends at ([\d.]+) ns\s*$", texts[name], re.M)
            if not found:
                raise CheckError(f"run {name} did not reach its {stops[name][1:]}; see {work}/{name}.log")
            ends.append(float(found[1]))
        if ends[1] <= ends[0]:
            raise CheckError(f"the last input beat at {ends[1]:.1f} ns comes before the first result beat at {ends[0]:.1f} ns")
        print(f"idle_power: virus window {ends[0]:.1f} to {ends[1]:.1f} ns, from the first result beat "
              f"to input beat {beats[1]}", flush=True)
        saif_window(work / "virus_to_start.saif", work / "virus_to_end.saif", work / "virus.saif")

        # activity of the virus for hand-off, by level
        handoff = work / "activity"
        handoff.mkdir(exist_ok=True)
        saif_subtree(work / "virus.saif", SCOPE.split("/"), handoff / "pea_top_virus.saif")
        for partition in PARTITIONS:
            saif_subtree(work / "virus.saif", [*SCOPE.split("/"), partition], handoff / f"pea_part_{partition}_virus.saif")

        idle = power(options, work, "idle", work / "idle.saif")
        virus = power(options, work, "virus", work / "virus.saif")
        whole = power(options, work, "workload", work / "workload.saif")
    except CheckError as error:
        print(f"FAIL input: {error}")
        return 2

    results = (("virus", virus), ("workload", whole), ("idle", idle))
    for name, result in results:
        if result.get("loaded"):
            notes.append(f"{result['loaded']} drivers of loaded nets without parasitics in run {name}")
    mark = " (estimate: " + ", ".join(notes) + ")" if notes else ""
    ratio = 100.0 * idle["total"] / virus["cells"]
    for name, result in results:
        print(f"idle_power: {name:<8} cells {1e3 * result['cells']:9.4f} mW  SRAMs {1e3 * result['macros']:9.4f} mW  "
              f"total {1e3 * result['total']:9.4f} mW  activity annotation {result['annotation']:.1f}%")
    print(f"FIGURE idle_power_mw {1e3 * idle['total']:.6g}")
    print(f"FIGURE virus_cell_power_mw {1e3 * virus['cells']:.6g}")
    print(f"FIGURE workload_cell_power_mw {1e3 * whole['cells']:.6g}")
    print(f"FIGURE idle_power_pct {ratio:.6g}")
    failed = False

    # parasitics
    if options.parasitics:
        share = max(result["unannotated_pct"] for _, result in results)
        print(f"FIGURE unannotated_power_pct {share:.6g}")
        if share > options.unannotated_limit:
            print(f"FAIL parasitics: drivers without parasitics carry {share:.3f}% of the power, over {options.unannotated_limit:g}%")
            failed = True

    # idle against the virus
    verdict = "PASS" if ratio <= options.limit else "FAIL"
    print(f"idle_power: idle {1e3 * idle['total']:.4f} mW is {ratio:.3f}% of {1e3 * virus['cells']:.4f} mW, "
          f"limit {options.limit:g}%: {verdict}{mark}")
    if verdict != "PASS":
        print(f"FAIL idle_power: {ratio:.3f}% over {options.limit:g}%")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
