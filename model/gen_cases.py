#!/usr/bin/env python3
# Testbench case generator
#
# Writes CASE.ucode.hex, CASE.in.hex and CASE.out.hex into tests/cases/. Every
# line holds 17 hex digits: a flag digit (bit 0 tlast, bit 3 end of list) and
# the 64-bit word. Each file ends with the line F0000000000000000. The files
# carry no header, so their origin is stated here and in tests/cases/README.rst.

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

MODEL = Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL))
sys.path.insert(0, str(MODEL / "programs"))

import pea_model  # noqa: E402
import filter3x3  # noqa: E402

REPO = MODEL.parent
CASES = REPO / "tests" / "cases"
END_LINE = "F0000000000000000"
FLAG_TLAST = 0x1
SHIFT = 15

# name, seed, frame heights
CASE_LIST = [
    ("workload", 101, [1024]),
    ("frames", 202, [356, 300]),
    ("small", 303, [10]),
    ("tiny", 404, [2]),
]


def write_hex(path, entries):
    lines = [f"{(FLAG_TLAST if last else 0):X}{data:016X}" for data, last in entries]
    lines.append(END_LINE)
    path.write_text("\n".join(lines) + "\n")


def make_case(name, seed, heights, folder):
    rng = random.Random(seed)
    coefficients = [[rng.randrange(-32768, 32768) for _ in range(3)] for _ in range(3)]
    words = filter3x3.build(coefficients, SHIFT).encode()
    frames = [filter3x3.random_frame(rng, h) for h in heights]
    beats = pea_model.frames_to_beats(frames)
    expected = pea_model.filter3x3_direct(frames, coefficients, SHIFT)

    # run the program on the model and hold it to the formula
    got, model = pea_model.run_program(words, beats, seed=seed)
    miss = pea_model.compare_beats(got, expected)
    if miss is not None:
        raise SystemExit(f"{name}: model and formula differ, {miss}")

    write_hex(folder / f"{name}.ucode.hex", [(word, False) for word in words])
    write_hex(folder / f"{name}.in.hex", beats)
    write_hex(folder / f"{name}.out.hex", expected)

    pixels = [p for data, _ in expected for p in pea_model.beat_pixels(data)]
    saturated = sum(p in (-32768, 32767) for p in pixels)
    share = f"{100.0 * saturated / len(pixels):.1f}% saturated" if pixels else "no results"
    print(f"{name}: frames {heights}, {len(words)} ucode words, {len(beats)} input beats, "
          f"{len(expected)} result beats, {sum(last for _, last in expected)} with tlast, "
          f"{model.starts} starts, {share}")


def generate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name, seed, heights in CASE_LIST:
        make_case(name, seed, heights, folder)


def check(cases):
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh)
        names = sorted(p.name for p in fresh.iterdir())
        failures = 0
        for name in names:
            committed = cases / name
            if not committed.exists():
                print(f"missing: {committed}")
                failures += 1
            elif not filecmp.cmp(fresh / name, committed, shallow=False):
                print(f"differs: {committed}")
                failures += 1
            else:
                print(f"same: {name}")
        for extra in sorted(cases.glob("*.hex")):
            if extra.name not in names:
                print(f"not generated: {extra}")
                failures += 1
    if failures:
        print(f"case check: FAIL ({failures} files)")
        return 1
    print("case check: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with the case folder")
    parser.add_argument("--cases", type=Path, default=CASES, help="case folder (default tests/cases)")
    args = parser.parse_args()
    if args.check:
        return check(args.cases)
    generate(args.cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
