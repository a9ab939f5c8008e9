# IR drop at the planned hot spots

import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_by_instance import InputError, read_taps, read_voltages  # noqa: E402

COLUMNS = ["place", "rail", "where", "cells", "worst_cell", "x_um", "y_um",
           "part_mv", "part_pct", "part_share", "top_mv", "top_pct", "top_share",
           "total_mv", "total_pct", "scaled_mv", "scaled_pct", "limit_share", "verdict", "note"]


def plain(name):
    return name.replace("\\", "")


def read_block(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None:
        raise InputError(f"{path} holds no design")
    return database.getChip().getBlock()


def read_budget(path):
    try:
        with open(path, "rb") as stream:
            return float(tomllib.load(stream)["limits"]["ir_drop_pct"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        raise InputError(f"no [limits] ir_drop_pct in {path}: {error}")


def read_supply(folder):
    # The sign-off run's own log gives the supply of its power corner.
    supply = None
    for log in sorted(folder.glob("*.log")):
        found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", log.read_text(), re.M)
        if found and float(found[1]) > 0.0:
            supply = float(found[1])
    if supply is None:
        raise InputError(f"no supply voltage in the logs of {folder}")
    return supply


def read_rail(path):
    # worst voltage of each instance, over all of its terminals on the rail
    volts = {}
    for name, _, _, x, y, value in read_voltages(path):
        volts.setdefault(name, []).append((value, x, y))
    return volts


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0


def on_rail(inst, rail_type):
    return any(term.getSigType() == rail_type for term in inst.getMaster().getMTerms())


def is_repeater(inst):
    master = inst.getMaster()
    if master.isSequential() or master.isBlock():
        return False
    inputs = [term for term in master.getMTerms() if term.getSigType() in ("SIGNAL", "CLOCK") and term.getIoType() == "INPUT"]
    outputs = [term for term in master.getMTerms() if term.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1


def is_clock_gate(inst):
    master = inst.getMaster()
    return master.isSequential() and master.findMTerm("GCLK") is not None


def fanout(net):
    return [term for term in net.getITerms() if term.isInputSignal()]


def driven(inst):
    return [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]


def root_gates(block, port):
    # Follow the clock port through repeaters to the first clock gates.
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise InputError(f"{block.getName()} has no clock port {port}")
    gates, nets, seen = [], [bterm.getNet()], set()
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for term in fanout(net):
            inst = term.getInst()
            if is_clock_gate(inst) and term.getMTerm().getName() == "CLK":
                gates.append(inst)
            elif is_repeater(inst):
                nets += driven(inst)
    return gates


def gate_tree(gate):
    # the gate and every repeater of the tree behind it
    tree, nets, seen = [gate], driven(gate), set()
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for term in fanout(net):
            inst = term.getInst()
            if is_repeater(inst):
                tree.append(inst)
                nets += driven(inst)
    return tree


def bunch(tree, name, radius):
    # tree cells within the radius of the named one
    found = [inst for inst in tree if plain(inst.getName()) == name]
    if not found:
        return ""
    origin = centre(found[0])
    near = sum(1 for inst in tree if math.dist(origin, centre(inst)) <= radius)
    return f", {near} of them within {radius:g} um of {name}"


def multiplier_cells(block, product, operand):
    # Walk back from every multiplier output net to the operand nets.
    cells, nets, seen = {}, [net for net in block.getNets() if product.search(plain(net.getName()))], set()
    if not nets:
        raise InputError(f"{block.getName()} has no net matching {product.pattern}")
    while nets:
        net = nets.pop()
        if net.getId() in seen or operand.search(plain(net.getName())):
            continue
        seen.add(net.getId())
        for term in net.getITerms():
            inst = term.getInst()
            if not term.isOutputSignal() or inst.getMaster().isSequential() or inst.getMaster().isBlock():
                continue
            if inst.getName() not in cells:
                cells[inst.getName()] = inst
                nets += [input_term.getNet() for input_term in inst.getITerms()
                         if input_term.isInputSignal() and input_term.getNet()]
    return list(cells.values())


def percentile(values, share):
    ordered = sorted(values)
    return ordered[round(share * (len(ordered) - 1))]


def worst_of(cells, volts, rail_volts):
    # worst drop over the cells, and the names of cells with no voltage
    worst, missing = None, []
    for inst in cells:
        rows = volts.get(plain(inst.getName()))
        if not rows:
            missing.append(plain(inst.getName()))
            continue
        for value, x, y in rows:
            drop = abs(value - rail_volts)
            if worst is None or drop > worst[0]:
                worst = (drop, plain(inst.getName()), x, y)
    return worst, missing


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at the planned hot spots, top and partition added")
    parser.add_argument("--top-odb", default="build/pea_top/final.odb", type=Path)
    parser.add_argument("--part-odb", default="build/pea_part/final.odb", type=Path)
    parser.add_argument("--top-ir", default="build/signoff/pea_top/ir", type=Path)
    parser.add_argument("--part-ir", default="build/signoff/pea_part/ir", type=Path)
    parser.add_argument("--top-limits", default="signoff/pea_top.limits.toml", type=Path)
    parser.add_argument("--part-limits", default="signoff/pea_part.limits.toml", type=Path)
    parser.add_argument("--top-gate", default="u_cg_core", help="instance of the top's root clock gate")
    parser.add_argument("--clock", default="clk", help="clock port of both levels")
    parser.add_argument("--product-net", default=r"\.u_lane\.mul_product\[\d+\]$")
    parser.add_argument("--operand-net", default=r"\.u_lane\.mul_[ab]\[\d+\]$")
    parser.add_argument("--bunch-radius", default=20.0, type=float,
                        help="um around the worst clock buffer in which its neighbours in the tree are counted")
    parser.add_argument("--halo", default=20.0, type=float, help="halo of the top's macros in um")
    parser.add_argument("--far-margin", default=0.05, type=float,
                        help="partition instances this share short of the farthest also count as farthest")
    parser.add_argument("--scale", default=1.25, type=float, help="power factor over the workload")
    parser.add_argument("--limit", default=2.0, type=float, help="limit per rail at the scaled power, percent")
    parser.add_argument("--out", default="build/ir_hotspots", type=Path)
    options = parser.parse_args()

    try:
        part_budget = read_budget(options.part_limits)
        top_budget = read_budget(options.top_limits)
        taps = read_taps(options.top_limits)
        supply = read_supply(options.top_ir)
        print(f"ir_hotspots: supply {supply:.3f} V from the sign-off logs, budgets {part_budget:g}% in the partition "
              f"and {top_budget:g}% in the top, limit {options.limit:g}% at {options.scale:g} x the workload's power")

        print(f"ir_hotspots: reading {options.part_odb}")
        part = read_block(options.part_odb)
        print(f"ir_hotspots: reading {options.top_odb}")
        top = read_block(options.top_odb)
        partitions = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == part.getName()),
                            key=lambda inst: inst.getName())
        if not partitions:
            raise InputError(f"{options.top_odb} places no instance of {part.getName()}")
        print(f"ir_hotspots: {len(partitions)} instances of {part.getName()}: "
              f"{' '.join(plain(inst.getName()) for inst in partitions)}")
    except InputError as error:
        print(f"FAIL input: {error}")
        return 2

    # find the places in both databases
    places = {}
    try:
        cells = multiplier_cells(part, re.compile(options.product_net), re.compile(options.operand_net))
        strip = [inst for inst in part.getInsts() if inst.getMaster().isBlock()]
        strip_south = min(inst.getBBox().yMin() for inst in strip) / 1000.0 if strip else float("nan")
        rows = [centre(inst)[1] for inst in cells]
        band = f"y {percentile(rows, 0.05):.0f} to {percentile(rows, 0.95):.0f} um, SRAM strip from y {strip_south:.0f} um"
        print(f"ir_hotspots: multiplier band of {len(cells)} cells, {band} ({len(strip)} macros)")
        places["multiplier_band"] = ("part", cells, band)
    except InputError as error:
        places["multiplier_band"] = ("part", [], str(error))

    gates = root_gates(part, options.clock) if part.findBTerm(options.clock) else []
    if len(gates) == 1:
        tree = gate_tree(gates[0])
        note = f"{plain(gates[0].getName())} and {len(tree) - 1} clock buffers"
        print(f"ir_hotspots: partition root clock gate {note}")
        places["part_clock_root"] = ("part", tree, note)
    else:
        places["part_clock_root"] = ("part", [], f"{len(gates)} root clock gates on {options.clock}")

    gates = [inst for inst in top.getInsts() if is_clock_gate(inst) and plain(inst.getName()).startswith(options.top_gate + ".")]
    if len(gates) == 1:
        tree = gate_tree(gates[0])
        note = f"{plain(gates[0].getName())} and {len(tree) - 1} clock buffers"
        print(f"ir_hotspots: top root clock gate {note}")
        places["top_clock_root"] = ("top", tree, note)
    else:
        places["top_clock_root"] = ("top", [], f"{len(gates)} clock gates in {options.top_gate}")

    macros = [inst for inst in top.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getName() != part.getName()]
    if macros:
        north = max(inst.getBBox().yMax() for inst in macros) / 1000.0 + options.halo
        south = [inst for inst in top.getInsts() if not inst.getMaster().getName() == part.getName()
                 and centre(inst)[1] <= north]
        note = f"{len(macros)} macros and the cells up to y {north:.0f} um"
        print(f"ir_hotspots: south strip of {len(south)} instances, {note}")
        places["south_strip"] = ("top", south, note)
    else:
        places["south_strip"] = ("top", [], "no macro at the top")

    results = []
    placed = {plain(inst.getName()): inst for inst in partitions}
    for rail, rail_type in (("VDD", "POWER"), ("VSS", "GROUND")):
        rail_volts = supply if rail_type == "POWER" else 0.0
        try:
            print(f"ir_hotspots: reading {rail} from {options.top_ir} and {options.part_ir}")
            top_volts = read_rail(options.top_ir / f"{rail}.voltage.csv")
            part_volts = read_rail(options.part_ir / f"{rail}.voltage.csv")
        except InputError as error:
            for place in list(places) + ["farthest_instance"]:
                results.append({"place": place, "rail": rail, "verdict": "FAIL", "note": str(error)})
            continue

        # the top's drop at the pins of each partition instance
        pin_drop = {}
        for inst in partitions:
            worst, _ = worst_of([inst], top_volts, rail_volts)
            if worst:
                pin_drop[plain(inst.getName())] = worst[0]

        def row(place, where, count, worst, part_drop, top_drop, note):
            total = (part_drop or 0.0) + (top_drop or 0.0)
            x, y = worst[2], worst[3]
            if where in placed:
                point = odb.Point(round(1000 * x), round(1000 * y))
                placed[where].getTransform().apply(point)
                x, y = point.x() / 1000.0, point.y() / 1000.0
            entry = {"place": place, "rail": rail, "where": where, "cells": count, "note": note,
                     "worst_cell": worst[1], "x_um": f"{x:.2f}", "y_um": f"{y:.2f}",
                     "total_mv": 1e3 * total, "total_pct": 100.0 * total / supply,
                     "scaled_mv": 1e3 * options.scale * total,
                     "scaled_pct": 100.0 * options.scale * total / supply}
            entry["limit_share"] = entry["scaled_pct"] / options.limit
            over = [entry["scaled_pct"] > options.limit]
            for level, drop, budget in (("part", part_drop, part_budget), ("top", top_drop, top_budget)):
                if drop is None:
                    continue
                entry[f"{level}_mv"] = 1e3 * drop
                entry[f"{level}_pct"] = 100.0 * drop / supply
                entry[f"{level}_share"] = entry[f"{level}_pct"] / budget
                over.append(entry[f"{level}_pct"] > budget)
            entry["verdict"] = "FAIL" if any(over) else "PASS"
            results.append(entry)

        for place, (level, cells, note) in places.items():
            volts = part_volts if level == "part" else top_volts
            worst, missing = worst_of([inst for inst in cells if on_rail(inst, rail_type)], volts, rail_volts)
            if not cells:
                results.append({"place": place, "rail": rail, "verdict": "FAIL", "note": note})
                continue
            if missing or worst is None:
                problem = f"{len(missing)} of {len(cells)} cells have no {rail} voltage"
                if missing:
                    problem += f", such as {missing[0]}"
                results.append({"place": place, "rail": rail, "verdict": "FAIL", "note": problem})
                continue
            if place.endswith("clock_root"):
                note += bunch(cells, worst[1], options.bunch_radius)
            if level == "top":
                row(place, "top", len(cells), worst, None, worst[0], note)
                continue

            # A partition place adds the top's drop at the pins of each
            # instance, so the instance with the largest one is reported.
            if len(pin_drop) != len(partitions):
                results.append({"place": place, "rail": rail, "verdict": "FAIL",
                                "note": f"the top's {rail} file lacks a partition pin"})
                continue
            name = max(pin_drop, key=pin_drop.get)
            row(place, name, len(cells), worst, worst[0], pin_drop[name], note)

        # the partition instances farthest from this rail's taps
        if rail not in taps or len(pin_drop) != len(partitions):
            results.append({"place": "farthest_instance", "rail": rail, "verdict": "FAIL",
                            "note": f"no {rail} taps or partition pins"})
            continue
        part_all, missing = worst_of([inst for inst in part.getInsts() if on_rail(inst, rail_type)], part_volts, rail_volts)
        if missing or part_all is None:
            results.append({"place": "farthest_instance", "rail": rail, "verdict": "FAIL",
                            "note": f"{len(missing)} partition cells have no {rail} voltage"})
            continue
        distance = {plain(inst.getName()): min(math.dist(centre(inst), tap) for tap in taps[rail]) for inst in partitions}
        farthest = max(distance.values())
        for name in sorted(distance):
            if distance[name] >= (1.0 - options.far_margin) * farthest:
                row("farthest_instance", name, 1, part_all, part_all[0], pin_drop[name],
                    f"{distance[name]:.0f} um from the nearest {rail} tap")

    # report
    options.out.mkdir(parents=True, exist_ok=True)
    with open(options.out / "ir_hotspots.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        writer.writeheader()
        for entry in results:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in entry.items()})

    def cell(entry, key, form):
        return format(entry[key], form) if key in entry else format("-", ">" + form.split(".")[0])

    lines = [f"{'place':<18} {'rail':<4} {'where':<8} {'part mV':>7} {'% of ' + format(part_budget, 'g'):>8} "
             f"{'top mV':>7} {'% of ' + format(top_budget, 'g'):>8} {'mV':>6} {'%':>6} "
             f"{'x' + format(options.scale, 'g') + ' mV':>8} {'%':>6} {'% of ' + format(options.limit, 'g'):>7}  verdict"]
    for entry in results:
        share = {key: f"{100.0 * entry[key]:.0f}%" if key in entry else "-" for key in ("part_share", "top_share", "limit_share")}
        lines.append(f"{entry['place']:<18} {entry['rail']:<4} {entry.get('where', '-'):<8} {cell(entry, 'part_mv', '7.2f')} "
                     f"{share['part_share']:>8} {cell(entry, 'top_mv', '7.2f')} {share['top_share']:>8} "
                     f"{cell(entry, 'total_mv', '6.2f')} {cell(entry, 'total_pct', '6.3f')} {cell(entry, 'scaled_mv', '8.2f')} {cell(entry, 'scaled_pct', '6.3f')} {share['limit_share']:>7}  "
                     f"{entry['verdict']}")
    (options.out / "ir_hotspots.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    failed = [entry for entry in results if entry["verdict"] != "PASS"]
    for entry in failed:
        reason = entry["note"] if "scaled_pct" not in entry else \
            f"{entry['scaled_pct']:.3f}% at {options.scale:g}x, partition {entry.get('part_pct', 0.0):.3f}%, top {entry.get('top_pct', 0.0):.3f}%"
        print(f"FAIL {entry['place']}/{entry['rail']}: {reason}")
    print(f"ir_hotspots: wrote {options.out / 'ir_hotspots.csv'} and {options.out / 'ir_hotspots.txt'}")
    print(f"ir_hotspots: {'FAIL' if failed else 'PASS'} ({len(results) - len(failed)} of {len(results)} places passed)")
    return 1 if failed else 0


sys.exit(main())
