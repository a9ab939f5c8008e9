#!/usr/bin/env python3
# Virus activity with one lane, one shift port and the input stream cut

import re
import sys

SCOPE = "pea_tb/dut"
STILL = {f"{SCOPE}/u_part2": re.compile(r"^g_pair\[0\]\.g_lane\[1\]\.u_lane\.mul_a\\\[\d+\\\]$"),
         f"{SCOPE}/u_part1": re.compile(r"^she_out\\\[\d+\\\]$")}
HALVED = {SCOPE: re.compile(r"^s_axis_pix_tvalid$")}
ENTRY = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) (.*)\(TC (\d+)\)\)\s*$")

source, target = sys.argv[1], sys.argv[2]
stack = []
changed = 0
with open(source) as stream, open(target, "w") as out:
    for line in stream:
        text = line.strip()
        if text == ")":
            stack.pop()
        elif text.startswith("(INSTANCE "):
            stack.append(text.split()[1])
        elif text in ("(NET", "(SAIFILE"):
            stack.append(None)
        found = ENTRY.match(line)
        instance = "/".join(name for name in stack if name)
        if found and instance in STILL and STILL[instance].match(found[2]):
            # hold the net at its value, without a toggle
            line = f"{found[1]}({found[2]} (T0 {found[3]}) (T1 {found[4]}) {found[5]}(TC 0))\n"
            changed += 1
        elif found and instance in HALVED and HALVED[instance].match(found[2]):
            # offer a beat on half of the cycles only
            low, high = int(found[3]), int(found[4])
            line = f"{found[1]}({found[2]} (T0 {low + high // 2}) (T1 {high - high // 2}) {found[5]}(TC {found[6]}))\n"
            changed += 1
        out.write(line)
print(f"activity_bad: {changed} nets changed in {target}")
if changed != 16 + 32 + 1:
    sys.exit(f"activity_bad: expected to change 49 nets in {source}")
