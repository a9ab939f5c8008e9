# Window time case damage

from pathlib import Path


def damage(case, lanes):
    # flip one bit of an expected result beat in window 4
    path = Path(f"{case}.out.hex")
    lines = path.read_text().splitlines()
    index = 3 * 254 * lanes + 100
    lines[index] = lines[index][:-1] + f"{int(lines[index][-1], 16) ^ 1:X}"
    path.write_text("\n".join(lines) + "\n")

    # hold the source off for 3,000 cycles before the first beat of window 4
    return [f"+gap_beat={3 * 256 * lanes}", "+gap_cycles=3000"]
