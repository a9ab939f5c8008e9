# 3x3 filter program

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from pea_asm import Program  # noqa: E402
import pea_model  # noqa: E402

ROW_PASSES = 84
WINDOW_OUTPUTS = 254

# Multiplier coefficient (a, b) per slot; slot 0 finishes the row before
MAC_TERMS = [(1, 1), (-1, 0), (-1, -1), (-1, 1), (0, 0), (0, -1), (0, 1), (1, 0), (1, -1)]

# ALU source per slot; an int is the image row offset held in a register
ALU_SOURCES = [-1, "w1", "e2", 0, "w1", "e2", 1, "w1", "e2"]

READ_SLOT = 4
WRITE_SLOT = 2


def row_register(row):
    return row % 3


def emit_row(program, coefficients, shift, c, write=True, reads=None, extra=None, labels=None):
    """Nine instructions of output row c, with the write-back of row c-1."""
    if reads is None:
        reads = {READ_SLOT: row_register(c + 2)}
    extra = extra or {}
    labels = labels or {}
    for slot in range(9):
        if slot in labels:
            program.label(labels[slot])
        a, b = MAC_TERMS[slot]
        fields = {
            "mop": "mul" if slot == 1 else "mac",
            "ma": "res",
            "imm": coefficients[a + 1][b + 1],
            "aop": "mov",
        }
        source = ALU_SOURCES[slot]
        fields["aa"] = source if isinstance(source, str) else f"r{row_register(c + source)}"
        if slot in reads:
            fields.update(rd_en=1, rd_agu=0, ld_en=1, ld_reg=reads[slot])
        if write and slot == WRITE_SLOT:
            fields.update(wr_en=1, wr_agu=1, sh=shift)
        fields.update(extra.get(slot, {}))
        program.work(**fields)


def build(coefficients, shift):
    program = Program()

    # arm loops and generators
    program.loop(0, "row", "row_end", ROW_PASSES)
    program.loop(1, "row", "window_end", 0)
    program.agu(0, base=0, stride_x=1, count_x=256, stride_y=0)
    program.agu(1, base=0, stride_x=1, count_x=WINDOW_OUTPUTS, stride_y=0)

    # take the first window and load rows 0 to 2
    program.work(sync=1, wsw=1, rd_en=1, rd_agu=0, ld_en=1, ld_reg=0)
    program.work(rd_en=1, rd_agu=0, ld_en=1, ld_reg=1)
    program.work(rd_en=1, rd_agu=0, ld_en=1, ld_reg=2)

    # output row 1 of the first window has no earlier result to write
    emit_row(program, coefficients, shift, 1, write=False)

    # output rows 2 to 253
    for c in (2, 3, 4):
        labels = {0: "row"} if c == 2 else {}
        if c == 4:
            labels[8] = "row_end"
        emit_row(program, coefficients, shift, c, labels=labels)

    # Row 254 reads rows 0 to 2 of the next window into r0 to r2. Row 0 lands
    # in r0 right after its last use by row 255, so the sync sits on that read.
    emit_row(program, coefficients, shift, 254,
             reads={6: 0, 7: 1, 8: 2},
             extra={6: {"sync": 1}})

    # Row 1 of the next window writes the last result of the old one before the wsw
    emit_row(program, coefficients, shift, 1,
             extra={3: {"wsw": 1}, 8: {"ctl": "halt_done"}},
             labels={8: "window_end"})
    return program


def schedule_table():
    lines = ["cycle  mac operand            alu op      read / load          write"]
    for slot in range(9):
        a, b = MAC_TERMS[slot]
        mop = "mul" if slot == 1 else "mac"
        term = f"{mop} res x k({a:+d},{b:+d})"
        if slot == 0:
            term += " *"
        source = ALU_SOURCES[slot]
        alu = f"mov {source}" if isinstance(source, str) else f"mov p(c{source:+d})" if source else "mov p(c)"
        read = "row c+2 -> r" if slot == READ_SLOT else ""
        write = "out(c-1) -> row c-2" if slot == WRITE_SLOT else ""
        lines.append(f"{slot:5d}  {term:22s} {alu:11s} {read:20s} {write}")
    lines.append("* the last term of the previous output row")
    return "\n".join(lines)


def random_frame(rng, height, lanes=pea_model.LANES):
    return [[rng.randrange(-32768, 32768) for _ in range(lanes)] for _ in range(height)]


def self_check(heights, seed):
    rng = random.Random(seed)
    coefficients = [[rng.randrange(-32768, 32768) for _ in range(3)] for _ in range(3)]
    shift = 15
    words = build(coefficients, shift).encode()
    print(f"program: {len(words)} words")
    failures = 0
    for frame_heights in heights:
        frames = [random_frame(rng, h) for h in frame_heights]
        expected = pea_model.filter3x3_direct(frames, coefficients, shift)
        for sync_wait in (0, 5):
            got, model = pea_model.run_program(words, pea_model.frames_to_beats(frames),
                                               seed=rng.randrange(1 << 30), sync_wait=sync_wait)
            miss = pea_model.compare_beats(got, expected)
            status = "ok" if miss is None else f"FAIL ({miss})"
            failures += miss is not None
            print(f"frames {frame_heights}, sync wait {sync_wait}: {len(got)} result beats, "
                  f"{model.cycle} cycles, {model.starts} starts: {status}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="3x3 filter program")
    parser.add_argument("--check", action="store_true", help="compare the model with the direct formula")
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()
    print(schedule_table())
    if args.check:
        heights = [[256], [512], [1024], [356], [100], [10], [2], [3], [257], [258], [259], [356, 300], [10, 2, 10]]
        failures = self_check(heights, args.seed)
        print("self check: " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
