#!/usr/bin/env python3
# Clock nets cut out of parasitics

import re
import sys
from pathlib import Path


def damage(source, target):
    names = {}
    dropped = 0
    keep = True
    with open(source, errors="replace") as stream, open(target, "w") as out:
        for line in stream:
            mapped = re.match(r"^(\*\d+) (\S+)$", line)
            if mapped:
                names[mapped[1]] = mapped[2]
            if line.startswith("*D_NET "):
                name = names.get(line.split()[1], line.split()[1])
                keep = not name.startswith("clknet_")
                dropped += not keep
            if keep:
                out.write(line)
            if line.startswith("*END"):
                keep = True
    print(f"idle_bad: {source} less {dropped} clock nets > {target}")
    return dropped


# drop every clock net of each file
folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
for number, path in enumerate(sys.argv[2:]):
    if not damage(path, folder / f"{number}_{Path(path).name}"):
        sys.exit(f"idle_bad: no clock net in {path}")
