# Floorplan and scan target check

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

REPO = Path(__file__).resolve().parent.parent

# plan targets
UTIL_TARGET = 52.0
UTIL_TOLERANCE = 3.0
SIGNAL_TOP_LAYER = "Metal5"
SUPPLY_TOP_LAYER = {"pea_part": "TopMetal1", "pea_top": "TopMetal2"}
WRAP_LAYER = "Metal5"
SCAN_WIDTH = {"pea_part": 4, "pea_top": 20}
SCAN_STAGE = 7
PARTITION_MASTER = "pea_part"
PARTITION_COUNT = 4
CHANNEL_MAX_UM = 40.0
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

SETTING_NAMES = ["MACRO_NAMES", "MACRO_HALO", "MAX_ROUTING_LAYER", "SUPPLY_PIN_LAYER",
                 "CORE_STRAPS", "WRAP_LAYER"]
OPTIONAL_SETTINGS = ["PLACED_GROWTH"]
TREE_STAGE = 8

failures = 0


def report(item, passed, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}", flush=True)


def finish():
    print(f"floorplan check: {failures} failed", flush=True)
    sys.stdout.flush()
    sys.stderr.flush()
    # Leave through os._exit: SystemExit under openroad -python prints a traceback
    os._exit(1 if failures else 0)


def give_up(text):
    report("read", False, text)
    finish()


# Expand the settings through make, so that includes, += and references resolve as in the flow
def read_settings(settings_file):
    if not settings_file.is_file():
        give_up(f"no settings file {settings_file}")
    lines = ["include flow/common.mk", f"include {settings_file}"]
    for name in SETTING_NAMES + OPTIONAL_SETTINGS:
        lines.append(f"$(info setting|{name}|$(origin {name})|$({name}))")
    lines.append("all: ;")
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(REPO), "-f", "-", "all"],
                            input="\n".join(lines) + "\n", capture_output=True, text=True)
    if result.returncode:
        give_up(f"make could not read {settings_file}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        fields = line.split("|", 3)
        if len(fields) == 4 and fields[0] == "setting" and fields[2] != "undefined":
            settings[fields[1]] = fields[3].strip()
    missing = [name for name in SETTING_NAMES if name not in settings]
    if missing:
        give_up(f"settings missing from {settings_file}: {' '.join(missing)}")
    return settings


def layer_rank(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def check_settings(level, settings):
    layer = settings["MAX_ROUTING_LAYER"]
    report("signal_layer", layer == SIGNAL_TOP_LAYER, f"MAX_ROUTING_LAYER {layer or '(empty)'}, plan {SIGNAL_TOP_LAYER}")

    # supply pins and the highest strap layer
    expected = SUPPLY_TOP_LAYER[level]
    pin_layer = settings["SUPPLY_PIN_LAYER"]
    straps = settings["CORE_STRAPS"].split()[0::4]
    unknown = [name for name in straps + [pin_layer] if layer_rank(name) < 0]
    top_strap = max(straps, key=layer_rank) if straps else "(none)"
    report("supply_layer", not unknown and pin_layer == expected and top_strap == expected,
           f"SUPPLY_PIN_LAYER {pin_layer or '(empty)'}, top strap layer {top_strap}, plan {expected}"
           + (f", unknown layers {' '.join(unknown)}" if unknown else ""))

    if level == "pea_top":
        wrap = settings["WRAP_LAYER"]
        report("wrap_layer", wrap == WRAP_LAYER, f"WRAP_LAYER {wrap or '(empty)'}, plan {WRAP_LAYER}")


def um(value):
    return value / 1000.0


def box_gap(a, b):
    # Chebyshev distance between two boxes, 0 when they touch or overlap
    dx = max(0, a.xMin() - b.xMax(), b.xMin() - a.xMax())
    dy = max(0, a.yMin() - b.yMax(), b.yMin() - a.yMax())
    return max(dx, dy)


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def is_physical_only(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or re.search(r"fill|decap|tap", master.getName())


def check_utilization(block, srams, halo, std_cells, growth):
    core = block.getCoreArea()
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in std_cells if not is_physical_only(inst.getMaster()))
    keepouts = []
    for inst in srams:
        box = inst.getBBox()
        keepouts.append((max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                         min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))
    free_area = core.dx() * core.dy() - union_area(keepouts)
    if free_area <= 0:
        report("utilization", False, "no core area outside the SRAM keep-outs")
        return
    util = 100.0 * cell_area / free_area
    text = f"{util:.1f}% ({cell_area / 1e6:.0f} of {free_area / 1e6:.0f} um2)"
    # Before the tree, the end figure is the placed one times the growth of the last routed run
    if growth is not None:
        util *= growth
        text += f" as placed, {util:.1f}% at the end with a growth of {growth:.2f}"
    report("utilization", abs(util - UTIL_TARGET) <= UTIL_TOLERANCE,
           f"{text}, plan {UTIL_TARGET:.0f} +- {UTIL_TOLERANCE:.0f}")


def check_keepouts(block, srams, halo, std_cells):
    if halo <= 0:
        report("sram_halo", False, f"MACRO_HALO {um(halo):.2f} um gives no keep-out")
        return
    row_gap = min((box_gap(row.getBBox(), inst.getBBox()) for row in block.getRows() for inst in srams),
                  default=None)
    if row_gap is None:
        report("sram_halo", False, "the database has no rows")
    else:
        report("sram_halo", row_gap >= halo,
               f"nearest row {um(row_gap):.2f} um from an SRAM, halo {um(halo):.2f} um")

    intruders = []
    cell_gap = None
    for inst in std_cells:
        box = inst.getBBox()
        for sram in srams:
            gap = box_gap(box, sram.getBBox())
            cell_gap = gap if cell_gap is None else min(cell_gap, gap)
            if gap < halo:
                intruders.append(inst.getName())
    text = f"nearest standard cell {um(cell_gap or 0):.2f} um from an SRAM"
    if intruders:
        text += f", {len(intruders)} inside the halo (first {intruders[0]})"
    report("halo_cells", not intruders and cell_gap is not None, text)


def pin_side(bterm, die):
    box = bterm.getBBox()
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def pin_y(bterm):
    box = bterm.getBBox()
    return (box.yMin() + box.yMax()) // 2


def check_pins(level, block):
    die = block.getDieArea()
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND")}
    unplaced = [name for name, bterm in bterms.items() if bterm.getFirstPinPlacementStatus() == "NONE"]
    if unplaced:
        report("pins_placed", False, f"{len(unplaced)} ports without a pin (first {unplaced[0]})")
        return
    report("pins_placed", bool(bterms), f"{len(bterms)} signal ports have pins")

    shift = {name: bterm for name, bterm in bterms.items() if re.match(r"sh[we]_", name)}
    if level == "pea_part":
        wrong = []
        middle = (die.yMin() + die.yMax()) // 2
        for name, bterm in shift.items():
            side = "west" if name.startswith("shw_") else "east"
            if pin_side(bterm, die) != side or pin_y(bterm) >= middle:
                wrong.append(name)
        report("shift_pin_sides", bool(shift) and not wrong,
               f"{len(shift) - len(wrong)} of {len(shift)} shift ports on their own edge in the southern half"
               + (f" (first miss {sorted(wrong)[0]})" if wrong else ""))

        # she_out[i] faces shw_in[i] and she_in[i] faces shw_out[i]
        pairs = 0
        misses = []
        for name in shift:
            match = re.fullmatch(r"she_(in|out)\[(\d+)\]", name)
            if not match:
                continue
            partner = f"shw_{'out' if match.group(1) == 'in' else 'in'}[{match.group(2)}]"
            pairs += 1
            if partner not in shift:
                misses.append(f"{name} has no {partner}")
            elif pin_y(shift[name]) != pin_y(shift[partner]):
                offset = um(pin_y(shift[name]) - pin_y(shift[partner]))
                misses.append(f"{name} is {offset:+.2f} um from {partner}")
        report("shift_pin_pairs", pairs > 0 and not misses,
               f"{pairs - len(misses)} of {pairs} east pins level with their west partner"
               + (f" (first miss: {sorted(misses)[0]})" if misses else ""))
    else:
        shift = {}

    others = [name for name in bterms if name not in shift]
    wrong = sorted(name for name in others if pin_side(bterms[name], die) != "south")
    report("south_pins", bool(others) and not wrong,
           f"{len(others) - len(wrong)} of {len(others)} other ports on the south edge"
           + (f" (first miss {wrong[0]} on the {pin_side(bterms[wrong[0]], die)} side)" if wrong else ""))


def check_macros(level, block, srams, partitions):
    core = block.getCoreArea()
    if not srams:
        report("sram_orientation", False, "no SRAM in the database")
    else:
        orient, edge = ("R0", "north") if level == "pea_part" else ("MX", "south")
        wrong = []
        for inst in srams:
            box = inst.getBBox()
            flush = box.yMax() == core.yMax() if edge == "north" else box.yMin() == core.yMin()
            if inst.getOrient() != orient or not flush:
                wrong.append(f"{inst.getName()} {inst.getOrient()}")
        report("sram_orientation", not wrong,
               f"{len(srams) - len(wrong)} of {len(srams)} SRAMs {orient} flush with the {edge} core edge"
               + (f" (first miss {wrong[0]})" if wrong else ""))

    if level != "pea_top":
        return
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in partitions
             if inst.getOrient() != "R0" or inst.getBBox().yMax() != core.yMax()]
    report("partition_row", len(partitions) == PARTITION_COUNT and not wrong,
           f"{len(partitions) - len(wrong)} of {len(partitions)} partitions R0 flush with the north core edge,"
           f" plan {PARTITION_COUNT}" + (f" (first miss {wrong[0]})" if wrong else ""))
    boxes = sorted((inst.getBBox() for inst in partitions), key=lambda box: box.xMin())
    channels = [um(right.xMin() - left.xMax()) for left, right in zip(boxes, boxes[1:])]
    widest = max(channels, default=0.0)
    report("partition_channels", bool(channels) and min(channels) >= 0 and widest <= CHANNEL_MAX_UM,
           f"channels {' '.join(f'{width:.2f}' for width in channels) or '(none)'} um, plan at most {CHANNEL_MAX_UM:.0f}")


def check_scan(level, block, cells, stitched):
    width = SCAN_WIDTH[level]
    for port in ("scan_in", "scan_out"):
        bits = sorted(int(m.group(1)) for bterm in block.getBTerms()
                      if (m := re.fullmatch(rf"{port}\[(\d+)\]", bterm.getName())))
        report(f"{port}_ports", bits == list(range(width)), f"{len(bits)} bits, plan {width}")

    flops = [inst for inst in cells if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    plain = [inst for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdfrbp")]
    report("scan_flops", bool(flops) and not plain,
           f"{len(flops) - len(plain)} of {len(flops)} flip-flops are sg13g2_sdfrbp"
           + (f" (first miss {plain[0].getName()} {plain[0].getMaster().getName()})" if plain else ""))

    # scan enable of every scan flop
    scan_flops = [inst for inst in flops if inst not in plain]
    wrong = [inst.getName() for inst in scan_flops if net_source(inst.findITerm("SCE").getNet()) != ("port", "scan_en")]
    report("scan_enable", bool(scan_flops) and not wrong,
           f"{len(scan_flops) - len(wrong)} of {len(scan_flops)} scan flops take scan_en"
           + (f" (first miss {wrong[0]})" if wrong else ""))

    if not stitched:
        print("note scan_chains: chains are stitched from 7_scan on, so they are not counted here", flush=True)
        return

    # Walk each chain from its input port to its output port
    on_chain = {}
    own = []
    through = []
    broken = []
    for chain in range(width):
        entry = block.findBTerm(f"scan_in[{chain}]")
        net = entry.getNet() if entry else None
        walked = []
        while net is not None:
            scan_inputs, partition_pins, ports, others = net_loads(net)
            if ports and not scan_inputs:
                scan_ports = [name for name in ports if name.startswith("scan_out[")]
                if scan_ports == [f"scan_out[{chain}]"] and walked:
                    own.append(chain)
                else:
                    broken.append(f"{chain} ends on {' '.join(ports)}")
                break
            if not walked and len(partition_pins) == 1 and not scan_inputs and not others:
                # a partition's chain, which must come back on the same output bit
                partition = partition_pins[0].getInst().getName()
                source = net_source(block.findBTerm(f"scan_out[{chain}]").getNet())
                if source == ("pin", partition):
                    through.append(chain)
                else:
                    broken.append(f"{chain} at partition {partition}")
                break
            if len(scan_inputs) != 1 or scan_inputs[0].getInst().getName() in on_chain:
                broken.append(f"{chain} at net {net.getName()}")
                break
            flop = scan_inputs[0].getInst()
            on_chain[flop.getName()] = chain
            walked.append(flop)
            net = flop.findITerm("Q").getNet()
        else:
            broken.append(f"{chain} ends on an unconnected pin")
    report("scan_chains", not broken and len(own) + len(through) == width,
           f"{len(own)} chains of the level's own flops and {len(through)} through partitions, plan {width}"
           + (f" (first break: chain {broken[0]})" if broken else ""))

    off = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
    report("scan_coverage", bool(scan_flops) and not off,
           f"{len(scan_flops) - len(off)} of {len(scan_flops)} scan flops on a chain"
           + (f" (first miss {off[0]})" if off else ""))


# Buffers and delay cells
# Repeaters are known by name family. In the SG13G2 Liberty these are exactly the cells with one
# input and the function A, and any other cell, an inverter included, ends the walk as a break.
REPEATER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)")


def is_repeater(inst):
    return REPEATER.fullmatch(inst.getMaster().getName()) is not None


def is_diode(iterm):
    return iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL"


# Collect the loads of a net and of the repeaters behind it
def net_loads(net):
    scan_inputs = []
    partition_pins = []
    ports = []
    others = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if iterm.isOutputSignal() or is_diode(iterm):
                continue
            inst = iterm.getInst()
            if is_repeater(inst):
                output = inst.findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
            elif inst.getMaster().isBlock():
                partition_pins.append(iterm)
            elif iterm.getMTerm().getName() == "SCD":
                scan_inputs.append(iterm)
            else:
                others.append(iterm)
    return scan_inputs, partition_pins, sorted(ports), others


# Follow a net back through repeaters to a port or a driving cell
def net_source(net):
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ("port", ports[0])
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        if not is_repeater(inst):
            return ("pin", inst.getName())
        net = inst.findITerm("A").getNet()
    return ("none", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(SCAN_WIDTH))
    parser.add_argument("--odb", help="placed database of the level")
    parser.add_argument("--settings", help="settings file in place of flow/LEVEL.mk")
    args = parser.parse_args()

    settings_file = Path(args.settings or REPO / "flow" / f"{args.level}.mk").resolve()
    print(f"floorplan check: {args.level}, settings {settings_file}, database {args.odb or '(none)'}", flush=True)
    settings = read_settings(settings_file)
    check_settings(args.level, settings)

    if args.odb is None:
        if args.level == "pea_part":
            give_up("the partition is checked on its placed database, give --odb")
        finish()

    # Read the database
    if not os.path.isfile(args.odb):
        give_up(f"no database {args.odb}")
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    block = db.getChip().getBlock() if db and db.getChip() else None
    if block is None:
        give_up(f"no block in {args.odb}")
    if block.getName() != args.level:
        give_up(f"{args.odb} holds {block.getName()}, not {args.level}")

    try:
        halo = int(round(float(settings["MACRO_HALO"]) * block.getDbUnitsPerMicron()))
    except ValueError:
        give_up(f"MACRO_HALO is not a number: {settings['MACRO_HALO']!r}")
    sram_names = settings["MACRO_NAMES"].split()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() in sram_names]
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    placed = [inst for inst in cells if inst.isPlaced()]
    report("cells_placed", bool(cells) and len(placed) == len(cells),
           f"{len(placed)} of {len(cells)} standard cells placed")

    stage = re.match(r"(\d+)_", os.path.basename(args.odb))
    if args.level == "pea_part":
        growth = None
        if stage and int(stage.group(1)) < TREE_STAGE:
            try:
                growth = float(settings["PLACED_GROWTH"])
            except (KeyError, ValueError):
                give_up(f"PLACED_GROWTH is needed for a database before the tree, found {settings.get('PLACED_GROWTH')!r}")
        check_utilization(block, srams, halo, placed, growth)
    check_keepouts(block, srams, halo, placed)
    check_macros(args.level, block, srams, partitions)
    check_pins(args.level, block)
    # Chains exist from the scan stage on
    # A database of any name counts as stitched once a scan input port reaches a scan flop, so that
    # a damaged copy has its chains walked too.
    stitched = bool(stage and int(stage.group(1)) >= SCAN_STAGE) or "final" in os.path.basename(args.odb)
    stitched = stitched or any(net_loads(bterm.getNet())[0] for bterm in block.getBTerms()
                               if bterm.getName().startswith("scan_in[") and bterm.getNet() is not None)
    check_scan(args.level, block, cells, stitched)
    finish()


main()
