# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
TESTBENCH = REPO / "scripts" / "scan_sim_tb.sv"
HELD_HIGH = {"test_mode", "scan_en", "rst_n", "lite_rst_n"}
CLOCKS = {"clk", "lite_clk"}
THREADS = os.environ.get("THREADS", "4")
SIM_TIMEOUT_S = 3600

# The Liberty models leave out the integrated clock gate
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE, SCE, CLK;
  output GCLK;
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

failures = 0


def report(item, passed, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}", flush=True)


def finish():
    print(f"scan sim: {failures} failed", flush=True)
    sys.exit(1 if failures else 0)


def give_up(text):
    report("read", False, text)
    finish()


def run(command, log, cwd=None, timeout=None):
    print(f"scan sim: {' '.join(str(word) for word in command[:3])} ... (log {log})", flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run([str(word) for word in command], cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, "TMPDIR": "/tmp"})
        except subprocess.TimeoutExpired:
            give_up(f"{command[0]} timed out after {timeout} s")
    if result.returncode:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        give_up(f"{command[0]} exited with {result.returncode}")


# Read a chain list: lengths of own chains, and the partition pins of the others
def read_chains(path):
    if not path.is_file():
        give_up(f"no chain list {path}")
    lengths = {}
    through = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or line.startswith(("#", " ")):
            continue
        if fields[0] == "chain" and len(fields) == 4:
            lengths[int(fields[1])] = int(fields[3])
        elif fields[0] == "through" and len(fields) == 5:
            entry = re.fullmatch(r"scan_in\[(\d+)\]", fields[3])
            exit_pin = re.fullmatch(r"scan_out\[(\d+)\]", fields[4])
            if not entry or not exit_pin or entry.group(1) != exit_pin.group(1):
                give_up(f"{path}: the chain through {fields[2]} enters and leaves on different pins")
            through[int(fields[1])] = int(entry.group(1))
        else:
            give_up(f"{path}: unreadable line {line!r}")
    return lengths, through


def write_netlist(odb, netlist, work):
    if not odb.is_file():
        give_up(f"no database {odb}")
    script = work / f"{netlist.stem}_write.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], work / f"{netlist.stem}_write.log")


# Ports of the level's module in a netlist from write_verilog
def read_ports(netlist, module):
    ports = []
    inside = False
    for line in netlist.read_text().splitlines():
        if re.match(rf"module {module}\b", line):
            inside = True
        elif inside:
            match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*(wire|\w+\s+\S+\s*\(|endmodule)", line):
                break
    if not ports:
        give_up(f"no ports of {module} in {netlist}")
    return ports


def port_file(path, level, ports, chains, cycles, test_mode):
    lines = [f"localparam int CHAINS = {chains};", f"localparam int CYCLES = {cycles};"]
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"wire {width} {name};")
        elif name == "scan_in":
            lines.append(f"logic {width} {name} = '0;")
        elif name in CLOCKS:
            lines.append(f"wire {name} = scan_clock;")
        elif name == "test_mode":
            lines.append(f"wire {name} = 1'b{test_mode};")
        elif name in HELD_HIGH:
            lines.append(f"wire {name} = 1'b1;")
        else:
            lines.append(f"wire {width} {name} = '0;")
    lines.append(f"{level} dut (.*);")
    path.write_text("\n".join(lines) + "\n")


def cell_models(path, work):
    raw = work / "cells_liberty.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {raw}"],
        work / "cells_liberty.log")
    # Delay every register output by 0.1 ns, so that a register behind a
    # zero-delay clock gate still samples the value before the edge.
    text = re.sub(r" <= ", " <= #0.1 ", raw.read_text())
    path.write_text("`timescale 1ns / 10ps\n" + text + CLOCK_GATE_MODEL)


def sram_models(netlists):
    names = set()
    for netlist in netlists:
        names |= set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist.read_text(), re.M))
    files = []
    for name in sorted(names):
        model = SRAM_MODELS / f"{name}.v"
        if not model.is_file():
            give_up(f"no model {model}")
        files.append(model)
        core = "RM_IHPSG13_1P_core_behavioral_bm_bist.v" if "_1P_" in name else "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        if SRAM_MODELS / core not in files:
            files.append(SRAM_MODELS / core)
    return files


# Shift bits for each chain: 0101 until the chain is full, then random bits
def make_stimulus(lengths, cycles):
    patterns = {}
    for chain, length in lengths.items():
        generator = random.Random(1000 + chain)
        patterns[chain] = [cycle % 2 if cycle < length else generator.randrange(2) for cycle in range(cycles)]
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["pea_part", "pea_top"])
    parser.add_argument("--build", default="build", help="build folder of the flow")
    parser.add_argument("--odb", help="stitched database, default the level's 7_scan.odb")
    parser.add_argument("--work", help="simulation folder, default scan_sim in the level's build folder")
    parser.add_argument("--test-mode", type=int, choices=[0, 1], default=1,
                        help="level of test_mode while shifting; 0 lets the synchronizers drive the resets")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    level_dir = build / args.level
    odb = Path(args.odb).resolve() if args.odb else level_dir / "7_scan.odb"
    work = Path(args.work).resolve() if args.work else level_dir / "scan_sim"
    work.mkdir(parents=True, exist_ok=True)
    print(f"scan sim: {args.level}, database {odb}, folder {work}, test_mode {args.test_mode}", flush=True)

    # Chain lengths, through the partitions' own lists at the top
    lengths, through = read_chains(level_dir / "reports" / "scan_chains.txt")
    netlists = [work / f"{args.level}.v"]
    write_netlist(odb, netlists[0], work)
    if through:
        part_lengths, _ = read_chains(build / "pea_part" / "reports" / "scan_chains.txt")
        for chain, part_chain in through.items():
            if part_chain not in part_lengths:
                give_up(f"chain {chain} runs through partition chain {part_chain}, which the partition's list lacks")
            lengths[chain] = part_lengths[part_chain]
        netlists.append(work / "pea_part.v")
        write_netlist(build / "pea_part" / "7_scan.odb", netlists[1], work)

    ports = read_ports(netlists[0], args.level)
    scan_width = next((int(width.strip("[]").split(":")[0]) + 1 for direction, width, name in ports
                       if name == "scan_in"), 0)
    if sorted(lengths) != list(range(scan_width)) or not scan_width:
        give_up(f"chains {sorted(lengths)} listed for {scan_width} scan inputs")
    print("scan sim: chain lengths " + " ".join(f"{chain}:{lengths[chain]}" for chain in sorted(lengths)), flush=True)

    # Write the stimulus, the ports and the models
    cycles = 2 * max(lengths.values()) + 64
    patterns = make_stimulus(lengths, cycles)
    with open(work / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(scan_width))) + "\n")
    port_file(work / "scan_sim_ports.svh", args.level, ports, scan_width, cycles, args.test_mode)
    cell_models(work / "cells.v", work)

    # Build and run the simulation
    sources = [TESTBENCH, work / "cells.v", *sram_models(netlists), *netlists]
    run(["verilator", "--binary", "--timing", "-j", THREADS, "--top-module", "scan_sim_tb", "-DFUNCTIONAL",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY",
         "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1", f"-I{work}",
         "--Mdir", work / "obj", *sources], work / "verilator.log")
    response_file = work / "response.txt"
    response_file.unlink(missing_ok=True)
    run([work / "obj" / "Vscan_sim_tb", "+verilator+rand+reset+2", "+verilator+seed+7"],
        work / "sim.log", cwd=work, timeout=SIM_TIMEOUT_S)
    for line in (work / "sim.log").read_text().splitlines():
        print(line, flush=True)

    # Compare each output with its input, the chain's length later
    responses = response_file.read_text().split() if response_file.is_file() else []
    if len(responses) != cycles or any(len(line) != scan_width for line in responses):
        give_up(f"{response_file} holds {len(responses)} of {cycles} samples")
    for chain in range(scan_width):
        length = lengths[chain]
        sent = patterns[chain]
        seen = [responses[cycle][scan_width - 1 - chain] for cycle in range(cycles)]
        wrong = [cycle for cycle in range(length, cycles) if seen[cycle] != str(sent[cycle - length])]
        if not wrong:
            report(f"chain_{chain}", True, f"{cycles - length} bits out intact after {length} shifts"
                   f" ({length} alternating, {cycles - 2 * length} random)")
            continue
        # Find the delay at which the output does follow the input, if any
        delays = [delay for delay in range(1, cycles - 32)
                  if all(seen[cycle] == str(sent[cycle - delay]) for cycle in range(delay, cycles))]
        found = f"it follows the input after {delays[0]} shifts" if delays else "it follows the input at no delay"
        report(f"chain_{chain}", False, f"{len(wrong)} of {cycles - length} bits wrong, first at shift {wrong[0]},"
               f" expected after {length} shifts, {found}")
    finish()


main()
