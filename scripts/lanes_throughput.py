#!/usr/bin/env python3
# Window time at other lane counts

import argparse
import hashlib
import importlib.util
import json
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))
sys.path.insert(0, str(REPO / "model" / "programs"))

import filter3x3  # noqa: E402
import gen_cases  # noqa: E402
import pea_asm  # noqa: E402
import pea_model  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
               KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]
CLOCK_GATE_MODEL = REPO / "scripts" / "idle_power_cells.v"
BENCH = REPO / "tb" / "pea_window_tb.sv"
WINDOWS = 6
WINDOW_ROWS = 256
RESULT_ROWS = 254
WINDOW_CYCLES = 254 * 9
BUILD_TIMEOUT_S = 1200
SIM_TIMEOUT_S = 300
LANES_LINE = re.compile(r"^(\s*localparam int LANES = )\d+;", re.MULTILINE)

BENCH_LINES = {
    "case": re.compile(r"case (\S+): (\d+) microcode words, (\d+) input beats, (\d+) result beats"),
    "lanes": re.compile(r"lanes (\d+), (\d+) beats a row, ID 0x([0-9a-f]{8})"),
    "started": re.compile(r"started at cycle (\d+)"),
    "input": re.compile(r"input window (\d+) taken by cycle (\d+)"),
    "window": re.compile(r"window (\d+) results from cycle (\d+) to cycle (\d+)"),
    "error": re.compile(r"error at cycle (\d+): (.+)"),
    "end": re.compile(r"end at cycle (\d+), (\d+) result beats, (\d+) errors"),
}
SIMULATOR_LINES = re.compile(r"- (S i m u l a t i o n   R e p o r t: |Verilator: |\S+:\d+: Verilog \$finish$)")

failures = 0


class RunError(Exception):
    pass


def say(text):
    print(f"lanes throughput: {text}", flush=True)


def report(item, passed, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}", flush=True)


def run(command, log, timeout, cwd=None):
    say(f"{Path(str(command[0])).name} ... (log {log})")
    with open(log, "w") as handle:
        try:
            result = subprocess.run([str(word) for word in command], cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, "TMPDIR": "/tmp"})
        except subprocess.TimeoutExpired:
            raise RunError(f"{Path(str(command[0])).name} timed out after {timeout} s")
        except OSError as error:
            raise RunError(f"{command[0]} did not start: {error}")
    if result.returncode:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail), flush=True)
        raise RunError(f"{Path(str(command[0])).name} exited with {result.returncode}")


# Copy the RTL with LANES set in the package
def copy_rtl(rtl, lanes, folder):
    files = [Path(name).name for name in json.loads((REPO / "design.json").read_text())["files"]]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    copies = []
    for name in files:
        source = rtl / name
        if not source.is_file():
            raise RunError(f"no {source}")
        text = source.read_text()
        if name == "pea_pkg.sv":
            text, count = LANES_LINE.subn(rf"\g<1>{lanes};", text)
            if count != 1:
                raise RunError(f"{source} holds {count} LANES lines, expected 1")
        (folder / name).write_text(text)
        copies.append(folder / name)
    return copies


# Write the case, the program run on the model and held to the formula
def make_case(lanes, seed, prefix):
    row_lanes = 4 * lanes
    rng = random.Random(seed)
    coefficients = [[rng.randrange(-32768, 32768) for _ in range(3)] for _ in range(3)]
    words = filter3x3.build(coefficients, gen_cases.SHIFT).encode()
    frames = [filter3x3.random_frame(rng, WINDOWS * WINDOW_ROWS, row_lanes)]
    beats = pea_model.frames_to_beats(frames)
    expected = pea_model.filter3x3_direct(frames, coefficients, gen_cases.SHIFT, row_lanes)
    model = pea_model.PeaModel(words, lanes=row_lanes, seed=seed)
    got = model.run(beats)
    miss = pea_model.compare_beats(got, expected)
    if miss is not None:
        raise RunError(f"the model and the formula differ at {row_lanes} lanes, {miss}")
    gen_cases.write_hex(Path(f"{prefix}.ucode.hex"), [(word, False) for word in words])
    gen_cases.write_hex(Path(f"{prefix}.in.hex"), beats)
    gen_cases.write_hex(Path(f"{prefix}.out.hex"), expected)
    return len(words), len(beats), len(expected)


# Build the bench unless a build of the same files exists
def build(sources, folder, threads):
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "pea_window_tb",
               "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
               "-Wno-COMBDLY", "-CFLAGS", "-O1", "--Mdir", folder / "obj", *sources]
    digest = hashlib.sha256(" ".join(str(word) for word in command).encode())
    for path in sources:
        digest.update(Path(path).read_bytes())
    stamp = folder / "bench.sha"
    binary = folder / "obj" / "Vpea_window_tb"
    if stamp.is_file() and stamp.read_text() == digest.hexdigest() and binary.is_file():
        say(f"the bench in {folder / 'obj'} was built from the same files")
        return binary
    stamp.unlink(missing_ok=True)
    run(command, folder / "verilator.log", BUILD_TIMEOUT_S)
    if not binary.is_file():
        raise RunError(f"verilator wrote no {binary}")
    stamp.write_text(digest.hexdigest())
    return binary


# Run the bench, echo its lines and read them
def simulate(binary, prefix, lanes, extra, log):
    command = [str(binary), f"+case={prefix}", f"+lanes={4 * lanes}", *extra]
    say(f"{binary.name} +case={prefix.name} (log {log})")
    seen = {"input": [], "window": [], "error": [], "unread": []}
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       cwd=prefix.parent)
        except OSError as error:
            raise RunError(f"{binary} did not start: {error}")

        # Kill the bench from a timer, because a silent hang would block the read below.
        timer = threading.Timer(SIM_TIMEOUT_S, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            line = line.rstrip("\n")
            if line.startswith("pea_window_tb: "):
                print(f"  {line}", flush=True)
                body = line[len("pea_window_tb: "):]
                kind = next((name for name, pattern in BENCH_LINES.items() if pattern.fullmatch(body)), None)
                if kind is None:
                    seen["unread"].append(line)
                elif kind in ("input", "window", "error"):
                    seen[kind].append(BENCH_LINES[kind].fullmatch(body).groups())
                else:
                    seen[kind] = BENCH_LINES[kind].fullmatch(body).groups()
            elif line.strip() and not SIMULATOR_LINES.match(line):
                print(f"  {line}", flush=True)
                seen["unread"].append(line)
        code = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    if timed_out:
        raise RunError(f"the bench ran past {SIM_TIMEOUT_S} s and was stopped")
    seen["code"] = code
    return seen


# Judge one lane count
def judge(lanes, counts, seen):
    item = f"lanes{lanes}"
    words, in_beats, out_beats = counts
    window_beats = RESULT_ROWS * lanes

    # bench run and its own checks
    problems = []
    if seen["code"] != 0:
        problems.append(f"exit code {seen['code']}")
    if seen["unread"]:
        problems.append(f"{len(seen['unread'])} lines not understood, first {seen['unread'][0]!r}")
    if "end" not in seen:
        problems.append("no end line")
    if "lanes" not in seen:
        problems.append("no lanes line")
    elif (int(seen["lanes"][0]), int(seen["lanes"][1])) != (4 * lanes, lanes):
        problems.append(f"the block reports {seen['lanes'][0]} lanes and {seen['lanes'][1]} beats a row")
    if "case" not in seen or tuple(int(value) for value in seen["case"][1:]) != counts:
        problems.append("the bench read another case than was written")
    report(f"{item}_bench", not problems, "; ".join(problems) or
           f"{4 * lanes} lanes, {lanes} beats a row, ID 0x{seen['lanes'][2]}, {words} microcode words")

    # results against the model
    if "end" in seen:
        beats, errors = int(seen["end"][1]), int(seen["end"][2])
        text = f"{beats} of {out_beats} result beats, {errors} errors"
        if seen["error"]:
            text += f", first: {seen['error'][0][1]}"
        report(f"{item}_results", beats == out_beats and errors == 0 and not seen["error"], text)
    else:
        report(f"{item}_results", False, "the bench ended without its count")

    # window time from each window's first and last result beat to the next window's
    windows = {int(number): (int(first), int(last)) for number, first, last in seen["window"]}
    if sorted(windows) != list(range(1, WINDOWS + 1)):
        report(f"{item}_window_time", False, f"windows {sorted(windows)} reported, expected 1 to {WINDOWS}")
        return
    wrong = []
    pixels = RESULT_ROWS * 4 * lanes
    for number in range(2, WINDOWS + 1):
        by_first = windows[number][0] - windows[number - 1][0]
        by_last = windows[number][1] - windows[number - 1][1]
        say(f"LANES = {lanes}, window {number}: {by_last} cycles (first beat to first beat {by_first}), "
            f"{pixels / by_last:.4f} pixels per cycle")
        if by_last != WINDOW_CYCLES or by_first != WINDOW_CYCLES:
            wrong.append(number)
    total = windows[WINDOWS][1] - windows[1][1]
    rate = (WINDOWS - 1) * pixels / total
    say(f"LANES = {lanes}: windows 2 to {WINDOWS} take {total} cycles, {rate:.4f} pixels per cycle "
        f"(the specification's {4 * lanes}/9 = {4 * lanes / 9:.4f} at {WINDOW_CYCLES} cycles a window)")
    text = (f"{total / (WINDOWS - 1):.1f} cycles a window, {rate:.4f} pixels per cycle" +
            (f"; {'windows' if len(wrong) > 1 else 'window'} {', '.join(str(number) for number in wrong)} "
             f"not {WINDOW_CYCLES} cycles" if wrong else
             f", every window after the first {WINDOW_CYCLES} cycles"))
    report(f"{item}_window_time", not wrong and len(seen["window"]) == WINDOWS, text)


def damage_hook(path):
    spec = importlib.util.spec_from_file_location("damage", path)
    if spec is None:
        raise RunError(f"cannot read {path}")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.damage


def main():
    parser = argparse.ArgumentParser(description="3x3 filter window time at LANES = 8 and 6")
    parser.add_argument("--lanes", type=int, nargs="+", default=[8, 6], choices=[4, 6, 8])
    parser.add_argument("--rtl", type=Path, default=REPO / "rtl", help="RTL folder to copy (default rtl)")
    parser.add_argument("--work", type=Path, default=REPO / "build" / "lanes_throughput")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=808)
    parser.add_argument("--damage", type=Path, help="recipe whose damage(case) changes the case and returns plusargs")
    args = parser.parse_args()
    begin = time.monotonic()

    damage = None
    for lanes in args.lanes:
        item = f"lanes{lanes}"
        folder = args.work.resolve() / f"lanes{lanes}"
        say(f"LANES = {lanes}: {4 * lanes} lanes, {lanes} beats a row, {WINDOWS} windows of {WINDOW_ROWS} rows, "
            f"RTL from {args.rtl}")
        try:
            missing = [str(path) for path in [BENCH, CLOCK_GATE_MODEL, *SRAM_MODELS] if not path.is_file()]
            if missing:
                raise RunError("missing " + ", ".join(missing))
            if shutil.which("verilator") is None:
                raise RunError("verilator is not installed")
            rtl = copy_rtl(args.rtl.resolve(), lanes, folder / "rtl")
            say(f"copied {len(rtl)} RTL files to {folder / 'rtl'} with LANES = {lanes}")

            prefix = folder / "window"
            counts = make_case(lanes, args.seed + lanes, prefix)
            say(f"case {prefix}: {counts[0]} microcode words, {counts[1]} input beats, {counts[2]} result beats, "
                f"model equal to the formula")
            extra = []
            if args.damage:
                damage = damage or damage_hook(args.damage)
                extra = damage(prefix, lanes)
                say(f"damaged the case with {args.damage}, plusargs {' '.join(extra)}")

            binary = build([BENCH, CLOCK_GATE_MODEL, *SRAM_MODELS, *rtl], folder, args.threads)
            report(f"{item}_build", True, f"{binary}")
            seen = simulate(binary, prefix, lanes, extra, folder / "sim.log")
            judge(lanes, counts, seen)
        except (RunError, OSError, pea_model.ModelError, pea_asm.AsmError) as error:
            report(f"{item}_run", False, str(error))
        except Exception as error:
            report(f"{item}_run", False, f"the script failed: {type(error).__name__}: {error}")

    say(f"{time.monotonic() - begin:.0f} s")
    if failures:
        say(f"FAIL ({failures} {'item' if failures == 1 else 'items'})")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
