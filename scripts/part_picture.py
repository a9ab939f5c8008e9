# Partition layout picture by lane

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LANE = re.compile(r"^g_pair\[(\d+)\]\.g_lane\[(\d+)\]\.")
# Names that synthesis and repair make up, which say nothing of the lane
MADE_UP = re.compile(r"^(_\d+_|net\d+|[a-z_]+\d+)$")
# Pins that tracing must not cross: the scan chains and the clock and reset
# trees run from lane to lane.
UNTRACED_PINS = {"CLK", "GATE", "RESET_B", "SET_B", "SCD", "SCE"}
LARGEST_TRACED_NET = 24
LANE_COLOURS = ["#a6cee3", "#b2df8a", "#fb9a99", "#fdbf6f", "#cab2d6", "#dcc48a"]
MULTIPLIER_COLOURS = ["#1f78b4", "#33a02c", "#e31a1c", "#ff7f00", "#6a3d9a", "#b15928"]
SHARED_COLOUR = "#c8c8c8"


def plain(name):
    return name.replace("\\", "")


def name_lane(name, lanes_per_pair):
    # lane of a name, -1 for shared logic, None for a made-up name
    name = plain(name)
    found = LANE.match(name)
    if found:
        return lanes_per_pair * int(found[1]) + int(found[2])
    return None if MADE_UP.match(name) else -1


def traced_nets(inst):
    for term in inst.getITerms():
        if term.getMTerm().getName() in UNTRACED_PINS:
            continue
        net = term.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if net.getITermCount() > LARGEST_TRACED_NET:
            continue
        yield net


def trace_lanes(cells, nets, lanes_per_pair, use_instance_names):
    # Each cell takes the lane that most of its small nets carry, in waves
    # outwards from the named nets (and registers). A net takes the lane of
    # most of its labelled cells.
    net_lane = {}
    for net in nets:
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        lane = name_lane(net.getName(), lanes_per_pair)
        if lane is not None:
            net_lane[net.getId()] = lane
    cell_lane = {}
    if use_instance_names:
        for inst in cells:
            lane = name_lane(inst.getName(), lanes_per_pair)
            if lane is not None:
                cell_lane[inst.getId()] = lane
    pending = [inst for inst in cells if inst.getId() not in cell_lane]
    while pending:
        found = {}
        for inst in pending:
            votes = Counter(net_lane[net.getId()] for net in traced_nets(inst) if net.getId() in net_lane)
            if votes:
                found[inst.getId()] = votes.most_common(1)[0][0]
        if not found:
            break
        cell_lane.update(found)
        for inst in pending:
            if inst.getId() not in found:
                continue
            for net in traced_nets(inst):
                if net.getId() in net_lane:
                    continue
                votes = Counter(cell_lane[term.getInst().getId()] for term in net.getITerms()
                                if term.getInst().getId() in cell_lane)
                net_lane[net.getId()] = votes.most_common(1)[0][0]
        pending = [inst for inst in pending if inst.getId() not in cell_lane]
    return cell_lane


def multiplier_cells(block, product, operand, lanes_per_pair):
    # Walk back from every product net to the operand nets, as the hot-spot
    # report does, since synthesis leaves the multiplier's cells unnamed.
    cells, seen = {}, set()
    nets = [(net, name_lane(net.getName(), lanes_per_pair)) for net in block.getNets()
            if product.search(plain(net.getName()))]
    while nets:
        net, lane = nets.pop()
        if net.getId() in seen or operand.search(plain(net.getName())):
            continue
        seen.add(net.getId())
        for term in net.getITerms():
            inst = term.getInst()
            if not term.isOutputSignal() or inst.getMaster().isSequential() or inst.getMaster().isBlock():
                continue
            if inst.getId() not in cells:
                cells[inst.getId()] = lane
                nets += [(input_term.getNet(), lane) for input_term in inst.getITerms()
                         if input_term.isInputSignal() and input_term.getNet()]
    return cells


def is_logic(inst):
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP"):
        return False
    return not re.search(r"fill|decap|tap", master.getName())


def box(shape):
    return f"{shape.xMin() / 1000.0:.3f}\t{shape.yMin() / 1000.0:.3f}\t{shape.xMax() / 1000.0:.3f}\t{shape.yMax() / 1000.0:.3f}"


def extract(options):
    import odb

    if not options.odb.is_file():
        print(f"FAIL input: missing {options.odb}")
        return 2
    print(f"part_picture: reading {options.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(options.odb))
    if database.getChip() is None:
        print(f"FAIL input: {options.odb} holds no design")
        return 2
    block = database.getChip().getBlock()
    cells = [inst for inst in block.getInsts() if is_logic(inst)]
    nets = list(block.getNets())

    # check the tracing against the register names
    traced = trace_lanes(cells, nets, options.lanes_per_pair, use_instance_names=False)
    named = [(inst, name_lane(inst.getName(), options.lanes_per_pair)) for inst in cells]
    named = [(inst, lane) for inst, lane in named if lane is not None and lane >= 0]
    agree = sum(1 for inst, lane in named if traced.get(inst.getId()) == lane)
    print(f"part_picture: tracing from net names alone gives the named lane of {agree} of {len(named)} "
          f"lane cells ({100.0 * agree / max(1, len(named)):.1f}%)")
    if not named:
        print(f"FAIL lanes: no instance in {options.odb} carries a lane name")
        return 1

    # label every cell
    lanes = trace_lanes(cells, nets, options.lanes_per_pair, use_instance_names=True)
    multipliers = multiplier_cells(block, re.compile(options.product_net), re.compile(options.operand_net),
                                   options.lanes_per_pair)
    if not multipliers:
        print(f"FAIL multipliers: no net matches {options.product_net}")
        return 1
    counts = Counter(lanes.get(inst.getId(), -1) for inst in cells)
    print(f"part_picture: {len(cells)} cells, by lane {dict(sorted(counts.items()))} (-1 shared or clock tree)")
    print(f"part_picture: {len(multipliers)} multiplier cells, by lane {dict(sorted(Counter(multipliers.values()).items()))}")

    # find the root clock gate
    gates = [inst for inst in cells if plain(inst.getName()).startswith(options.gate + ".")
             and inst.getMaster().findMTerm("GCLK") is not None]
    if len(gates) != 1:
        print(f"FAIL gate: {len(gates)} clock gates under {options.gate}")
        return 1
    centre = gates[0].getBBox()
    print(f"part_picture: root clock gate {plain(gates[0].getName())} at x {(centre.xMin() + centre.xMax()) / 2000.0:.1f} um, "
          f"y {(centre.yMin() + centre.yMax()) / 2000.0:.1f} um")

    # write the shapes
    options.cells.parent.mkdir(parents=True, exist_ok=True)
    with open(options.cells, "w") as stream:
        stream.write(f"die\t{box(block.getDieArea())}\t{block.getName()}\n")
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                stream.write(f"macro\t{box(inst.getBBox())}\t{plain(inst.getName())}\n")
        for inst in cells:
            lane = multipliers.get(inst.getId())
            kind = "multiplier" if lane is not None else "cell"
            lane = lanes.get(inst.getId(), -1) if lane is None else lane
            stream.write(f"{kind}\t{box(inst.getBBox())}\t{lane}\n")
        stream.write(f"gate\t{box(gates[0].getBBox())}\t{plain(gates[0].getName())}\n")
        for bterm in block.getBTerms():
            kind = "shift_pin" if re.match(options.shift_pins, bterm.getName()) else "south_pin"
            for pin in bterm.getBPins():
                stream.write(f"{kind}\t{box(pin.getBBox())}\t{bterm.getName()}\n")
    print(f"part_picture: wrote {options.cells}")
    return 0


def draw(options):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plot
    from matplotlib.collections import PolyCollection
    from matplotlib.patches import Patch, Rectangle
    from matplotlib.lines import Line2D

    # read the shapes
    rows = {}
    try:
        for line in options.cells.read_text().splitlines():
            kind, *numbers, label = line.split("\t")
            rows.setdefault(kind, []).append(([float(value) for value in numbers], label))
    except (OSError, ValueError) as error:
        print(f"FAIL input: {options.cells}: {error}")
        return 2
    missing = [kind for kind in ("die", "cell", "multiplier", "macro", "gate", "shift_pin", "south_pin") if kind not in rows]
    if missing:
        print(f"FAIL input: {options.cells} has no {', '.join(missing)}")
        return 2
    (x0, y0, x1, y1), name = rows["die"][0]
    lane_count = 1 + max(int(label) for _, label in rows["cell"])
    if lane_count > len(LANE_COLOURS):
        print(f"FAIL input: {lane_count} lanes, more than the {len(LANE_COLOURS)} colours")
        return 2
    print(f"part_picture: drawing {len(rows['cell']) + len(rows['multiplier'])} cells of {name}, {lane_count} lanes")

    figure, axes = plot.subplots(figsize=(options.width / 100.0, options.width / 100.0 * 0.40), dpi=100)
    axes.set_aspect("equal")
    axes.set_xlim(x0 - 10, x1 + 10)
    axes.set_ylim(y0 - 25, y1 + 10)
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="black", linewidth=1.0))

    # draw the SRAM strip
    for (left, bottom, right, top), label in rows["macro"]:
        axes.add_patch(Rectangle((left, bottom), right - left, top - bottom, facecolor="#eeeeee",
                                 edgecolor="#555555", hatch="//", linewidth=0.8))
        pair = re.search(r"g_pair\[(\d+)\]", label)
        axes.text((left + right) / 2, (bottom + top) / 2, f"pair memory {pair[1] if pair else label}",
                  ha="center", va="center", fontsize=11, backgroundcolor="white")

    # draw the cells, the multipliers over them
    def cells(kind, colours):
        shapes = [[(left, bottom), (right, bottom), (right, top), (left, top)] for (left, bottom, right, top), _ in rows[kind]]
        faces = [SHARED_COLOUR if int(label) < 0 else colours[int(label)] for _, label in rows[kind]]
        axes.add_collection(PolyCollection(shapes, facecolors=faces, edgecolors="none", antialiased=False))
    cells("cell", LANE_COLOURS)
    cells("multiplier", MULTIPLIER_COLOURS)

    # mark the root clock gate and the pins
    (left, bottom, right, top), gate = rows["gate"][0]
    axes.plot((left + right) / 2, (bottom + top) / 2, marker="*", markersize=16, color="black",
              markeredgecolor="white", linestyle="none")
    axes.annotate("root clock gate", ((left + right) / 2, (bottom + top) / 2), xytext=(12, 12),
                  textcoords="offset points", fontsize=10, arrowprops={"arrowstyle": "-", "color": "black"})
    for kind, marker, colour in (("south_pin", "^", "#222222"), ("shift_pin", ">", "#d00000")):
        xs = [(left + right) / 2 for (left, bottom, right, top), _ in rows[kind]]
        ys = [(bottom + top) / 2 for (left, bottom, right, top), _ in rows[kind]]
        axes.plot(xs, ys, marker=marker, markersize=3, color=colour, linestyle="none")

    # legend and axes
    handles = [Patch(facecolor=LANE_COLOURS[lane], label=f"lane {lane}") for lane in range(lane_count)]
    handles += [Patch(facecolor=MULTIPLIER_COLOURS[0], label="multiplier cells (dark shade of the lane)"),
                Patch(facecolor=SHARED_COLOUR, label="ingress, BIST, pair logic, clock tree"),
                Patch(facecolor="#eeeeee", edgecolor="#555555", hatch="//", label="SRAM"),
                Line2D([], [], marker="^", color="#222222", linestyle="none", label="south pins"),
                Line2D([], [], marker=">", color="#d00000", linestyle="none", label="shift pins")]
    axes.legend(handles=handles, loc="upper center", bbox_to_anchor=(0.5, -0.12), ncol=6, fontsize=9, frameon=False)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{name}, final layout by lane", fontsize=11)
    figure.subplots_adjust(left=0.05, right=0.99, top=0.95, bottom=0.2)
    options.png.parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(options.png, dpi=100)

    # Reduce to a palette, which keeps the picture small.
    from PIL import Image
    Image.open(options.png).convert("RGB").quantize(colors=64, dither=Image.Dither.NONE).save(options.png, optimize=True)
    print(f"part_picture: wrote {options.png} ({options.png.stat().st_size // 1024} kB)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Partition layout picture, cells coloured by lane")
    parser.add_argument("--odb", type=Path, help="database to read (run under openroad -python)")
    parser.add_argument("--cells", type=Path, required=True, help="shape list written from the database and drawn")
    parser.add_argument("--png", type=Path, help="picture to draw from the shape list")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--lanes-per-pair", type=int, default=2)
    parser.add_argument("--gate", default="u_cg_root", help="instance of the root clock gate")
    parser.add_argument("--shift-pins", default=r"^sh[ew]_(in|out)\[")
    parser.add_argument("--product-net", default=r"\.u_lane\.mul_product\[\d+\]$")
    parser.add_argument("--operand-net", default=r"\.u_lane\.mul_[ab]\[\d+\]$")
    options = parser.parse_args()
    if options.odb:
        return extract(options)
    if options.png:
        return draw(options)
    parser.error("give --odb to read a database or --png to draw")


sys.exit(main())
