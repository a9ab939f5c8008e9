#!/usr/bin/env python3
# Static IR drop per partition instance

import argparse
import csv
import re
import sys
import tomllib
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


def read_taps(path):
    try:
        with open(path, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"cannot read the supply taps from {path}: {error}")

    # Join the points of one tap, which stand a few um apart on one row.
    taps = {}
    for rail, points in sources.items():
        groups = []
        for _, x, y in sorted(points, key=lambda point: (point[2], point[1])):
            if groups and groups[-1][-1][1] == y and x - groups[-1][-1][0] <= 30.0:
                groups[-1].append((x, y))
            else:
                groups.append([(x, y)])
        taps[rail] = [(sum(x for x, _ in group) / len(group), group[0][1]) for group in groups]
    return taps


def write_nodes(path, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "instance", "cell", "layer", "x_um", "y_um", "volts", "drop_mv"])
        for level, instance, cell, layer, x, y, volts, drop in rows:
            writer.writerow([level, instance, cell, layer, f"{x:.3f}", f"{y:.3f}", f"{volts:.6f}", f"{1e3 * drop:.4f}"])


def draw_map(path, rail, nodes, boxes, worst, taps, supply, scale, limit_pct):
    try:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as plt
        from matplotlib.patches import Rectangle
        import numpy as np
    except ImportError as error:
        raise InputError(f"the maps need matplotlib and numpy: {error}")

    # Bin the nodes on a grid of about 6 um and keep the worst drop of each bin.
    x = np.array([node[0] for node in nodes])
    y = np.array([node[1] for node in nodes])
    drop_mv = 1e3 * scale * np.array([node[2] for node in nodes])
    width = max(x.max(), max(box[3] for box in boxes.values()))
    height = max(y.max(), max(box[4] for box in boxes.values()),
                 max(tap[1] for points in taps.values() for tap in points)) + 10.0
    columns = 1500
    rows = max(1, round(columns * height / width))
    grid = np.full((rows, columns), np.nan)
    column = np.minimum(columns - 1, (x / width * columns).astype(int))
    row = np.minimum(rows - 1, (y / height * rows).astype(int))
    np.fmax.at(grid, (row, column), drop_mv)

    # Fill each empty bin from its neighbours, since the rows of cells are
    # closer than a bin and alias into stripes. Macros stay empty.
    padded = np.pad(grid, 1, constant_values=np.nan)
    neighbours = np.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                           for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
    empty = np.isnan(grid) & ~np.all(np.isnan(neighbours), axis=0)
    grid[empty] = np.nanmax(neighbours[:, empty], axis=0)

    # Scale the colours to the worst drop, rounded up to 0.5 mV, so that a
    # small drop still spreads over the colour bar.
    limit_mv = limit_pct / 100.0 * supply * 1e3
    full_scale = float(np.ceil(np.nanmax(grid) * 2.0) / 2.0)

    map_width = 15.2
    map_height = map_width * height / width
    below, above = 1.45, 0.4
    figure = plt.figure(figsize=(16.0, below + map_height + above), dpi=100)
    inches = figure.get_figheight()
    axes = figure.add_axes([0.03, below / inches, map_width / 16.0, map_height / inches])
    axes.set_facecolor("#202020")
    image = axes.imshow(grid, origin="lower", extent=(0.0, width, 0.0, height), cmap="turbo",
                        vmin=0.0, vmax=full_scale, interpolation="nearest", aspect="equal")
    axes.set_xlim(0.0, width)
    axes.set_ylim(0.0, height)
    axes.tick_params(labelsize=8)
    axes.set_xlabel("x (um)", fontsize=8, labelpad=1)
    axes.set_ylabel("y (um)", fontsize=8, labelpad=1)
    axes.set_title(f"{rail} static drop at {scale:g} x the workload's power, top and partition added, "
                   f"supply {supply:.2f} V", fontsize=10)

    # outline and name each partition instance
    for name, (_, left, low, right, high) in boxes.items():
        axes.add_patch(Rectangle((left, low), right - left, high - low, fill=False, edgecolor="white", linewidth=1.0))
        axes.text(left + 15.0, high - 20.0, name, color="white", fontsize=9, va="top", fontweight="bold")

    # mark the worst point of each instance and of the top's own cells
    for name, (point_x, point_y, drop, _) in worst.items():
        value = 1e3 * scale * drop
        axes.plot(point_x, point_y, marker="x", color="white", markersize=8, markeredgewidth=2.0)
        axes.plot(point_x, point_y, marker="x", color="black", markersize=6, markeredgewidth=1.0)
        axes.annotate(f"{name} worst {value:.2f} mV ({100.0 * value / (1e3 * supply):.3f}%)",
                      (point_x, point_y), xytext=(6, -12), textcoords="offset points", fontsize=8,
                      color="black", bbox={"boxstyle": "round,pad=0.2", "facecolor": "white", "alpha": 0.8})

    # draw the supply taps of both rails, this rail's in white
    for tap_rail, points in sorted(taps.items()):
        own = tap_rail == rail
        axes.plot([point[0] for point in points], [point[1] for point in points], linestyle="none",
                  marker="v" if own else "^", markersize=9, markeredgewidth=1.2,
                  markeredgecolor="black" if own else "white", markerfacecolor="white" if own else "black",
                  label=f"{tap_rail} tap ({len(points)})")
    axes.legend(loc="lower right", bbox_to_anchor=(1.0, -0.75 * below / map_height), ncol=2, fontsize=8,
                frameon=False)

    # colour bar in mV below, percent of the supply above
    bar = figure.add_axes([0.03, 0.45 / inches, 0.55, 0.13 / inches])
    colour_bar = figure.colorbar(image, cax=bar, orientation="horizontal")
    colour_bar.ax.tick_params(labelsize=8)
    colour_bar.set_label(f"drop (mV); the limit is {limit_pct:g}% = {limit_mv:.1f} mV", fontsize=8, labelpad=1)
    if limit_mv <= full_scale:
        bar.axvline(limit_mv, color="white", linewidth=2.0)
    percent = bar.secondary_xaxis("top", functions=(lambda mv: mv / (10.0 * supply), lambda pct: pct * 10.0 * supply))
    percent.tick_params(labelsize=8)
    percent.set_xlabel("drop (% of the supply)", fontsize=8, labelpad=2)

    figure.savefig(path, dpi=100)
    plt.close(figure)
    return full_scale


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each partition instance, top and partition added")
    parser.add_argument("--top-ir", default="build/signoff/pea_top/ir", type=Path)
    parser.add_argument("--part-ir", default="build/signoff/pea_part/ir", type=Path)
    parser.add_argument("--top-power", default="build/signoff/pea_top/power/instances.tsv", type=Path)
    parser.add_argument("--lef", default="build/pea_part/pea_part.lef", type=Path)
    parser.add_argument("--taps", default="signoff/pea_top.limits.toml", type=Path, help="locked supply taps")
    parser.add_argument("--master", default="pea_part")
    parser.add_argument("--supply", default=1.20, type=float, help="supply of the power corner in V (typical: 1.20)")
    parser.add_argument("--scale", default=1.25, type=float, help="power factor over the workload")
    parser.add_argument("--limit", default=2.0, type=float, help="limit per rail, percent of the supply")
    parser.add_argument("--images", default="doc/img", type=Path)
    parser.add_argument("--no-images", action="store_true")
    parser.add_argument("--data", type=Path, help="folder for the voltage of every node, one CSV file per rail")
    options = parser.parse_args()

    try:
        size, pins = read_lef(options.lef, options.master)
        instances = read_partitions(options.top_power, options.master)
        taps = read_taps(options.taps) if not options.no_images else {}
        print(f"ir_by_instance: {len(instances)} instances of {options.master}, supply {options.supply:.3f} V, "
              f"figures at {options.scale:g} x the workload's power")
        results = []
        for rail, pin in sorted(pins.items()):
            rail_volts = options.supply if pin["use"] == "POWER" else 0.0
            sign = -1.0 if pin["use"] == "POWER" else 1.0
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
            boxes, nodes, worst, data = {}, [], {}, []
            for name in instances:
                found = [row for row in top_rows if row[0] == name and row[1] == rail]
                if not found:
                    raise InputError(f"{options.top_ir / (rail + '.voltage.csv')} has no {rail} terminal of {name}")
                top_drop = max(abs(row[5] - rail_volts) for row in found)
                origin = (found[0][3] - centre[0], found[0][4] - centre[1])
                boxes[name] = (top_drop, origin[0], origin[1], origin[0] + size[0], origin[1] + size[1])
                total = options.scale * (top_drop + part_drop)
                share = 100.0 * total / options.supply
                verdict = "PASS" if share <= options.limit else "FAIL"
                results.append((name, rail, top_drop, part_drop, total, share, verdict))

                # place the partition's nodes in the top, with the top's drop at the pins added
                for cell, _, layer, x, y, volts in part_rows:
                    drop = top_drop + abs(volts - rail_volts)
                    nodes.append((origin[0] + x, origin[1] + y, drop))
                    data.append(("pea_part", name, cell, layer, origin[0] + x, origin[1] + y,
                                 rail_volts + sign * drop, drop))
                worst[name] = (origin[0] + part_worst[3], origin[1] + part_worst[4], top_drop + part_drop, part_worst[0])

            # the top's own cells
            partition_names = set(instances)
            own = [row for row in top_rows if row[0] not in partition_names]
            for cell, _, layer, x, y, volts in own:
                nodes.append((x, y, abs(volts - rail_volts)))
                data.append(("pea_top", "", cell, layer, x, y, volts, abs(volts - rail_volts)))
            top_worst = max(own, key=lambda row: abs(row[5] - rail_volts))
            worst["top cells"] = (top_worst[3], top_worst[4], abs(top_worst[5] - rail_volts), top_worst[0])
            print(f"ir_by_instance: {rail} partition worst {1e3 * part_drop:.2f} mV at {part_worst[0]} "
                  f"({part_worst[3]:g}, {part_worst[4]:g})")

            if options.data:
                options.data.mkdir(parents=True, exist_ok=True)
                table = options.data / f"ir_{rail}.csv"
                write_nodes(table, data)
                print(f"ir_by_instance: wrote {table} ({len(data)} nodes at the workload's power)")
            if not options.no_images:
                if rail not in taps:
                    raise InputError(f"{options.taps} has no supply taps of {rail}")
                options.images.mkdir(parents=True, exist_ok=True)
                image = options.images / f"ir_{rail.lower()}.png"
                full_scale = draw_map(image, rail, nodes, boxes, worst, taps, options.supply, options.scale,
                                      options.limit)
                print(f"ir_by_instance: wrote {image} (colour bar 0 to {full_scale:.1f} mV, "
                      f"{image.stat().st_size // 1024} kB)")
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
