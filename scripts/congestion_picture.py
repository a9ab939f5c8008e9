# Global-route congestion picture

import argparse
import sys
from pathlib import Path

import numpy


def read_tiles(path):
    # outline, macros, layer directions, tile edges and the tile tables
    data = {"macros": [], "layers": {}, "tables": {}}
    with open(path) as stream:
        for line in stream:
            kind, *fields = line.split()
            if kind == "die":
                data["name"], data["die"] = fields[0], [float(value) for value in fields[1:5]]
            elif kind == "macro":
                data["macros"].append((fields[0], fields[1], [float(value) for value in fields[2:6]]))
            elif kind == "layer":
                data["layers"][fields[0]] = fields[1]
            elif kind in ("grid_x", "grid_y"):
                data[kind] = numpy.array([float(value) for value in fields])
            elif kind in ("capacity", "usage", "blocked"):
                data["tables"].setdefault((kind, fields[0]), {})[int(fields[1])] = [int(value) for value in fields[2:]]
    rows, columns = len(data["grid_y"]) - 1, len(data["grid_x"]) - 1
    tables = {}
    for key, table in data["tables"].items():
        if sorted(table) != list(range(rows)) or any(len(values) != columns for values in table.values()):
            raise ValueError(f"{key[0]} of {key[1]} does not cover the {columns} x {rows} tiles")
        tables[key] = numpy.array([table[row] for row in range(rows)], dtype=float)
    for kind in ("capacity", "usage", "blocked"):
        for layer in data["layers"]:
            if (kind, layer) not in tables:
                raise ValueError(f"no {kind} of {layer}")
    data["tables"] = tables
    return data


def main():
    parser = argparse.ArgumentParser(description="Heat map of global-route demand over capacity by direction")
    parser.add_argument("tiles", type=Path, help="tile tables written by congestion_picture.tcl")
    parser.add_argument("png", type=Path)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--part-master", default="pea_part")
    options = parser.parse_args()

    try:
        data = read_tiles(options.tiles)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL input: {options.tiles}: {error}")
        return 2
    tables = data["tables"]
    print(f"congestion: {data['name']}, {len(data['grid_x']) - 1} x {len(data['grid_y']) - 1} tiles, "
          f"layers {' '.join(data['layers'])}")

    # Take the blocked tracks from the stored ones, which leaves the wires'
    # demand over the tracks that routing may use.
    demand, free = {}, {}
    for layer in data["layers"]:
        blocked = numpy.minimum(tables["blocked", layer], tables["capacity", layer])
        demand[layer] = numpy.maximum(tables["usage", layer] - blocked, 0.0)
        free[layer] = tables["capacity", layer] - blocked
        print(f"congestion: {layer:<7} demand {demand[layer].sum():9.0f}, free tracks {free[layer].sum():9.0f}, "
              f"{100.0 * demand[layer].sum() / max(1.0, free[layer].sum()):5.1f}%")
    if sum(table.sum() for table in demand.values()) == 0:
        print(f"FAIL routing: {options.tiles} holds no global-route demand")
        return 1

    # ratio of each direction and of the worst layer
    centres_x = (data["grid_x"][:-1] + data["grid_x"][1:]) / 2
    centres_y = (data["grid_y"][:-1] + data["grid_y"][1:]) / 2
    ratios = {}
    for direction in ("HORIZONTAL", "VERTICAL"):
        layers = [layer for layer, way in data["layers"].items() if way == direction]
        total_demand = sum(demand[layer] for layer in layers)
        total_free = sum(free[layer] for layer in layers)
        with numpy.errstate(divide="ignore", invalid="ignore"):
            ratios[direction] = numpy.where(total_free > 0, 100.0 * total_demand / total_free, numpy.nan)
    summary = []
    for direction, ratio in ratios.items():
        row, column = numpy.unravel_index(numpy.nanargmax(ratio), ratio.shape)
        full = int(numpy.sum(ratio >= 100.0))
        summary.append((direction, ratio[row, column], centres_x[column], centres_y[row]))
        print(f"congestion: {direction.lower():<10} worst {ratio[row, column]:.0f}% at x {centres_x[column]:.0f} um, "
              f"y {centres_y[row]:.0f} um, {full} tiles at 100% or more")
    for layer in data["layers"]:
        with numpy.errstate(divide="ignore", invalid="ignore"):
            ratio = numpy.where(free[layer] > 0, 100.0 * demand[layer] / free[layer], numpy.nan)
        row, column = numpy.unravel_index(numpy.nanargmax(ratio), ratio.shape)
        print(f"congestion: {layer:<7} worst {ratio[row, column]:.0f}% at x {centres_x[column]:.0f} um, "
              f"y {centres_y[row]:.0f} um ({demand[layer][row, column]:.0f} of {free[layer][row, column]:.0f} tracks), "
              f"{int(numpy.sum(ratio >= 100.0))} tiles at 100% or more")

    # draw both directions
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plot
    from matplotlib.patches import Rectangle

    x0, y0, x1, y1 = data["die"]
    colours = plot.get_cmap("YlOrRd").copy()
    colours.set_bad("#d9d9d9")
    # Show full tiles in the colour beyond the scale, so that they stand out
    # from those that are nearly full.
    colours.set_over("#4b0082")
    figure, panels = plot.subplots(2, 1, figsize=(options.width / 100.0, options.width / 100.0 * 0.36), dpi=100)
    for axes, (direction, ratio), (_, worst, _, _) in zip(panels, ratios.items(), summary):
        layers = " and ".join(layer for layer, way in data["layers"].items() if way == direction)
        image = axes.imshow(ratio, origin="lower", extent=(data["grid_x"][0], data["grid_x"][-1], data["grid_y"][0], data["grid_y"][-1]),
                            cmap=colours, vmin=0.0, vmax=99.9, interpolation="nearest", aspect="equal")
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="black", linewidth=0.8))
        for name, master, (left, bottom, right, top) in data["macros"]:
            partition = master == options.part_master
            axes.add_patch(Rectangle((left, bottom), right - left, top - bottom, fill=False,
                                     edgecolor="black" if partition else "#1f4e9c", linewidth=1.0))
            label = name if partition else "SRAM"
            axes.text((left + right) / 2, (bottom + top) / 2, label, ha="center", va="center", fontsize=9,
                      color="black" if partition else "#1f4e9c")
        full = int(numpy.sum(ratio >= 100.0))
        axes.set_title(f"{direction.lower()} layers ({layers}), worst {worst:.0f}%, {full} tiles full", fontsize=10)
        axes.set_ylabel("y (um)")
        axes.set_xlim(x0, x1)
        axes.set_ylim(y0, y1)
    panels[-1].set_xlabel("x (um)")
    figure.suptitle(f"{data['name']}, global-route demand over free tracks per tile (grey: no free track)", fontsize=11)
    figure.subplots_adjust(left=0.05, right=0.92, top=0.9, bottom=0.1, hspace=0.35)
    scale = figure.add_axes([0.935, 0.12, 0.012, 0.74])
    bar = figure.colorbar(image, cax=scale, extend="max", ticks=[0, 20, 40, 60, 80, 99.9])
    bar.ax.set_yticklabels(["0", "20", "40", "60", "80", "100"])
    bar.set_label("demand / capacity (%), full above the scale")
    options.png.parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(options.png, dpi=100)

    # Reduce to a palette, which keeps the picture small.
    from PIL import Image
    Image.open(options.png).convert("RGB").quantize(colors=96, dither=Image.Dither.NONE).save(options.png, optimize=True)
    print(f"congestion: wrote {options.png} ({options.png.stat().st_size // 1024} kB)")
    return 0


sys.exit(main())
