# Netlist copy with the core reset cut off at its synchronizer

import re
import sys

source, target = sys.argv[1:3]
netlist = open(source).read()

# Tie the rst_n pin of the first synchronizer stage inactive
cells = re.split(r"(?<=\);\n)", netlist)
cut = 0
for index, cell in enumerate(cells):
    if re.search(r"\\u_rst_core\.stage1_reg\s", cell) and ".D(rst_n)" in cell:
        cells[index] = cell.replace(".D(rst_n)", ".D(1'h1)")
        cut += 1
if cut != 1:
    sys.exit(f"damage: expected one first stage fed by rst_n, found {cut}")
open(target, "w").write("".join(cells))
print("damage: rst_n pin of u_rst_core tied high")
