#!/usr/bin/env python3
# Static IR drop per partition instance

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path


class InputError(Exception):
    pass


def read_lef(path, master):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read the partition LEF: {error}")
    text = re.sub(r"#.*", "", text)
    body = re.search(rf"^\s*MACRO\s+{master}\b(.*?)^\s*END\s+{master}\b", text, re.M | re.S)
    if not body:
        raise InputError(f"{path} has no MACRO {master}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body[1], re.M)
    if not size:
        raise InputError(f"{path}: MACRO {master} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body[1], re.M | re.S):
        use = re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin, re.M)
        if not use:
            continue
        rects, layer = [], None
        for line in pin.splitlines():
            if found := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
                layer = found[1]
            elif found := re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line):
                rects.append((layer, *map(float, found.groups())))
        pins[name] = {"use": use[1], "rects": rects}
    if not pins:
        raise InputError(f"{path}: MACRO {master} has no supply pin")
    return (float(size[1]), float(size[2])), pins


def read_voltages(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        want = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if header is None or [item.strip() for item in header] != want:
            raise InputError(f"{path}: header is not {','.join(want)}")
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                if len(row) != 6:
                    raise ValueError
                rows.append((row[0].replace("\\", ""), row[1], row[2], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise InputError(f"{path}, line {number}: cannot parse {','.join(row)!r}")
    if not rows:
        raise InputError(f"{path} holds no voltage")
    return rows


def read_partitions(path, master):
    if not path.is_file():
        raise InputError(f"missing {path}")
    names = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or not {"instance", "cell"} <= set(reader.fieldnames):
            raise InputError(f"{path}: no instance and cell columns")
        for row in reader:
            if row["cell"] == master:
                names.append(row["instance"].replace("\\", ""))
    if not names:
        raise InputError(f"{path} lists no instance of {master}")
    return names


# colour map: blue through green and yellow to red
def colour(share):
    share = min(1.0, max(0.0, share))
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in pixels[y * width:(y + 1) * width] for channel in pixel)
                   for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(path, points, boxes, limit_v, width=1600, tile=4):
    right = max([x for x, _, _ in points] + [box[2] for box in boxes])
    top = max([y for _, y, _ in points] + [box[3] for box in boxes])
    scale = width / right
    height = max(tile, round(top * scale / tile) * tile)
    columns, rows = width // tile, height // tile
    worst = {}
    for x, y, drop in points:
        key = (min(rows - 1, int((top - y) * scale / tile)), min(columns - 1, int(x * scale / tile)))
        worst[key] = max(drop, worst.get(key, 0.0))

    # Scale the colours to the limit, or to the worst drop where that is higher.
    full_scale = max(limit_v, max(worst.values(), default=0.0))
    pixels = [(30, 30, 30)] * (width * height)
    for (row, column), drop in worst.items():
        for y in range(row * tile, row * tile + tile):
            pixels[y * width + column * tile:y * width + column * tile + tile] = [colour(drop / full_scale)] * tile

    # outline each partition instance
    for left, low, right_edge, high in boxes:
        x0, x1 = int(left * scale), min(width - 1, int(right_edge * scale))
        y0, y1 = max(0, int((top - high) * scale)), min(height - 1, int((top - low) * scale))
        for x in range(x0, x1 + 1):
            pixels[y0 * width + x] = pixels[y1 * width + x] = (200, 200, 200)
        for y in range(y0, y1 + 1):
            pixels[y * width + x0] = pixels[y * width + x1] = (200, 200, 200)

    # colour bar from zero to full scale, with a tick every tenth and a white one at the limit
    limit_x = round((width - 1) * limit_v / full_scale)
    for y in range(24):
        for x in range(width):
            if y < 8 and abs(x - limit_x) <= 1:
                pixels.append((255, 255, 255))
            elif y < 6 and x % (width // 10) == 0:
                pixels.append((0, 0, 0))
            else:
                pixels.append(colour(x / (width - 1)))
    write_png(path, width, height + 24, pixels)
    return full_scale


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each partition instance, top and partition added")
    parser.add_argument("--top-ir", default="build/signoff/pea_top/ir", type=Path)
    parser.add_argument("--part-ir", default="build/signoff/pea_part/ir", type=Path)
    parser.add_argument("--top-power", default="build/signoff/pea_top/power/instances.tsv", type=Path)
    parser.add_argument("--lef", default="build/pea_part/pea_part.lef", type=Path)
    parser.add_argument("--master", default="pea_part")
    parser.add_argument("--supply", default=1.20, type=float, help="supply of the power corner in V (typical: 1.20)")
    parser.add_argument("--scale", default=1.25, type=float, help="power factor over the workload")
    parser.add_argument("--limit", default=2.0, type=float, help="limit per rail, percent of the supply")
    parser.add_argument("--images", default="doc/img", type=Path)
    parser.add_argument("--no-images", action="store_true")
    options = parser.parse_args()

    try:
        size, pins = read_lef(options.lef, options.master)
        instances = read_partitions(options.top_power, options.master)
        print(f"ir_by_instance: {len(instances)} instances of {options.master}, supply {options.supply:.3f} V, "
              f"figures at {options.scale:g} x the workload's power")
        results = []
        for rail, pin in sorted(pins.items()):
            rail_volts = options.supply if pin["use"] == "POWER" else 0.0
            print(f"ir_by_instance: reading {rail} from {options.top_ir} and {options.part_ir}")
            top_rows = read_voltages(options.top_ir / f"{rail}.voltage.csv")
            part_rows = read_voltages(options.part_ir / f"{rail}.voltage.csv")

            # the partition's own worst drop, fed at its pins
            part_worst = max(part_rows, key=lambda row: abs(row[5] - rail_volts))
            part_drop = abs(part_worst[5] - rail_volts)

            # The solver reports a macro's supply terminal at the centre of its
            # pin shapes, so the same centre in the LEF places the instance.
            shapes = pin["rects"]
            centre = ((min(r[1] for r in shapes) + max(r[3] for r in shapes)) / 2,
                      (min(r[2] for r in shapes) + max(r[4] for r in shapes)) / 2)
            boxes, map_points = [], []
            for name in instances:
                found = [row for row in top_rows if row[0] == name and row[1] == rail]
                if not found:
                    raise InputError(f"{options.top_ir / (rail + '.voltage.csv')} has no {rail} terminal of {name}")
                top_drop = max(abs(row[5] - rail_volts) for row in found)
                origin = (found[0][3] - centre[0], found[0][4] - centre[1])
                boxes.append((origin[0], origin[1], origin[0] + size[0], origin[1] + size[1]))
                total = options.scale * (top_drop + part_drop)
                share = 100.0 * total / options.supply
                verdict = "PASS" if share <= options.limit else "FAIL"
                results.append((name, rail, top_drop, part_drop, total, share, verdict))
                map_points += [(origin[0] + row[3], origin[1] + row[4], options.scale * (top_drop + abs(row[5] - rail_volts)))
                               for row in part_rows]
            partition_names = set(instances)
            map_points += [(row[3], row[4], options.scale * abs(row[5] - rail_volts)) for row in top_rows
                           if row[0] not in partition_names]
            print(f"ir_by_instance: {rail} partition worst {1e3 * part_drop:.2f} mV at {part_worst[0]} "
                  f"({part_worst[3]:g}, {part_worst[4]:g})")
            if not options.no_images:
                options.images.mkdir(parents=True, exist_ok=True)
                image = options.images / f"ir_{rail.lower()}.png"
                full_scale = draw_map(image, map_points, boxes, options.limit / 100.0 * options.supply)
                print(f"ir_by_instance: wrote {image} (colour bar 0 to {1e3 * full_scale:.1f} mV, "
                      f"limit {options.limit:g}% marked in white)")
    except InputError as error:
        print(f"FAIL input: {error}")
        return 2

    print(f"{'instance':<10} {'rail':<5} {'top mV':>8} {'part mV':>8} {'x' + format(options.scale, 'g') + ' mV':>9} "
          f"{'%':>6} {'limit':>6}  verdict")
    for name, rail, top_drop, part_drop, total, share, verdict in results:
        print(f"{name:<10} {rail:<5} {1e3 * top_drop:8.2f} {1e3 * part_drop:8.2f} {1e3 * total:9.2f} "
              f"{share:6.3f} {options.limit:6.2f}  {verdict}")
    failed = [result for result in results if result[6] != "PASS"]
    for name, rail, _, _, _, share, _ in failed:
        print(f"FAIL {name}/{rail}: {share:.3f}% over {options.limit:g}%")
    worst = max(results, key=lambda result: result[5])
    print(f"FIGURE ir_instance_pct {worst[5]:.4f}")
    print(f"ir_by_instance: {'FAIL' if failed else 'PASS'} (worst {worst[0]} {worst[1]} at {worst[5]:.3f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
