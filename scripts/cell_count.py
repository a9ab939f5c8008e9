# Cell count by class

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

import odb

# Classes in the order in which they are tried. Physical-only cells, macros
# and partition instances are listed but not counted as placed cells.
CLASSES = [
    ("registers", "scan flip-flops", True),
    ("registers_other", "flip-flops and latches without scan", True),
    ("logic", "logic from synthesis", True),
    ("repair_buffers", "buffers of fanout, slew and port repair", True),
    ("wrap_repeaters", "repeaters of the wrap", True),
    ("hold_cells", "hold delay cells", True),
    ("clock_tree", "clock tree buffers and inverters", True),
    ("clock_gates", "clock gates", True),
    ("ties", "tie cells", True),
    ("antenna", "antenna diodes", True),
    ("other", "other cells", True),
    ("fill", "fill cells (physical only)", False),
    ("decap", "decap cells (physical only)", False),
    ("tap", "tap and end cap cells (physical only)", False),
    ("macros", "macros", False),
    ("partitions", "partition instances", False),
]

REPAIR = re.compile(r"^(fanout|place|wire|rebuffer|split|input|output|load_slew|max_cap|max_length|macro_output_)\d+$")
CLOCK = re.compile(r"^(clkbuf_|clkload\d|clock_)")
HOLD = re.compile(r"^hold\d+$")
WRAP = re.compile(r"^wrap_repeater\d+$")
SYNTHESIS = re.compile(r"^_\d+_$|\.|_reg(_\d+)?$")


def classify(inst, partition_master):
    master = inst.getMaster()
    name = inst.getName().replace("\\", "")
    kind = master.getType()
    master_name = master.getName()
    if master.isBlock():
        return "partitions" if master_name == partition_master else "macros"
    if "decap" in master_name:
        return "decap"
    if kind == "CORE_WELLTAP" or kind.startswith("ENDCAP") or re.search(r"tap|endcap", master_name):
        return "tap"
    if kind == "CORE_SPACER" or "fill" in master_name:
        return "fill"
    if kind == "CORE_ANTENNACELL" or "antenna" in master_name:
        return "antenna"
    if kind in ("CORE_TIEHIGH", "CORE_TIELOW") or re.search(r"tie(hi|lo)", master_name):
        return "ties"
    if master.isSequential() and master.findMTerm("GCLK") is not None:
        return "clock_gates"
    if CLOCK.match(name):
        return "clock_tree"
    if master.isSequential():
        scan = master.findMTerm("SCE") is not None and master.findMTerm("SCD") is not None
        return "registers" if scan else "registers_other"
    if HOLD.match(name) or "dlygate" in master_name:
        return "hold_cells"
    if REPAIR.match(name):
        return "repair_buffers"
    if WRAP.match(name):
        return "wrap_repeaters"
    if SYNTHESIS.search(name):
        return "logic"
    return "other"


def count(path, partition_master):
    if not path.is_file():
        sys.exit(f"FAIL input: missing {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None:
        sys.exit(f"FAIL input: {path} holds no design")
    block = database.getChip().getBlock()
    counts, masters, others = Counter(), {}, []
    for inst in block.getInsts():
        kind = classify(inst, partition_master)
        counts[kind] += 1
        masters.setdefault(kind, Counter())[inst.getMaster().getName()] += 1
        if kind == "other":
            others.append(inst.getName())
    print(f"cell_count: {block.getName()} from {path}: {sum(counts.values())} instances")
    for name in others[:10]:
        print(f"cell_count: {block.getName()} has a cell of no known class: {name}")
    return block.getName(), counts, masters


def main():
    parser = argparse.ArgumentParser(description="Instances of each level and of the whole block, by class")
    parser.add_argument("--part-odb", default="build/pea_part/final.odb", type=Path)
    parser.add_argument("--top-odb", default="build/pea_top/final.odb", type=Path)
    parser.add_argument("--csv", type=Path, help="table of the counts")
    options = parser.parse_args()

    part_name, part, part_masters = count(options.part_odb, None)
    top_name, top, top_masters = count(options.top_odb, part_name)
    copies = top["partitions"]
    if copies == 0:
        sys.exit(f"FAIL input: {options.top_odb} places no instance of {part_name}")
    block = Counter({kind: copies * part[kind] + top[kind] for kind, _, _ in CLASSES if kind != "partitions"})
    block["partitions"] = copies

    # one line per class, then the placed cells
    header = ["class", "description", part_name, top_name, f"block ({copies} x {part_name} + {top_name})"]
    rows = [[kind, text, part[kind], top[kind], block[kind]] for kind, text, _ in CLASSES]
    placed = [kind for kind, _, counted in CLASSES if counted]
    rows.append(["placed_cells", "placed cells", sum(part[k] for k in placed), sum(top[k] for k in placed),
                 sum(block[k] for k in placed)])
    print(f"{'class':<16} {part_name:>10} {top_name:>10} {'block':>10}  description")
    for kind, text, part_count, top_count, block_count in rows:
        print(f"{kind:<16} {part_count:>10,} {top_count:>10,} {block_count:>10,}  {text}")

    # masters behind the classes that are not plain logic
    for kind in ("repair_buffers", "hold_cells", "clock_tree", "clock_gates", "ties", "antenna", "macros"):
        for level, masters in ((part_name, part_masters), (top_name, top_masters)):
            if kind in masters:
                listed = ", ".join(f"{name} {number}" for name, number in sorted(masters[kind].items()))
                print(f"cell_count: {level} {kind}: {listed}")

    if options.csv:
        options.csv.parent.mkdir(parents=True, exist_ok=True)
        with open(options.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(header)
            writer.writerows(rows)
        print(f"cell_count: wrote {options.csv}")
    print(f"FIGURE placed_cells {rows[-1][4]}")
    return 0


sys.exit(main())
