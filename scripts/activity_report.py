#!/usr/bin/env python3
# Power-virus activity against the specification

import argparse
import re
import sys
from pathlib import Path

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
LANES_PER_PARTITION = 6
SHIFT_PORTS = ["shw_in", "shw_out", "she_in", "she_out"]

# Random data toggles a bit on half the cycles in which it changes. A group
# passes at 80% of that.
RANDOM_RATE = 0.5
LEAST_RANDOM_RATE = 0.4

# The 3x3 filter passes 24 pixels, or 6 beats, every 9 cycles on each stream.
FULL_RATE_BEATS = 6.0 / 9.0
LEAST_BEAT_SHARE = 0.98
LEAST_DUTY = 0.99

ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)\s*$")


class CheckError(Exception):
    pass


def lane_nets(lane):
    pair, side = divmod(lane, 2)
    return f"g_pair[{pair}].g_lane[{side}].u_lane"


def read_saif(path, scope, wanted):
    # Keep the nets of the wanted instances that match their patterns.
    print(f"activity: reading {path} under {scope}", flush=True)
    nets = {instance: {} for instance in wanted}
    stack = []
    duration = None
    with open(path, errors="replace") as stream:
        for line in stream:
            text = line.strip()
            if text == ")":
                if not stack:
                    raise CheckError(f"unbalanced closing bracket in {path}")
                stack.pop()
                continue
            if text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
                continue
            if text.startswith("(INSTANCE "):
                stack.append(text.split()[1])
                continue
            if text in ("(NET", "(SAIFILE"):
                stack.append(None)
                continue
            found = ENTRY.match(line)
            if not found:
                continue
            instance = "/".join(name for name in stack if name)
            if instance not in nets:
                continue
            name = found[1].replace("\\", "")
            if wanted[instance].match(name):
                nets[instance][name] = (int(found[2]), int(found[3]), int(found[4]))
    if duration is None:
        raise CheckError(f"no DURATION in {path}")
    for instance in wanted:
        if not nets[instance]:
            raise CheckError(f"no activity for {instance} in {path}")
    return duration, nets


def bus(nets, instance, name, width, source):
    missing = [f"{name}[{bit}]" for bit in range(width) if f"{name}[{bit}]" not in nets]
    if missing:
        raise CheckError(f"{source}: no activity for {instance}/{missing[0]}")
    return [nets[f"{name}[{bit}]"][2] for bit in range(width)]


def single(nets, instance, name, source):
    if name not in nets:
        raise CheckError(f"{source}: no activity for {instance}/{name}")
    return nets[name]


def annotation(log):
    # Pins with activity from the run, as the power run counted them
    text = Path(log).read_text(errors="replace")
    annotated = re.search(r"^saif\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"no activity annotation count in {log}")
    return int(annotated[1]), int(unannotated[1])


def main():
    parser = argparse.ArgumentParser(description="Toggle rates of the power-virus run against the specification's virus")
    parser.add_argument("--saif", type=Path, required=True, help="activity of the virus window on the final netlists")
    parser.add_argument("--scope", default="pea_tb/dut", help="instance of pea_top in the activity file")
    parser.add_argument("--power-log", type=Path, required=True, help="log of the power run on the same activity file")
    parser.add_argument("--annotation", type=float, default=95.0, help="least share of pins with activity, percent")
    options = parser.parse_args()

    failures = []

    def check(item, passed, message):
        if not passed:
            failures.append(f"FAIL {item}: {message}")

    try:
        # read the nets of the top and of each partition
        for path in (options.saif, options.power_log):
            if not path.is_file():
                raise CheckError(f"missing {path}")
        top = options.scope
        wanted = {top: re.compile(r"^(clk|s_axis_pix_\w+|m_axis_res_\w+)(\[\d+\])?$")}
        for partition in PARTITIONS:
            wanted[f"{top}/{partition}"] = re.compile(r"^(cg_en|(shw|she)_(in|out)\[\d+\]|.*u_lane\.mul_[ab]\[\d+\])$")
        duration, nets = read_saif(options.saif, top, wanted)
        source = options.saif.name
        clock = single(nets[top], top, "clk", source)
        cycles = clock[2] / 2.0
        if cycles < 100:
            raise CheckError(f"{source}: only {cycles:.0f} clk cycles")
        print(f"activity: {cycles:.0f} cycles of clk over {duration / 1e6:.3f} us", flush=True)

        # multiplier inputs of every lane
        print("activity: multiplier inputs, toggles per cycle and bit")
        print("lane  instance  lane in partition       mul_a   mul_b   least bit")
        for number, partition in enumerate(PARTITIONS):
            instance = f"{top}/{partition}"
            for lane in range(LANES_PER_PARTITION):
                prefix = lane_nets(lane)
                operands = [bus(nets[instance], instance, f"{prefix}.mul_{side}", 16, source) for side in "ab"]
                rates = [sum(counts) / 16.0 / cycles for counts in operands]
                least = min(min(counts) for counts in operands) / cycles
                index = number * LANES_PER_PARTITION + lane
                print(f"{index:4d}  {partition:8s}  {prefix:22s}  {rates[0]:6.3f}  {rates[1]:6.3f}  {least:9.3f}")
                for side, rate in zip("ab", rates):
                    check(f"lane{index}", rate >= LEAST_RANDOM_RATE,
                          f"{partition}/{prefix}.mul_{side} toggles {rate:.3f} per cycle, below {LEAST_RANDOM_RATE:g}")

        # shift ports between partitions, the wrap included
        print("activity: shift ports, toggles per cycle and bit")
        print("instance  " + "  ".join(f"{port:>7s}" for port in SHIFT_PORTS) + "  root gate on")
        for partition in PARTITIONS:
            instance = f"{top}/{partition}"
            rates = [sum(bus(nets[instance], instance, port, 32, source)) / 32.0 / cycles for port in SHIFT_PORTS]
            low, high, _ = single(nets[instance], instance, "cg_en", source)
            enabled = high / (low + high)
            print(f"{partition:8s}  " + "  ".join(f"{rate:7.3f}" for rate in rates) + f"  {100 * enabled:11.2f}%")
            for port, rate in zip(SHIFT_PORTS, rates):
                check(f"{partition}.{port}", rate >= LEAST_RANDOM_RATE,
                      f"toggles {rate:.3f} per cycle, below {LEAST_RANDOM_RATE:g}")
            check(f"{partition}.cg_en", enabled >= LEAST_DUTY,
                  f"the root clock gate is enabled for {100 * enabled:.2f}% of the window, below {100 * LEAST_DUTY:g}%")

        # stream rates and data
        print("activity: streams")
        print("stream            valid   ready  beats/cycle  tdata per cycle  tdata per beat")
        for stream, driven in (("s_axis_pix", "tvalid"), ("m_axis_res", "tready")):
            duty = {}
            for signal in ("tvalid", "tready"):
                low, high, _ = single(nets[top], top, f"{stream}_{signal}", source)
                duty[signal] = high / (low + high)
            beats = duty["tvalid"] * duty["tready"]
            data = sum(bus(nets[top], top, f"{stream}_tdata", 64, source)) / 64.0 / cycles
            per_beat = data / beats if beats > 0 else 0.0
            print(f"{stream:16s}  {duty['tvalid']:6.3f}  {duty['tready']:6.3f}  {beats:11.3f}  {data:15.3f}  {per_beat:14.3f}")

            # The bench side holds its own handshake high at full rate, so
            # the other signal's duty is the beat rate.
            check(stream, duty[driven] >= LEAST_DUTY,
                  f"{stream}_{driven} is high for {100 * duty[driven]:.2f}% of the window, below {100 * LEAST_DUTY:g}%")
            check(stream, beats >= LEAST_BEAT_SHARE * FULL_RATE_BEATS,
                  f"{beats:.3f} beats per cycle, below {LEAST_BEAT_SHARE:g} of {FULL_RATE_BEATS:.4f}")
            check(stream, per_beat >= LEAST_RANDOM_RATE,
                  f"tdata toggles {per_beat:.3f} per beat, below {LEAST_RANDOM_RATE:g}")

        # pins with activity
        annotated, unannotated = annotation(options.power_log)
        share = 100.0 * annotated / max(1, annotated + unannotated)
        print(f"activity: {annotated} pins annotated from the run, {unannotated} not, {share:.2f}%")
        check("annotation", share >= options.annotation, f"{share:.2f}% of the pins annotated, below {options.annotation:g}%")
    except CheckError as error:
        print(f"FAIL input: {error}")
        return 2

    print(f"FIGURE virus_cycles {cycles:.0f}")
    print(f"FIGURE virus_annotated_pct {share:.6g}")
    for line in failures:
        print(line)
    verdict = "FAIL" if failures else "PASS"
    print(f"activity: {len(failures)} items short of the virus: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
