"""Fit wire capacitance and resistance per routing layer to an extracted SPEF.

Usage: openroad -python scripts/rc_fit.py FINAL.odb CORNER.spef [--rule NAME]

Reads the routed wires of every signal net of the database, and the total
capacitance and the sum of the resistors of each net from the SPEF (scaled
by its C_UNIT and R_UNIT), and fits one capacitance and one resistance per
unit length for each of Metal2 to Metal5 by least squares over the nets
with at least 50 um of wire. The resistors of a net also hold its vias, which
the fit spreads over its wire. The flow's wire estimates come from this fit
on both levels' sign-off SPEF at slow. Fails when the inputs do not give a
fit.

With --rule, only the nets that carry that non-default rule are fitted (the
clock rule's nets of flow/cts.tcl), by one capacitance for the horizontal
runs on Metal3 and Metal5, one for the vertical runs on Metal4 and one for
the pin access on Metal2, over the nets with at least 50 um of wire; at
least 20 such nets are needed. Their resistance is fitted to the
resistance of the path from each net's driver to its farthest load, vias
included, first against the distance between them, then against its
horizontal and vertical extents, one resistance for each direction. The
clock wires' estimate (CLOCK_WIRE_RC, horizontal, then vertical ohm and
fF per um) is printed with the resistance of each direction and the
horizontal and vertical capacitances.
"""
import sys

import numpy as np
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def spef_nets(path, graphs=None):
    """Total capacitance in pF and resistor sum in ohm of each net, by unescaped name.

    With a dict for graphs, each net's driver, loads and resistors are kept
    in it by the net's SPEF key, for path_resistances."""
    names, caps, resistances = {}, {}, {}
    cap_scale, res_scale = None, None
    with open(path) as handle:
        in_map, in_res, in_conn, key = False, False, False, None
        for line in handle:
            if graphs is not None:
                if line.startswith("*CONN"):
                    in_conn = True
                    graphs[key] = {"driver": None, "loads": [], "edges": []}
                    continue
                if line.startswith("*CAP"):
                    in_conn = False
                elif in_conn and line.startswith("*I "):
                    fields = line.split()
                    if fields[2] == "O":
                        graphs[key]["driver"] = fields[1]
                    else:
                        graphs[key]["loads"].append(fields[1])
                    continue
                elif in_res and not line.startswith("*"):
                    fields = line.split()
                    if len(fields) >= 4:
                        graphs[key]["edges"].append((fields[1], fields[2], float(fields[3])))
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map, in_res = False, False
                _, key, cap = line.split()[:3]
                caps[key] = float(cap)
                resistances[key] = 0.0
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                in_res = False
            elif in_res:
                fields = line.split()
                if len(fields) >= 4:
                    resistances[key] += float(fields[3])
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if cap_scale is None or res_scale is None or not caps:
        sys.exit(f"rc_fit: no C_UNIT, no R_UNIT or no nets in {path}")
    if graphs is not None:
        graphs["_names"] = names
        graphs["_res_scale"] = res_scale
    return {names.get(key, key).replace("\\", ""): (cap * cap_scale, resistances[key] * res_scale)
            for key, cap in caps.items()}


def path_resistances(graph, res_scale):
    """Resistance in ohm from the driver to each load of a net, by load node."""
    import heapq
    links = {}
    for first, second, value in graph["edges"]:
        links.setdefault(first, []).append((second, value * res_scale))
        links.setdefault(second, []).append((first, value * res_scale))
    reached = {graph["driver"]: 0.0}
    queue = [(0.0, graph["driver"])]
    while queue:
        value, node = heapq.heappop(queue)
        if value > reached.get(node, float("inf")):
            continue
        for other, step in links.get(node, []):
            if value + step < reached.get(other, float("inf")):
                reached[other] = value + step
                heapq.heappush(queue, (value + step, other))
    return {load: reached[load] for load in graph["loads"] if load in reached}


def wire_lengths(net):
    """Routed length in um on each layer."""
    lengths = dict.fromkeys(LAYERS, 0.0)
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer, previous = None, None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return lengths
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, previous = decoder.getLayer().getName(), None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            # Wires of a non-default rule come as points with an extension
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None and layer in lengths:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / 1000.0
            previous = point
        elif op == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer().getName()
        elif op == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer().getName()


def main():
    args = sys.argv[1:]
    rule = None
    if len(args) == 4 and args[2] == "--rule":
        rule = args[3]
        args = args[:2]
    if len(args) != 2:
        sys.exit(__doc__)
    database = odb.dbDatabase.create()
    odb.read_db(database, args[0])
    block = database.getChip().getBlock()
    graphs = {} if rule else None
    nets = spef_nets(args[1], graphs)
    columns = ["Metal2", "Metal3+Metal5", "Metal4"] if rule else LAYERS
    rows, totals, sums = [], [], []
    for net in block.getNets():
        name = net.getName().replace("\\", "")
        if net.getSigType() in ("POWER", "GROUND") or name not in nets or net.getWire() is None:
            continue
        if rule is not None:
            net_rule = net.getNonDefaultRule()
            if net_rule is None or net_rule.getName() != rule:
                continue
        lengths = wire_lengths(net)
        if sum(lengths.values()) < 50.0:
            continue
        if rule:
            rows.append([lengths["Metal2"], lengths["Metal3"] + lengths["Metal5"], lengths["Metal4"]])
        else:
            rows.append([lengths[layer] for layer in LAYERS])
        totals.append(nets[name][0])
        sums.append(nets[name][1])
    needed = 20 if rule else 100
    if len(rows) < needed:
        sys.exit(f"rc_fit: only {len(rows)} nets with wires{' of rule ' + rule if rule else ''} matched the SPEF")
    fit, *_ = np.linalg.lstsq(np.array(rows), np.array(totals), rcond=None)
    res_fit, *_ = np.linalg.lstsq(np.array(rows), np.array(sums), rcond=None)
    print(f"rc_fit: {len(rows)} nets{' of rule ' + rule if rule else ''}")
    for layer, value, res_value, length in zip(columns, fit, res_fit, np.array(rows).sum(axis=0)):
        print(f"rc_fit: {layer} {value * 1e3:.4f} fF/um {res_value:.4f} ohm/um over {length / 1e3:.1f} mm")
    if rule:
        # The resistance that a load sees is the path to it, vias included, so
        # the clock wires' resistance is fitted to the path from each net's
        # driver to its farthest load against the distance between them.
        paths, distances, extents = [], [], []
        keys = {name.replace("\\", ""): key for key, name in graphs["_names"].items()}
        for net in block.getNets():
            net_rule = net.getNonDefaultRule()
            if net_rule is None or net_rule.getName() != rule:
                continue
            name = net.getName().replace("\\", "")
            graph = graphs.get(keys.get(name, name))
            if graph is None or graph["driver"] is None or not graph["loads"]:
                continue
            reached = path_resistances(graph, graphs["_res_scale"])

            def place(node):
                inst_key, pin = node.rsplit(":", 1)
                # SPEF escapes the dots of hierarchical names, the database only brackets
                inst_name = graphs["_names"].get(inst_key, inst_key).replace("\\.", ".").replace("\\/", "/")
                inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
                if inst is None:
                    sys.exit(f"rc_fit: no instance for {node} of {name}")
                found, x, y = inst.findITerm(pin).getAvgXY()
                return x / 1000.0, y / 1000.0
            driver_x, driver_y = place(graph["driver"])
            far, far_value, far_extent = 0.0, None, None
            for load, value in reached.items():
                x, y = place(load)
                distance = abs(x - driver_x) + abs(y - driver_y)
                if distance > far:
                    far, far_value, far_extent = distance, value, (abs(x - driver_x), abs(y - driver_y))
            if far >= 50.0 and far_value is not None:
                distances.append(far)
                paths.append(far_value)
                extents.append(far_extent)
        if len(paths) < needed:
            sys.exit(f"rc_fit: only {len(paths)} nets of rule {rule} with a path of 50 um or more to a load")
        distances, paths, extents = np.array(distances), np.array(paths), np.array(extents)
        path_fit = float(distances @ paths / (distances @ distances))
        print(f"rc_fit: {len(paths)} nets of rule {rule}: {path_fit:.4f} ohm/um from driver to farthest load, "
              f"{distances.sum() / 1e3:.1f} mm")
        (across, upward), *_ = np.linalg.lstsq(extents, paths, rcond=None)
        if across <= 0.0 or upward <= 0.0:
            sys.exit(f"rc_fit: no positive resistance for each direction ({across:.4f}, {upward:.4f} ohm/um)")
        print(f"rc_fit: {len(paths)} nets of rule {rule}: {across:.4f} ohm/um across and {upward:.4f} ohm/um "
              f"up and down from driver to farthest load, {extents[:, 0].sum() / 1e3:.1f} and "
              f"{extents[:, 1].sum() / 1e3:.1f} mm")
        table = dict(zip(columns, fit))
        print("rc_fit: CLOCK_WIRE_RC = %.3f %.3f %.3f %.3f" % (across, table["Metal3+Metal5"] * 1e3,
                                                            upward, table["Metal4"] * 1e3))


main()
